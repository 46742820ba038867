# ============================================================================
# trim.tcl : last fixes on the routed top's own extraction
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] .. lib eco.tcl]
load_design 5_route.odb 5_1_grt.sdc
set block [ord::get_db_block]

# The repair rounds judge their changes on placement estimates of the new
# nets. On the clean run's top their last extraction still read -18.8 ps
# of setup on the rpt_valid legs, each of which kept at least 10.4 ps of
# hold at FF behind up to three hold buffers, and one repeater net of
# 118.5 um read a 338.6 ps slew (117.5 ps on its estimate). This step
# reads the routed wires alone: it takes hold buffers off the legs that
# miss setup where the leg's hold allows it, and halves every net over the
# slew limit with a repeater. The rounds' route script then routes every
# net again on its guides in a session of its own, as in the rounds. Routed
# in this session after the incremental global route, the changed nets
# alone grew to 1.17 million markers in the router's first iteration,
# which stopped on a broken net (sym_data[125]) that the step had not
# touched.
set setup_target $::env(TRIM_SETUP_TARGET)
set hold_target  $::env(TRIM_HOLD_TARGET)
set spef_before  $::env(RESULTS_DIR)/5_4_trim_before.spef

# ============================================================================
# Routed wires
# ============================================================================

eco_extract $spef_before
eco_read_spef $spef_before
source $::env(ECO_CONSTRAINTS)
set before [eco_figures]
eco_report_round 0 before $before
eco_write_lines $::env(RESULTS_DIR)/5_4_trim.before [dict values $before]

set report_ends {}
foreach cell [get_cells -hier {u_report_buffer/input_report* u_report_buffer/input_valid*}] {
  lappend report_ends [get_full_name [get_pins [get_full_name $cell]/D]]
}
if { [llength $report_ends] != 37 } {
  utl::error FLW 611 "Expected 37 report capture registers, found [llength $report_ends]."
}

proc trim_slack { args } {
  set paths [find_timing_paths {*}$args]
  if { ![llength $paths] } {
    return ""
  }
  return [get_property [lindex $paths 0] slack]
}

# Cell delay of a buffer, from its pins' arrivals: latest at SS, earliest
# at FF, the larger of the two edges
proc trim_buffer_delay { inst_name kind } {
  set delay 0.0
  foreach edge {rise fall} {
    set in [get_property [get_pins $inst_name/A] arrival_${kind}_$edge]
    set out [get_property [get_pins $inst_name/Y] arrival_${kind}_$edge]
    set delay [expr { max($delay, $out - $in) }]
  }
  return $delay
}

# ============================================================================
# 1. Hold buffers on the report legs that miss setup
# ============================================================================

# The leg's worst setup path is read for buffers named as hold buffers
# (the report round's, the rounds' own mends and the stock repair's). A
# buffer may go where the worst hold through it, less its fast delay and
# that of the leg's buffers gone before it, stays at the target. The
# smallest that brings the leg to its setup target goes, or else the
# largest, and the leg is counted again without it.
set bypass {}
foreach end $report_ends {
  set setup [trim_slack -from [get_ports rpt_valid] -to [get_pins $end] -path_delay max -corner slow]
  if { $setup eq "" || $setup >= $setup_target } {
    continue
  }
  set path [lindex [find_timing_paths -from [get_ports rpt_valid] -to [get_pins $end] \
    -path_delay max -corner slow] 0]
  set candidates {}
  foreach pin [[$path path] pins] {
    if { [llength [get_ports -quiet [get_full_name $pin]]] || [get_property $pin direction] ne "input" } {
      continue
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    if { [lsearch -exact $bypass $name] >= 0 || ![string match *hold* [lindex [split $name /] end]]
         || ![get_property [get_lib_cells -of_objects $cell] is_buffer] } {
      continue
    }
    set hold [trim_slack -through [get_pins $name/A] -path_delay min -corner fast]
    if { $hold ne "" } {
      lappend candidates [list $name [trim_buffer_delay $name max] [trim_buffer_delay $name min] $hold]
    }
  }
  set candidates [lsort -real -index 1 $candidates]
  set start $setup
  set hold_spent 0.0
  while { $setup < $setup_target } {
    set allowed {}
    foreach candidate $candidates {
      lassign $candidate name slow fast hold
      if { [lsearch -exact $bypass $name] < 0 && $hold - $hold_spent - $fast >= $hold_target } {
        lappend allowed $candidate
      }
    }
    if { ![llength $allowed] } {
      break
    }
    set chosen [lindex $allowed end]
    foreach candidate $allowed {
      if { $setup + [lindex $candidate 1] >= $setup_target } {
        set chosen $candidate
        break
      }
    }
    lassign $chosen name slow fast hold
    lappend bypass $name
    set setup [expr { $setup + $slow }]
    set hold_spent [expr { $hold_spent + $fast }]
    utl::report [format "Trim: %s goes from %s (%.1f ps at SS, %.1f at FF, hold through it %.1f)" \
      $name $end $slow $fast $hold]
  }
  utl::report [format "Trim: %s setup %.1f ps, counted %.1f after its bypasses%s" $end $start $setup \
    [expr { $setup < $setup_target ? ", under the target" : "" }]]
}

# ============================================================================
# 2. Nets over the slew limit
# ============================================================================

# report_check_types names each pin over its limit on a line ending in
# (VIOLATED); their count must match the timer's own
tee -variable slew_report -quiet [list report_check_types -max_slew -violators -digits 1]
set slew_pins {}
foreach line [split $slew_report "\n"] {
  if { [regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)$} [string trim $line] -> pin] } {
    lappend slew_pins $pin
  }
}
if { [llength $slew_pins] != [sta::max_slew_violation_count] } {
  utl::error FLW 612 "Read [llength $slew_pins] slew pins from the report, the timer counts\
    [sta::max_slew_violation_count]."
}
set repeat [dict create]
foreach name $slew_pins {
  set pin [get_pins $name]
  set net [get_nets -of_objects $pin]
  if { [get_property $pin direction] eq "input" } {
    set loads [list $name]
  } else {
    set loads [get_full_name [get_pins -of_objects $net -filter "direction==input"]]
  }
  dict lappend repeat [get_full_name $net] {*}$loads
}

# ============================================================================
# Changes and global route
# ============================================================================

# Fillers go, so that a repeater finds room; they are placed again after
# the route
remove_fillers
set placed [eco_snapshot]
global_route -start_incremental

# A buffer is bypassed in the database: its loads go to its input's net,
# and the buffer and its output net go (remove_buffers stops inside the
# incremental global route, flow/top/report_inputs.tcl)
set joined {}
foreach name $bypass {
  set inst [$block findInst $name]
  set input_net [[$inst findITerm A] getNet]
  set output_net [[$inst findITerm Y] getNet]
  if { [llength [$output_net getBTerms]] } {
    utl::error FLW 613 "Buffer $name drives a port and cannot be bypassed."
  }
  set held [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  foreach iterm [$output_net getITerms] {
    if { [$iterm getInst] ne $inst } {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  $input_net setDoNotTouch $held
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
  lappend joined [$input_net getName]
}
utl::report "Trim: [llength $bypass] hold buffers bypassed on the report legs"

# A repeater halfway between the driver and the middle of the loads over
# the limit
set master [[ord::get_db] findMaster $::env(TRIM_REPEATER_CELL)]
dict for {net_name loads} $repeat {
  set loads [lsort -unique $loads]
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction==output"]
  lassign [[sta::sta_to_db_pin $driver] getAvgXY] _ driver_x driver_y
  set xs {}
  set ys {}
  foreach load $loads {
    lassign [[sta::sta_to_db_pin [get_pins $load]] getAvgXY] _ x y
    lappend xs $x
    lappend ys $y
  }
  set load_x [lindex [lsort -integer $xs] [expr { [llength $xs] / 2 }]]
  set load_y [lindex [lsort -integer $ys] [expr { [llength $ys] / 2 }]]
  insert_buffer -buffer_cell $::env(TRIM_REPEATER_CELL) -load_pins [get_pins $loads] \
    -buffer_name trim_repeater -net_name trim_repeater_net
  set repeater [sta::sta_to_db_inst [get_cells -of_objects \
    [get_pins -of_objects [get_nets -of_objects [get_pins [lindex $loads 0]]] -filter "direction==output"]]]
  $repeater setLocation [expr { ($driver_x + $load_x) / 2 - [$master getWidth] / 2 }] \
    [expr { ($driver_y + $load_y) / 2 - [$master getHeight] / 2 }]
  $repeater setPlacementStatus PLACED
  utl::report "Trim: repeater [$repeater getName] on $net_name for [llength $loads] loads"
}

eco_legalise $placed
set changed [lsort -unique [concat [eco_changed_nets $placed] $joined]]
foreach name $changed {
  set net [$block findNet $name]
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
  }
}
global_route -end_incremental

eco_write_lines $::env(ECO_NETS) $changed
eco_write_lines $::env(ECO_NETS).cells $::eco_changed_cells
orfs_write_db $::env(RESULTS_DIR)/5_4_trim_prep.odb
