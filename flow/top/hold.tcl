# ============================================================================
# hold.tcl : hold at the fast corner, after the swaps, as sign-off reads it
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. lib eco.tcl]
source [file join [file dirname [info script]] corner_delays.tcl]
load_design $::env(HOLD_INPUT) 5_1_grt.sdc
set block [ord::get_db_block]

# The swap step and the trim read the port delays from the pin that
# at_mean_arrival picks over both corners. Sign-off picks one per corner:
# on the top with the three ring node mends it read hold -5.7 ps at FF on
# rpt_valid to input_report[10] (3 endpoints, 9.4 ps in all) where the swap
# step read -4.2 ps, and its setup at SS was +5.1 ps, not +9.2
# (runs/ring_node_3.rst). This step reads the constraints as sign-off does
# (flow/top/corner_delays.tcl) on the swapped top's wires, which the swaps
# kept, and mends each endpoint under the hold target: first slower
# threshold-voltage variants of the cells on its path (no wire changes),
# each kept only while the setup through the cell stays at the setup
# target (cells that drive the path alone); then, where that is not
# enough, one buffer before the path's input pin with the most setup
# through it, in the variant that leaves the
# larger of the two margins. The buffers' nets are routed by
# flow/lib/eco_route.tcl in a session of its own.
#
# With HOLD_INSERT=0 the step puts no buffer: on a routed database whose
# wires moved, it first takes faster variants where setup is under the
# setup target (repair_timing's threshold-voltage swaps, as in
# flow/top/swap.tcl, but read as sign-off reads it), then the slower
# variants above, and writes the swaps alone to HOLD_SWAPS for
# flow/lane_eco/fix_swap.tcl, which makes them with every wire kept.
set hold_target  $::env(HOLD_TARGET)
set setup_target $::env(HOLD_SETUP_TARGET)
set insert       $::env(HOLD_INSERT)

estimate_parasitics -placement
eco_read_spef $::env(HOLD_SPEF)
corner_constraints $::env(ECO_CONSTRAINTS) $::env(HOLD_PICKS)
set start [eco_figures]
eco_report_round 0 before $start

proc hold_slack { args } {
  set paths [find_timing_paths {*}$args]
  return [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9 }]
}
proc hold_at { end } {
  return [hold_slack -to [get_pins $end] -path_delay min -corner fast]
}
proc setup_through { pins } {
  return [hold_slack -through $pins -path_delay max -corner slow]
}
proc hold_variant { master vt } {
  if { ![regexp {^(.*_ASAP7_75t)_\w+$} $master -> stem] } {
    return ""
  }
  return [lindex [get_lib_cells -quiet */${stem}_$vt] 0]
}
proc lib_name { lib_cell } {
  return [get_property $lib_cell name]
}
proc hold_vt { master } {
  regexp {_ASAP7_75t_(\w+)$} $master -> vt
  return $vt
}
set slower {SL L L R}

# Endpoints under the target at FF, each with the pins of its worst path
proc hold_misses { target } {
  set misses {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $target \
      -group_path_count 500 -endpoint_path_count 1] {
    lappend misses [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
  }
  utl::report "Hold: [llength $misses] endpoints under $target ps at FF"
  return $misses
}
set misses [hold_misses $hold_target]

set placed [eco_snapshot]
global_route -start_incremental

# Setup first where the wires moved (HOLD_INSERT=0 only)
if { !$insert && [dict get $start setup] < $setup_target } {
  repair_timing -setup -setup_margin $setup_target -sequence vt_swap -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose
  set start [eco_figures]
  eco_report_round 0 setup $start
  set misses [hold_misses $hold_target]
}

# Slew over the limit where the wires moved (HOLD_INSERT=0 only): the
# driver of each such net takes its next faster variant, as long as the
# count of pins over the limit falls and the worst hold stays at or above
# both the hold target and its own figure before (on the first top routed
# with the hold buffer, two loads of one net read 325 ps against 320)
set faster {R L L SL}
if { !$insert && [sta::max_slew_violation_count] } {
  tee -variable slew_report -quiet [list report_check_types -max_slew -violators -digits 1]
  set drivers {}
  foreach line [split $slew_report "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> name] } {
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction==output"]
      lappend drivers [get_full_name [get_cells -of_objects $driver]]
    }
  }
  foreach cell_name [lsort -unique $drivers] {
    set cell [get_cells $cell_name]
    while { [sta::max_slew_violation_count] } {
      set master [lib_name [get_lib_cells -of_objects $cell]]
      set vt [hold_vt $master]
      if { ![dict exists $faster $vt] || [hold_variant $master [dict get $faster $vt]] eq "" } {
        break
      }
      set target [lib_name [hold_variant $master [dict get $faster $vt]]]
      set count [sta::max_slew_violation_count]
      set hold_before [dict get [eco_figures] hold]
      replace_cell $cell [lindex [get_lib_cells */$target] 0]
      set after [eco_figures]
      if { [dict get $after slew] >= $count || [dict get $after hold] < min($hold_target, $hold_before) } {
        replace_cell $cell [lindex [get_lib_cells */$master] 0]
        utl::report [format "Slew: %s kept as %s (%s: %d pins over, hold %.1f ps)" $cell_name $master \
          $target [dict get $after slew] [dict get $after hold]]
        break
      }
      utl::report [format "Slew: %s %s to %s: %d pins over the limit, was %d" $cell_name $master $target \
        [dict get $after slew] $count]
    }
  }
  set start [eco_figures]
  eco_report_round 0 slew $start
  set misses [hold_misses $hold_target]
}

# Pins of the worst path to an endpoint at FF, read afresh: a swap can
# move the worst path to another branch
proc hold_path_pins { end } {
  set pins {}
  set path [lindex [find_timing_paths -to [get_pins $end] -path_delay min -corner fast] 0]
  foreach pin [[$path path] pins] {
    lappend pins [get_full_name $pin]
  }
  return $pins
}

# The next cell back from the endpoint on the worst path that drives the
# path alone, is neither a register nor a macro, has a slower variant and
# was not refused for this endpoint
proc hold_swap_candidate { end refused } {
  global slower
  foreach name [lreverse [hold_path_pins $end]] {
    if { [llength [get_ports -quiet $name]] } {
      continue
    }
    set pin [get_pins $name]
    if { [get_property $pin direction] ne "output" } {
      continue
    }
    # A shared driver moves every leg it feeds (rpt_valid's buffers feed
    # up to 20 legs)
    if { [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]] != 1 } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set cell_name [get_full_name $cell]
    set db_master [[sta::sta_to_db_inst $cell] getMaster]
    if { [$db_master isSequential] || [$db_master isBlock] || [lsearch -exact $refused $cell_name] >= 0 } {
      continue
    }
    set master [lib_name [get_lib_cells -of_objects $cell]]
    set vt [hold_vt $master]
    if { ![dict exists $slower $vt] || [hold_variant $master [dict get $slower $vt]] eq "" } {
      continue
    }
    return [list $cell_name $name $master [lib_name [hold_variant $master [dict get $slower $vt]]]]
  }
  return {}
}

# A buffer taken out again: its loads go back to its input's net
proc hold_remove_buffer { name } {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  estimate_parasitics -placement
  eco_read_spef $::env(HOLD_SPEF)
}

set inserted {}
set short {}
foreach miss $misses {
  lassign $miss end slack
  set hold [hold_at $end]

  # 1. Slower variants, one cell at a time, each kept only where the
  # endpoint's hold grows, the setup through the cell keeps the setup
  # target and the worst setup does not fall under it
  set refused {}
  while { $hold < $hold_target } {
    set candidate [hold_swap_candidate $end $refused]
    if { ![llength $candidate] } {
      break
    }
    lassign $candidate cell_name pin_name master target
    set cell [get_cells $cell_name]
    replace_cell $cell [lindex [get_lib_cells */$target] 0]
    set new_hold [hold_at $end]
    set setup [setup_through [get_pins $pin_name]]
    set worst [dict get [eco_figures] setup]
    if { $new_hold < $hold + 0.1 || $setup < $setup_target
         || $worst < min($setup_target, [dict get $start setup]) } {
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      lappend refused $cell_name
      utl::report [format "Hold: %s kept as %s (%s: hold %.1f, setup through it %.1f, worst %.1f ps)" \
        $cell_name $master $target $new_hold $setup $worst]
      continue
    }
    utl::report [format "Hold: %s %s to %s for %s: hold %.1f -> %.1f ps, setup through it %.1f ps" \
      $cell_name $master $target $end $hold $new_hold $setup]
    set hold $new_hold
  }
  if { $hold >= $hold_target } {
    continue
  }
  if { !$insert } {
    lappend short $end
    continue
  }

  # 2. One buffer before the worst path's input pin with the most setup
  # through it, in the variant that leaves the larger of the two margins;
  # taken out again where either margin stays under its target
  set best ""
  set best_setup -1e9
  foreach name [hold_path_pins $end] {
    if { [llength [get_ports -quiet $name]] } {
      continue
    }
    set pin [get_pins $name]
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set setup [setup_through $pin]
    if { $setup > $best_setup } {
      set best $name
      set best_setup $setup
    }
  }
  if { $best eq "" } {
    lappend short $end
    continue
  }
  set load [get_pins $best]
  set load_cell [sta::sta_to_db_inst [get_cells -of_objects $load]]
  set buffer_name hold_fix[llength $inserted]
  # A cell replaced since the wires were read leaves the estimator in a
  # state that insert_buffer refuses (EST-0104), so the wires are read again
  estimate_parasitics -placement
  eco_read_spef $::env(HOLD_SPEF)
  insert_buffer -buffer_cell [lib_name [hold_variant $::env(HOLD_BUFFER_CELL) R]] -load_pins $load \
    -buffer_name $buffer_name -net_name ${buffer_name}_net
  set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $load] -filter "direction==output"]]
  set buffer_name [get_full_name $buffer]
  set db_buffer [sta::sta_to_db_inst $buffer]
  lassign [$load_cell getLocation] x y
  $db_buffer setLocation $x $y
  $db_buffer setPlacementStatus PLACED
  estimate_parasitics -placement
  eco_read_spef $::env(HOLD_SPEF)

  set choice ""
  set choice_margin -1e9
  foreach vt {R L SL} {
    set variant [hold_variant $::env(HOLD_BUFFER_CELL) $vt]
    replace_cell $buffer $variant
    set new_hold [hold_at $end]
    set setup [setup_through [get_pins $buffer_name/Y]]
    set margin [expr { min($new_hold - $hold_target, $setup - $setup_target) }]
    utl::report [format "Hold: %s before %s as %s: hold %.1f, setup through it %.1f ps" \
      $buffer_name $best [lib_name $variant] $new_hold $setup]
    if { $margin > $choice_margin } {
      set choice $variant
      set choice_margin $margin
    }
  }
  if { $choice_margin < 0 } {
    hold_remove_buffer $buffer_name
    utl::report "Hold: no buffer before $best keeps both targets; none put"
    lappend short $end
    continue
  }
  replace_cell $buffer $choice
  lappend inserted [list $buffer_name [lib_name $choice] $best $end]
  utl::report [format "Hold: %s (%s) before %s for %s: hold %.1f ps, setup through it %.1f ps" \
    $buffer_name [lib_name $choice] $best $end [hold_at $end] [setup_through [get_pins $buffer_name/Y]]]
}

# ============================================================================
# Slew (HOLD_INSERT=1 only)
# ============================================================================

# A net with a load over the slew limit takes a repeater halfway between
# its driver and the middle of those loads, as in flow/top/trim.tcl (on the
# top routed with the hold buffer, one 69 um net read 325 ps at two loads
# against 320, which no variant of its cells brought under the limit)
set repeaters {}
if { $insert && [sta::max_slew_violation_count] } {
  tee -variable slew_report -quiet [list report_check_types -max_slew -violators -digits 1]
  set slew_pins {}
  foreach line [split $slew_report "\n"] {
    if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> name] } {
      lappend slew_pins $name
    }
  }
  if { [llength $slew_pins] != [sta::max_slew_violation_count] } {
    utl::error FLW 639 "Read [llength $slew_pins] slew pins from the report, the timer counts\
      [sta::max_slew_violation_count]."
  }
  set repeat [dict create]
  foreach name $slew_pins {
    set pin [get_pins $name]
    if { [get_property $pin direction] eq "input" } {
      set loads [list $name]
    } else {
      set loads [get_full_name [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==input"]]
    }
    dict lappend repeat [get_full_name [get_nets -of_objects $pin]] {*}$loads
  }
  set master [[ord::get_db] findMaster $::env(HOLD_REPEATER_CELL)]
  dict for {net_name loads} $repeat {
    set loads [lsort -unique $loads]
    set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
    lassign [[sta::sta_to_db_pin $driver] getAvgXY] _ driver_x driver_y
    set xs {}
    set ys {}
    foreach load $loads {
      lassign [[sta::sta_to_db_pin [get_pins $load]] getAvgXY] _ x y
      lappend xs $x
      lappend ys $y
    }
    set load_x [lindex [lsort -integer $xs] [expr { [llength $xs] / 2 }]]
    set load_y [lindex [lsort -integer $ys] [expr { [llength $ys] / 2 }]]
    estimate_parasitics -placement
    eco_read_spef $::env(HOLD_SPEF)
    insert_buffer -buffer_cell $::env(HOLD_REPEATER_CELL) -load_pins [get_pins $loads] \
      -buffer_name hold_repeater -net_name hold_repeater_net
    set repeater [sta::sta_to_db_inst [get_cells -of_objects \
      [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $loads 0]]] -filter "direction==output"]]]
    $repeater setLocation [expr { ($driver_x + $load_x) / 2 - [$master getWidth] / 2 }] \
      [expr { ($driver_y + $load_y) / 2 - [$master getHeight] / 2 }]
    $repeater setPlacementStatus PLACED
    lappend repeaters [$repeater getName]
    utl::report "Slew: repeater [$repeater getName] on $net_name for [llength $loads] loads"
  }
  estimate_parasitics -placement
  eco_read_spef $::env(HOLD_SPEF)
}

# ============================================================================
# Figures, changes and global route
# ============================================================================

set after [eco_figures]
eco_report_round 0 after $after
foreach miss $misses {
  set end [lindex $miss 0]
  utl::report [format "Hold: %s %.1f -> %.1f ps at FF, setup %.1f ps at SS" $end [lindex $miss 1] \
    [hold_at $end] [hold_slack -to [get_pins $end] -path_delay max -corner slow]]
}
foreach end $short {
  utl::report "Hold: $end stays under the target"
}

set swaps {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] } {
    set old_master [lindex [dict get $placed $name] 0]
    if { $old_master ne [[$inst getMaster] getName] } {
      lappend swaps "$name $old_master [[$inst getMaster] getName]"
    }
  }
}
utl::report "Hold: [llength $swaps] swaps, [llength $inserted] buffers, [llength $repeaters] repeaters"
eco_write_lines $::env(HOLD_CHANGES) [concat [lmap s $swaps { concat swap $s }] \
  [lmap i $inserted { concat buffer $i }] [lmap r $repeaters { concat repeater $r }]]
if { !$insert } {
  report_check_types -max_slew -max_capacitance -violators -digits 1
  eco_write_lines $::env(HOLD_SWAPS) $swaps
} else {

  # Swapped cells keep their wires (the variants differ only in implant
  # layers), so the snapshot takes their new masters; the buffers are new,
  # and legalising moves only them, into the room the fillers leave
  remove_fillers
  set placed [eco_snapshot]
  foreach entry $inserted {
    dict unset placed [lindex $entry 0]
  }
  foreach name $repeaters {
    dict unset placed $name
  }
  eco_legalise $placed
  set changed [eco_changed_nets $placed]
  foreach name $changed {
    set net [$block findNet $name]
    if { [$net getNonDefaultRule] ne "NULL" } {
      $net setNonDefaultRule NULL
    }
  }
  global_route -end_incremental
  eco_write_lines $::env(ECO_NETS) $changed
  eco_write_lines $::env(ECO_NETS).cells $::eco_changed_cells
  orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_PREP)
}
