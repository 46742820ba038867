# ============================================================================
# eco_repair.tcl : one repair round on the extracted wires
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco.tcl]
load_design $::env(ECO_INPUT) 5_1_grt.sdc

# New and changed nets are estimated from their placement, and the
# extracted wires replace the estimate on every net they hold. Without it
# the repair timed new nets on wire-load models (EST-0027), and the lane's
# first round of leaf splits left 28 slew pins after routing.
estimate_parasitics -placement

# The wires are read before the constraints, because at_mean_arrival picks
# its reference register from the clock arrivals it sees. Chosen on unwired
# arrivals, it made top build 5's report inputs read -4.1 ps of hold in the
# flow and -31.1 ps at FF in sign-off.
eco_read_spef $::env(ECO_SPEF)
source $::env(ECO_CONSTRAINTS)

set placed [eco_snapshot]
global_route -start_incremental

if { [info exists ::env(ECO_GATE_DELAY)] } {
  eco_delay_clock_pins $::env(ECO_GATE_DELAY) $::env(ECO_HOLD_BUFFER)
}

if { [info exists ::env(ECO_LEAF_DISTANCE)] && $::env(ECO_ROUND) == 1 } {
  eco_place_clock_leaves $::env(ECO_LEAF_DISTANCE)
}
set split_leaves {}
if { [info exists ::env(ECO_LEAF_SLEW)] } {
  set split_leaves [eco_find_split_leaves $::env(ECO_LEAF_SLEW) $::env(ECO_LEAF_REACH)]
}

# A level's own edits ahead of the round's repair
if { [info exists ::env(ECO_PRE_REPAIR_TCL)] && $::env(ECO_PRE_REPAIR_TCL) ne "" } {
  source $::env(ECO_PRE_REPAIR_TCL)
}

# A round of threshold-voltage swaps alone adds no cell, so only the
# swapped cells' nets are routed again. Otherwise buffer removal is left
# out, so that every change is a new or resized cell.
if { [info exists ::env(ECO_SWAP_ONLY)] && $::env(ECO_SWAP_ONLY) } {
  repair_timing -setup -setup_margin 0 -sequence vt_swap -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down \
    -skip_last_gasp -verbose
} else {
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
  # Hold buffers may spend setup slack down to their own margin: the top's
  # report inputs sit in a window between SS setup and FF hold that the
  # setup margin of the whole reroute left closed (setup 25 to 34 ps where
  # hold at FF missed by up to 14.5 ps, top build 7)
  set hold_setup_margin [expr { [info exists ::env(ECO_HOLD_SETUP_MARGIN)]
    ? $::env(ECO_HOLD_SETUP_MARGIN) : $::env(ECO_SETUP_MARGIN) }]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) \
    -skip_gate_cloning -skip_buffer_removal -verbose
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
    -setup_margin $hold_setup_margin -skip_gate_cloning -skip_buffer_removal -verbose
  eco_mend_hold $::env(ECO_HOLD_MARGIN) $hold_setup_margin $::env(ECO_HOLD_BUFFER) 6
}

eco_split_clock_leaves $split_leaves
eco_legalise $placed
set changed [eco_changed_nets $placed]

# The incremental global route stops on a tree net that keeps the tree's
# non-default rule (GRT-0183, heap underflow in its maze route), so the
# changed nets route on the default rule
set block [ord::get_db_block]
foreach name $changed {
  set net [$block findNet $name]
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    utl::report "ECO: default rule for $name"
  }
}
global_route -end_incremental

eco_write_lines $::env(ECO_NETS) $changed
eco_write_lines $::env(ECO_NETS).cells $::eco_changed_cells
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [lindex [dict get $placed $name] 0] ne [[$inst getMaster] getName] } {
    incr swapped
  }
}
utl::report "ECO cells with a new master: $swapped"
if { [llength $changed] || $swapped } {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
}
