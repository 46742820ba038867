# ============================================================================
# relink.tcl : routed top read again on the final lane abstract
# ============================================================================

# A database keeps the lane abstract that its floorplan read. When the lane
# is finished again later with the same outline and pins, the routed top is
# written to DEF and read back with the lane's new LEF, so that its database
# names the lane as it is delivered. RELINK_STEP=def writes the DEF and
# RELINK_STEP=db reads it back.
set def_file $::env(RESULTS_DIR)/$::env(RELINK_STAGE)_relink.def

# Lane pins that carry a net
proc lane_pins_joined {} {
  set joined 0
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] ne "sdm_lane" } {
      continue
    }
    foreach iterm [$inst getITerms] {
      incr joined [expr { [$iterm getNet] ne "NULL" }]
    }
  }
  return $joined
}

if { $::env(RELINK_STEP) eq "def" } {
  source $::env(SCRIPTS_DIR)/load.tcl
  load_design $::env(RELINK_STAGE).odb $::env(RELINK_STAGE).sdc
  write_def $def_file
  set stream [open $def_file.pins w]
  puts $stream [lane_pins_joined]
  close $stream
  exit
}

# Technology, cells and the lane
read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $def_file

# The same lane pins joined as before
set stream [open $def_file.pins]
set before [string trim [read $stream]]
close $stream
set after [lane_pins_joined]
if { $after != $before } {
  error "Relink: $after lane pins joined, $before before"
}
utl::report "Relink: $after lane pins joined on [lindex $::env(ADDITIONAL_LEFS) 0]"

write_db $::env(RESULTS_DIR)/$::env(RELINK_STAGE).odb
file delete $def_file $def_file.pins
