# ============================================================================
# fix_swap.tcl : threshold-voltage swaps made on the routed change
# ============================================================================

# fix_repair.tcl with ECO_FIX_SWAP_ONLY=1 finds threshold-voltage swaps on
# the routed change's extraction and lists them (ECO_SWAPS: instance, old
# master, new master a line). This session makes them on the routed
# database with no router loaded, so that every wire stays: the kit's
# threshold-voltage variants of a cell differ only in their implant
# layers. Each swap is refused unless the two masters have the same size
# and the same pin and obstruction shapes on every routing layer, and the
# session fails if any net loses its wires.

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
set db [ord::get_db]
set block [ord::get_db_block]

# A master's footprint: size, and every pin and obstruction shape on a
# routing or cut layer (implant and other layers left out)
proc swap_footprint { master } {
  set shapes [list [$master getWidth] [$master getHeight]]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        set layer_name [expr { $layer eq "NULL" ? "via" : [$layer getName] }]
        lappend shapes [list [$mterm getName] $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if { $layer eq "NULL" || [$layer getType] in {ROUTING CUT} } {
      set layer_name [expr { $layer eq "NULL" ? "via" : [$layer getName] }]
      lappend shapes [list OBS $layer_name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return [lsort $shapes]
}

proc swap_wired_nets {} {
  set wired 0
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getWire] ne "NULL" } {
      incr wired
    }
  }
  return $wired
}

set stream [open $::env(ECO_SWAPS)]
set lines [split [string trim [read $stream]] \n]
close $stream

set wired_before [swap_wired_nets]
set swapped 0
foreach line $lines {
  if { $line eq "" } {
    continue
  }
  # Names hold backslashes and brackets, so the line is split by pattern
  if { ![regexp {^(\S+) (\S+) (\S+)$} $line _ name old_name new_name] } {
    utl::error FLW 520 "Unparsed swap line: $line"
  }
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    utl::error FLW 521 "No instance $name in [file tail $::env(ECO_INPUT)]"
  }
  set old_master [$inst getMaster]
  if { [$old_master getName] ne $old_name } {
    utl::error FLW 522 "$name is [$old_master getName], the list says $old_name"
  }
  set new_master [$db findMaster $new_name]
  if { $new_master eq "NULL" } {
    utl::error FLW 523 "No master $new_name"
  }
  if { [swap_footprint $old_master] ne [swap_footprint $new_master] } {
    utl::error FLW 524 "$name: $old_name and $new_name differ in footprint"
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  if { ![$inst swapMaster $new_master] } {
    utl::error FLW 525 "$name: swap to $new_name refused"
  }
  if { [$inst getLocation] ne $location || [$inst getOrient] ne $orient } {
    utl::error FLW 526 "$name moved in its swap"
  }
  utl::report "Swapped $name: $old_name -> $new_name at $location $orient"
  incr swapped
}
set wired_after [swap_wired_nets]
if { $wired_after != $wired_before } {
  utl::error FLW 527 "Nets with wires: $wired_before before the swaps, $wired_after after"
}
utl::report "Swaps made: $swapped; nets with wires: $wired_after before and after"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
