# ============================================================================
# lane_latency.tcl : the routed lane's mean clock latency, for the top's tree
# ============================================================================
# Run in the lane's flow environment at one corner (CORNERS=slow or fast).
# Reads the lane's final database and extraction, its functional
# constraints, and writes to LANE_LATENCY_FILE the mean clock arrival at the
# lane's registers, with the least and greatest register arrival, the count
# of registers and the mean arrival at the loads of the clk port's net
# (the tree's root, after the port's driving cell), in ps:
#
#   CORNER MEAN MIN MAX REGISTERS ROOT
#
# The lane's timing views carry only the least and greatest clock tree path
# (min_clock_tree_path, max_clock_tree_path). Their middle lay 40 ps or
# more before the mean of the lane's registers, whose arrivals crowd
# towards the late end, and the top, balanced to that middle, clocked its
# own registers 52.5 ps before the lanes' at SS (runs/flat_timing_1.rst).

source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
read_sdc $::env(LANE_FUNC_SDC)
set_propagated_clock [all_clocks]

set mean [mean_clock_arrival clk]
set times {}
foreach pin [get_pins -hierarchical */CLK] {
  set cell [get_cells -of_objects $pin]
  if { ![string match SDFH* [get_property $cell ref_name]] } {
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  if { $arrival ne "" } {
    lappend times $arrival
  }
}
if { [llength $times] < 1000 } {
  utl::error FLW 411 "Only [llength $times] lane register clock pins have an arrival."
}
set root_net [[[ord::get_db_block] findBTerm clk] getNet]
set root_times {}
foreach pin [get_pins -of_objects [get_nets [$root_net getName]] -filter "direction == input"] {
  lappend root_times [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 }]
}
if { [llength $root_times] == 0 } {
  utl::error FLW 412 "The lane's clk port drives no pin."
}
set root [expr { [tcl::mathop::+ {*}$root_times] / [llength $root_times] }]

set times [lsort -real $times]
set line [format "%s %.2f %.2f %.2f %d %.2f" $::env(CORNERS) $mean [lindex $times 0] [lindex $times end] \
  [llength $times] $root]
set channel [open $::env(LANE_LATENCY_FILE) w]
puts $channel $line
close $channel
utl::report "Lane clock latency (corner, mean, least, greatest, registers, root): $line"
