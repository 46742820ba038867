# ============================================================================
# eco_extract.tcl : extracted wires and figures before a repair round
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco.tcl]
load_design $::env(ECO_INPUT) 5_1_grt.sdc
eco_extract $::env(ECO_SPEF)

# Wires first, so that at_mean_arrival picks its reference register from
# the extracted clock arrivals
eco_read_spef $::env(ECO_SPEF)
source $::env(ECO_CONSTRAINTS)

set figures [eco_figures]
eco_report_round $::env(ECO_ROUND) before $figures
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_check_types -max_slew -max_capacitance -violators -digits 1

eco_write_lines $::env(ECO_STATE) [list [expr { [eco_is_clean $figures] ? "clean" : "repair" }] \
  [dict get $figures setup] [dict get $figures hold] [dict get $figures slew] [dict get $figures cap]]
