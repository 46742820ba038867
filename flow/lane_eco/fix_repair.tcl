# ============================================================================
# fix_repair.tcl : repair on the routed change's extracted wires
# ============================================================================

# The stage routes every net again, and lane ECO 9's route, though clean,
# read 51 slew pins over 320 ps at SS (461.4 ps worst) and -39.8 ps of
# setup on frozen nets that its fresh guides laid longer
# (runs/lane_eco_5.rst). This session repairs slew, capacitance and setup
# on the routed change's own extraction, every net but the clock nets and
# the lane's port cones free, and gives the changed nets guides by an
# incremental global route. fix_route.tcl then routes them.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. lib eco.tcl]
load_design $::env(ECO_INPUT) $::env(ECO_INPUT_SDC)
set block [ord::get_db_block]
# ECO_FIX_SWAP_ONLY=1 is a round of threshold-voltage swaps alone on the
# routed database: the kit's threshold-voltage variants of a cell differ
# only in their implant layers, so every wire is kept, and nothing is
# routed again (lane ECO 12's route of the swapped cells' nets stopped on
# DRT-1231 and grew its markers, runs/lane_eco_5.rst)
set swap_only [expr { [info exists ::env(ECO_FIX_SWAP_ONLY)] && $::env(ECO_FIX_SWAP_ONLY) }]
if { !$swap_only } {
  remove_fillers
}

# New nets are estimated from their placement, every other net takes the
# extraction (written by the loop timing of the routed change, in a
# session that wrote no database)
estimate_parasitics -placement
eco_read_spef $::env(ECO_SPEF)
source [file join [file dirname [info script]] .. lane eco.tcl]

# ============================================================================
# Held: clock nets and the port cones
# ============================================================================

# The top was closed on the frozen lane's views, so the cells and nets
# from each input port forward to its registers, and back from each output
# port to its registers, registers included, keep their masters and wires.
# The scan enable and test mode trees are left free: their ports are timed
# in shift mode only, and lane ECO 9's slew misses at TT and FF are on the
# scan enable pins of pilot_running and pilot_count.
proc fix_cone { seeds direction } {
  set found [dict create]
  set queue $seeds
  while { [llength $queue] } {
    set net [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    if { [$net isSpecial] || [$net getSigType] ne "SIGNAL" } {
      continue
    }
    dict set found net:[$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set inward [expr { $direction eq "forward" ? [$iterm isInputSignal] : [$iterm isOutputSignal] }]
      if { !$inward || [dict exists $found inst:[$inst getName]] } {
        continue
      }
      dict set found inst:[$inst getName] $inst
      set master [$inst getMaster]
      if { [$master isSequential] || [$master isBlock] } {
        continue
      }
      foreach other [$inst getITerms] {
        set outward [expr { $direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal] }]
        if { $outward && [$other getNet] ne "NULL" } {
          lappend queue [$other getNet]
        }
      }
    }
  }
  return $found
}

set free_ports [split $::env(ECO_FIX_FREE_PORTS)]
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [lsearch -exact $free_ports [$bterm getName]] >= 0 } {
    continue
  }
  if { [$bterm getIoType] eq "INPUT" } {
    lappend inputs $net
  } elseif { [$bterm getIoType] eq "OUTPUT" } {
    lappend outputs $net
  }
}
set held [dict merge [fix_cone $inputs forward] [fix_cone $outputs backward]]
set held_objects {}
dict for {key object} $held {
  if { ![$object isDoNotTouch] } {
    $object setDoNotTouch 1
    lappend held_objects $object
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" && ![$net isDoNotTouch] } {
    $net setDoNotTouch 1
    lappend held_objects $net
  }
}
utl::report "Held for the port views and the clock tree: [llength $held_objects] cells and nets\
  ([llength $inputs] input and [llength $outputs] output ports; free: $free_ports)"

# ============================================================================
# Repair
# ============================================================================

set before [eco_figures]
eco_report_round 1 before $before
set placed [eco_snapshot]

if { $swap_only } {
  # The global router's database callback must have its data (a swap with
  # none stopped with signal 11 in GlobalRouter::addDirtyNet), and with it
  # the swaps destroy their nets' wires (12 nets in lane ECO 13's first
  # run): this session only finds the swaps, and flow/lane_eco/fix_swap.tcl
  # makes them on the routed database in a session of its own
  global_route -start_incremental
  repair_timing -setup -setup_margin $::env(ECO_FIX_SETUP_MARGIN) -sequence vt_swap -skip_pin_swap \
    -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp -verbose
  set changed [eco_changed_nets $placed]
  set swaps {}
  foreach name $::eco_changed_cells {
    lassign [dict get $placed $name] old_master
    lappend swaps "$name $old_master [[[$block findInst $name] getMaster] getName]"
  }
} else {
  global_route -start_incremental

  # repair_design stops (RSZ-3006) where it splits the loads of a free net
  # and one of them is a held cell: on the clean run's changed lane, a scan
  # enable net that loads a chain head (runs/clean_signoff_2.rst). The held
  # loads of that net are released for this repair alone, kept on their
  # masters, and the repair is run again.
  set released {}
  for { set attempt 1 } { 1 } { incr attempt } {
    set command [list repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)]
    if { ![catch { tee -variable repair_log $command } message] } {
      break
    }
    if { $message ne "RSZ-3006" || $attempt > 20
         || ![regexp {Failed to insert buffer before loads for net (\S+)} $repair_log -> net_name] } {
      error $message
    }
    set net [$block findNet [string map {\\ {}} $net_name]]
    if { $net eq "NULL" } {
      error "ECO: no net $net_name after RSZ-3006"
    }
    set count 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isInputSignal] && [$inst isDoNotTouch] } {
        $inst setDoNotTouch 0
        lappend released [list $inst [$inst getMaster]]
        incr count
      }
    }
    if { $count == 0 } {
      error "ECO: RSZ-3006 on $net_name, which has no held load"
    }
    utl::warn FLW 528 "Load splitting stopped on $net_name (RSZ-3006); its $count held loads are released for the slew repair."
  }
  set restored 0
  foreach item $released {
    lassign $item inst master
    if { [$inst getMaster] ne $master } {
      $inst swapMaster $master
      incr restored
    }
    $inst setDoNotTouch 1
  }
  if { [llength $released] } {
    utl::report "Held loads released for the slew repair: [llength $released], masters put back: $restored"
  }

  repair_timing -setup -setup_margin $::env(ECO_FIX_SETUP_MARGIN) \
    -skip_gate_cloning -skip_buffer_removal -verbose
  eco_legalise $placed
  set changed [eco_changed_nets $placed]

  # As in the repair rounds: the incremental global route stops on a tree
  # net that keeps the tree's non-default rule (GRT-0183)
  foreach name $changed {
    set net [$block findNet $name]
    if { [$net getNonDefaultRule] ne "NULL" } {
      $net setNonDefaultRule NULL
      utl::report "ECO: default rule for $name"
    }
  }
  global_route -end_incremental
}
eco_report_round 1 after [eco_figures]

foreach object $held_objects {
  $object setDoNotTouch 0
}
eco_write_lines $::env(ECO_NETS) $changed
eco_write_lines $::env(ECO_NETS).cells $::eco_changed_cells
if { $swap_only } {
  eco_write_lines $::env(ECO_NETS).swaps $swaps
} else {
  orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
}
