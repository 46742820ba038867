# ============================================================================
# corner_picks.tcl : the SDC's reference pins as sign-off picks them
# ============================================================================

# Sign-off times each corner in an openroad session of its own, and the
# SDC's at_mean_arrival gives each port delay the register clock pin
# nearest the mean arrival of the corners loaded in the session. The
# repair sessions load both corners, so their pin is another one: on the
# top with the three ring node mends the swap step read hold -4.2 ps and
# setup +9.2 ps where sign-off read -5.7 and +5.1 ps (runs/ring_node_3.rst).
# This session loads the one corner named in CORNERS, reads the wires, then
# the constraints (as sign-off does, the wires first), and appends to
# PICK_FILE each clock's pin; at the fast corner also the arrival of that
# pin less that of the slow corner's pin, earliest and latest, which
# flow/top/corner_delays.tcl adds to the -min port delays.
#
# Flat timing picks its pin over the lanes' registers too. The top's tree
# is balanced to the lanes' mean at SS, and at FF the lanes' registers come
# earlier than the top's, so that on the top with the three ring node
# mends flat timing read the report inputs' hold 6.7 ps lower than sign-off
# (runs/ring_node_3.rst). With PICK_LANE_LATENCY (flow/top/lane_latency.tcl
# at the fast corner), the fast session also writes the mean arrival over
# the top's registers and the eight lanes' (each lane pin's arrival plus
# the lane's own mean from its tree's root) less that of the fast pin.

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. lib eco.tcl]
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(PICK_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
eco_read_spef $::env(PICK_SPEF)
source $::env(ECO_CONSTRAINTS)

set corner $::env(CORNERS)
if { $corner ni {slow fast} } {
  utl::error FLW 631 "corner_picks.tcl takes one corner, slow or fast, not '$corner'."
}
set lines {}
set picked {}
foreach clock {clk ring_clk} {
  set reference [at_mean_arrival $clock]
  set at [lsearch -exact $reference -reference_pin]
  if { $at < 0 } {
    utl::error FLW 632 "at_mean_arrival gave no reference pin for $clock: $reference"
  }
  set pin [get_full_name [lindex $reference [expr { $at + 1 }]]]
  lappend lines "pick $corner $clock $pin"
  dict set picked $clock $pin
  if { $corner eq "fast" } {
    set slow_pin ""
    foreach line [eco_read_lines $::env(PICK_FILE)] {
      if { [lrange $line 0 2] eq [list pick slow $clock] } {
        set slow_pin [lindex $line 3]
      }
    }
    if { $slow_pin eq "" } {
      utl::error FLW 633 "No slow corner pick for $clock in $::env(PICK_FILE)."
    }
    foreach kind {min max} {
      set offset [expr { [get_property [get_pins $pin] arrival_${kind}_rise]
        - [get_property [get_pins $slow_pin] arrival_${kind}_rise] }]
      lappend lines "offset $kind $clock $offset"
    }
  }
  utl::report "Corner picks: $clock at $corner from $pin"
}

# Flat timing's reference at the fast corner
proc pick_middle { pin } {
  return [expr { ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2 }]
}
if { $corner eq "fast" && [info exists ::env(PICK_LANE_LATENCY)] } {
  set fields [lindex [eco_read_lines $::env(PICK_LANE_LATENCY)] 0]
  if { [llength $fields] != 6 || [lindex $fields 0] ne "fast" } {
    utl::error FLW 641 "Cannot read the lane latency at the fast corner from $::env(PICK_LANE_LATENCY): $fields"
  }
  lassign $fields -> lane_mean -> -> lane_count lane_root
  lassign [::clock_arrival::measure clk] -> top_pins
  set top_count [dict size $top_pins]
  set sum [expr { [mean_clock_arrival clk] * $top_count }]
  set lanes [get_cells -quiet u_lane*]
  if { [llength $lanes] != 8 || $top_count == 0 } {
    utl::error FLW 640 "Flat reference: [llength $lanes] lanes and $top_count top registers found."
  }
  foreach lane $lanes {
    set sum [expr { $sum + $lane_count * ([pick_middle [get_pins [get_full_name $lane]/clk]] + $lane_mean - $lane_root) }]
  }
  set flat_mean [expr { $sum / ($top_count + 8 * $lane_count) }]
  set flat [expr { $flat_mean - [pick_middle [get_pins [dict get $picked clk]]] }]
  lappend lines "flat clk $flat"
  utl::report [format "Corner picks: flat mean arrival of clk at fast %.1f ps over %d top and %d lane registers,\
    %.1f ps from the fast pin" $flat_mean $top_count [expr { 8 * $lane_count }] $flat]
}
set channel [open $::env(PICK_FILE) a]
puts $channel [join $lines \n]
close $channel
