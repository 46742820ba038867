# ============================================================================
# eco.tcl : late change patched into the routed lane
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. lib eco.tcl]
load_design eco_start.odb eco_start.sdc
source $::env(ECO_PATCH)


set block [ord::get_db_block]
set db [ord::get_db]
set changed_nets [dict create]

# ============================================================================
# Patch references
# ============================================================================

proc output_iterm { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

# A frozen net is named by its driver's pin, or by the net's name where
# repair has replaced the driver. Buffers on it do not change its value.
proc frozen_net { candidates } {
  set block [ord::get_db_block]
  foreach candidate $candidates {
    lassign $candidate kind name pin net_name
    if { $kind eq "port" } {
      set bterm [$block findBTerm $name]
      if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
        return [$bterm getNet]
      }
      continue
    }
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      set iterm [$inst findITerm $pin]
      if { $iterm ne "NULL" && [$iterm getNet] ne "NULL" } {
        return [$iterm getNet]
      }
    }
  }
  foreach candidate $candidates {
    lassign $candidate kind name pin net_name
    if { $kind eq "pin" } {
      set net [$block findNet $net_name]
      if { $net ne "NULL" && [$net getFirstOutput] ne "NULL" } {
        return $net
      }
    }
  }
  utl::error FLW 501 "No net in the database for [lindex $candidates 0]."
}

proc mark_changed { net } {
  dict set ::changed_nets [$net getName] 1
}

# ============================================================================
# Fences and spare gates
# ============================================================================

proc cell_family { master_name } {
  regexp {^([A-Z]+[0-9]*)x} $master_name -> family
  return $family
}

# A spare is unused while its inputs hang on a tie cell's net
proc is_free_spare { inst } {
  if { ![$inst isDoNotTouch] } {
    return 0
  }
  set inputs 0
  foreach iterm [$inst getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      return 0
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match TIE* [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    incr inputs
  }
  return [expr { $inputs > 0 }]
}

set spares [dict create]
foreach group [$block getGroups] {
  if { [$group getRegion] eq "NULL" } {
    continue
  }
  foreach inst [$group getInsts] {
    if { [is_free_spare $inst] } {
      dict lappend spares [$group getName] $inst
    }
  }
  utl::report "Free spares in [$group getName]: [llength [dict get $spares [$group getName]]]"
}

proc fence_box { group } {
  return [lindex [[$group getRegion] getBoundaries] 0]
}

proc inside_fence { group x y width height } {
  set box [fence_box $group]
  set x [expr { max([$box xMin], min($x, [$box xMax] - $width)) }]
  set y [expr { max([$box yMin], min($y, [$box yMax] - $height)) }]
  return [list $x $y]
}

# ============================================================================
# Patch
# ============================================================================

remove_fillers
source $::env(FASTROUTE_TCL)
set full_route [expr { [info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE) }]
if { !$full_route } {
  global_route -start_incremental
}

set new_nets [dict create]
set placed [dict create]
set added {}
set reused {}
set removed_ties {}

# The global router keeps the nets that it marks as changed, so nets and
# ties are destroyed only once it has rerouted them
set empty_nets {}
set unused_ties {}
set index 0

foreach entry $eco_cells {
  lassign $entry cell master pin owner connections
  set owner_inst [$block findInst $owner]
  if { $owner_inst eq "NULL" } {
    utl::error FLW 502 "Register $owner is not in the database."
  }
  set group [$owner_inst getGroup]
  if { $group eq "NULL" } {
    utl::error FLW 503 "Register $owner is in no fence."
  }
  set fence [$group getName]
  set prefix [string map {fence eco} $fence]

  # Inputs first, so that the cell goes to the middle of its drivers and
  # its register
  set inputs {}
  set points [list [$owner_inst getLocation]]
  foreach connection $connections {
    lassign $connection input_pin reference
    lassign $reference kind value
    if { $kind eq "new" } {
      set net [dict get $new_nets $value]
      lappend points [dict get $placed $value]
    } else {
      set net [frozen_net $value]
      set driver [$net getFirstOutput]
      if { $driver ne "NULL" } {
        lappend points [[$driver getInst] getLocation]
      }
    }
    lappend inputs $input_pin $net
  }
  set x 0
  set y 0
  foreach point $points {
    set x [expr { $x + [lindex $point 0] }]
    set y [expr { $y + [lindex $point 1] }]
  }
  set x [expr { $x / [llength $points] }]
  set y [expr { $y / [llength $points] }]

  # Nearest free spare of the same function, else a new cell
  set family [cell_family $master]
  set inst ""
  set best 0
  if { [dict exists $spares $fence] } {
    foreach spare [dict get $spares $fence] {
      if { [cell_family [[$spare getMaster] getName]] ne $family } {
        continue
      }
      lassign [$spare getLocation] spare_x spare_y
      set distance [expr { abs($spare_x - $x) + abs($spare_y - $y) }]
      if { $inst eq "" || $distance < $best } {
        set inst $spare
        set best $distance
      }
    }
  }

  if { $inst ne "" } {
    dict set spares $fence [lsearch -all -inline -not -exact [dict get $spares $fence] $inst]
    $inst setDoNotTouch 0
    set tie_nets {}
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        lappend tie_nets [$iterm getNet]
      }
    }
    foreach tie_net [lsort -unique $tie_nets] {
      set tie [[$tie_net getFirstOutput] getInst]
      $tie_net setDoNotTouch 0
      $tie setDoNotTouch 0
      lappend removed_ties [$tie getName] [[$tie getMaster] getName]
      foreach iterm [$tie_net getITerms] {
        if { [$iterm getInst] ne $tie } {
          $iterm disconnect
        }
      }
      lappend empty_nets $tie_net
      lappend unused_ties $tie
    }
    lappend reused [list [$inst getName] [[$inst getMaster] getName] $cell $master]
  } else {
    set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$index"]
    if { $inst eq "NULL" } {
      utl::error FLW 504 "Cell $master is not in the library."
    }
    lassign [inside_fence $group $x $y [[$inst getMaster] getWidth] [[$inst getMaster] getHeight]] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    $group addInst $inst
    lappend added [list [$inst getName] $master $cell]
  }

  foreach {input_pin net} $inputs {
    [$inst findITerm $input_pin] connect $net
    mark_changed $net
  }
  set output [odb::dbNet_create $block "${prefix}_net_$index"]
  [$inst findITerm $pin] connect $output
  dict set new_nets $cell $output
  dict set placed $cell [$inst getLocation]
  incr index
}

# ============================================================================
# Registers onto the new logic
# ============================================================================

set dead {}
foreach entry $eco_sinks {
  lassign $entry register pin reference
  set inst [$block findInst $register]
  if { $inst eq "NULL" } {
    utl::error FLW 505 "Register $register is not in the database."
  }
  lassign $reference kind value
  set net [expr { $kind eq "new" ? [dict get $new_nets $value] : [frozen_net $value] }]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  mark_changed $net
  if { $old ne "NULL" } {
    mark_changed $old
    set driver [$old getFirstOutput]
    if { $driver ne "NULL" } {
      lappend dead [[$driver getInst] getName]
    }
  }
}

# ============================================================================
# Dead gates
# ============================================================================

# Gates of the old cones that now drive nothing are removed, and so on
# back through their inputs. Registers, macros and fixed cells stay.
set removed {}
while { [llength $dead] } {
  set inst [$block findInst [lindex $dead end]]
  set dead [lrange $dead 0 end-1]
  if { $inst eq "NULL" } {
    continue
  }
  set master [$inst getMaster]
  if { [$master isBlock] || [$inst isDoNotTouch] || [$inst isFixed] || [$master isSequential] } {
    continue
  }
  set output [output_iterm $inst]
  if { $output eq "NULL" } {
    continue
  }
  set net [$output getNet]
  if { $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]]) } {
    continue
  }
  set drivers {}
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if { [$iterm isInputSignal] && $input_net ne "NULL" } {
      mark_changed $input_net
      set driver [$input_net getFirstOutput]
      if { $driver ne "NULL" } {
        lappend drivers [[$driver getInst] getName]
      }
    }
  }
  lappend removed [$inst getName] [$master getName]
  odb::dbInst_destroy $inst
  if { $net ne "NULL" } {
    lappend empty_nets $net
  }
  set dead [concat $dead $drivers]
}

# ============================================================================
# Placement
# ============================================================================

# Every other cell is locked, so that only the new cells move
set unlocked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    set name [$inst getName]
    if { ![string match "*_eco_*" $name] } {
      $inst setPlacementStatus LOCKED
      lappend unlocked $inst
    }
  }
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
foreach inst $unlocked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# ============================================================================
# Timing repair of the change
# ============================================================================

# The patch's cones come from synthesis unsized, and its registers' new
# fan-out is unbuffered: on lane build 6 the unrepaired change read -142 ps
# of setup at SS from written_hit through the new adder and saturation
# (runs/lane_eco_4.rst). Clock nets are held, and so is everything outside
# the change's cone (below); the cell list names each cell that repair adds
# or resizes. A resized
# register's clock net is routed again with the changed nets. (Held
# registers stop the rebuffering of their drivers, RSZ-3006.) Repair runs on the placement estimate of
# the new nets and the frozen lane's wires elsewhere.
set held 0
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    $net setDoNotTouch 1
    incr held
  }
}
utl::report "Clock nets held: $held"

# Only the change's cone may be repaired: the combinational cells back
# from the patched registers' D pins to the registers and ports that start
# it, the accumulators' own launch registers, and the nets among them.
# Everything else is held. Lane ECO 4's repair, free to touch the whole
# lane, swapped 30 hold buffers on the symbol inputs (HB4xp67_ASAP7_75t_R)
# for BUFx4_ASAP7_75t_SL to meet its 50 ps setup margin, and the changed
# lane's FF view then asked 68.6 ps of hold at in_sym[17] against lane
# build 6's 37.9 ps: the frozen top read -18.3 ps of hold at FF on 22 lane
# inputs (runs/lane_eco_5.rst). The lane's port timing must stay that of
# the views the top was closed on.
proc eco_repair_cone { sink_iterms } {
  set found [dict create]
  set queue $sink_iterms
  while { [llength $queue] } {
    set iterm [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    set net [$iterm getNet]
    if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set inst [$driver getInst]
    set name [$inst getName]
    set master [$inst getMaster]
    if { [dict exists $found $name] || [$master isBlock] } {
      continue
    }
    if { [$master isSequential] } {
      if { [string match *u_accumulator.* $name] } {
        dict set found $name 1
      }
      continue
    }
    dict set found $name 1
    foreach input [$inst getITerms] {
      if { [$input isInputSignal] } {
        lappend queue $input
      }
    }
  }
  return $found
}
set sink_iterms {}
foreach entry $eco_sinks {
  lassign $entry register pin
  lappend sink_iterms [[$block findInst $register] findITerm $pin]
}
set repair_cone [eco_repair_cone $sink_iterms]
set held_insts {}
set held_names [dict create]
foreach inst [$block getInsts] {
  if { ![dict exists $repair_cone [$inst getName]] && ![$inst isDoNotTouch] } {
    $inst setDoNotTouch 1
    lappend held_insts $inst
    dict set held_names [$inst getName] 1
  }
}
set held_nets {}
foreach net [$block getNets] {
  if { [$net isDoNotTouch] || [$net isSpecial] } {
    continue
  }
  set in_cone 0
  foreach iterm [$net getITerms] {
    if { [dict exists $repair_cone [[$iterm getInst] getName]] } {
      set in_cone 1
      break
    }
  }
  if { !$in_cone || [llength [$net getBTerms]] } {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
utl::report "Repair cone: [dict size $repair_cone] cells from [llength $sink_iterms] patched pins;\
  held [llength $held_insts] other cells and [llength $held_nets] other nets"
# New nets, and frozen nets that the change gave or took pins, are timed
# on their placement; every other net on the frozen lane's extracted wires
# (written by the loop timing of eco_start, in a session that writes no
# database). With the changed frozen nets on their old wires, lane ECO 4's
# repair read +50.1 ps where its route read -33.6 ps: the forward select's
# buffer, given new loads, drove them with a 68 ps slew the estimate did
# not see (runs/lane_eco_4.rst). The constraints are those of the lane's
# repair rounds, read after the wires. Estimated before the patch, the
# parasitics stop repair_design (EST-0104).
set changed_file $::env(RESULTS_DIR)/eco_changed_nets.txt
eco_write_lines $changed_file [dict keys $changed_nets]
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  set kept_spef $::env(RESULTS_DIR)/eco_start_${corner}_kept.spef
  utl::report [exec python3 [file join [file dirname [info script]] spef_drop.py] \
    $::env(RESULTS_DIR)/eco_start_$corner.spef $kept_spef $changed_file]
  read_spef -corner $corner $kept_spef
}
source [file join [file dirname [info script]] .. lane eco.tcl]
set placed_patch [eco_snapshot]
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
# The change's setup margin covers what routing adds to the placement
# estimate: the unrepaired change read -84.7 ps there and -142.0 ps routed
set change_margin [expr { [info exists ::env(ECO_CHANGE_SETUP_MARGIN)]
  ? $::env(ECO_CHANGE_SETUP_MARGIN) : $::env(ECO_SETUP_MARGIN) }]
repair_timing -setup -setup_margin $change_margin \
  -skip_gate_cloning -skip_buffer_removal -verbose
# Hold repair buffers ahead of the loads on an endpoint's net, and stops
# (RSZ-3009) where that net is free but its load register is held: lane
# ECO 8 stopped so at g_slice[2]...loop_address[5]/SI, on the scan link from
# the cone's written_hit. Registers that load the cone's nets are released
# for hold repair alone.
set released 0
foreach net [$block getNets] {
  if { [$net isDoNotTouch] || [$net isSpecial] } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isInputSignal] && [$inst isDoNotTouch] && [[$inst getMaster] isSequential]
         && [dict exists $held_names [$inst getName]] } {
      $inst setDoNotTouch 0
      incr released
    }
  }
}
utl::report "Registers released for hold repair: $released"
# On a lane other than lane build 6 the repair stopped again (RSZ-3015,
# then RSZ-3009 on the net of slice 1's loop_sqerr[4], with the scan link
# into slice 2's loop_address[5] the worst endpoint; runs/clean_signoff_2.rst).
# Where it stops, each endpoint left under the margin whose pin, cell and
# net are free gets a buffer on its own pin, while its setup slack keeps
# ECO_SETUP_MARGIN and 25 ps more; the others are listed.
if { [catch { repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) \
                -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffer_removal \
                -verbose } message] } {
  utl::warn FLW 516 "Hold repair stopped ($message); the endpoints left are mended on their own pins."
  set names {}
  foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                      -slack_max [expr { $::env(ECO_HOLD_MARGIN) - 0.01 }]] {
    # The path's pins run from its endpoint back (as in eco_mend_hold)
    lappend names [get_full_name [lindex [[$path_end path] pins] 0]]
  }
  set mended 0
  set left {}
  foreach name $names {
    set pin [get_pins $name]
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [[$iterm getInst] isDoNotTouch] || [$iterm getNet] eq "NULL"
         || [[$iterm getNet] isDoNotTouch]
         || [get_property $pin slack_max] < $::env(ECO_SETUP_MARGIN) + 25.0 } {
      lappend left $name
      continue
    }
    insert_buffer -buffer_cell $::env(ECO_HOLD_BUFFER) -load_pins $pin \
      -buffer_name hold_mend -net_name hold_mend_net
    incr mended
  }
  utl::report "Hold mend after the stop: $mended endpoints given a buffer; left: [join $left {, }]"
}
eco_legalise $placed_patch
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    $net setDoNotTouch 0
  }
}
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
foreach net [eco_changed_nets $placed_patch] {
  dict set changed_nets $net 1
}
set repair_cells $::eco_changed_cells
utl::report "After repair: setup [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps,\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps (placement estimate on changed nets)"

# ============================================================================
# Routing
# ============================================================================

# With ECO_FULL_ROUTE=1 every signal net is routed again, from a global
# route of its own. The incremental global route of the change stopped on
# lane build 6 (GRT-0183, heap underflow in the maze route of a scan enable
# net) after disabling the rule of eleven clock nets for congestion, and on
# lane build 5 its guides left the detailed route at 5,252 violations after
# three iterations, twice those of a whole route from the flow's guides.
if { $full_route } {
  foreach tie $unused_ties {
    odb::dbInst_destroy $tie
  }
  foreach net $empty_nets {
    odb::dbNet_destroy $net
  }
  # Nets whose pins did not change are routed again on the frozen lane's
  # own guides. Clock nets from a global route of their own on lane build 6
  # took detours round the new cells (one gated net from 101 to 178 um),
  # which set -29.5 ps of hold at FF; kept as wires, without guides, they
  # held about 330 spacing markers against the rails that the router did not
  # clear in ten iterations (runs/lane_eco_4.rst). Signal nets laid anew by
  # the fresh global route lost lane build 6's slew repair in lane ECO 4
  # (the scan enable of pilot_running, 371.7 ps at SS against 302.1 ps on
  # the lane), so with ECO_KEEP_GUIDES=1 they keep their guides as well and
  # only the change's nets take the fresh global route's.
  # Lane ECO 6 kept them on every such net, and its route held about
  # 1,000 markers after nine iterations (lane ECO 5: 132), 90% of them in
  # and beside accumulator 1's fence, where the change's nets met frozen
  # guides that the global route had not planned round them. A signal net
  # whose frozen guides reach into a fence (ECO_GUIDE_FENCE_MARGIN um
  # about it) therefore takes the fresh global route's guides.
  set keep_signal [expr { [info exists ::env(ECO_KEEP_GUIDES)] && $::env(ECO_KEEP_GUIDES) }]
  set fence_margin [ord::microns_to_dbu [expr { [info exists ::env(ECO_GUIDE_FENCE_MARGIN)]
    ? $::env(ECO_GUIDE_FENCE_MARGIN) : 2.0 }]]
  set fence_boxes {}
  foreach group [$block getGroups] {
    if { [$group getRegion] ne "NULL" } {
      set box [fence_box $group]
      lappend fence_boxes [list [expr { [$box xMin] - $fence_margin }] [expr { [$box yMin] - $fence_margin }] \
        [expr { [$box xMax] + $fence_margin }] [expr { [$box yMax] + $fence_margin }]]
    }
  }
  set kept 0
  set kept_signal 0
  set fresh_signal 0
  set clock_guides [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set is_clock [expr { [$net getSigType] eq "CLOCK" }]
    if { ($is_clock || $keep_signal) && ![dict exists $changed_nets [$net getName]] } {
      set guides {}
      set in_fence 0
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [$guide getLayer] [$guide getViaLayer] $box \
          [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
        foreach fence $fence_boxes {
          lassign $fence x0 y0 x1 y1
          if { [$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1 } {
            set in_fence 1
          }
        }
      }
      if { !$is_clock && $in_fence } {
        incr fresh_signal
        set guides {}
      }
      if { [llength $guides] } {
        dict set clock_guides [$net getName] $guides
        if { $is_clock } {
          incr kept
        } else {
          incr kept_signal
        }
      }
    }
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    $net clearGuides
  }
  global_route -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt \
    -congestion_iterations 30 -verbose
  dict for {name guides} $clock_guides {
    set net [$block findNet $name]
    $net clearGuides
    foreach saved $guides {
      lassign $saved layer via_layer box congested term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
  }
  utl::report "Every signal net is routed again; on the frozen lane's guides: $kept clock nets,\
    $kept_signal other nets; $fresh_signal unchanged nets reach into a fence and take fresh guides"
} else {
  set rerouted 0
  dict for {name _} $changed_nets {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      continue
    }
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  utl::report "Wires removed from $rerouted nets whose pins changed"

  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/6_eco_congestion.rpt

  foreach tie $unused_ties {
    odb::dbInst_destroy $tie
  }
  foreach net $empty_nets {
    odb::dbNet_destroy $net
  }
}

# ECO_ROUTE=0 stops after the global route, to judge the change there
if { [info exists ::env(ECO_ROUTE)] && !$::env(ECO_ROUTE) } {
  orfs_write_db $::env(RESULTS_DIR)/6_eco_grt.odb
  utl::report "Stopped after the global route (ECO_ROUTE=0)"
  exit
}

# Every net keeps the guides of the lane's own routing, and the router
# takes any net with guides as unrouted. Only nets without wires keep theirs.
set guided 0
set saved_guides [dict create]
foreach net [$block getNets] {
  if { [$net getWire] eq "NULL" } {
    incr guided [expr { [llength [$net getGuides]] > 0 }]
    continue
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] \
      [$guide isCongested] [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set saved_guides [$net getName] $guides
  $net clearGuides
}
utl::report "Nets to route: $guided"

# ============================================================================
# Keep-out at the lane's edges
# ============================================================================

# The top is routed against the frozen lane's abstract, whose obstruction
# is the box of every shape in the lane (write_abstract_lef
# -bloat_occupied_layers), and its wires use the strips between that box
# and the outline. Lane ECO 4 put hold nets' wires at x = 0.477 um, inside
# the west strip (box from 0.535 um), and the top on it read 23 shorts and
# spacing markers against the lanes' obstruction at the west edges of
# u_lane0, u_lane3 and u_lane7. The strips are blocked on every routing
# layer while the change is routed, and the blockages are removed before
# the database is written.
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

set keep_out {}
set keep_out_box {}
if { [info exists ::env(ECO_KEEP_OUT_LEF)] && $::env(ECO_KEEP_OUT_LEF) ne "" } {
  set keep_out_box [eco_abstract_box $::env(ECO_KEEP_OUT_LEF)]
  lassign [lmap value $keep_out_box { ord::microns_to_dbu $value }] bx0 by0 bx1 by1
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
  set top_layer [[$db getTech] findLayer $::env(MAX_ROUTING_LAYER)]
  foreach layer [[$db getTech] getLayers] {
    if { [$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > [$top_layer getRoutingLevel] } {
      continue
    }
    foreach strip $strips {
      lassign $strip x0 y0 x1 y1
      lappend keep_out [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }
  utl::report "Keep-out outside the frozen abstract's box $keep_out_box um:\
    [llength $strips] strips, [llength $keep_out] blockages"
}

set_thread_count $::env(NUM_CORES)
# Lane ECO 5's whole route held one marker (M3 spacing between a rewired
# net and a supply via's pad) from its 21st iteration to its 46th, about
# 40 minutes, when it was stopped. With ECO_DRT_END_ITER the whole route
# ends at that iteration and the markers left are routed again below.
set end_iteration {}
if { [info exists ::env(ECO_DRT_END_ITER)] && $::env(ECO_DRT_END_ITER) ne "" } {
  set end_iteration [list -droute_end_iter $::env(ECO_DRT_END_ITER)]
}
# The router can stop on a pin without an access point (DRT-1231) on a
# net that the change did not touch. That net's wires are removed as well,
# its guides are given back, and the router runs again.
for { set attempt 1 } { 1 } { incr attempt } {
  set failed [catch { detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze.log -drc_report_iter_step 5 -verbose 1 \
    {*}$end_iteration } message]
  if { !$failed } {
    break
  }
  set pins [regexp -all -inline -line {Pin (\S+) does not have access point} $message]
  if { $attempt >= 3 || ![llength $pins] } {
    error $message
  }
  foreach {_ pin_name} $pins {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr { $split - 1 }]]]
    set net [[$inst findITerm [string range $pin_name [expr { $split + 1 }] end]] getNet]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
    if { [dict exists $saved_guides [$net getName]] } {
      foreach saved [dict get $saved_guides [$net getName]] {
        lassign $saved layer via_layer box congested term jumper
        set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
        $guide setIsConnectedToTerm $term
        $guide setIsJumper $jumper
      }
      dict unset saved_guides [$net getName]
    }
    utl::report "Net [$net getName] routed again for $pin_name"
  }
}

if { ![design_is_routed] } {
  error "Nets left unrouted after the change"
}

# ============================================================================
# Cell list
# ============================================================================

set channel [open $::env(REPORTS_DIR)/6_eco_cells.txt w]
puts $channel [format "%-34s %-24s %s" cell master function]
foreach entry $reused {
  lassign $entry name spare_master cell master
  puts $channel [format "%-34s %-24s spare used for %s (%s)" $name $spare_master $cell $master]
}
foreach entry $added {
  lassign $entry name master cell
  puts $channel [format "%-34s %-24s added for %s" $name $master $cell]
}
foreach {name master} $removed {
  puts $channel [format "%-34s %-24s removed, drives nothing after the change" $name $master]
}
foreach name $repair_cells {
  set inst [$block findInst $name]
  if { $inst eq "NULL" } {
    continue
  }
  set master [[$inst getMaster] getName]
  if { ![dict exists $placed_patch $name] } {
    puts $channel [format "%-34s %-24s added by timing repair of the change" $name $master]
  } elseif { [lindex [dict get $placed_patch $name] 0] ne $master } {
    puts $channel [format "%-34s %-24s resized by timing repair of the change (was %s)" $name $master \
      [lindex [dict get $placed_patch $name] 0]]
  } else {
    puts $channel [format "%-34s %-24s moved by legalising beside a repaired cell" $name $master]
  }
}
foreach {name master} $removed_ties {
  puts $channel [format "%-34s %-24s removed, tie of a spare now in use" $name $master]
}
close $channel
utl::report "Change: [llength $reused] spares used, [llength $added] cells added, [expr { [llength $removed] / 2 }] removed"

# The whole route is kept before the marker rounds
orfs_write_db $::env(RESULTS_DIR)/6_eco_route.odb

# ============================================================================
# Markers left by the whole route
# ============================================================================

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

# Each net named in a marker loses its wires and is routed again alone on
# its own guides, every other net's wires kept: the router then looks for
# a new path only where the marker is. A marker that names no signal net,
# or that is still there after the last round, is left for the DRC check.
set marker_rounds [expr { [info exists ::env(ECO_MARKER_ROUNDS)] ? $::env(ECO_MARKER_ROUNDS) : 3 }]
# Nets with wires outside the keep-out box, from the routed DEF
proc eco_edge_nets { box } {
  if { ![llength $box] } {
    return {}
  }
  set def_file $::env(RESULTS_DIR)/6_eco_edge.def
  write_def $def_file
  set names [exec python3 [file join $::lane_eco_dir edge_nets.py] $def_file {*}$box 2>@ stderr]
  file delete $def_file
  return $names
}
set ::lane_eco_dir [file dirname [info script]]

set marker_iterations [expr { [info exists ::env(ECO_MARKER_END_ITER)] ? $::env(ECO_MARKER_END_ITER) : 10 }]
lassign [eco_route_markers $::env(REPORTS_DIR)/6_eco_drc.rpt] markers marker_nets
set edge_nets [eco_edge_nets $keep_out_box]
utl::report "Markers after the whole route: $markers, on signal nets [join $marker_nets {, }];\
  nets outside the keep-out box: [join $edge_nets {, }]"
for { set round 1 } { ($markers > 0 || [llength $edge_nets]) && $round <= $marker_rounds } { incr round } {
  if { $markers > 0 && ![llength $marker_nets] && ![llength $edge_nets] } {
    utl::warn FLW 512 "$markers markers name no signal net; none is routed again."
    break
  }
  set marker_nets [lsort -unique [concat $marker_nets $edge_nets]]
  set others [dict create]
  foreach net [$block getNets] {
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
  detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc_markers_$round.rpt \
    -output_maze $::env(RESULTS_DIR)/eco_maze_markers.log -verbose 1 -droute_end_iter $marker_iterations
  dict for {name guides} $others {
    set net [$block findNet $name]
    foreach saved $guides {
      lassign $saved layer via_layer box congested term jumper
      set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
      $guide setIsConnectedToTerm $term
      $guide setIsJumper $jumper
    }
  }
  if { ![design_is_routed] } {
    error "Nets left unrouted after marker round $round"
  }
  lassign [eco_route_markers $::env(REPORTS_DIR)/6_eco_drc_markers_$round.rpt] markers marker_nets
  set edge_nets [eco_edge_nets $keep_out_box]
  utl::report "Markers after marker round $round: $markers, on signal nets [join $marker_nets {, }];\
    nets outside the keep-out box: [join $edge_nets {, }]"
}
if { [llength $edge_nets] } {
  utl::error FLW 514 "Nets left outside the frozen abstract's box: [join $edge_nets {, }]"
}
foreach obstruction $keep_out {
  odb::dbObstruction_destroy $obstruction
}

filler_placement $::env(FILL_CELLS)
global_connect

orfs_write_db $::env(RESULTS_DIR)/6_1_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_eco.sdc
