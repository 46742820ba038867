# ============================================================================
# fix_markers.tcl : marker nets of the repair's route routed again
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] keepout.tcl]
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
set block [ord::get_db_block]

# The whole route of the repair step ends at its last iteration and may
# leave markers (two on the clean run's lane, runs/clean_signoff_2.rst).
# As in the stage's own route, each net that a marker names loses its wires
# and is routed again alone on its own guides, every other net keeping its
# wires and losing its guides for the round. A marker that names no signal
# net, or one still there after the last round, is left for the DRC check.
set rounds [expr { [info exists ::env(ECO_MARKER_ROUNDS)] ? $::env(ECO_MARKER_ROUNDS) : 3 }]
set iterations [expr { [info exists ::env(ECO_MARKER_END_ITER)] ? $::env(ECO_MARKER_END_ITER) : 10 }]

set box [eco_abstract_box $::env(ECO_KEEP_OUT_LEF)]
set blockages [eco_keepout_add $box]
set_thread_count $::env(NUM_CORES)

lassign [eco_route_markers $::env(ECO_DRC)] markers marker_nets
utl::report "Markers after the repair's route: $markers, on signal nets [join $marker_nets {, }]"
set routed 0
for { set round 1 } { $markers > 0 && $round <= $rounds } { incr round } {
  if { ![llength $marker_nets] } {
    utl::warn FLW 530 "$markers markers name no signal net; none is routed again."
    break
  }
  set others [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    if { [lsearch -exact $marker_nets [$net getName]] >= 0 } {
      if { [$net getWire] ne "NULL" } {
        odb::dbWire_destroy [$net getWire]
      }
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    if { [llength $guides] } {
      dict set others [$net getName] $guides
      $net clearGuides
    }
  }
  set report $::env(REPORTS_DIR)/6_fix_markers_$round.rpt
  detailed_route -output_drc $report -verbose 1 -droute_end_iter $iterations
  dict for {name guides} $others {
    set net [$block findNet $name]
    foreach saved $guides {
      lassign $saved layer via_layer guide_box congested term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $guide_box $congested]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
  }
  if { ![design_is_routed] } {
    utl::error FLW 531 "Nets left unrouted after marker round $round."
  }
  incr routed
  lassign [eco_route_markers $report] markers marker_nets
  utl::report "Markers after marker round $round: $markers, on signal nets [join $marker_nets {, }]"
}

eco_keepout_remove $blockages
set edge_nets [eco_edge_nets $box]
if { [llength $edge_nets] } {
  utl::error FLW 514 "Nets left outside the frozen abstract's box: [join $edge_nets {, }]"
}
utl::report "Marker rounds run: $routed; markers left: $markers"

orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
orfs_write_sdc $::env(RESULTS_DIR)/[file rootname $::env(ECO_OUTPUT)].sdc
