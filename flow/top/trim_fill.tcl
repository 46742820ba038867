# ============================================================================
# trim_fill.tcl : fill and figures after the routed top's trim
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. lib eco.tcl]
load_design 5_4_trim_route.odb 5_1_grt.sdc

set channel [open $::env(ECO_DRC) r]
set markers [llength [regexp -all -inline -line {^violation type:} [read $channel]]]
close $channel
utl::report "Trim: router markers after the route: $markers"

filler_placement $::env(FILL_CELLS)
global_connect

# The database goes out before the extraction, which drops the router's
# patches from the wires (the first run's sign-off read 24,521 M2
# minimum-area markers on a database written after it)
orfs_write_db $::env(RESULTS_DIR)/6_0_trim.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_trim.sdc

set spef $::env(RESULTS_DIR)/5_4_trim_after.spef
eco_extract $spef
eco_read_spef $spef
source $::env(ECO_CONSTRAINTS)

set before [dict create]
foreach key {setup hold slew cap} value [eco_read_lines $::env(RESULTS_DIR)/5_4_trim.before] {
  dict set before $key $value
}
eco_report_round 0 before $before
eco_report_round 0 after [eco_figures]

foreach cell [get_cells -hier {u_report_buffer/input_report* u_report_buffer/input_valid*}] {
  set end [get_pins [get_full_name $cell]/D]
  set setup [find_timing_paths -from [get_ports rpt_valid] -to $end -path_delay max -corner slow]
  set setup [expr { [llength $setup] ? [get_property [lindex $setup 0] slack] : "none" }]
  set hold [find_timing_paths -from [get_ports rpt_valid] -to $end -path_delay min -corner fast]
  set hold [expr { [llength $hold] ? [get_property [lindex $hold 0] slack] : "none" }]
  utl::report "Trim: rpt_valid to [get_full_name $end]: setup $setup ps at SS, hold $hold ps at FF"
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1
