# ============================================================================
# cts_repair.tcl : column balance and timing repair after the tree
# ============================================================================

set_propagated_clock [all_clocks]

proc mean_arrival { pins } {
  set sum 0.0
  foreach pin $pins {
    set sum [expr { $sum + [get_property $pin arrival_max_rise] }]
  }
  return [expr { $sum / max([llength $pins], 1) }]
}

# Per column: the tap, the lanes' clk pins and the mean arrival of each
# branch's registers, plain ones first. Names are looked up one at a time,
# because get_pins on a list loses the escaped brackets.
proc column_arrivals {} {
  estimate_parasitics -placement
  report_worst_slack -max
  set arrivals {}
  for { set column 0 } { $column < 4 } { incr column } {
    set tap [get_property [get_pins clock_tap_buffer_$column/Y] arrival_max_rise]
    set lanes [mean_arrival [get_pins [list u_lane$column/clk u_lane[expr { $column + 4 }]/clk]]]
    set branches {}
    foreach branch $::top_branches($column) {
      lappend branches [mean_arrival [lmap name [lindex $branch 1] { get_pins $name }]]
    }
    lappend arrivals [list $tap $lanes $branches]
  }
  return $arrivals
}

proc report_column_arrivals { arrivals } {
  utl::report "Column  Tap (ps)  Lane pins (ps)  Branches (ps)      Latest - lanes (ps)"
  for { set column 0 } { $column < 4 } { incr column } {
    lassign [lindex $arrivals $column] tap lanes branches
    utl::report [format "%-7d %-9.1f %-15.1f %6.1f to %6.1f  %.1f" $column $tap $lanes \
      [tcl::mathfunc::min {*}$branches] [tcl::mathfunc::max {*}$branches] \
      [expr { [tcl::mathfunc::max {*}$branches] - $lanes }]]
  }
}

# ============================================================================
# Column balance
# ============================================================================

# Taps are delayed to the latest one. Within a column, each branch (the
# plain registers, or those of one clock gate) is delayed to the latest
# branch. Then either the lanes or the column's registers are delayed, so
# that the registers arrive one lane insertion delay after the lane pins.
# Delay buffers are only added, so the first round aims a fifth short and
# each round measures the step again.
proc delay_count { share lag step } {
  return [expr { max(0, int(floor($share * $lag / $step + 0.25))) }]
}

proc add_delay_buffers { iterm count } {
  for { } { $count > 0 } { incr count -1 } {
    add_delay_buffer $iterm clock_delay_[incr ::top_delay_buffers]
  }
}

set step 20.0
set ::top_delay_buffers 0
set arrivals [column_arrivals]
for { set round 1 } { $round <= 6 } { incr round } {
  report_column_arrivals $arrivals
  set share [expr { $round == 1 ? 0.8 : 1.0 }]
  set latest_tap [tcl::mathfunc::max {*}[lmap entry $arrivals { lindex $entry 0 }]]
  set before_count $::top_delay_buffers

  set moved 0
  for { set column 0 } { $column < 4 } { incr column } {
    lassign [lindex $arrivals $column] tap lanes branches
    set latest [tcl::mathfunc::max {*}$branches]
    add_delay_buffers [$::top_tap($column) findITerm A] \
      [delay_count $share [expr { $latest_tap - $tap }] $step]
    foreach branch $::top_branches($column) mean $branches {
      add_delay_buffers [lindex $branch 0] [delay_count $share [expr { $latest - $mean }] $step]
    }
    set offset [expr { $latest - $lanes - $::top_lane_insertion }]
    set lane_buffers($column) [delay_count $share $offset $step]
    set column_buffers($column) [delay_count $share [expr { -$offset }] $step]
    add_delay_buffers [$::top_lane_root($column) findITerm A] $lane_buffers($column)
    add_delay_buffers [$::top_column_root($column) findITerm A] $column_buffers($column)
  }
  set inserted [expr { $::top_delay_buffers - $before_count }]
  utl::report "Balance round $round: $inserted delay buffers added"
  if { $inserted == 0 } {
    break
  }

  # One buffer's delay, measured on the lane and column delay lines
  set before $arrivals
  set arrivals [column_arrivals]
  set gain 0.0
  set buffers 0
  for { set column 0 } { $column < 4 } { incr column } {
    set count [expr { $lane_buffers($column) + $column_buffers($column) }]
    if { $count == 0 } {
      continue
    }
    lassign [lindex $before $column] old_tap old_lanes old_branches
    lassign [lindex $arrivals $column] new_tap new_lanes new_branches
    set old_offset [expr { [tcl::mathfunc::max {*}$old_branches] - $old_lanes }]
    set new_offset [expr { [tcl::mathfunc::max {*}$new_branches] - $new_lanes }]
    set gain [expr { $gain + abs($new_offset - $old_offset) }]
    incr buffers $count
  }
  if { $buffers } {
    set step [expr { max(5.0, $gain / $buffers) }]
    utl::report [format "Delay buffer step: %.1f ps" $step]
  }
}
utl::report "Clock delay buffers: $::top_delay_buffers"

# ============================================================================
# Port registers
# ============================================================================

# Registers on the symbol, LLR and report ports must arrive within 30 ps of
# their mean at every corner, so both edges are reported here at SS.
# Clock pins of the registers that start or end the paths to and from the
# port groups. Clock gates on those paths are left out.
proc register_clock_pin { pin } {
  set cell [get_cells -of_objects $pin]
  if { ![string match SDFH* [get_property $cell ref_name]] } {
    return {}
  }
  foreach cell_pin [get_pins -of_objects $cell] {
    if { [get_property $cell_pin lib_pin_name] eq "CLK" } {
      return [list $cell_pin]
    }
  }
  return {}
}

set port_pins {}
foreach path [find_timing_paths -from [get_ports {sym_valid sym_data[*] rpt_valid rpt_sc[*]
  rpt_corrected[*] rpt_checked[*]}] -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  lappend port_pins {*}[register_clock_pin [get_property $path endpoint]]
}
foreach path [find_timing_paths -to [get_ports {llr_valid llr_data[*] rpt_credit}] \
  -path_delay max -group_path_count 5000 -endpoint_path_count 1] {
  lappend port_pins {*}[register_clock_pin [get_property $path startpoint]]
}
set port_pins [lsort -unique $port_pins]
set mean [mean_arrival $port_pins]
set early $mean
set late $mean
foreach pin $port_pins {
  set arrival [get_property $pin arrival_max_rise]
  set early [expr { min($early, $arrival) }]
  set late [expr { max($late, $arrival) }]
}
utl::report [format "Port registers: %d, mean arrival %.1f ps, %.1f to %+.1f ps about it" \
  [llength $port_pins] $mean [expr { $early - $mean }] [expr { $late - $mean }]]

# ============================================================================
# Timing repair
# ============================================================================

# Port budgets count from the tree's mean arrival, so the SDC is read again
# now that the tree is built. SDC_FILE is unset in this stage, which is why
# the path comes as TOP_FUNC_SDC.
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# Clock, delay and hold buffers join the supplies. This comes before the
# tree is fixed, because global_connect leaves dont_touch cells alone.
global_connect

# ============================================================================
# Fixed part of the tree
# ============================================================================

# The trunk, taps, column roots and delay lines keep their cells and wires
# through every later repair, so that the balance measured here holds on the
# routed wires.
set fixed_cells [get_cells {clock_root_buffer clock_trunk_* clock_tap_buffer_* clock_lane_buffer_*
  clock_u_lane*_buffer clock_column_buffer_* clock_plain_buffer_* clock_edge_buffer_* clock_delay_*}]
set fixed_nets [get_nets {clock_root clock_trunk_* clock_tap_* clock_lane_* clock_u_lane* clock_delay_*}]
set_dont_touch $fixed_cells
set_dont_touch $fixed_nets
utl::report "Clock cells and nets kept fixed: [llength $fixed_cells] and [llength $fixed_nets]"
