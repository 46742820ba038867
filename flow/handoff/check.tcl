# ============================================================================
# check.tcl : hand-off constraints read on the hand-off netlist
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(DESIGN_NAME)

# Every warning while the SDC is read counts, a reference register that
# the netlist does not have among them.
source $::env(HANDOFF_CHECKS)
set faults [check_sdc_reads_clean $::env(HANDOFF_MODE_SDC)]
if { $faults } {
  utl::error FLW 605 "[file tail $::env(HANDOFF_MODE_SDC)] reads with $faults faults on [file tail $::env(HANDOFF_NETLIST)]"
}
