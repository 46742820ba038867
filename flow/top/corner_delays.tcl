# ============================================================================
# corner_delays.tcl : both corners in one session, timed as sign-off times each
# ============================================================================

# Reads the constraints with every port delay that has a reference pin put
# on the slow corner's pin from flow/top/corner_picks.tcl, and each -min
# value moved by the two pins' difference at the fast corner (input delays
# by the earliest arrivals, output delays the other way by the latest). The
# timer keeps one reference pin for a port and clock edge, so -min and -max
# cannot take different pins. Setup at the slow corner and hold at the fast
# corner then read as in sign-off's sessions of one corner each; hold at
# the slow corner and setup at the fast corner on port paths do not.
# Where the picks also give flat timing's reference at the fast corner
# (flow/top/corner_picks.tcl with PICK_LANE_LATENCY), an input's -min value
# is moved to the earlier of the two references, so that hold holds in
# both readings.
proc corner_constraints { constraints picks_file } {
  set picks [dict create]
  foreach line [eco_read_lines $picks_file] {
    switch [lindex $line 0] {
      pick    { dict set picks [lindex $line 2] [lindex $line 1] [lindex $line 3] }
      offset  { dict set picks [lindex $line 2] offset_[lindex $line 1] [lindex $line 3] }
      flat    { dict set picks [lindex $line 1] flat [lindex $line 2] }
      default { utl::error FLW 634 "Unread line in $picks_file: $line" }
    }
  }
  foreach clock {clk ring_clk} {
    foreach key {slow fast offset_min offset_max} {
      if { ![dict exists $picks $clock $key] } {
        utl::error FLW 635 "$picks_file gives no $key for $clock."
      }
    }
  }
  set ::corner_picks $picks
  set ::corner_delays_set 0
  rename ::set_input_delay ::corner_sta_set_input_delay
  rename ::set_output_delay ::corner_sta_set_output_delay
  proc ::set_input_delay { args } { corner_delay ::corner_sta_set_input_delay 1 $args }
  proc ::set_output_delay { args } { corner_delay ::corner_sta_set_output_delay -1 $args }
  set failed [catch { source $constraints } message]
  rename ::set_input_delay {}
  rename ::set_output_delay {}
  rename ::corner_sta_set_input_delay ::set_input_delay
  rename ::corner_sta_set_output_delay ::set_output_delay
  if { $failed } {
    error $message
  }
  if { !$::corner_delays_set } {
    utl::error FLW 636 "The constraints set no port delay with a reference pin."
  }
  utl::report "Corner delays: $::corner_delays_set port delays on the slow corner's pins,\
    -min moved for the fast corner's"
}

proc corner_delay { command sign arguments } {
  set at [lsearch -exact $arguments -reference_pin]
  if { $at < 0 } {
    return [$command {*}$arguments]
  }
  set clock [lindex $arguments [expr { [lsearch -exact $arguments -clock] + 1 }]]
  set value_at -1
  for { set k 1 } { $k < [llength $arguments] } { incr k } {
    if { [string is double -strict [lindex $arguments $k]]
         && [lindex $arguments [expr { $k - 1 }]] ni {-clock -reference_pin} } {
      set value_at $k
      break
    }
  }
  if { $value_at < 0 || ![dict exists $::corner_picks $clock] } {
    utl::error FLW 637 "Port delay not read: $arguments"
  }
  set has_min [expr { [lsearch -exact $arguments -min] >= 0 }]
  set has_max [expr { [lsearch -exact $arguments -max] >= 0 }]
  set common $arguments
  lset common [expr { $at + 1 }] [get_pins [dict get $::corner_picks $clock slow]]
  if { $has_max || !$has_min } {
    set call $common
    if { !$has_max } {
      set call [linsert $call 0 -max]
    }
    $command {*}$call
  }
  if { $has_min || !$has_max } {
    set kind [expr { $sign > 0 ? "min" : "max" }]
    set offset [dict get $::corner_picks $clock offset_$kind]
    if { $sign > 0 && [dict exists $::corner_picks $clock flat] } {
      set offset [expr { $offset + min(0.0, [dict get $::corner_picks $clock flat]) }]
    }
    set call $common
    lset call $value_at [expr { [lindex $common $value_at] + $sign * $offset }]
    if { !$has_min } {
      set call [linsert $call 0 -min]
    }
    $command {*}$call
  }
  incr ::corner_delays_set
}
