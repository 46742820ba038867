# ============================================================================
# eco.tcl : timing and slew repair on the routed lane
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] setup.tcl]
load_design 5_2_route_unrepaired.odb 5_1_grt.sdc

# ============================================================================
# Constraints and extracted wires
# ============================================================================

set ::clock_tree_built 1
read_sdc $::env(LANE_FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]
set_false_path -setup -from [get_ports {scan_en test_mode}]

# Each corner reads the same extraction. The flow's global-route estimate
# read 30 ps more hold slack on the input ports than the routed wires give.
set spef_file $::env(RESULTS_DIR)/5_2_route_unrepaired.spef
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1

# ============================================================================
# Repair
# ============================================================================

set block [ord::get_db_block]

# Buffer removal is left out, so that every change is a new or resized cell
global_route -start_incremental

repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
  -setup_margin 0 -skip_gate_cloning -skip_buffer_removal -verbose

join_fences
detailed_placement
check_placement -verbose
global_connect

# The router reads every net with guides as unrouted, so the old wires would
# lie under a second copy of each net. All signal wires are removed and the
# whole lane is routed again on the updated guides. The clock tree's routes
# are rebuilt the same way.
set removed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr removed
  }
}
utl::report "Wires removed from $removed nets"

global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/eco_maze.log -verbose 1

if { ![design_is_routed] } {
  error "Nets left unrouted after the repair"
}

# Written before any extraction, which drops the router's min-area patches
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb

# ============================================================================
# Result
# ============================================================================

# The extraction annotates one corner only, so each corner reads its file
set spef_file $::env(RESULTS_DIR)/5_2_route_repaired.spef
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef_file
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef_file
}
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -violators -digits 1
