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

# Worst slow-corner setup slack of each accumulator's add-and-forward loop:
# from its sum registers back to them, through the operand select and the
# adder and, once changed, the saturation. This is the loop that keeps the
# 80 ps reserve. The whole cone into the sum registers is given beside it:
# the forward selects (sum_hit, written_hit) and the macro's read data start
# there too, and up to lane ECO 3 only the loop was read, which hid where
# the unrepaired change missed (runs/lane_eco_4.rst).
set accumulators [dict create]
foreach register [all_registers -cells] {
  if { [regexp {^(.*u_accumulator)\.sum_entry} [get_full_name $register] -> accumulator] } {
    dict lappend accumulators $accumulator $register
  }
}
if { ![dict size $accumulators] } {
  utl::error FLW 510 "No accumulator sum registers found."
}

proc worst_path_line { accumulator kind paths } {
  if { ![llength $paths] } {
    utl::error FLW 511 "No $kind path in $accumulator."
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  set line [format "%-42s %-5s %7.1f ps  %s -> %s" $accumulator $kind $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  return [list $slack $line]
}

set channel [open $::env(REPORTS_DIR)/${stage}_loops.txt w]
set short 0
dict for {accumulator registers} $accumulators {
  # A later query frees the paths of an earlier one: each is read at once
  lassign [worst_path_line $accumulator loop [find_timing_paths -from $registers -to $registers \
    -corner slow -path_delay max -group_path_count 1]] slack line
  if { $slack < $::lane_loop_reserve } {
    incr short
  }
  puts $channel $line
  utl::report $line
  lassign [worst_path_line $accumulator cone [find_timing_paths -to $registers \
    -corner slow -path_delay max -group_path_count 1]] slack line
  puts $channel $line
  utl::report $line
}
set line [format "Loops under the %.0f ps reserve: %d of %d" $::lane_loop_reserve $short [dict size $accumulators]]
puts $channel $line
close $channel
utl::report $line

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
