# ============================================================================
# spares.tcl : spare gates in each accumulator fence
# ============================================================================

# The late change gates each loop's update with the pilot flag and saturates
# its 20-bit squared-error sum, about 20 OR2 behind one BUFx4 a loop. The
# spares are SLVT, because only SLVT keeps the loop's reserve through that
# stage. Each gate's inputs hang on a tie cell of its own, which the change
# disconnects.
set spare_cells {
  OR2x2_ASAP7_75t_SL  24
  BUFx4_ASAP7_75t_SL  2
  AND2x2_ASAP7_75t_SL 4
  INVx2_ASAP7_75t_SL  4
}
set spare_columns 2

set block [ord::get_db_block]
set db [ord::get_db]
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
set tie_port L

set spare_count 0
set spares {}
set spare_nets {}
foreach group [$block getGroups] {
  set region [$group getRegion]
  if { $region eq "NULL" } {
    continue
  }
  set box [lindex [$region getBoundaries] 0]
  set prefix [string map {fence spare} [$group getName]]

  set gates {}
  foreach {master_name count} $spare_cells {
    for { set index 0 } { $index < $count } { incr index } {
      lappend gates $master_name
    }
  }

  # Spread over the fence in columns, so that every part of the loop has
  # spares close by. Legalising then finds each a free site.
  set rows [expr { ([llength $gates] + $spare_columns - 1) / $spare_columns }]
  set step_x [expr { [$box getDX] / $spare_columns }]
  set step_y [expr { [$box getDY] / $rows }]

  set place 0
  foreach master_name $gates {
    set master [$db findMaster $master_name]
    set x [expr { [$box xMin] + ($place % $spare_columns) * $step_x + $step_x / 4 }]
    set y [expr { [$box yMin] + ($place / $spare_columns) * $step_y }]

    set spare [odb::dbInst_create $block $master "${prefix}_$place"]
    set tie [odb::dbInst_create $block $tie_master "${prefix}_tie_$place"]
    set tie_net [odb::dbNet_create $block "${prefix}_low_$place"]
    [$tie findITerm $tie_port] connect $tie_net
    foreach iterm [$spare getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect $tie_net
      }
    }

    foreach inst [list $spare $tie] {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      $group addInst $inst
      lappend spares $inst
    }
    lappend spare_nets $tie_net
    incr spare_count
    incr place
  }
  utl::report "Spares in [$group getName]: [llength $gates] gates and as many ties"
}
utl::report "Spare gates: $spare_count"

# Supplies first, because the global connection skips a cell that is
# already marked do-not-touch
global_connect
foreach object [concat $spares $spare_nets] {
  $object setDoNotTouch 1
}
