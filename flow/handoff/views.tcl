# ============================================================================
# views.tcl : parasitics, timing model and abstract of the top
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(HANDOFF_SOURCE)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# One corner per session: make names it in CORNERS.
set corner $::env(CORNERS)
set handoff $::env(HANDOFF_DIR)
set design [[ord::get_db_block] getName]

# ============================================================================
# Parasitics
# ============================================================================

# setRC.tcl above also gives each cut layer its resistance, which the kit's
# extraction rules lack. ASAP7 has one set of rules, so every corner reads
# the same model.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $handoff/${design}_$corner.spef
read_spef $handoff/${design}_$corner.spef

# ============================================================================
# Constraints
# ============================================================================

# The functional SDC without set_driving_cell, so that no driver on the clock
# ports enters the model's arcs. The scan controls stay free, so the model
# keeps their arcs too.
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_VIEW_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

# ============================================================================
# Views
# ============================================================================

write_timing_model -library_name ${design}_$corner -cell_name $design $handoff/work/${design}_$corner.lib
if { $corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $handoff/work/$design.lef
}

# ============================================================================
# Clock arrival at the port registers
# ============================================================================

# A register's arrival is midway between its early and late rising edge, in
# ps from the clock pin of the block. Hardened blocks are no registers here.
set blocks {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if { [$master isBlock] } {
      lappend blocks [$master getName]
    }
  }
}

proc clock_pin_arrival { pin } {
  expr { ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0 }
}

set registers [dict create]
foreach pin [all_registers -clock_pins] {
  set instance [$pin instance]
  if { [get_property $instance ref_name] in $blocks } {
    continue
  }
  foreach clock [get_property $pin clocks] {
    dict set registers [get_full_name $instance] [list [get_name $clock] $pin]
  }
}

# Resets and test controls carry no budget.
set unbudgeted {rst_n ring_rst_n scan_en test_mode}
set port_registers [dict create]
foreach port [all_inputs -no_clocks] {
  if { [get_full_name $port] in $unbudgeted } {
    continue
  }
  foreach instance [get_fanout -from $port -endpoints_only -only_cells] {
    set name [get_full_name $instance]
    if { [dict exists $registers $name] } {
      dict set port_registers $name 1
    }
  }
}
foreach port [all_outputs] {
  foreach instance [get_fanin -to $port -startpoints_only -only_cells] {
    set name [get_full_name $instance]
    if { [dict exists $registers $name] } {
      dict set port_registers $name 1
    }
  }
}

set channel [open $handoff/work/${design}_clock_$corner.txt w]
puts $channel "# clock corner group registers mean_ps min_ps max_ps"
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  foreach group {port all} {
    set times {}
    dict for {name entry} $registers {
      lassign $entry register_clock pin
      if { $register_clock ne $clock_name } {
        continue
      }
      if { $group eq "port" && ![dict exists $port_registers $name] } {
        continue
      }
      lappend times [clock_pin_arrival $pin]
    }
    if { [llength $times] == 0 } {
      utl::error FLW 601 "No $group register found on clock $clock_name"
    }
    set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
    puts $channel [format "%s %s %s %d %.1f %.1f %.1f" $clock_name $corner $group [llength $times] \
      $mean [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
}
close $channel

# The clock of each scan chain, from the registers its input reaches
if { $corner eq "slow" } {
  set channel [open $handoff/work/${design}_scan_clocks.txt w]
  foreach port [get_ports scan_in*] {
    set clocks {}
    foreach instance [get_fanout -from $port -endpoints_only -only_cells] {
      set name [get_full_name $instance]
      if { [dict exists $registers $name] } {
        dict set clocks [lindex [dict get $registers $name] 0] 1
      }
    }
    if { [dict size $clocks] != 1 } {
      utl::error FLW 602 "[get_full_name $port] reaches registers of [dict size $clocks] clocks"
    }
    puts $channel "[get_full_name $port] [dict keys $clocks]"
  }
  close $channel
}

utl::report "Top views for $corner written to $handoff"
