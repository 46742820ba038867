# ============================================================================
# hold_fill.tcl : fill and figures after the hold step's route
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. lib eco.tcl]
source [file join [file dirname [info script]] corner_delays.tcl]
load_design $::env(HOLD_ROUTED) 5_1_grt.sdc

set channel [open $::env(ECO_DRC) r]
set markers [llength [regexp -all -inline -line {^violation type:} [read $channel]]]
close $channel
utl::report "Hold: router markers after the route: $markers"
if { $markers } {
  utl::error FLW 638 "The hold step's route left $markers markers."
}

filler_placement $::env(FILL_CELLS)
global_connect

# The database goes out before the extraction, which drops the router's
# patches (flow/top/trim_fill.tcl)
orfs_write_db $::env(RESULTS_DIR)/$::env(HOLD_FILLED)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(HOLD_FILLED)].sdc

set spef $::env(HOLD_AFTER)
eco_extract $spef
eco_read_spef $spef
corner_constraints $::env(ECO_CONSTRAINTS) $::env(HOLD_PICKS)
eco_report_round 0 after [eco_figures]
foreach line [eco_read_lines $::env(HOLD_CHANGES)] {
  if { [lindex $line 0] eq "buffer" } {
    set end [lindex $line 4]
    # A path object lives only until the next search, so each slack is
    # read at once
    set setup [get_property [lindex [find_timing_paths -to [get_pins $end] -path_delay max -corner slow] 0] slack]
    set hold [get_property [lindex [find_timing_paths -to [get_pins $end] -path_delay min -corner fast] 0] slack]
    utl::report [format "Hold: %s after the route: hold %.1f ps at FF, setup %.1f ps at SS" $end $hold $setup]
  }
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
