# ============================================================================
# check.tcl : sdm_top stage checks and reports
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
foreach script {checks report} {
  source [file normalize [file join [file dirname [info script]] .. lib $script.tcl]]
}

set stage $::env(CHECK_STAGE)
set mode $::env(CHECK_MODE)
set sdc_file [expr { $mode eq "shift" ? $::env(TOP_SHIFT_SDC) : $::env(TOP_FUNC_SDC) }]
set check_corner $::env(CORNERS)
set corner_name [expr { $check_corner eq "fast" ? "FF" : "SS" }]
set report_file $::env(REPORTS_DIR)/${stage}_${mode}_${check_corner}.rpt
set faults 0

# ============================================================================
# Design and constraints
# ============================================================================

# The session loads the one corner named in CORNERS, so every figure below
# is at that corner.
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Once the tree is built, port budgets count from its mean arrival.
set step [string index $stage 0]
if { $step >= 4 } {
  set ::clock_tree_built 1
}
incr faults [check_sdc_reads_clean $sdc_file]

set placed [expr { $step >= 3 }]
set clocks "ideal"
if { $step >= 4 } {
  set_propagated_clock [all_clocks]
  set clocks "propagated"
}
if { $step >= 5 } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)

  # The timer reads the extraction only through a SPEF. Without this the
  # routed stages were timed with no wire at all.
  set spef_file $::env(OBJECTS_DIR)/${stage}_check_${check_corner}.spef
  write_spef $spef_file
  read_spef $spef_file
} elseif { $placed } {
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

if { $step >= 2 && $mode eq "func" } {
  incr faults [check_macros]
  incr faults [check_supplies [expr { !$placed }]]

  # Each bump's feed points must lie on an M9 strap of the bump's own rail.
  set block [ord::get_db_block]
  set m9 [[ord::get_db_tech] findLayer M9]
  set missed 0
  set channel [open $::env(RESULTS_DIR)/sdm_top_bumps.txt]
  foreach line [split [read $channel] \n] {
    if { [llength $line] != 4 || [string index $line 0] eq "#" } {
      continue
    }
    lassign $line net_name layer x y
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    set found 0
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if { [$box getTechLayer] eq $m9 && [$box xMin] <= $x && $x <= [$box xMax]
          && [$box yMin] <= $y && $y <= [$box yMax] } {
          set found 1
        }
      }
    }
    if { !$found } {
      incr missed
    }
  }
  close $channel
  utl::report "Check feed points: $missed off their rail's M9 straps"
  incr faults $missed
}

if { $placed && $mode eq "func" } {
  incr faults [check_legal_placement]
}

# Routing leaves no global overflow and no detailed route marker. The
# markers are those of the full route after the repair stage.
set overflow -
set markers -
if { $step >= 5 && $mode eq "func" } {
  set grt_log $::env(LOG_DIR)/5_1_grt.log
  set drc_report $::env(REPORTS_DIR)/5_2_eco_drc.rpt
  incr faults [check_global_route $grt_log]
  incr faults [check_route_markers $drc_report]
  set overflow [global_route_overflow $grt_log]
  set markers [route_marker_count $drc_report]
}

# ============================================================================
# Reports
# ============================================================================

set counts [count_cells]
report_cell_counts $counts

# The specification's SLVT bound. A lower bound can be given to see the
# check fail.
set max_slvt_pct 35.0
if { [info exists ::env(TOP_MAX_SLVT_PCT)] } {
  set max_slvt_pct $::env(TOP_MAX_SLVT_PCT)
}
if { $mode eq "func" && $check_corner eq "slow" } {
  incr faults [check_slvt_share $counts $max_slvt_pct]
}

set wns [format "%.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
set tns [format "%.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
set hold [format "%.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
utl::report "Timing $mode at $corner_name: WNS $wns ps, TNS $tns ps, hold $hold ps with $clocks clocks"

report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $report_file
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded \
  -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

if { $mode eq "func" && $check_corner eq "slow" } {
  set area [format "%.1f" [dict get $counts area]]
  if { $step >= 2 } {
    utl::report [format "Utilisation: %.1f%% of the core, lanes included" [core_utilisation]]
  }
  append_run_row $::env(TOP_RUN_ROWS) $stage $wns $tns $hold $overflow $markers $area
}

if { $faults } {
  utl::error FLW 501 "$stage, $mode: $faults check faults, see the lines above."
}
utl::report "$stage, $mode: all checks passed"
