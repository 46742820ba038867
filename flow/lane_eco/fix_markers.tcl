# ============================================================================
# fix_markers.tcl : marker nets of the repair's route routed again
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. lib eco.tcl]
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
# A pin without an access point (DRT-1231, seen on write_data[1]'s scan
# enable pin in the first marker round) stops the router. As in the
# repair's route, the nets on and beside its cell then lose their wires as
# well and take their guides back, at most four times a round.
set saved [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    set guides {}
    foreach guide [$net getGuides] {
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
        [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
    }
    dict set saved [$net getName] $guides
  }
}
proc marker_guides { net guides } {
  $net clearGuides
  foreach entry $guides {
    lassign $entry layer via_layer box congested term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsConnectedToTerm $term
    $guide setIsJumper $jumper
  }
}

set routed 0
for { set round 1 } { $markers > 0 && $round <= $rounds } { incr round } {
  if { ![llength $marker_nets] } {
    utl::warn FLW 530 "$markers markers name no signal net; none is routed again."
    break
  }
  set free $marker_nets
  set report $::env(REPORTS_DIR)/6_fix_markers_$round.rpt
  for { set attempt 1 } { 1 } { incr attempt } {
    dict for {name guides} $saved {
      set net [$block findNet $name]
      if { [lsearch -exact $free $name] >= 0 } {
        if { [$net getWire] ne "NULL" } {
          odb::dbWire_destroy [$net getWire]
        }
        marker_guides $net $guides
      } else {
        $net clearGuides
      }
    }
    utl::report "Marker round $round, attempt $attempt: [llength $free] nets routed again"
    set router_log $::env(RESULTS_DIR)/6_fix_markers_${round}_$attempt.log
    utl::redirectFileBegin $router_log
    set failed [catch { detailed_route -output_drc $report -verbose 1 -droute_end_iter $iterations } message]
    utl::redirectFileEnd
    set channel [open $router_log r]
    set output [read $channel]
    close $channel
    puts $output
    if { !$failed } {
      break
    }
    set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $output]
    if { $attempt >= 4 || ![llength $pins] } {
      error $message
    }
    set cells {}
    foreach {_ pin_name} $pins {
      set inst_name [string range $pin_name 0 [expr { [string last / $pin_name] - 1 }]]
      if { [$block findInst $inst_name] eq "NULL" } {
        set inst_name [string map {\\ {}} $inst_name]
      }
      if { [$block findInst $inst_name] eq "NULL" } {
        utl::error FLW 532 "No instance for $pin_name."
      }
      lappend cells $inst_name
    }
    foreach name [eco_neighbour_nets {} $cells 0.6 100000] {
      if { [llength [dict get $saved $name]] } {
        lappend free $name
      }
    }
    set free [lsort -unique $free]
  }
  dict for {name guides} $saved {
    marker_guides [$block findNet $name] $guides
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
