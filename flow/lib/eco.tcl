# ============================================================================
# eco.tcl : incremental repair rounds on a routed database
# ============================================================================

# ============================================================================
# Extracted wires
# ============================================================================

# The extraction reaches timing only through a SPEF file, and one read
# annotates one corner, so each corner reads the file. A database written
# after an extraction loses the router's min-area patches, so the session
# that extracts writes no database.
proc eco_extract { spef_file } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef_file
}

proc eco_read_spef { spef_file } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef_file
  }
}

# Figures that decide whether another round is needed
proc eco_figures {} {
  return [dict create \
    setup [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    hold  [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    slew  [sta::max_slew_violation_count] \
    cap   [sta::max_capacitance_violation_count]]
}

proc eco_is_clean { figures } {
  return [expr { [dict get $figures setup] >= 0 && [dict get $figures hold] >= 0
    && [dict get $figures slew] == 0 && [dict get $figures cap] == 0 }]
}

proc eco_report_round { round when figures } {
  utl::report [format "ECO round %d %-6s setup %7.1f ps  hold %7.1f ps  slew pins %d  cap pins %d" \
    $round $when [dict get $figures setup] [dict get $figures hold] \
    [dict get $figures slew] [dict get $figures cap]]
}

# ============================================================================
# Cells before the repair
# ============================================================================

# Master and location of every placed cell
proc eco_snapshot {} {
  set placed [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set placed [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $placed
}

# Cells that kept their master and place are locked while the new, moved
# and resized ones are legalised, so that only those move. The fences take the new cells
# that landed inside them first.
proc eco_legalise { placed } {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { ![dict exists $placed $name] || [$inst getPlacementStatus] ne "PLACED" } {
      continue
    }
    lassign [dict get $placed $name] master x y
    lassign [$inst getLocation] new_x new_y
    if { $master eq [[$inst getMaster] getName] && $x == $new_x && $y == $new_y } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  if { [llength [info procs join_fences]] } {
    join_fences
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# Signal nets on every cell that is new, moved or has a new master. A swap
# to another threshold voltage keeps the pin shapes, but its nets' wires no
# longer reached the pins in the GDS (5 nets open at LVS on lane build 5),
# so they are routed again too.
proc eco_changed_nets { placed } {
  set ::eco_changed_cells {}
  set block [ord::get_db_block]
  set nets [dict create]
  set cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $placed $name] } {
      lassign [dict get $placed $name] master x y
      lassign [$inst getLocation] new_x new_y
      if { $master eq [[$inst getMaster] getName] && $x == $new_x && $y == $new_y } {
        continue
      }
    }
    incr cells
    lappend ::eco_changed_cells $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && ![$net isSpecial] } {
        dict set nets [$net getName] 1
      }
    }
  }
  utl::report "ECO cells new, moved or with a new master: $cells; nets touched: [dict size $nets]"
  return [dict keys $nets]
}

# ============================================================================
# Clock leaves
# ============================================================================

# The tree builder legalises its buffers before any fence takes them, and
# pushed some leaf buffers out of the accumulator fences, up to 30 um from
# their registers (113 ps of slew at TT on 27 pins of the first fenced
# lane). Each leaf buffer that stands farther than the given distance from
# the middle of its registers is moved there, with the builder's dummy
# loads beside it, and the legaliser then places it among them.
proc eco_place_clock_leaves { distance_um } {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $distance_um]
  set moved 0
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set xs {}
    set ys {}
    set registers 0
    foreach load [[$output getNet] getITerms] {
      set load_inst [$load getInst]
      if { ![$load isInputSignal] || [string match clkload* [$load_inst getName]] } {
        continue
      }
      if { [[$load_inst getMaster] isSequential] } {
        incr registers
      }
      set box [$load_inst getBBox]
      lappend xs [expr { ([$box xMin] + [$box xMax]) / 2 }]
      lappend ys [expr { ([$box yMin] + [$box yMax]) / 2 }]
    }
    if { $registers == 0 } {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set middle [expr { [llength $xs] / 2 }]
    set box [$inst getBBox]
    set x [expr { [lindex $xs $middle] - [$box getDX] / 2 }]
    set y [expr { [lindex $ys $middle] - [$box getDY] / 2 }]
    if { abs($x - [$box xMin]) + abs($y - [$box yMin]) <= $limit } {
      continue
    }
    $inst setLocation $x $y
    lappend ::eco_moved_leaves [$inst getName]
    foreach load [[$output getNet] getITerms] {
      if { [string match clkload* [[$load getInst] getName]] } {
        [$load getInst] setLocation $x $y
      }
    }
    incr moved
  }
  utl::report "Leaf clock buffers moved to their registers: $moved"
}

# A leaf whose register clock pins read more slew than the given bound
# (at the slowest corner loaded), or that was moved in this round, and that
# drives registers farther than the given distance from it gets a second
# buffer of its own master, on the same parent net, for those registers.
# A moved leaf's slew on the old wires says nothing about its new place.
# Both buffers of such a pair hang on one parent, so their registers keep
# the leaf's insertion delay within the parent's wire. Lane build 5 kept 5
# pins over 60 ps at TT this way: 3 metric registers 16 um from their leaf
# buffer, and 2 statistics port registers 60 um from theirs.
set ::eco_moved_leaves {}

# The leaves to split and their far registers, as names, read before the
# repair. They are split after it, by odb edits alone: a timing query that
# followed such edits in the same session aborted in the timing graph.
proc eco_find_split_leaves { slew_ps distance_um } {
  set block [ord::get_db_block]
  set limit [ord::microns_to_dbu $distance_um]
  set leaves {}
  foreach inst [$block getInsts] {
    if { ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set output [$inst getFirstOutput]
    if { $output eq "NULL" || [$output getNet] eq "NULL" } {
      continue
    }
    set box [$inst getBBox]
    set buffer_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set buffer_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    set worst 0.0
    set far {}
    foreach load [[$output getNet] getITerms] {
      set load_inst [$load getInst]
      if { ![$load isInputSignal] || ![[$load_inst getMaster] isSequential] } {
        continue
      }
      set pin [get_pins -quiet [$load_inst getName]/[[$load getMTerm] getName]]
      if { [llength $pin] } {
        set worst [expr { max($worst, [get_property $pin slew_max]) }]
      }
      set load_box [$load_inst getBBox]
      set x [expr { ([$load_box xMin] + [$load_box xMax]) / 2 }]
      set y [expr { ([$load_box yMin] + [$load_box yMax]) / 2 }]
      if { abs($x - $buffer_x) + abs($y - $buffer_y) > $limit } {
        lappend far [list [$load_inst getName] [[$load getMTerm] getName] $x $y]
      }
    }
    set moved [expr { [lsearch -exact $::eco_moved_leaves [$inst getName]] >= 0 }]
    if { ($worst <= $slew_ps && !$moved) || [llength $far] == 0 } {
      continue
    }
    set groups [eco_register_groups $far $limit]
    utl::report [format "Leaf %s at %.1f ps%s: %d registers farther than %.0f um, in %d groups" \
      [$inst getName] $worst [expr { $moved ? " (moved)" : "" }] [llength $far] $distance_um \
      [llength $groups]]
    foreach group $groups {
      lappend leaves [list [$inst getName] $group]
    }
  }
  return $leaves
}

# Far registers that lie on both sides of their leaf buffer are split into
# groups at every gap wider than the limit, first along x and then along y,
# so that each group gets a buffer in its own middle. With one buffer for
# all of them, a split buffer of the top's symbol stage stood among eight
# of its registers and 112 um from the other two, which read 105 ps at TT in
# top sign-off 4.
proc eco_register_groups { registers limit } {
  set groups {}
  foreach column [eco_split_at_gaps $registers 2 $limit] {
    lappend groups {*}[eco_split_at_gaps $column 3 $limit]
  }
  return $groups
}

proc eco_split_at_gaps { registers index limit } {
  set groups {}
  set group {}
  set last {}
  foreach register [lsort -integer -index $index $registers] {
    set position [lindex $register $index]
    if { $last ne "" && $position - $last > $limit } {
      lappend groups $group
      set group {}
    }
    lappend group $register
    set last $position
  }
  lappend groups $group
  return $groups
}

# A new buffer goes to the median of its loads' centres (database units),
# for the legaliser to settle
proc eco_place_at_median { inst xs ys } {
  set middle [expr { [llength $xs] / 2 }]
  set box [$inst getBBox]
  $inst setLocation [expr { [lindex [lsort -integer $xs] $middle] - [$box getDX] / 2 }] \
    [expr { [lindex [lsort -integer $ys] $middle] - [$box getDY] / 2 }]
  $inst setPlacementStatus PLACED
}

proc eco_split_clock_leaves { leaves } {
  set block [ord::get_db_block]
  set split 0
  foreach leaf $leaves {
    lassign $leaf inst_name far
    set inst [$block findInst $inst_name]
    set input NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isInputSignal] } {
        set input $iterm
      }
    }
    set buffer [odb::dbInst_create $block [$inst getMaster] clkbuf_split$::env(ECO_ROUND)_$split]
    set net [odb::dbNet_create $block clknet_split$::env(ECO_ROUND)_$split]
    $net setSigType CLOCK
    foreach iterm [$buffer getITerms] {
      if { [$iterm isInputSignal] } {
        $iterm connect [$input getNet]
      } elseif { [$iterm isOutputSignal] } {
        $iterm connect $net
      }
    }
    set xs {}
    set ys {}
    foreach entry $far {
      lassign $entry load_name terminal
      set load_inst [$block findInst $load_name]
      set load [$load_inst findITerm $terminal]
      $load disconnect
      $load connect $net
      set load_box [$load_inst getBBox]
      lappend xs [expr { ([$load_box xMin] + [$load_box xMax]) / 2 }]
      lappend ys [expr { ([$load_box yMin] + [$load_box yMax]) / 2 }]
    }
    eco_place_at_median $buffer $xs $ys
    incr split
  }
  utl::report "Leaf clock buffers split: $split"
}

# Clock pins that get a chain of delay buffers ahead of them, each given as
# pin:count. A pin whose driver is already such a buffer is left alone, so
# that a later round adds nothing.
proc eco_delay_clock_pins { entries buffer_cell } {
  set added 0
  foreach entry $entries {
    lassign [split $entry :] pin_name count
    set pin [get_pins $pin_name]
    set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if { [llength $driver] && [string match clock_gate_delay* [get_full_name [get_cells -of_objects $driver]]] } {
      continue
    }
    for { set i 0 } { $i < $count } { incr i } {
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
        -buffer_name clock_gate_delay -net_name clock_gate_delay_net
      incr added
    }
  }
  utl::report "Clock delay buffers added: $added"
}

# ============================================================================
# Hold endpoints left by the repair
# ============================================================================

# repair_timing -hold stops on some endpoints without a reason it can act
# on (RSZ-0064). On each endpoint still under the margin, the mend walks the
# hold path back to the last input pin whose setup slack is 25 ps (one BUFx2
# at SS with derating) above the setup margin, and puts a buffer ahead of
# that pin alone. On the top's report inputs that pin is the enable leg of
# the capture mux, since the data legs already carry setup-critical hold
# buffers; a buffer on the endpoint itself would take setup from both.
proc eco_mend_hold { hold_margin_ps setup_margin_ps buffer_cell most } {
  set mended 0
  set endpoints [dict create]
  set limit [expr { $setup_margin_ps + 25.0 }]
  for { set pass 1 } { $pass <= $most } { incr pass } {
    # A later timing query frees the path ends of an earlier one, so the
    # paths are read out first, each from its endpoint back
    set paths {}
    foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 \
                        -endpoint_path_count 1 -slack_max [expr { $hold_margin_ps - 0.01 }]] {
      set names {}
      foreach pin [[$path_end path] pins] {
        lappend names [get_full_name $pin]
      }
      lappend paths $names
    }

    set targets {}
    foreach names $paths {
      set endpoint [lindex $names 0]
      if { [llength [get_ports -quiet $endpoint]] } {
        continue
      }
      if { [get_property [get_cells -of_objects [get_pins $endpoint]] is_memory] } {
        continue
      }
      foreach name $names {
        if { [llength [get_ports -quiet $name]] } {
          break
        }
        set pin [get_pins $name]
        if { [get_property $pin direction] ne "input" } {
          continue
        }
        if { [get_property $pin slack_max] >= $limit } {
          if { $name ni $targets } {
            lappend targets $name
          }
          dict incr endpoints $endpoint
          break
        }
      }
    }

    foreach name $targets {
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $name] \
        -buffer_name hold_mend -net_name hold_mend_net
    }
    utl::report "Hold mend pass $pass: [llength $targets] buffers"
    incr mended [llength $targets]
    if { [llength $targets] == 0 } {
      break
    }
  }
  utl::report "Hold mend: $mended buffers on the paths of [dict size $endpoints] endpoints"
}

# ============================================================================
# Routing the changed nets
# ============================================================================

# The router routes every net that has guides, and a routed database keeps
# the guides of its first global route, so a net that kept its wires would
# get a second copy over them. The nets to route again lose their wires, the
# rest lose their guides.
proc eco_prepare_route { names } {
  set block [ord::get_db_block]
  set routed [dict create]
  foreach name $names {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "ECO: net $name is not in the database"
    }
    dict set routed $name 1
    set wire [$net getWire]
    if { $wire ne "NULL" } {
      odb::dbWire_destroy $wire
    }
  }
  set kept 0
  foreach net [$block getNets] {
    if { [$net isSpecial] || [dict exists $routed [$net getName]] || [$net getWire] eq "NULL" } {
      continue
    }
    $net clearGuides
    incr kept
  }
  utl::report "ECO route: [dict size $routed] nets routed again, $kept keep their wires"
}

# The given nets and the signal nets with a pin on a cell within the
# distance of a changed cell. The router rips up and routes again old nets
# that a new wire meets, and then stops on a pin of one without an access
# point (DRT-1231), so the nets of the cells that abut a changed one are
# routed again from the start. Clock nets and nets of more pins than the
# bound keep their wires.
proc eco_neighbour_nets { names cell_names distance_um max_pins } {
  set block [ord::get_db_block]
  set margin [ord::microns_to_dbu $distance_um]
  set bin [ord::microns_to_dbu 5.0]

  set grid [dict create]
  foreach inst [$block getInsts] {
    if { ![$inst isPlaced] || [[$inst getMaster] isBlock] } {
      continue
    }
    set box [$inst getBBox]
    for { set i [expr { [$box xMin] / $bin }] } { $i <= [$box xMax] / $bin } { incr i } {
      for { set j [expr { [$box yMin] / $bin }] } { $j <= [$box yMax] / $bin } { incr j } {
        dict lappend grid $i,$j $inst
      }
    }
  }

  set cells [dict create]
  foreach name $cell_names {
    set inst [$block findInst $name]
    if { $inst ne "NULL" } {
      dict set cells $inst 1
    }
  }

  set result [dict create]
  foreach name $names {
    dict set result $name 1
  }
  set added 0
  foreach cell [dict keys $cells] {
    set box [$cell getBBox]
    set x0 [expr { [$box xMin] - $margin }]
    set y0 [expr { [$box yMin] - $margin }]
    set x1 [expr { [$box xMax] + $margin }]
    set y1 [expr { [$box yMax] + $margin }]
    for { set i [expr { $x0 / $bin }] } { $i <= $x1 / $bin } { incr i } {
      for { set j [expr { $y0 / $bin }] } { $j <= $y1 / $bin } { incr j } {
        if { ![dict exists $grid $i,$j] } {
          continue
        }
        foreach other [dict get $grid $i,$j] {
          set other_box [$other getBBox]
          if { [$other_box xMax] < $x0 || [$other_box xMin] > $x1
               || [$other_box yMax] < $y0 || [$other_box yMin] > $y1 } {
            continue
          }
          foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if { $net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
                 || [dict exists $result [$net getName]] || [$net getITermCount] > $max_pins } {
              continue
            }
            dict set result [$net getName] 1
            incr added
          }
        }
      }
    }
  }
  utl::report "ECO route: $added neighbouring nets routed again with the changed ones"
  return [dict keys $result]
}

proc eco_write_lines { file_name lines } {
  set stream [open $file_name w]
  if { [llength $lines] } {
    puts $stream [join $lines \n]
  }
  close $stream
}

proc eco_read_lines { file_name } {
  if { ![file exists $file_name] } {
    return {}
  }
  set stream [open $file_name]
  set lines [split [string trim [read $stream]] \n]
  close $stream
  return [lsearch -all -inline -not -exact $lines ""]
}
