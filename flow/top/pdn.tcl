# ============================================================================
# pdn.tcl : sdm_top power grid, M1 to M9, fed at the bumps
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

# ============================================================================
# Supplies
# ============================================================================

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# The platform leaves M8 and M9 without resistance, which stops the grid
# analysis (PSM-0021). These are the extraction rules' values, in ohm/um.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# ============================================================================
# Core grid
# ============================================================================

define_pdn_grid -name core -voltage_domains CORE -pins {M9}

# Rails and the M5 straps exist only in the top's own rows (spine, columns
# and channels); the lanes block M1 to M5.
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.448 -pitch 10.8 -offset 1.000

# The M8 and M9 mesh has one strap of each rail every ninth of the bump
# pitch, offset so that a strap of the bump's own rail runs through the
# centre of every bump. Nine is the densest odd division at which 1.75 um
# straps keep the kit's 1 um spacing between wide M8 and M9 edges. The odd
# division puts the other rail's strap through the bumps half a pitch away.
# At a fifth of the pitch and 1.6 um, the bump current crowded into the one
# strap under each pad and the top read 2.9% of static drop.
set mesh_width  1.75
set mesh_pitch  [expr { $::top_bump_pitch / 9 }]
set mesh_offset [expr { $mesh_pitch / 2 - $mesh_width }]
lassign [lindex $::top_bumps 0] first_net first_x first_y
set m9_offset [expr { fmod($first_x - $::top_core_x0 - $mesh_width / 2, $mesh_pitch) }]
set m8_offset [expr { fmod($first_y - $::top_core_y0 - $mesh_width / 2, $mesh_pitch) }]
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_offset \
  -pitch $mesh_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_offset \
  -pitch $mesh_pitch -offset $m9_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the kit's cut spacing above M6 (V6 at
# 45 nm, and the M8 to M9 vias in the GDS), so their pitch is widened.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ============================================================================
# Lane grid
# ============================================================================

# The lanes bring their supplies up on M5 straps, which the core grid's M6
# straps cross over the whole lane.
set lane_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if { [[$inst getMaster] isBlock] && $master ni $lane_masters } {
    lappend lane_masters $master
  }
}
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells $lane_masters \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid lanes -layers {M5 M6}

# ============================================================================
# Bump feed points
# ============================================================================

# Each bump feeds its rail at points along every M9 strap of that rail that
# lies wholly under its pad, 2 um apart. The list is written for the grid
# analysis, and the flow builds the grid after this script. The straps end at
# the core, so pads of the outer rows that overhang it lose their outermost
# points.
set half_pad [expr { $::top_bump_size / 2 }]
set reach [expr { int(floor(($half_pad - $mesh_width / 2) / $mesh_pitch)) }]
set sources [open $::env(RESULTS_DIR)/sdm_top_bumps.txt w]
puts $sources "# net layer x_um y_um"
foreach bump $::top_bumps {
  lassign $bump net x y
  for { set strap -$reach } { $strap <= $reach } { incr strap } {
    set point_x [expr { $x + $strap * $mesh_pitch }]
    if { $point_x - $mesh_width / 2 < $::top_core_x0 || $point_x + $mesh_width / 2 > $::top_core_x1 } {
      continue
    }
    for { set offset -$half_pad } { $offset <= $half_pad } { set offset [expr { $offset + 2.0 }] } {
      set point_y [expr { $y + $offset }]
      if { $point_y >= $::top_core_y0 && $point_y <= $::top_core_y1 } {
        puts $sources [format "%s M9 %.3f %.3f" $net $point_x $point_y]
      }
    }
  }
}
close $sources
utl::report "Bumps: [llength $::top_bumps], feed points in sdm_top_bumps.txt"
