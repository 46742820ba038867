# ============================================================================
# eco.tcl : top constraints for the repair rounds
# ============================================================================

# The clock tree's fixed part is dont_touch and stays as balanced
set ::clock_tree_built 1
read_sdc $::env(TOP_FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
