# ============================================================================
# four_state_fault.tcl : netlist copy without the reset term of clock gates
# ============================================================================

proc fail { message } {
  puts stderr "four_state_fault: $message"
  exit 1
}

foreach name {FAULT_NETLIST FAULT_DESIGN FAULT_GATES FAULT_COUNT FAULT_OUT} {
  if { ![info exists ::env($name)] } {
    fail "$name is not set"
  }
}
set netlist $::env(FAULT_NETLIST)
set design  $::env(FAULT_DESIGN)
set pattern $::env(FAULT_GATES)
set count   $::env(FAULT_COUNT)
set out     $::env(FAULT_OUT)

if { ![file isfile $netlist] } {
  fail "missing netlist $netlist"
}

# ============================================================================
# Libraries and netlist
# ============================================================================

# Cell functions are all that is needed, so one corner is read. The lanes
# of the top netlist stay black boxes, and no gate cone runs through them.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {L R SL} {
  foreach file [list \
    asap7sc7p5t_AO_${vt}VT_TT_nldm_211120.lib.gz \
    asap7sc7p5t_INVBUF_${vt}VT_TT_nldm_220122.lib.gz \
    asap7sc7p5t_OA_${vt}VT_TT_nldm_211120.lib.gz \
    asap7sc7p5t_SEQ_${vt}VT_TT_nldm_220123.lib \
    asap7sc7p5t_SIMPLE_${vt}VT_TT_nldm_211120.lib.gz] {
    if { ![file isfile $nldm/$file] } {
      fail "missing library $nldm/$file"
    }
    read_liberty $nldm/$file
  }
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64} {
  read_liberty $nldm/$macro.lib
}

read_verilog $netlist
if { ![link_design $design] } {
  fail "cannot link $design"
}
set top [sta::top_instance]

# ============================================================================
# Net drivers and reset nets
# ============================================================================

proc driver { net } {
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    return $pin
  }
  return ""
}

proc is_register { inst } {
  if { [string match ICG* [get_property $inst ref_name]] } {
    return 1
  }
  foreach pin [get_pins -quiet -of_objects $inst] {
    if { [get_property $pin is_register_clock] } {
      return 1
    }
  }
  return 0
}

proc is_logic { inst } {
  set cell [get_property $inst ref_name]
  if { ![string match *_ASAP7_75t_* $cell] || [is_register $inst] } {
    return 0
  }
  return 1
}

proc input_net { inst port } {
  set pin [$inst find_pin $port]
  if { $pin eq "NULL" || $pin eq "" } {
    return ""
  }
  return [$pin net]
}

# A net is a reset net if it comes from an rst_n port through buffers,
# inverters and register stages alone. The result is the level the net has
# while the reset is asserted, or an empty string.
proc reset_level { net depth } {
  if { $net eq "" || $net eq "NULL" || $depth > 64 } {
    return ""
  }
  foreach port [get_ports -quiet -of_objects $net -filter "direction==input"] {
    if { [string match *rst_n [get_full_name $port]] } {
      return 0
    }
    return ""
  }
  set pin [driver $net]
  if { $pin eq "" } {
    return ""
  }
  set inst [$pin instance]
  set cell [get_lib_cells -quiet */[get_property $inst ref_name]]
  if { [llength $cell] == 0 } {
    return ""
  }
  set cell [lindex $cell 0]
  if { [get_property $cell is_buffer] } {
    return [reset_level [input_net $inst A] [expr { $depth + 1 }]]
  }
  if { [get_property $cell is_inverter] } {
    set level [reset_level [input_net $inst A] [expr { $depth + 1 }]]
    return [expr { $level eq "" ? "" : 1 - $level }]
  }
  if { [is_register $inst] && ![string match ICG* [get_property $inst ref_name]] } {
    set level [reset_level [input_net $inst D] [expr { $depth + 1 }]]
    if { $level ne "" && [get_property $pin lib_pin_name] eq "QN" } {
      set level [expr { 1 - $level }]
    }
    return $level
  }
  return ""
}

# ============================================================================
# Gates
# ============================================================================

set gates {}
foreach inst [get_cells -quiet -filter "ref_name=~ICG*" *] {
  if { [string match $pattern [get_full_name $inst]] } {
    lappend gates $inst
  }
}
if { [llength $gates] != $count } {
  fail "[llength $gates] clock gates match $pattern, expected $count"
}

# ============================================================================
# Enable cones
# ============================================================================

# Each enable cone is copied, and the copy takes the deasserted level where
# the original reads a reset net. The original cone keeps its other loads.
set tie_nets {}
proc tie_net { level } {
  global tie_nets top
  if { [dict exists $tie_nets $level] } {
    return [dict get $tie_nets $level]
  }
  set cell [expr { $level ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R" }]
  set port [expr { $level ? "H" : "L" }]
  set inst [sta::make_instance_cmd fault_tie_$level [lindex [get_lib_cells */$cell] 0] $top]
  set net [sta::make_net_cmd fault_tie_net_$level $top]
  sta::connect_pin_cmd $inst [[$inst find_pin $port] port] $net
  dict set tie_nets $level $net
  return $net
}

set copies 0
foreach gate $gates {
  set gate_name [get_full_name $gate]
  set enable [input_net $gate ENA]
  if { $enable eq "" || $enable eq "NULL" } {
    fail "$gate_name has no enable net"
  }

  # Cone from the enable back to registers, ports and reset nets
  set cone {}
  set resets {}
  set inputs 0
  set pending [list $enable]
  set seen [dict create]
  while { [llength $pending] > 0 } {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if { [dict exists $seen $net] } {
      continue
    }
    dict set seen $net 1
    set level [reset_level $net 0]
    if { $level ne "" } {
      dict set resets $net $level
      continue
    }
    set pin [driver $net]
    if { $pin eq "" || ![is_logic [$pin instance]] } {
      incr inputs
      continue
    }
    set inst [$pin instance]
    dict set cone $inst 1
    foreach input [get_pins -quiet -of_objects $inst -filter "direction==input"] {
      set input_net [$input net]
      if { $input_net ne "NULL" && $input_net ne "" } {
        lappend pending $input_net
      }
    }
  }
  if { [dict size $resets] == 0 } {
    fail "$gate_name: no reset net in the enable cone of [dict size $cone] cells"
  }
  if { [dict size $cone] == 0 } {
    fail "$gate_name: the enable is a reset net itself"
  }

  # Copy with new nets
  set copy_net [dict create]
  set copy_inst [dict create]
  foreach inst [dict keys $cone] {
    incr copies
    set cell [lindex [get_lib_cells */[get_property $inst ref_name]] 0]
    set copy [sta::make_instance_cmd fault_cell_$copies $cell $top]
    dict set copy_inst $inst $copy
    foreach output [get_pins -quiet -of_objects $inst -filter "direction==output"] {
      set net [sta::make_net_cmd fault_net_$copies [sta::top_instance]]
      dict set copy_net [$output net] $net
      set port [get_property $output lib_pin_name]
      sta::connect_pin_cmd $copy [[$copy find_pin $port] port] $net
    }
  }
  set tied {}
  foreach inst [dict keys $cone] {
    set copy [dict get $copy_inst $inst]
    foreach input [get_pins -quiet -of_objects $inst -filter "direction==input"] {
      set net [$input net]
      set port [get_property $input lib_pin_name]
      if { [dict exists $copy_net $net] } {
        set net [dict get $copy_net $net]
      } elseif { [dict exists $resets $net] } {
        set level [expr { 1 - [dict get $resets $net] }]
        lappend tied "[get_full_name $inst]/$port=$level"
        set net [tie_net $level]
      }
      sta::connect_pin_cmd $copy [[$copy find_pin $port] port] $net
    }
  }

  set enable_pin [$gate find_pin ENA]
  sta::disconnect_pin_cmd $enable_pin
  sta::connect_pin_cmd $gate [$enable_pin port] [dict get $copy_net $enable]
  puts [format "four_state_fault: %s: cone of %d cells, %d other inputs, reset pins tied: %s" \
    $gate_name [dict size $cone] $inputs [join $tied " "]]
}

# ============================================================================
# Fault netlist
# ============================================================================

file mkdir [file dirname $out]
write_verilog $out
puts "four_state_fault: [llength $gates] gates without their reset term in $out"
