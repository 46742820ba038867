# ============================================================================
# clock.tcl : sdm_top core clock trunk and column taps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set ::top_trunk_master BUFx16f_ASAP7_75t_L
set ::top_tap_master   BUFx12f_ASAP7_75t_L
set ::top_delay_master BUFx2_ASAP7_75t_L

# Each lane's clk pin gets a driver of its own. A pin of a lane without a
# tree loads it with about 0.6 pF, and a shared driver's slow edge then
# scales between corners unlike the delay buffers.
set ::top_lane_master  BUFx24_ASAP7_75t_L

# ============================================================================
# Helpers
# ============================================================================

proc clock_buffer { name master x y input output } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

# Puts one more delay buffer in front of a clock input pin, beside its
# cell.
proc add_delay_buffer { iterm name } {
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set delayed [odb::dbNet_create $block ${name}_net]
  $iterm disconnect
  $iterm connect $delayed
  lassign [[$iterm getInst] getLocation] x y
  clock_buffer $name $::top_delay_master [ord::dbu_to_microns $x] \
    [ord::dbu_to_microns [expr { $y + [ord::microns_to_dbu $::top_row_height] }]] $net $delayed
}

# Clock pins of the registers on a net and behind its gates, to any depth
proc register_clock_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
      lappend pins "[$inst getName]/CLK"
    } elseif { [string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK" } {
      lappend pins {*}[register_clock_pins [[$inst findITerm GCLK] getNet]]
    }
  }
  return $pins
}

# The column of a point: boundaries lie in the middle of each channel.
proc clock_column { x } {
  for { set column 0 } { $column < 3 } { incr column } {
    set boundary [expr { [lindex [lane_origin [expr { $column + 1 }]] 0] \
      - $::top_lane_channel / 2 }]
    if { [ord::dbu_to_microns $x] < $boundary } {
      return $column
    }
  }
  return 3
}

# Whether a point lies in the west or east column, outside every lane
proc in_edge_column { x } {
  set x [ord::dbu_to_microns $x]
  set west_edge [lindex [lane_origin 0] 0]
  set east_edge [expr { [lindex [lane_origin 3] 0] + $::top_lane_width }]
  return [expr { $x < $west_edge || $x > $east_edge }]
}

# Clock nets behind the gates on a net, to any depth
proc gated_nets { net } {
  set found {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$iterm getMTerm] getName] ne "CLK" || ![string match ICG* [[$inst getMaster] getName]] } {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated ne "NULL" } {
      lappend found [$gated getName] {*}[gated_nets $gated]
    }
  }
  return $found
}

# ============================================================================
# Lane insertion delay
# ============================================================================

# The lane's timing view gives the latency from its clk pin to its
# registers as min_clock_tree_path and max_clock_tree_path arcs. A view
# written from a lane with a built tree has both, and its port arcs count
# from the pin through that tree, so the top's registers aim at the lane
# registers' mean.
# A view of the placed lane has a minimum of zero and ideal-clock arcs, and
# the top's registers then aim at the lane pin itself.
set channel [open $::env(LANE_VIEWS)/sdm_lane_slow.lib]
set text [read $channel]
close $channel
set pattern {_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
foreach kind {min max} {
  if { ![regexp $kind$pattern $text -> path($kind)] } {
    utl::error FLW 401 "No ${kind}_clock_tree_path arc on the lane's clk pin in sdm_lane_slow.lib."
  }
}
# The target is the mean clock latency of the routed lane's registers,
# which flow/top/lane_latency.tcl reads off the lane's final database and
# extraction (LANE_LATENCY_FILE). The middle of the two arcs served before:
# on lane build 6 it read 215.1 ps against a register mean of 268.1 ps
# (least 250.4, greatest 323.2), and the top, balanced to it, clocked its
# own registers 52.5 ps before the lanes' at SS, so that flat timing's
# reference, the mean of all registers, lay 46.6 ps after the top's
# (runs/flat_timing_1.rst, section 16).
if { $path(min) == 0.0 } {
  set ::top_lane_insertion 0.0
} else {
  if { ![info exists ::env(LANE_LATENCY_FILE)] || ![file readable $::env(LANE_LATENCY_FILE)] } {
    utl::error FLW 403 "No lane latency file (LANE_LATENCY_FILE, written by flow/top/lane_latency.tcl)."
  }
  set channel [open $::env(LANE_LATENCY_FILE)]
  set fields [split [string trim [read $channel]]]
  close $channel
  if { [llength $fields] != 6 || [lindex $fields 0] ne "slow" || ![string is double -strict [lindex $fields 1]] } {
    utl::error FLW 404 "Cannot read the lane latency file $::env(LANE_LATENCY_FILE): $fields"
  }
  set ::top_lane_insertion [lindex $fields 1]
}
utl::report [format "Lane clock tree paths at SS: %.1f to %.1f ps, target (register mean) %.1f ps" \
  $path(min) $path(max) $::top_lane_insertion]

# ============================================================================
# Core clock sinks by column
# ============================================================================

set clock_port_net [[$block findBTerm clk] getNet]
foreach column {0 1 2 3} {
  set sinks($column) {}
  set lanes($column) {}
}
foreach iterm [$clock_port_net getITerms] {
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if { [$master getName] eq "sdm_lane" } {
    regexp {u_lane(\d+)$} [$inst getName] -> index
    lappend lanes([expr { $index % 4 }]) $iterm
    continue
  }
  if { ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]] } {
    utl::error FLW 402 "[$inst getName] ([$master getName]) loads the core clock and is no register or gate."
  }
  lappend sinks([clock_column [lindex [$inst getLocation] 0]]) $iterm
}

# ============================================================================
# Trunk along the spine
# ============================================================================

# The root sits beside the clk pin on the spine's centre line. One trunk
# buffer stands at the middle of each column, and each drives the next
# column's trunk buffer and its own column's tap.
set y $::top_spine_center
set root_net [odb::dbNet_create $block clock_root]
foreach iterm [$clock_port_net getITerms] {
  $iterm disconnect
}
clock_buffer clock_root_buffer $::top_trunk_master [expr { $::top_core_x0 + 1.0 }] $y \
  $clock_port_net $root_net

set trunk_input $root_net
set clock_nets {}
set previous_x ""
for { set column 0 } { $column < 4 } { incr column } {
  set x [expr { [lindex [lane_origin $column] 0] + $::top_lane_width / 2 }]

  # A repeater halfway along each span between columns. Without it the
  # global-route repair buffered the spans after the columns were balanced,
  # which made the trunk three times faster than the balance had measured.
  if { $previous_x ne "" } {
    set repeated_net [odb::dbNet_create $block clock_trunk_repeated_$column]
    clock_buffer clock_trunk_repeater_$column $::top_trunk_master \
      [expr { ($previous_x + $x) / 2 }] $y $trunk_input $repeated_net
    set trunk_input $repeated_net
  }
  set previous_x $x

  set trunk_net [odb::dbNet_create $block clock_trunk_$column]
  clock_buffer clock_trunk_buffer_$column $::top_trunk_master $x $y $trunk_input $trunk_net
  set trunk_input $trunk_net

  # Tap, with lanes c and c+4 behind a buffer of their own, which takes a
  # delay line when the lanes must wait for the top's registers
  set tap_net [odb::dbNet_create $block clock_tap_$column]
  set ::top_tap($column) [clock_buffer clock_tap_buffer_$column $::top_tap_master \
    [expr { $x + 2.0 }] $y $trunk_net $tap_net]
  set lane_net [odb::dbNet_create $block clock_lane_$column]
  set ::top_lane_root($column) [clock_buffer clock_lane_buffer_$column $::top_tap_master \
    [expr { $x + 2.0 }] [expr { $y - 2 * $::top_row_height }] $tap_net $lane_net]
  foreach iterm $lanes($column) {
    set lane [$iterm getInst]
    set pin_net [odb::dbNet_create $block clock_[$lane getName]]
    set box [$iterm getBBox]
    clock_buffer clock_[$lane getName]_buffer $::top_lane_master \
      [ord::dbu_to_microns [$box xCenter]] $y $lane_net $pin_net
    $iterm connect $pin_net
  }

  # The column's registers and gates hang behind a buffer that later takes
  # the column's delay line. Plain registers get a buffer and tree of their
  # own, so that they can be delayed to meet the gated ones, which come
  # later by the gate's delay.
  set column_net [odb::dbNet_create $block clock_column_$column]
  set ::top_column_root($column) [clock_buffer clock_column_buffer_$column $::top_tap_master \
    [expr { $x + 4.0 }] $y $tap_net $column_net]
  set plain_net [odb::dbNet_create $block clock_plain_$column]
  set plain_buffer [clock_buffer clock_plain_buffer_$column $::top_tap_master \
    [expr { $x + 6.0 }] $y $column_net $plain_net]
  set ::top_branches($column) [list [list [$plain_buffer findITerm A] {}]]
  set edge_registers {}
  foreach iterm $sinks($column) {
    set inst [$iterm getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      $iterm connect $column_net
      set gated [register_clock_pins [[$inst findITerm GCLK] getNet]]
      if { [llength $gated] } {
        lappend ::top_branches($column) [list $iterm $gated]
      }
    } elseif { [in_edge_column [lindex [$inst getLocation] 0]] } {
      lappend edge_registers $iterm
    } else {
      $iterm connect $plain_net
    }
  }
  lset ::top_branches($column) 0 1 [register_clock_pins $plain_net]
  lappend clock_nets clock_column_$column clock_plain_$column {*}[gated_nets $column_net]

  # Plain registers in the west and east columns get a branch of their own,
  # rooted among them. On the column's plain tree the report buffer's
  # registers hung 50 um from their last tree stage, about 100 ps of wire,
  # and missed hold on the report inputs and the port-skew bound.
  if { [llength $edge_registers] } {
    set sum_x 0
    set sum_y 0
    foreach iterm $edge_registers {
      lassign [[$iterm getInst] getLocation] register_x register_y
      set sum_x [expr { $sum_x + $register_x }]
      set sum_y [expr { $sum_y + $register_y }]
    }
    set count [llength $edge_registers]
    set edge_net [odb::dbNet_create $block clock_edge_$column]
    set edge_buffer [clock_buffer clock_edge_buffer_$column $::top_tap_master \
      [ord::dbu_to_microns [expr { $sum_x / $count }]] \
      [ord::dbu_to_microns [expr { $sum_y / $count }]] $column_net $edge_net]
    foreach iterm $edge_registers {
      $iterm connect $edge_net
    }
    lappend ::top_branches($column) [list [$edge_buffer findITerm A] [register_clock_pins $edge_net]]
    lappend clock_nets clock_edge_$column
  }
  utl::report [format "Clock column %d: tap at x %.1f um, %d lane pins, %d registers and gates" \
    $column $x [llength $lanes($column)] [llength $sinks($column)]]
}

# ============================================================================
# Tree builder
# ============================================================================

# Only the column nets, the nets behind their gates and the ring clock are
# built, so the trunk and taps above stay as placed.
set ring_net [[$block findBTerm ring_clk] getNet]
lappend clock_nets [$ring_net getName] {*}[gated_nets $ring_net]
# Leaves are kept to ten sinks (sixteen with the defaults), to ease the
# clock-pin slew. The spine's registers lie along thin rows across the die,
# and leaves there still span up to 110 um.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -sink_clustering_max_diameter 20 -sink_clustering_size 10 \
  -clk_nets [join $clock_nets] -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -root_buf BUFx12f_ASAP7_75t_L]
utl::report "Clock nets for the tree builder: [llength $clock_nets]"

# Clock wires are estimated as M5, not the platform's averaged 51 ohm/um.
set_wire_rc -clock -layer M5
global_connect
