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
proc fix_guides { net } {
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  return $guides
}
set saved_guides [dict create]
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set saved_guides [$net getName] [fix_guides $net]
  }
}
# With ECO_FIX_FULL_ROUTE=1 every net is routed again on its guides (the
# stage's own, and the incremental global route's for the changed nets)
if { [info exists ::env(ECO_FIX_FULL_ROUTE)] && $::env(ECO_FIX_FULL_ROUTE) } {
  set unguided 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [$net getWire] eq "NULL" } {
      continue
    }
    if { ![llength [$net getGuides]] } {
      incr unguided
      continue
    }
    odb::dbWire_destroy [$net getWire]
  }
  utl::report "Every net with guides is routed again; $unguided nets without guides keep their wires"
} else {
  eco_prepare_route [eco_neighbour_nets [eco_read_lines $::env(ECO_NETS)] \
    [eco_read_lines $::env(ECO_NETS).cells] 0.3 64]
}

set box [eco_abstract_box $::env(ECO_KEEP_OUT_LEF)]
set blockages [eco_keepout_add $box]
set_thread_count $::env(NUM_CORES)
# A pin without an access point (DRT-1231) stops the router (lane ECO 10
# stopped so on write_data[1]'s scan enable pin, whose net was being
# routed again), and the router runs again with more nets free
for { set attempt 1 } { 1 } { incr attempt } {
  # The error that catch returns is the code alone, so the router's output
  # goes to a file of its own, and is copied into the log
  set router_log $::env(RESULTS_DIR)/6_fix_route_$attempt.log
  utl::redirectFileBegin $router_log
  set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_fix_drc.rpt -verbose 1 \
    -droute_end_iter $::env(ECO_DRT_END_ITER) } message]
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
  # The pin's own net is routed already, so the wires that take its access
  # are those of the nets on its cell and the cells that abut it: they
  # lose their wires as well and take their guides back
  foreach {_ pin_name} $pins {
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr { $split - 1 }]]
    if { [$block findInst $inst_name] eq "NULL" } {
      set inst_name [string map {\\ {}} $inst_name]
    }
    if { [$block findInst $inst_name] eq "NULL" } {
      error "No instance for $pin_name"
    }
    set freed 0
    foreach name [eco_neighbour_nets {} [list $inst_name] 0.6 100000] {
      set net [$block findNet $name]
      if { [$net getWire] eq "NULL" || ![llength [dict get $saved_guides $name]] } {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      $net clearGuides
      foreach saved [dict get $saved_guides $name] {
        lassign $saved layer via_layer box congested term jumper
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsConnectedToTerm $term
        $guide setIsJumper $jumper
      }
      incr freed
    }
    utl::report "$freed nets on and beside $inst_name routed again for $pin_name"
  }
}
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
