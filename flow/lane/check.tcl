# ============================================================================
# check.tcl : lane stage checks and reports
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]

set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
set check_corner $::env(CORNERS)
set step [string index $stage 0]
set sdc_file [expr { $mode eq "shift" ? $::env(LANE_SHIFT_SDC) : $::env(LANE_FUNC_SDC) }]
set report_file $::env(REPORTS_DIR)/${stage}_${mode}_${check_corner}.rpt
set faults 0

# ============================================================================
# Design and constraints
# ============================================================================

# The session loads the one corner that make names in CORNERS. Hold is
# judged only once the clock tree exists.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# From the clock tree on, the port budgets count from its mean arrival.
set clocked [expr { $step >= 4 }]
if { $clocked } {
  set ::clock_tree_built 1
}
incr faults [check_sdc_reads_clean $sdc_file]
if { $clocked } {
  set_propagated_clock [all_clocks]
}

# Parasitics as the stage knows them
set placed [expr { $step >= 3 }]
set routed [expr { $step >= 5 && $stage ne "5_1_grt" }]
if { $routed } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # The timer reads the extraction only through a SPEF. Without this the
  # routed stages were timed with no wire at all.
  set spef_file $::env(OBJECTS_DIR)/${stage}_check_$::env(CORNERS).spef
  write_spef $spef_file
  read_spef $spef_file
} elseif { $stage eq "5_1_grt" } {
  estimate_parasitics -global_routing
} elseif { $placed } {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# ============================================================================
# Checks
# ============================================================================

# An ICG whose test enable is held at 1 passes no clock edge in OpenSTA, so in
# shift mode the gated registers read as unclocked. Sign-off times them, and
# here shift is held to port budgets, loops and clocks only.
if { $mode eq "shift" } {
  incr faults [check_constrained {-no_input_delay -no_output_delay -loops \
    -generated_clocks -multiple_clock}]
} else {
  incr faults [check_constrained]
}

set main_run [expr { $mode eq "func" && $check_corner eq "slow" }]
if { $step >= 2 && $main_run } {
  incr faults [check_macros]
  incr faults [check_supplies [expr { !$placed }]]
}
if { $placed && $main_run } {
  incr faults [check_legal_placement]
}
# Hold on global routes is an estimate that the flow's own repair could not
# always meet on clock nets routed low. It is reported there and judged
# again on the extracted wires of the routed lane.
if { $clocked } {
  set kinds [expr { $stage eq "5_1_grt" ? {setup} : {setup hold} }]
  incr faults [check_slack $::lane_min_slack $kinds]
}
if { $step >= 5 && $main_run } {
  incr faults [check_global_route $::env(LOG_DIR)/5_1_grt.log]
}
if { $routed && $main_run } {
  incr faults [check_route_markers $::env(REPORTS_DIR)/5_2_eco_drc.rpt]
}

# ============================================================================
# Reports
# ============================================================================

set counts [count_cells]
report_cell_counts $counts
if { $main_run } {
  incr faults [check_slvt_share $counts $::lane_max_slvt_pct]
}

set wns [format "%.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set tns [format "%.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set hold -
if { $clocked } {
  set hold [format "%.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
utl::report "Timing $mode at $check_corner: WNS $wns ps, TNS $tns ps, hold $hold ps"

if { $mode eq "func" } {
  utl::report "Worst slack by path class:"
  report_path_class "inputs" -from [all_inputs]
  report_path_class "outputs" -to [all_outputs]
  report_path_class "table reads" -through [get_pins -hierarchical *u_table.u_macro/rdata_out*]
  report_path_class "accumulator reads" \
    -through [get_pins -hierarchical *u_accumulator.u_ram.u_macro/rdata_out*]
  report_path_class "macro inputs" -to [get_pins -hierarchical *u_macro/*_in*]
  report_path_class "clock gate enables" -to [get_pins -hierarchical */ENA]
}

# The add-and-forward loop needs its reserve for the late change at SS
set loop_through [get_pins -hierarchical *u_accumulator.u_ram.u_macro/rdata_out*]
set loop_to [get_pins -hierarchical *u_accumulator.sum_entry*/D]
if { $mode eq "func" } {
  set loop_slack [report_path_class "accumulator loop" -through $loop_through -to $loop_to]
  if { $check_corner eq "slow" && $clocked && $loop_slack < $::lane_loop_reserve } {
    utl::warn FLW 402 [format "Accumulator loop slack %.1f ps is below the %.0f ps reserve." \
      $loop_slack $::lane_loop_reserve]
    incr faults
  }
}
if { $clocked } {
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  report_clock_latency -digits 1
  utl::report [format "Mean clock arrival at the registers: %.1f ps" [mean_clock_arrival clk]]
}

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_file
if { $mode eq "func" } {
  report_checks -path_delay max -through $loop_through -to $loop_to -format full_clock_expanded \
    -digits 1 >> $report_file
}
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

if { $mode eq "func" } {
  if { $step >= 2 } {
    utl::report [format "Utilisation: %.1f%% of the core" [core_utilisation]]
  }
  set row_stage [expr { $check_corner eq "slow" ? $stage : "${stage}_ff" }]
  set overflow [expr { $step >= 5 ? [global_route_overflow $::env(LOG_DIR)/5_1_grt.log] : "-" }]
  set markers [expr { $routed ? [route_marker_count $::env(REPORTS_DIR)/5_2_eco_drc.rpt] : "-" }]
  append_run_row $::env(LANE_RUN_ROWS) $row_stage $wns $tns $hold $overflow $markers \
    [format "%.1f" [dict get $counts area]]
}

if { $faults } {
  utl::error FLW 401 "$stage, $mode at $check_corner: $faults check faults, see the lines above."
}
utl::report "$stage, $mode at $check_corner: all checks passed"
