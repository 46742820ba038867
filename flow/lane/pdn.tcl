# ============================================================================
# pdn.tcl : lane power grid
# ============================================================================

# ============================================================================
# Supply nets
# ============================================================================

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ============================================================================
# Core grid
# ============================================================================

# M1 and M2 rails under the rows, M5 straps across them. The straps are the
# lane's supply pins, so the top joins them from M6.
#
# The strap pitch is set by the register files' static drop. Each macro
# draws its current through the few M4-M5 vias where straps cross its bars,
# and at a 4.32 um pitch the narrow table macro read 9.6 mV (1.4%). At
# 1.296 um it read 2.9 mV in a trial on the same layout, with the cells at
# 1.4 mV, for a quarter of the M5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 1.296 -offset 1.08

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ============================================================================
# Macro grid
# ============================================================================

# The register files have their supplies on M4 bars across the whole macro.
# Every strap pair that crosses a macro drops M5 vias onto its bars.
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
define_pdn_grid -name macros -macro -cells {fakeregfile_32x46 fakeregfile_128x64} \
  -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid macros -layers {M4 M5}
