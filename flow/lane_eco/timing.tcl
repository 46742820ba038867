# ============================================================================
# timing.tcl : accumulator loops on extracted wires
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. lane setup.tcl]
set stage $::env(TIMING_STAGE)
load_design $stage.odb $stage.sdc
set_propagated_clock [all_clocks]

# ============================================================================
# Extracted wires
# ============================================================================

# The kit's extraction rules hold one RC corner, so every timing corner
# reads the same extraction from a file of its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(CORNERS) {
  set spef_file $::env(RESULTS_DIR)/${stage}_$corner.spef
  write_spef $spef_file
  read_spef -corner $corner $spef_file
}

# ============================================================================
# Add-and-forward loops
# ============================================================================

# Worst slow-corner setup slack from each accumulator's sum register back
# to itself, through the operand select and the adder
set accumulators [dict create]
foreach register [all_registers -cells] {
  if { [regexp {^(.*u_accumulator)\.sum_entry} [get_full_name $register] -> accumulator] } {
    dict lappend accumulators $accumulator $register
  }
}
if { ![dict size $accumulators] } {
  utl::error FLW 510 "No accumulator sum registers found."
}

set channel [open $::env(REPORTS_DIR)/${stage}_loops.txt w]
set short 0
dict for {accumulator registers} $accumulators {
  set paths [find_timing_paths -from $registers -to $registers -corner slow \
    -path_delay max -group_path_count 1]
  if { ![llength $paths] } {
    utl::error FLW 511 "No loop path in $accumulator."
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  if { $slack < $::lane_loop_reserve } {
    incr short
  }
  set line [format "%-42s %7.1f ps  %s -> %s" $accumulator $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  puts $channel $line
  utl::report $line
}
set line [format "Loops under the %.0f ps reserve: %d of %d" $::lane_loop_reserve $short [dict size $accumulators]]
puts $channel $line
close $channel
utl::report $line

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
