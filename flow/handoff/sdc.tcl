# ============================================================================
# sdc.tcl : stand-alone constraints of one mode
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set handoff $::env(HANDOFF_DIR)
set design [[ord::get_db_block] getName]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $handoff/${design}_$corner.spef
}

# ============================================================================
# Reference registers
# ============================================================================

# The mode's SDC is read as the flow reads it after the clock tree, with
# every corner loaded, so each at_mean_arrival names the register nearest
# the mean arrival at all three corners.
set mode_sdc $::env(HANDOFF_MODE_SDC)
set ::clock_tree_built 1
read_sdc $mode_sdc

set channel [open $mode_sdc]
set text [read $channel]
close $channel

set replacements {}
foreach {call clock} [regexp -all -inline {\[at_mean_arrival\s+(\S+)\]} $text] {
  set words [at_mean_arrival $clock]
  if { [lsearch -exact $words -reference_pin] < 0 } {
    utl::error FLW 603 "at_mean_arrival $clock gave no reference register: $words"
  }
  set pin [sta::get_full_name [lindex $words end]]
  lappend replacements $call "\[list -clock $clock -reference_pin \[get_pins {$pin}\]\]"
  utl::report "Budgets on $clock count from $pin"
}

# ============================================================================
# Stand-alone text
# ============================================================================

set lines {}
foreach line [split [string map $replacements $text] \n] {
  if { [regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line] } {
    lappend lines "# Port budgets count from the register nearest the mean clock arrival."
    continue
  }
  lappend lines $line
}
set text [join $lines \n]

# Anything else that reaches outside the file stops the hand-off.
foreach pattern {{^\s*source\s} {at_mean_arrival} {mean_clock_arrival} {::env} {clock_arrival::}} {
  if { [regexp -line $pattern $text match] } {
    utl::error FLW 604 "[file tail $mode_sdc] still depends on another file: $match"
  }
}

set channel [open $::env(HANDOFF_OUTPUT) w]
puts -nonewline $channel $text
close $channel
utl::report "Stand-alone [file tail $mode_sdc] written to $::env(HANDOFF_OUTPUT)"
