# ============================================================================
# edges.tcl : pin registers moved beside their pins
# ============================================================================

# Timing-driven placement pulls the LLR output registers up to 280 um west of
# their pins, which costs the output paths their 320 ps window. After global
# placement every register on a symbol, ring, LLR or report pin, and the
# buffers and inverters between, are moved beside the pin. Repair and
# detailed placement then work from there. Region fences did the same job
# but made global placement diverge (GPL-0305, GPL-0307).

set block [ord::get_db_block]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 2.0]

# Cells from the pin to the first register: inputs are followed to their
# loads and outputs back to their drivers, through single-input cells only.
proc pin_cells { bterm } {
  set input [expr { [$bterm getIoType] eq "INPUT" }]
  set cells {}
  set nets [list [$bterm getNet]]
  while { [llength $nets] } {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if { $input ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if { [$master isBlock] || [$inst isFixed] } {
        continue
      }
      if { [$master isSequential] } {
        lappend cells $inst
        continue
      }
      set inputs {}
      set outputs {}
      foreach pin [$inst getITerms] {
        if { [$pin isInputSignal] } { lappend inputs $pin }
        if { [$pin isOutputSignal] } { lappend outputs $pin }
      }
      if { [llength $inputs] == 1 && [llength $outputs] == 1 } {
        lappend cells $inst
        lappend nets [[expr { $input ? [lindex $outputs 0] : [lindex $inputs 0] }] getNet]
      }
    }
  }
  return $cells
}

# A chain keeps its order from the pin inwards, one step apart, and pins in
# the same row alternate by half a step. Stacked at one x, the LLR chains
# (4.7 cells a pin) were legalised into solid blocks 7 to 13 um wide along
# the east edge, which the detailed router could not reach (1,860 of the
# 3,125 markers left after two passes lay in the east column).
set step [ord::microns_to_dbu 1.5]
set pin_pitch [ord::microns_to_dbu 0.144]

set moved 0
foreach bterm [$block getBTerms] {
  if { ![regexp {^(sym_|ring_in_|ring_out_|llr_|rpt_)} [$bterm getName]] } {
    continue
  }
  set pin [$bterm getBBox]
  set y [expr { [$pin yCenter] - [ord::microns_to_dbu 0.135] }]
  set west [expr { [$pin xCenter] < [$core xCenter] }]
  set offset [expr { $inset + (round(double([$pin yCenter]) / $pin_pitch) % 2) * $step / 2 }]
  foreach inst [pin_cells $bterm] {
    set width [[$inst getMaster] getWidth]
    set x [expr { $west ? [$core xMin] + $offset : [$core xMax] - $offset - $width }]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set offset [expr { $offset + $step }]
    incr moved
  }
}
utl::report "Pin registers: $moved cells moved beside their pins"
