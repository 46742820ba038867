# ============================================================================
# swap.tcl : threshold-voltage swaps found on the trimmed top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. lib eco.tcl]
load_design 6_0_trim.odb 5_1_grt.sdc
set block [ord::get_db_block]

# The trim's route of every net moves the wires it judged: on the clean
# run's top five rpt_valid legs came out 25 ps slower than counted, and a
# scan path between spine stages lost 0.8 ps of hold at SS. This session
# only finds swaps on the routed extraction; flow/lane_eco/fix_swap.tcl
# makes them with no router loaded, so that every wire stays (the kit's
# threshold-voltage variants differ only in their implant layers).
estimate_parasitics -placement
eco_read_spef $::env(RESULTS_DIR)/5_4_trim_after.spef
source $::env(ECO_CONSTRAINTS)

eco_report_round 0 before [eco_figures]
set placed [eco_snapshot]

# The global router's callback must have its data while cells are swapped
# (flow/lane_eco/fix_repair.tcl)
global_route -start_incremental

# ============================================================================
# Setup: faster variants on the failing paths
# ============================================================================

# The target is above the trim's: on the top at 9d90132 sign-off read the
# report legs 7.0 ps below this step's extraction (+5.7 ps here, -1.3 ps at
# sign-off, runs/ring_node_1.rst section 6).
set swap_target $::env(TRIM_SWAP_TARGET)
repair_timing -setup -setup_margin $swap_target -sequence vt_swap -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose

# ============================================================================
# Hold: a slower variant of the launching register
# ============================================================================

# Each register that launches a hold miss takes the next slower variant of
# its own cell (SLVT to LVT, LVT to RVT), kept only where the miss closes
# and every setup path from the register keeps the setup target.
set slower {_SL _L _L _R}
proc swap_slack { args } {
  set paths [find_timing_paths {*}$args]
  return [expr { [llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9 }]
}
set tried {}
foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100 -endpoint_path_count 1] {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if { [llength [get_ports -quiet [get_full_name $start]]] } {
    continue
  }
  set cell [get_cells -of_objects $start]
  set name [get_full_name $cell]
  if { [lsearch -exact $tried $name] >= 0 } {
    continue
  }
  lappend tried $name
  set master [get_full_name [get_lib_cells -of_objects $cell]]
  regexp {^(.*_ASAP7_75t)(_\w+)$} [lindex [split $master /] end] -> stem vt
  if { ![info exists vt] || ![dict exists $slower $vt] } {
    continue
  }
  set target [lindex [get_lib_cells -quiet */$stem[dict get $slower $vt]] 0]
  unset vt
  if { $target eq "" } {
    continue
  }
  set old_cell [lindex [get_lib_cells -of_objects $cell] 0]
  replace_cell $cell $target
  set hold [swap_slack -to $end -path_delay min]
  set setup [swap_slack -from $cell -path_delay max -corner slow]
  if { $hold < 0 || $setup < $swap_target } {
    replace_cell $cell $old_cell
    utl::report [format "Swap: %s kept on %s (hold %.1f, setup from it %.1f ps)" $name \
      [get_full_name $old_cell] $hold $setup]
  } else {
    utl::report [format "Swap: %s to %s for hold at %s: hold %.1f, setup from it %.1f ps" $name \
      [get_full_name $target] [get_full_name $end] $hold $setup]
  }
}

eco_report_round 0 after [eco_figures]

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
utl::report "Swaps found: [llength $swaps]"
eco_write_lines $::env(TRIM_SWAPS) $swaps
