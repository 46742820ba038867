# ============================================================================
# eco.tcl : lane constraints and rules for the repair rounds
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set ::clock_tree_built 1
read_sdc $::env(LANE_FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports {scan_en test_mode}]
