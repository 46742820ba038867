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
foreach clock {clk ring_clk} {
  set reference [at_mean_arrival $clock]
  set at [lsearch -exact $reference -reference_pin]
  if { $at < 0 } {
    utl::error FLW 632 "at_mean_arrival gave no reference pin for $clock: $reference"
  }
  set pin [get_full_name [lindex $reference [expr { $at + 1 }]]]
  lappend lines "pick $corner $clock $pin"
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
set channel [open $::env(PICK_FILE) a]
puts $channel [join $lines \n]
close $channel
