# ============================================================================
# cell_breakdown.tcl : cell counts and area of one database by class
# ============================================================================

proc fail { message } {
  puts stderr "cell_breakdown: $message"
  exit 1
}

if { ![info exists ::env(CELL_BREAKDOWN_DB)] } {
  fail "CELL_BREAKDOWN_DB is not set"
}
set database $::env(CELL_BREAKDOWN_DB)
set clock_ports {clk ring_clk}
if { [info exists ::env(CELL_BREAKDOWN_CLOCKS)] } {
  set clock_ports $::env(CELL_BREAKDOWN_CLOCKS)
}

if { ![file isfile $database] || ![file readable $database] } {
  fail "cannot read $database"
}
if { [catch { read_db $database } message] } {
  fail "read_db $database: $message"
}
set block [ord::get_db_block]
if { $block eq "NULL" || [llength [$block getInsts]] == 0 } {
  fail "$database holds no placed or synthesised block"
}
set micron [$block getDbUnitsPerMicron]

# ============================================================================
# Clock network
# ============================================================================

# Nets that clock tree synthesis marked, and every net reached from a clock
# port through buffers, inverters and clock gates. The second set covers the
# top's own trunk and delay lines, and a database before clock tree
# synthesis.
set clock_nets [dict create]
foreach net [$block getNets] {
  if { [$net getSigType] eq "CLOCK" } {
    dict set clock_nets $net 1
  }
}

set pending {}
foreach name $clock_ports {
  set bterm [$block findBTerm $name]
  if { $bterm ne "NULL" && [$bterm getNet] ne "NULL" } {
    lappend pending [$bterm getNet]
  }
}
set reached [dict create]
while { [llength $pending] > 0 } {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if { [dict exists $reached $net] } {
    continue
  }
  dict set reached $net 1
  dict set clock_nets $net 1
  foreach iterm [$net getITerms] {
    if { ![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK" } {
      continue
    }
    set inst [$iterm getInst]
    if { ![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$inst getMaster] getName]] } {
      continue
    }
    foreach output [$inst getITerms] {
      if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
        lappend pending [$output getNet]
      }
    }
  }
}

proc on_clock_net { inst } {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [dict exists $::clock_nets $net] } {
      return 1
    }
  }
  return 0
}

# ============================================================================
# Classes
# ============================================================================

# Names come from the flow: hold* from hold repair, wire*, place*, split*,
# rebuffer* and the like from the resizer, input* and output* from port
# buffering, *spare* from the lane's spare gates and their ties. A delay
# cell under another name counts as a hold buffer.
set repeater_names {^(rebuffer|split|wire|place|input|output|load_slew|max_cap|max_length|fanout|buffer|repeater)[0-9]+$|_buffer_[0-9]+$}

proc class_of { inst } {
  set master [$inst getMaster]
  set cell [$master getName]
  set name [$inst getName]
  set leaf [lindex [split $name "/"] end]

  if { [$master isBlock] } {
    return macro
  }
  if { [string match TAPCELL* $cell] } {
    return tap
  }
  if { [regexp {^(FILLER|DECAP)} $cell] } {
    return fill
  }
  if { [string match *spare* $leaf] } {
    return spare
  }
  if { [string match ICG* $cell] } {
    return clock_gate
  }
  if { [string match SDF* $cell] } {
    return scan_flop
  }
  if { [regexp {^(DFF|DHL|DLL|ASYNC_DFF)} $cell] } {
    return plain_flop
  }
  if { [string match TIE* $cell] } {
    return tie
  }
  if { [on_clock_net $inst] } {
    return clock_tree
  }
  if { [string match hold* $leaf] } {
    return hold
  }
  if { [regexp {^(BUF|INV|HB)} $cell] && [regexp $::repeater_names $leaf] } {
    return repeater
  }
  if { [string match HB* $cell] } {
    return hold
  }
  return logic
}

set classes {
  logic       "Logic"
  scan_flop   "Flip-flops, scan"
  plain_flop  "Flip-flops, plain"
  clock_gate  "Clock gates"
  clock_tree  "Clock tree buffers and inverters"
  hold        "Hold buffers and delay cells"
  repeater    "Repeaters and resizer buffers"
  spare       "Spare gates and their ties"
  tie         "Tie cells"
}
set apart {
  macro "Macros"
  tap   "Tap cells"
  fill  "Fill and decap"
}

set count [dict create]
set area [dict create]
set detail [dict create]
foreach {class label} [concat $classes $apart] {
  dict set count $class 0
  dict set area $class 0.0
}

foreach inst [$block getInsts] {
  set class [class_of $inst]
  set master [$inst getMaster]
  dict incr count $class
  dict set area $class [expr { [dict get $area $class] \
    + double([$master getWidth]) * [$master getHeight] / ($micron * $micron) }]

  # Name prefix and cell family, for the notes below the table
  if { $class in {clock_tree hold repeater spare} } {
    regexp {^[A-Za-z]+(_[A-Za-z]+)*} [lindex [split [$inst getName] "/"] end] prefix
    regsub {_ASAP7_75t_.*$} [$master getName] {} family
    regsub {x[0-9a-z]+$} $family {} family
    dict incr detail "$class $prefix* $family"
  }
}

# ============================================================================
# Report
# ============================================================================

set total_count 0
set total_area 0.0
foreach {class label} $classes {
  incr total_count [dict get $count $class]
  set total_area [expr { $total_area + [dict get $area $class] }]
}
if { $total_count == 0 } {
  fail "no standard cells in $database"
}

puts "cell_breakdown: $database ([$block getName])"
puts [format "%-36s %8s %7s %12s %7s" Class Cells Share "Area (um2)" Share]
puts [string repeat - 74]
foreach {class label} $classes {
  set cells [dict get $count $class]
  set cell_area [dict get $area $class]
  puts [format "%-36s %8d %6.1f%% %12.1f %6.1f%%" $label $cells \
    [expr { 100.0 * $cells / $total_count }] $cell_area [expr { 100.0 * $cell_area / $total_area }]]
}
puts [string repeat - 74]
puts [format "%-36s %8d %7s %12.1f" "Standard cells" $total_count "" $total_area]
foreach {class label} $apart {
  puts [format "%-36s %8d %7s %12.1f" $label [dict get $count $class] "" [dict get $area $class]]
}

puts ""
puts "Names and cell families:"
foreach key [lsort [dict keys $detail]] {
  lassign $key class prefix family
  puts [format "  %-12s %-28s %-8s %7d" $class $prefix $family [dict get $detail $key]]
}
