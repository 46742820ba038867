# ============================================================================
# sdm_lane_func.sdc : sdm_lane constraints, functional mode
# ============================================================================
# Units are ps and fF, as in the ASAP7 libraries.

# ============================================================================
# Clock
# ============================================================================

create_clock -name clk -period 1000 [get_ports clk]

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

# Scan shift and test mode are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

# Spine registers and buffers drive every lane pin.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ============================================================================
# Port budgets
# ============================================================================

# One set of budgets holds in all eight placements of the lane. The negative
# minimum delays and the statistics output delay come from flat timing of
# both levels, where the spine paths were shorter or longer than assumed.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Symbols and frame markers from the spine
set symbol_inputs [get_ports {in_valid in_sym[*] in_acc_flip in_tab_flip}]
set_input_delay {*}$outside -max 550 $symbol_inputs
set_input_delay {*}$outside -min -30 $symbol_inputs

# LLRs to the spine
set llr_outputs [get_ports {out_valid out_llr[*]}]
set_output_delay {*}$outside -max 550 $llr_outputs
set_output_delay {*}$outside -min -35 $llr_outputs

# Table writes from the estimator
set table_inputs [get_ports {tw_valid tw_page tw_dim[*] tw_sc[*] tw_data[*]}]
set_input_delay {*}$outside -max 550 $table_inputs
set_input_delay {*}$outside -min 0   $table_inputs

# Statistics words to the spine
set statistics_outputs [get_ports {st_valid st_pilot st_count[*] st_sqerr[*]}]
set_output_delay {*}$outside -max 750 $statistics_outputs
set_output_delay {*}$outside -min 0   $statistics_outputs

# Reset, synchronised at the top
set_input_delay {*}$outside -max 550 [get_ports rst_n]
set_input_delay {*}$outside -min 0   [get_ports rst_n]

# Scan controls and chains
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -max 550 $test_inputs
set_input_delay {*}$outside -min 0   $test_inputs

set_input_delay  {*}$outside -max 500 [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min -5  [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 500 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min -10 [get_ports {scan_out[*]}]
