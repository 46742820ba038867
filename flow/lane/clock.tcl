# ============================================================================
# clock.tcl : lane timing repair once the clock tree is built
# ============================================================================

# ============================================================================
# Register file clocks
# ============================================================================

# One buffer per register file, so that its pins keep a sharp edge. Its
# rclk and wclk take 25 fF each, and with a 30 um leaf wire they read
# 97 ps of slew at TT. The buffer goes just beyond the 1.08 um macro halo,
# which this stage cannot read from the settings.
attach_macro_clocks $::lane_detached_clocks $::lane_clock_gate_cells BUFx24_ASAP7_75t_L \
  [ord::microns_to_dbu 1.08]

# ============================================================================
# Constraints
# ============================================================================

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again here, before any repair. SDC_FILE is unset in this stage, which
# is why the path comes as LANE_FUNC_SDC.
set ::clock_tree_built 1
read_sdc $::env(LANE_FUNC_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# The scan controls stay free so that shift paths get hold repair. Their
# setup paths at 1 GHz exist in neither mode (func holds them at 0, shift
# runs at 100 MHz), and the clock gates' early clocks would make the
# repair chase them.
set_false_path -setup -from [get_ports {scan_en test_mode}]

# ============================================================================
# Repair
# ============================================================================

estimate_parasitics -placement
repair_timing_helper
join_fences
detailed_placement
check_placement -verbose

# Clock and hold buffers join the supplies
global_connect
