# ============================================================================
# eco_route.tcl : detailed route of the nets a repair round changed
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] eco.tcl]
load_design $::env(ECO_INPUT) 5_1_grt.sdc

# Nets of pins that an earlier attempt found without an access point
# (DRT-1231) are routed again too
set names [eco_neighbour_nets [eco_read_lines $::env(ECO_NETS)] \
  [eco_read_lines $::env(ECO_NETS).cells] 0.3 64]
set block [ord::get_db_block]
foreach pin_name [eco_read_lines $::env(ECO_PINS)] {
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr { $split - 1 }]]]
  if { $inst eq "NULL" } {
    error "ECO: no instance for pin $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr { $split + 1 }] end]]
  lappend names [[$iterm getNet] getName]
}

# The whole design can be routed again instead, where the incremental route
# does not converge
if { [info exists ::env(ECO_FULL_ROUTE)] && $::env(ECO_FULL_ROUTE) } {
  foreach net [$block getNets] {
    if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
      lappend names [$net getName]
    }
  }
}
eco_prepare_route [lsort -unique $names]

detailed_route -output_drc $::env(ECO_DRC) -verbose 1
if { ![design_is_routed] } {
  error "Nets left unrouted after the repair"
}
orfs_write_db $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)
