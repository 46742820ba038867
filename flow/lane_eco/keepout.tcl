# ============================================================================
# keepout.tcl : the changed lane's edges and the router's markers
# ============================================================================

# The procedures of the ECO stage's own route (flow/lane_eco/eco.tcl gives
# their reasons), for the stage's later rounds on the routed change.

# Obstruction box of a lane abstract (write_abstract_lef
# -bloat_occupied_layers writes one box, the same on every layer)
proc eco_abstract_box { lef } {
  set channel [open $lef r]
  set text [read $channel]
  close $channel
  set obs [string first "\n  OBS" $text]
  if { $obs < 0 || ![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} [string range $text $obs end] \
    -> x0 y0 x1 y1] } {
    utl::error FLW 513 "No obstruction box in $lef."
  }
  return [list $x0 $y0 $x1 $y1]
}

# Blockages on every routing layer up to MAX_ROUTING_LAYER between the box
# (um) and the die's edges
proc eco_keepout_add { box } {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  lassign [lmap value $box { ord::microns_to_dbu $value }] bx0 by0 bx1 by1
  set die [$block getDieArea]
  set strips {}
  foreach {x0 y0 x1 y1} [list [$die xMin] [$die yMin] $bx0 [$die yMax] \
    $bx1 [$die yMin] [$die xMax] [$die yMax] \
    [$die xMin] [$die yMin] [$die xMax] $by0 \
    [$die xMin] $by1 [$die xMax] [$die yMax]] {
    if { $x1 > $x0 && $y1 > $y0 } {
      lappend strips [list $x0 $y0 $x1 $y1]
    }
  }
  set top_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
  set blockages {}
  foreach layer [$tech getLayers] {
    if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel] } {
      continue
    }
    foreach strip $strips {
      lassign $strip x0 y0 x1 y1
      lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }
  utl::report "Keep-out outside the box $box um: [llength $strips] strips, [llength $blockages] blockages"
  return $blockages
}

proc eco_keepout_remove { blockages } {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}

# Markers in a router report, and the signal nets that they name
proc eco_route_markers { report } {
  set channel [open $report r]
  set text [read $channel]
  close $channel
  set count [llength [regexp -all -inline -line {^violation type:} $text]]
  set nets [dict create]
  foreach {_ name} [regexp -all -inline {net:(\S+)} $text] {
    set net [[ord::get_db_block] findNet $name]
    if { $net eq "NULL" } {
      set name [string map {\\ {}} $name]
      set net [[ord::get_db_block] findNet $name]
    }
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set nets $name 1
    }
  }
  return [list $count [dict keys $nets]]
}

# Nets with wires outside the box, from the routed DEF
proc eco_edge_nets { box } {
  set def_file $::env(RESULTS_DIR)/eco_edge.def
  write_def $def_file
  set names [exec python3 [file join $::env(ECO_SCRIPTS) edge_nets.py] $def_file {*}$box 2>@ stderr]
  file delete $def_file
  return $names
}
