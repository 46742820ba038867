# ============================================================================
# sdm_lane_shift.sdc : sdm_lane constraints, scan shift mode
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 10000 [get_ports clk]

set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold  8  [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The register files have a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]

# ============================================================================
# Test controls
# ============================================================================

# Shift mode: every flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Every port, scan chains included, against the 10 ns shift clock
set_input_delay  {*}$outside -max 4000 [all_inputs -no_clocks]
set_input_delay  {*}$outside -min 0    [all_inputs -no_clocks]
set_output_delay {*}$outside -max 4000 [all_outputs]
set_output_delay {*}$outside -min 0    [all_outputs]

# Hold margins as in the functional mode, because the spine paths are the
# same in shift
set_input_delay  {*}$outside -min -30 [get_ports {in_valid in_sym[*] in_acc_flip in_tab_flip}]
set_input_delay  {*}$outside -min -5  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -min -35 [get_ports {out_valid out_llr[*]}]
set_output_delay {*}$outside -min -10 [get_ports {scan_out[*]}]
