# ============================================================================
# fix_route.tcl : the repaired nets routed again on the routed change
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. lib eco.tcl]
source [file join [file dirname [info script]] keepout.tcl]
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
set block [ord::get_db_block]

# The changed nets, and those of cells abutting a changed cell (the
# repair rounds' rule, flow/lib/eco_route.tcl), lose their wires; every
# other net keeps its wires and loses its guides
eco_prepare_route [eco_neighbour_nets [eco_read_lines $::env(ECO_NETS)] \
  [eco_read_lines $::env(ECO_NETS).cells] 0.3 64]

set box [eco_abstract_box $::env(ECO_KEEP_OUT_LEF)]
set blockages [eco_keepout_add $box]
set_thread_count $::env(NUM_CORES)
detailed_route -output_drc $::env(REPORTS_DIR)/6_fix_drc.rpt -verbose 1 \
  -droute_end_iter $::env(ECO_DRT_END_ITER)
if { ![design_is_routed] } {
  error "Nets left unrouted after the repair"
}
eco_keepout_remove $blockages
lassign [eco_route_markers $::env(REPORTS_DIR)/6_fix_drc.rpt] markers marker_nets
set edge_nets [eco_edge_nets $box]
utl::report "Markers after the route: $markers, on nets [join $marker_nets {, }];\
  nets outside the keep-out box: [join $edge_nets {, }]"
if { [llength $edge_nets] } {
  utl::error FLW 514 "Nets left outside the frozen abstract's box: [join $edge_nets {, }]"
}

filler_placement $::env(FILL_CELLS)
global_connect
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
