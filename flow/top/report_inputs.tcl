# ============================================================================
# report_inputs.tcl : capture clock and hold legs of the FEC report inputs
# ============================================================================
# Sourced by a repair round (ECO_PRE_REPAIR_TCL) ahead of the round's own
# repair, on the round's wires and constraints.
#
# The report inputs' input delay counts from a register of the report
# buffer's gated branch, and derating acts on both whole clock paths with no
# common-path credit. Hold buffers (ratio of slow to fast delay about 2.1
# in place) then cost more setup at SS than they gain hold at FF, and three
# rounds in a row moved the miss from one side to the other
# (runs/top_route_7.rst to runs/top_route_9.rst). The capture registers
# move instead to a leaf of their own, fed through delay cells whose ratio
# is above that of the reference's clock path, so that their clock comes
# earlier at FF than at SS; only what is left of hold is then mended, on
# each leg's own pins:
#
#   1. every hold buffer on the legs from the report ports is removed;
#   2. the 37 capture registers get one leaf, fed from REPORT_CAPTURE_PARENT
#      through REPORT_CAPTURE_DELAY (CELL:COUNT);
#   2b. rpt_valid's loads are split over buffers placed among them;
#   3. each leg (rpt_valid, or its data port) with hold under
#      REPORT_HOLD_TARGET gets buffers (REPORT_HOLD_BUFFER) on the nearest
#      pin that the other leg does not pass, while its setup stays above
#      REPORT_SETUP_TARGET.
#
# The round's own hold repair then runs with a margin under the target, so
# that it leaves these legs alone: judged on top build 9, it put buffers
# where both legs pass and took the rpt_valid legs from +34.1 to +1.7 ps of
# setup (runs/top_route_10.rst).

set block [ord::get_db_block]
set report_hold_target  $::env(REPORT_HOLD_TARGET)
set report_setup_target $::env(REPORT_SETUP_TARGET)
set report_buffer_cell  $::env(REPORT_HOLD_BUFFER)

set report_capture [get_cells -hier {u_report_buffer/input_report* u_report_buffer/input_valid*}]
if { [llength $report_capture] != 37 } {
  utl::error FLW 601 "Expected 37 report capture registers, found [llength $report_capture]."
}
set report_ends {}
foreach cell $report_capture {
  lappend report_ends [get_full_name [get_pins [get_full_name $cell]/D]]
}
set report_valid_port [get_ports rpt_valid]
set report_data_ports [get_ports {rpt_sc[*] rpt_corrected[*] rpt_checked[*]}]

# Worst slack of one leg: setup at SS, hold at FF
proc report_leg_slack { from end delay corner } {
  set paths [find_timing_paths -from $from -to [get_pins $end] -path_delay $delay -corner $corner]
  if { ![llength $paths] } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

proc report_legs { tag } {
  set worst [dict create valid_setup 1e9 valid_hold 1e9 data_setup 1e9 data_hold 1e9]
  foreach end $::report_ends {
    foreach {leg from} [list valid $::report_valid_port data $::report_data_ports] {
      set setup [report_leg_slack $from $end max slow]
      set hold [report_leg_slack $from $end min fast]
      if { $setup ne "" && $setup < [dict get $worst ${leg}_setup] } {
        dict set worst ${leg}_setup $setup
      }
      if { $hold ne "" && $hold < [dict get $worst ${leg}_hold] } {
        dict set worst ${leg}_hold $hold
      }
    }
  }
  utl::report [format "Report inputs %s: rpt_valid legs setup %.1f hold %.1f ps, data legs setup %.1f hold %.1f ps" \
    $tag [dict get $worst valid_setup] [dict get $worst valid_hold] \
    [dict get $worst data_setup] [dict get $worst data_hold]]
}

# Nets made or joined here are estimated from their placement, the rest
# keep the round's extracted wires
proc report_retime {} {
  estimate_parasitics -placement
  eco_read_spef $::env(ECO_SPEF)
  source $::env(ECO_CONSTRAINTS)
}

# Clock arrival of the capture registers: latest at SS, earliest at FF
proc report_capture_arrival { tag } {
  set slow {}
  set fast {}
  foreach cell $::report_capture {
    set pin [get_pins [get_full_name $cell]/CLK]
    lappend slow [get_property $pin arrival_max_rise]
    lappend fast [get_property $pin arrival_min_rise]
  }
  set slow [lsort -real $slow]
  set fast [lsort -real $fast]
  utl::report [format "Report capture clock %s: %.1f to %.1f ps at SS, %.1f to %.1f ps at FF" $tag \
    [lindex $slow 0] [lindex $slow end] [lindex $fast 0] [lindex $fast end]]
}

report_legs "at the start of the round"
report_capture_arrival "at the start of the round"

# A database bypassed by database edits: loads to the input's net, then the
# cell and its output net go
proc report_bypass { inst } {
  set input_net NULL
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      set input_net [$iterm getNet]
    } elseif { [$iterm isOutputSignal] } {
      set output_net [$iterm getNet]
    }
  }
  if { $input_net eq "NULL" || $output_net eq "NULL" || [llength [$output_net getBTerms]] } {
    utl::error FLW 603 "Buffer [$inst getName] cannot be bypassed."
  }
  set held [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  $input_net setDoNotTouch $held
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

set report_adjust [expr { [info exists ::env(REPORT_ADJUST)] && $::env(REPORT_ADJUST) }]

if { !$report_adjust } {
# ============================================================================
# 1. Hold buffers on the legs
# ============================================================================

set report_hold_buffers {}
foreach end $report_ends {
  foreach cell [get_fanin -to [get_pins $end] -flat -only_cells] {
    set name [get_full_name $cell]
    if { [string match *hold* [lindex [split $name /] end]] && [get_property [get_lib_cells -of_objects $cell] is_buffer] } {
      lappend report_hold_buffers $name
    }
  }
}
set report_hold_buffers [lsort -unique $report_hold_buffers]

# Each buffer is bypassed in the database: its loads go to its input's net,
# and the buffer and its output net go. (remove_buffers stops inside the
# round's incremental global route, GRT-0703, since it times the joined
# net on routing that does not reach the new pins.)
foreach name $report_hold_buffers {
  report_bypass [sta::sta_to_db_inst [get_cells $name]]
}
utl::report "Report inputs: [llength $report_hold_buffers] hold buffers removed from their legs"

# ============================================================================
# 2. Capture leaf
# ============================================================================

# REPORT_CAPTURE_PARENT names the tap, or is "auto": then it is the lowest
# buffer of a column's tree (clkbuf_*_clock_column_*, made by the clock
# tree step under flow/top/clock.tcl's column net) on the clock path of the
# first capture register, that is the tree buffer ahead of the report
# branch's own delay cells. Every capture register must share it.
proc report_column_buffer { register } {
  set net [[[sta::sta_to_db_inst $register] findITerm CLK] getNet]
  for { set level 0 } { $level < 40 } { incr level } {
    set driver NULL
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver eq "NULL" } {
      return NULL
    }
    if { [string match clkbuf_*_clock_column_* [$driver getName]] } {
      return $driver
    }
    set input NULL
    foreach iterm [$driver getITerms] {
      if { [$iterm isInputSignal] && [$iterm getNet] ne "NULL" \
             && [[$iterm getNet] getSigType] eq "CLOCK" } {
        set input [$iterm getNet]
      }
    }
    if { $input eq "NULL" } {
      return NULL
    }
    set net $input
  }
  return NULL
}
set report_parent $::env(REPORT_CAPTURE_PARENT)
if { $report_parent eq "auto" } {
  set parents {}
  foreach cell $report_capture {
    set found [report_column_buffer $cell]
    if { $found eq "NULL" } {
      utl::error FLW 605 "No column tree buffer on the clock path of [get_full_name $cell]."
    }
    lappend parents [$found getName]
  }
  set parents [lsort -unique $parents]
  if { [llength $parents] != 1 } {
    utl::error FLW 606 "The capture registers hang from [llength $parents] column tree buffers: $parents."
  }
  set report_parent [lindex $parents 0]
  utl::report "Report inputs: capture leaf's tap found on the clock path: $report_parent"
}
set parent_inst [$block findInst $report_parent]
if { $parent_inst eq "NULL" } {
  utl::error FLW 602 "No clock buffer $report_parent."
}
set parent_net [[$parent_inst findITerm Y] getNet]
lassign [$parent_inst getLocation] parent_x parent_y
# The capture registers' median, where the leaf goes
set xs {}
set ys {}
foreach cell $report_capture {
  set box [[sta::sta_to_db_inst $cell] getBBox]
  lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
  lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
set xs [lsort -integer $xs]
set ys [lsort -integer $ys]
set median_x [lindex $xs [expr { [llength $xs] / 2 }]]
set median_y [lindex $ys [expr { [llength $ys] / 2 }]]
# Optional delay cells between the tap and the leaf (REPORT_CAPTURE_DELAY,
# CELL:COUNT), placed at the tap or, with REPORT_CAPTURE_DELAY_AT=leaf, at
# the leaf. At the tap (top build 10) the last cell drove the 86 um wire to
# the leaf, and the routed capture clock came about 84 ps later at SS than
# the placement estimate that the legs had been mended on
# (runs/top_route_10.rst, section 5); at the leaf the tap's own buffer
# drives that wire.
set delay_x $parent_x
set delay_y $parent_y
if { [info exists ::env(REPORT_CAPTURE_DELAY_AT)] && $::env(REPORT_CAPTURE_DELAY_AT) eq "leaf" } {
  set delay_x $median_x
  set delay_y $median_y
}
set chain_net $parent_net
if { [info exists ::env(REPORT_CAPTURE_DELAY)] && $::env(REPORT_CAPTURE_DELAY) ne "" } {
  lassign [split $::env(REPORT_CAPTURE_DELAY) :] delay_cell delay_count
  for { set i 0 } { $i < $delay_count } { incr i } {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $delay_cell] clock_report_delay_$i]
    set delay_net [odb::dbNet_create $block clknet_report_delay_$i]
    $delay_net setSigType CLOCK
    set held [$chain_net isDoNotTouch]
    $chain_net setDoNotTouch 0
    [$delay findITerm A] connect $chain_net
    $chain_net setDoNotTouch $held
    [$delay findITerm Y] connect $delay_net
    $delay setLocation $delay_x $delay_y
    $delay setPlacementStatus PLACED
    set chain_net $delay_net
  }
}
set parent_net $chain_net
set leaf [odb::dbInst_create $block [[ord::get_db] findMaster $::env(REPORT_CAPTURE_CELL)] clkbuf_report_capture]
set leaf_net [odb::dbNet_create $block clknet_report_capture]
$leaf_net setSigType CLOCK
set held [$parent_net isDoNotTouch]
$parent_net setDoNotTouch 0
[$leaf findITerm A] connect $parent_net
$parent_net setDoNotTouch $held
[$leaf findITerm Y] connect $leaf_net

set old_leaves [dict create]
set xs {}
set ys {}
foreach cell $report_capture {
  set inst [sta::sta_to_db_inst $cell]
  set clock_pin [$inst findITerm CLK]
  set old_net [$clock_pin getNet]
  dict set old_leaves [$old_net getName] $old_net
  set held [$old_net isDoNotTouch]
  $old_net setDoNotTouch 0
  $clock_pin disconnect
  $old_net setDoNotTouch $held
  $clock_pin connect $leaf_net
  set box [$inst getBBox]
  lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
  lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
eco_place_at_median $leaf $xs $ys

# A leaf buffer left without a register goes
set emptied 0
dict for {name old_net} $old_leaves {
  if { [llength [$old_net getITerms]] == 1 && ![llength [$old_net getBTerms]] } {
    set driver [[lindex [$old_net getITerms] 0] getInst]
    $driver setDoNotTouch 0
    $old_net setDoNotTouch 0
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old_net
    incr emptied
  }
}
utl::report "Report inputs: capture leaf on $report_parent for [llength $report_capture] registers\
  from [dict size $old_leaves] leaves, $emptied emptied leaf buffers removed"

# ============================================================================
# 2b. rpt_valid fan-out
# ============================================================================

# One buffer drove the 73 loads of rpt_valid over their whole 23 um column:
# 51.6 ps of wire and a 161.8 ps slew at the far loads at SS, where each
# ps of setup costs about 2 of hold. Each of REPORT_VALID_GROUPS groups of
# loads, taken in order of height, gets a buffer at its median.
# The driver is read only for a split, since its name is the placement
# repair's and differs from build to build.
set groups $::env(REPORT_VALID_GROUPS)
set valid_loads {}
if { $groups >= 1 } {
  set valid_driver [get_pins $::env(REPORT_VALID_DRIVER)]
  foreach pin [get_pins -of_objects [get_nets -of_objects $valid_driver] -filter "direction==input"] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    set box [$inst getBBox]
    lappend valid_loads [list [expr { ([$box yMin] + [$box yMax]) / 2 }] \
      [expr { ([$box xMin] + [$box xMax]) / 2 }] [get_full_name $pin]]
  }
  set valid_loads [lsort -integer -index 0 $valid_loads]
}
set per [expr { $groups < 1 ? 1 : ([llength $valid_loads] + $groups - 1) / $groups }]
for { set group 0 } { $group < $groups } { incr group } {
  set members [lrange $valid_loads [expr { $group * $per }] [expr { $group * $per + $per - 1 }]]
  if { ![llength $members] } {
    continue
  }
  set pins {}
  set xs {}
  set ys {}
  foreach member $members {
    lassign $member y x name
    lappend pins $name
    lappend xs $x
    lappend ys $y
  }
  insert_buffer -buffer_cell $::env(REPORT_VALID_CELL) -load_pins [get_pins $pins] \
    -buffer_name report_valid_split -net_name report_valid_split_net
  set driver [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $pins 0]]] -filter "direction==output"]
  eco_place_at_median [sta::sta_to_db_inst [get_cells -of_objects $driver]] $xs $ys
}
utl::report "Report inputs: rpt_valid's [llength $valid_loads] loads split over $groups buffers"

report_retime
report_legs "after the capture leaf and the rpt_valid split"
report_capture_arrival "on its own leaf"

} else {
  # Adjusting round: the leaf stays, named delay cells of its feed go (none
  # where REPORT_CAPTURE_BYPASS is unset or empty: the legs are mended only)
  set bypass {}
  if { [info exists ::env(REPORT_CAPTURE_BYPASS)] } {
    set bypass $::env(REPORT_CAPTURE_BYPASS)
  }
  foreach name $bypass {
    set inst [$block findInst $name]
    if { $inst eq "NULL" } {
      utl::error FLW 604 "No delay cell $name on the capture leaf's feed."
    }
    report_bypass $inst
  }
  utl::report "Report inputs: bypassed on the capture leaf's feed: [expr { [llength $bypass] ? $bypass : "none" }]"
  report_retime
  report_legs "after the bypass"
  report_capture_arrival "after the bypass"
}

# ============================================================================
# 3. Hold on each leg's own pins
# ============================================================================

# The nearest input pin to the endpoint on the leg's hold path that no
# path from the other leg passes
proc report_leg_pin { from other end } {
  set paths [find_timing_paths -from $from -to [get_pins $end] -path_delay min -corner fast]
  if { ![llength $paths] } {
    return ""
  }
  set names {}
  foreach pin [[[lindex $paths 0] path] pins] {
    lappend names [get_full_name $pin]
  }
  foreach name $names {
    if { [llength [get_ports -quiet $name]] || $name eq $end } {
      continue
    }
    set pin [get_pins $name]
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    if { ![llength $other] || ![llength [find_timing_paths -from $other -through $pin -path_delay max -corner slow]] } {
      return $name
    }
  }
  return ""
}

# Delay of one hold buffer at FF and at SS (ps), derated, as the kit's
# tables give it at a small load; each pass reads the slack again. The
# buffer is a SLVT one: its slow-to-fast ratio (1.67 in the tables, against
# 1.90 for RVT) buys the most hold for the setup it costs.
set report_buffer_fast $::env(REPORT_BUFFER_FAST)
set report_buffer_slow $::env(REPORT_BUFFER_SLOW)
set report_added 0
for { set pass 1 } { $pass <= 6 } { incr pass } {
  set inserts {}
  foreach end $report_ends {
    set data_from {}
    foreach start [get_fanin -to [get_pins $end] -startpoints_only -flat] {
      set name [get_full_name $start]
      if { [regexp {^rpt_(sc|corrected|checked)\[} $name] } {
        lappend data_from $name
      }
    }
    foreach {from other} [list rpt_valid $data_from $data_from rpt_valid] {
      if { ![llength $from] } {
        continue
      }
      set from_ports [get_ports $from]
      set other_ports [expr { [llength $other] ? [get_ports $other] : {} }]
      set hold [report_leg_slack $from_ports $end min fast]
      if { $hold eq "" || $hold >= $report_hold_target } {
        continue
      }
      set setup [report_leg_slack $from_ports $end max slow]
      set count [expr { int(ceil(($report_hold_target - $hold) / $report_buffer_fast)) }]
      set room [expr { int(floor(($setup - $report_setup_target) / $report_buffer_slow)) }]
      set count [expr { min($count, $room) }]
      if { $count <= 0 } {
        utl::report [format "Report inputs: %s from %s hold %.1f setup %.1f ps, no room" $end $from $hold $setup]
        continue
      }
      set pin [report_leg_pin $from_ports $other_ports $end]
      if { $pin eq "" } {
        utl::report "Report inputs: no pin of its own on the leg from $from to $end"
        continue
      }
      lappend inserts [list $pin $count]
    }
  }
  foreach entry [lsort -unique $inserts] {
    lassign $entry pin count
    for { set i 0 } { $i < $count } { incr i } {
      insert_buffer -buffer_cell $report_buffer_cell -load_pins [get_pins $pin] \
        -buffer_name report_hold -net_name report_hold_net
      incr report_added
    }
  }
  utl::report "Report inputs hold pass $pass: [llength $inserts] legs given buffers"
  if { ![llength $inserts] } {
    break
  }
  report_retime
}
utl::report "Report inputs: $report_added hold buffers on the legs' own pins"
report_legs "after the leg buffers"
