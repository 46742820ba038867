# ============================================================================
# setup.tcl : sdm_lane floorplan rules and flow library
# ============================================================================
# Sourced by every lane script. Hooks run inside a procedure, so the rules
# are global.

set flow_library [file normalize [file join [file dirname [info script]] .. lib]]
foreach script {scan clock checks report} {
  source [file join $flow_library $script.tcl]
}

# ============================================================================
# Placement grid
# ============================================================================

# Sizes in um. The die width is a whole number of site widths and M5 pitches,
# and the height a whole number of rows and M4 pitches, so that every copy at
# the top lands on the same tracks.
set ::lane_site_width   0.054
set ::lane_width_grid   0.432
set ::lane_height_grid  2.160
set ::lane_margin_x     1.080
set ::lane_margin_y     2.160

# ============================================================================
# Dimension slices and macro columns
# ============================================================================

set ::lane_slices        4
set ::lane_table_master  fakeregfile_32x46
set ::lane_acc_master    fakeregfile_128x64

# The dimension of a macro is the index in its instance path
set ::lane_dimension_pattern {(?:dim|dimension|slice)[^0-9.]*([0-9]+)}

# Gap between the table and the accumulator of one column
set ::lane_column_gap    4.32

# A macro's pins lie on M4 tracks when its y is a whole number of M4 pitches
set ::lane_macro_y_grid  0.048

# Band on each macro's pin edge kept clear of logic, leaving room for about
# five hold buffers on every macro input after the clock tree
set ::lane_hold_band     4.32

# Row pieces shorter than this next to a macro would get no tap
set ::lane_row_min_width 14.0

# ============================================================================
# Accumulator fences
# ============================================================================

# Fill of each accumulator's fence by its own cells, which leaves room for
# the spare cells and the late change
set ::lane_fence_density 0.45

# Repair and hold buffers join no group, so the legaliser would move those
# that repair puts inside a fence out of it. Once the placement is legal, any
# cell inside a fence is new and joins that fence's group before the next
# legalising.
proc join_fences {} {
  set block [ord::get_db_block]
  set joined 0
  foreach group [$block getGroups] {
    set region [$group getRegion]
    if { $region eq "NULL" } {
      continue
    }
    foreach box [$region getBoundaries] {
      foreach inst [$block getInsts] {
        if { [$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed] } {
          continue
        }
        set bounds [$inst getBBox]
        set x [expr { ([$bounds xMin] + [$bounds xMax]) / 2 }]
        set y [expr { ([$bounds yMin] + [$bounds yMax]) / 2 }]
        if { $x > [$box xMin] && $x < [$box xMax] && $y > [$box yMin] && $y < [$box yMax] } {
          $group addInst $inst
          incr joined
        }
      }
    }
  }
  utl::report "Cells joined to the accumulator fences: $joined"
}

# ============================================================================
# Pins
# ============================================================================

set ::lane_pin_layer        M5
set ::lane_pin_track_offset 0.012
set ::lane_pin_track_pitch  0.048
set ::lane_pin_width        0.024
set ::lane_pin_length       0.192
set ::lane_pin_edge_margin  2.16

# ============================================================================
# Scan
# ============================================================================

# Chains run out and back in strips of this width, in um
set ::lane_scan_strip_width 4.32
set ::lane_scan_buffer      BUFx2_ASAP7_75t_R

# ============================================================================
# Clock tree
# ============================================================================

# Register file clock pins hang on the nets that feed the clock gates
set ::lane_macro_clock_pins {rclk wclk}
set ::lane_clock_gate_cells ICG*

# ============================================================================
# Timing targets
# ============================================================================

# Slack floor from the clock tree on, the add-and-forward loop's reserve for
# the late change, and the SLVT ceiling, in ps and percent
set ::lane_min_slack     0.0
set ::lane_loop_reserve  80.0
set ::lane_max_slvt_pct  35.0
