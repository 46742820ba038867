# ============================================================================
# fence.tcl : accumulator fences after global placement
# ============================================================================

# Each accumulator's registers and clock gates, with the logic between them,
# are fenced in front of the macro's pin edge, beyond the hold band. Left to
# the placer, two accumulators spread over the far side of their macros, and
# their clock leaves and loop nets ran long.
#
# The global placer cannot take the fences: in each region it counts the
# soft hold bands of the whole core as fixed area, finds no room and
# diverges (GPL-0302, GPL-0305). So the fences are made here, the members
# are mapped into them in their placed order, and the legaliser keeps them
# there from now on.
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_y1 [ord::dbu_to_microns [$core yMax]]

proc on_site { value core_x0 } {
  set sites [expr { floor(($value - $core_x0) / $::lane_site_width + 1e-6) }]
  return [expr { $core_x0 + $sites * $::lane_site_width }]
}

proc is_register { inst } {
  return [expr { [dict exists $::fence_registers $inst] || [[$inst getMaster] isBlock] }]
}

proc logic_cone { seeds direction } {
  set found {}
  set queue $seeds
  while { [llength $queue] } {
    set inst [lindex $queue end]
    set queue [lrange $queue 0 end-1]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      set outward [expr { $direction eq "forward" ? [$iterm isOutputSignal] : [$iterm isInputSignal] }]
      if { !$outward } {
        continue
      }
      foreach other [$net getITerms] {
        set inward [expr { $direction eq "forward" ? [$other isInputSignal] : [$other isOutputSignal] }]
        set cell [$other getInst]
        if { !$inward || [dict exists $found $cell] || [is_register $cell] } {
          continue
        }
        dict set found $cell 1
        lappend queue $cell
      }
    }
  }
  return $found
}

set ::fence_registers {}
foreach cell [all_registers -cells] {
  dict set ::fence_registers [sta::sta_to_db_inst $cell] 1
}
foreach inst [$block getInsts] {
  if { [string match $::lane_clock_gate_cells [[$inst getMaster] getName]] } {
    dict set ::fence_registers $inst 1
  }
}

set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
foreach macro [$block getInsts] {
  if { [[$macro getMaster] getName] ne $::lane_acc_master } {
    continue
  }

  # Registers and gates under the accumulator, named by the macro's path less
  # its wrapper and macro levels
  set macro_path [string map {\\ ""} [$macro getName]]
  regsub {\.[^.]+\.[^.]+$} $macro_path "." prefix
  set seeds [list $macro]
  foreach inst [$block getInsts] {
    if { $inst ne $macro && [string first $prefix [string map {\\ ""} [$inst getName]]] == 0 } {
      lappend seeds $inst
    }
  }
  set forward [logic_cone $seeds forward]
  set backward [logic_cone $seeds backward]
  set members [lrange $seeds 1 end]
  dict for {inst _} $forward {
    if { [dict exists $backward $inst] } {
      lappend members $inst
    }
  }

  set area 0.0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
  }

  # Beside the macro's hold band (the soft blockage on its pin edge), from
  # the macro's foot to the core's edge, and as wide as the fill needs
  set box [$macro getBBox]
  set band ""
  foreach blockage [$block getBlockages] {
    set blocked [$blockage getBBox]
    if { [$blockage isSoft] && [$blocked yMin] < [$box yMax] && [$blocked yMax] > [$box yMin]
         && [$blocked xMax] > [$box xMin] - [$blocked getDX] * 2
         && [$blocked xMin] < [$box xMax] + [$blocked getDX] * 2 } {
      set band $blocked
    }
  }
  if { $band eq "" } {
    utl::error FLW 303 "No hold band beside [$macro getName]."
  }
  set y0 [expr { ceil(([ord::dbu_to_microns [$box yMin]] - $core_y0) / $row_height) * $row_height + $core_y0 }]
  set y1 [expr { floor(($core_y1 - $core_y0) / $row_height) * $row_height + $core_y0 }]
  set width [expr { $area / (($y1 - $y0) * $::lane_fence_density) }]
  if { [$band xMin] > [$box xMin] } {
    set x0 [on_site [expr { [ord::dbu_to_microns [$band xMax]] + $::lane_site_width }] $core_x0]
    set x1 [on_site [expr { $x0 + $width + $::lane_site_width }] $core_x0]
  } else {
    set x1 [on_site [ord::dbu_to_microns [$band xMin]] $core_x0]
    set x0 [on_site [expr { $x1 - $width }] $core_x0]
  }

  # Members keep their placed order, scaled into the fence
  set placed_x0 {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    if { $placed_x0 eq "" } {
      lassign [list $x $y $x $y] placed_x0 placed_y0 placed_x1 placed_y1
    }
    set placed_x0 [expr { min($placed_x0, $x) }]
    set placed_y0 [expr { min($placed_y0, $y) }]
    set placed_x1 [expr { max($placed_x1, $x) }]
    set placed_y1 [expr { max($placed_y1, $y) }]
  }
  set fence_x0 [ord::microns_to_dbu $x0]
  set fence_y0 [ord::microns_to_dbu $y0]
  set fence_dx [expr { [ord::microns_to_dbu $x1] - $fence_x0 - [ord::microns_to_dbu 1.0] }]
  set fence_dy [expr { [ord::microns_to_dbu $y1] - $fence_y0 - [ord::microns_to_dbu 0.27] }]
  foreach inst $members {
    lassign [$inst getLocation] x y
    set new_x [expr { $fence_x0 + int(double($x - $placed_x0) / max($placed_x1 - $placed_x0, 1) * $fence_dx) }]
    set new_y [expr { $fence_y0 + int(double($y - $placed_y0) / max($placed_y1 - $placed_y0, 1) * $fence_dy) }]
    $inst setLocation $new_x $new_y
  }

  regexp -nocase $::lane_dimension_pattern $macro_path -> dimension
  set name "accumulator${dimension}_fence"
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region [ord::microns_to_dbu $x0] [ord::microns_to_dbu $y0] \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::report [format "Fence %s: %d cells, %.1f um2, (%.3f, %.3f) to (%.3f, %.3f), %.0f%% full, placed over %.1f x %.1f um" \
    $name [llength $members] $area $x0 $y0 $x1 $y1 [expr { 100.0 * $area / (($x1 - $x0) * ($y1 - $y0)) }] \
    [ord::dbu_to_microns [expr { $placed_x1 - $placed_x0 }]] [ord::dbu_to_microns [expr { $placed_y1 - $placed_y0 }]]]
}
