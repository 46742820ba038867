# ============================================================================
# floorplan.tcl : sdm_top lane placement and channel blockages
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# ============================================================================
# Lanes
# ============================================================================

set lanes {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "sdm_lane" } {
    lappend lanes $inst
  }
}
if { [llength $lanes] != 8 } {
  utl::error FLW 102 "Found [llength $lanes] instances of sdm_lane, expected 8."
}

# Lanes go on the routing grid, so the pins of a mirrored lane land on the
# same tracks as those of its north partner.
foreach inst $lanes {
  set name [$inst getName]
  if { ![regexp {u_lane(\d+)$} $name -> index] } {
    utl::error FLW 103 "Lane instance $name does not end in u_lane<k>."
  }
  lassign [lane_origin $index] x y orientation
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus LOCKED
  set lane_at($index) $inst
}

# ============================================================================
# Pin alignment of mirrored lanes
# ============================================================================

set worst_offset 0.0
for { set column 0 } { $column < 4 } { incr column } {
  set north $lane_at($column)
  set south $lane_at([expr { $column + 4 }])
  foreach north_pin [$north getITerms] {
    set terminal [$north_pin getMTerm]
    if { [$terminal getSigType] in {POWER GROUND} } {
      continue
    }
    set south_pin [$south findITerm [$terminal getName]]
    set offset [ord::dbu_to_microns [expr { abs([[$north_pin getBBox] xCenter] \
      - [[$south_pin getBBox] xCenter]) }]]
    set worst_offset [expr { max($worst_offset, $offset) }]
  }
}
utl::report [format "Largest pin offset between mirrored lanes: %.3f um" $worst_offset]
if { $worst_offset > 0.0005 } {
  utl::error FLW 104 "Mirrored lanes do not line up with their north partners."
}

# ============================================================================
# Channels
# ============================================================================

# Nothing of the top's own logic belongs between lanes, so soft blockages
# keep global placement out of the channels while repair buffers may still
# land there.
utl::report "Lane  Orient  x (um)    y (um)"
set worst_channel 0.0
foreach lower {0 4} {
  for { set column 0 } { $column < 4 } { incr column } {
    set index [expr { $lower + $column }]
    set box [$lane_at($index) getBBox]
    utl::report [format "%-5d %-7s %-9.3f %-9.3f" $index [$lane_at($index) getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    if { $column == 3 } {
      continue
    }
    set next [$lane_at([expr { $index + 1 }]) getBBox]
    set channel_x0 [ord::dbu_to_microns [$box xMax]]
    set channel_x1 [ord::dbu_to_microns [$next xMin]]
    set worst_channel [expr { max($worst_channel, $channel_x1 - $channel_x0) }]
    create_blockage -soft -region [list $channel_x0 \
      [ord::dbu_to_microns [$box yMin]] $channel_x1 [ord::dbu_to_microns [$box yMax]]]
  }
}

# ============================================================================
# East pin strip
# ============================================================================

# After global placement, edges.tcl moves the register chain of every LLR
# and report pin into a strip along the east edge. Global placement is kept
# out of that strip, because the report buffer it had placed there was
# legalised together with the chains into solid blocks that the detailed
# router could not reach.
set strip_width 12.0
set core [$block getCoreArea]
set pin_y0 [$core yMax]
set pin_y1 [$core yMin]
foreach bterm [$block getBTerms] {
  set pin [$bterm getBBox]
  if { [regexp {^(llr_|rpt_)} [$bterm getName]] && [$pin xCenter] > [$core xCenter] } {
    set pin_y0 [expr { min($pin_y0, [$pin yMin]) }]
    set pin_y1 [expr { max($pin_y1, [$pin yMax]) }]
  }
}
set strip_x1 [ord::dbu_to_microns [$core xMax]]
set strip_y0 [expr { [ord::dbu_to_microns $pin_y0] - 2.0 }]
set strip_y1 [expr { [ord::dbu_to_microns $pin_y1] + 2.0 }]
create_blockage -soft -region [list [expr { $strip_x1 - $strip_width }] $strip_y0 $strip_x1 $strip_y1]
utl::report [format "East pin strip: %.1f um wide, y %.1f to %.1f um" $strip_width $strip_y0 $strip_y1]

set die [$block getDieArea]
set ratio [expr { double([$die dx]) / [$die dy] }]
utl::report [format "Widest channel between lanes: %.3f um" $worst_channel]
utl::report [format "Die ratio: %.2f" $ratio]
if { $worst_channel > 12.0 } {
  utl::error FLW 105 "A channel between lanes is wider than 12 um."
}
