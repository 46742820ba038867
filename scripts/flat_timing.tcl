# ============================================================================
# flat_timing.tcl : sdm_top timed flat with its eight lanes
# ============================================================================

set root [file normalize [file join [file dirname [info script]] ..]]
set mode $::env(FLAT_MODE)
set out_dir $::env(FLAT_OUT_DIR)
set started [clock seconds]

proc fail { message } {
  puts stderr "flat_timing ($::mode): $message"
  exit 1
}

proc need { path } {
  if { ![file isfile $path] || [file size $path] == 0 } {
    fail "missing input $path"
  }
  return $path
}

proc lap { step } {
  puts [format "flat_timing (%s): %-28s %5d s" $::mode $step [expr { [clock seconds] - $::started }]]
}

if { $mode ni {func shift} } {
  fail "FLAT_MODE must be func or shift, not '$mode'"
}
set top_netlist  [need $::env(FLAT_TOP_NETLIST)]
set top_spef     [need $::env(FLAT_TOP_SPEF)]
set lane_netlist [need $::env(FLAT_LANE_NETLIST)]
set lane_spef    [need $::env(FLAT_LANE_SPEF)]
set sdc_file     [need $root/constraints/sdm_top_$mode.sdc]
file mkdir $out_dir
file delete $out_dir/summary_$mode.txt

# ============================================================================
# Libraries
# ============================================================================

# Every library is read once and each scene picks its own by library name,
# which for some kit files differs from the file name. The register files
# have a typical view only, which both scenes share.
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set scene_files {slow {} fast {}}
foreach scene {slow fast} kit {SS FF} {
  foreach vt {L R SL} {
    foreach file [list \
      asap7sc7p5t_AO_${vt}VT_${kit}_nldm_211120.lib.gz \
      asap7sc7p5t_INVBUF_${vt}VT_${kit}_nldm_220122.lib.gz \
      asap7sc7p5t_OA_${vt}VT_${kit}_nldm_211120.lib.gz \
      asap7sc7p5t_SEQ_${vt}VT_${kit}_nldm_220123.lib \
      asap7sc7p5t_SIMPLE_${vt}VT_${kit}_nldm_211120.lib.gz] {
      read_liberty [need $nldm/$file]
      dict lappend scene_files $scene $nldm/$file
    }
  }
}
foreach macro {fakeregfile_32x46 fakeregfile_128x64} {
  read_liberty [need $nldm/$macro.lib]
  foreach scene {slow fast} {
    dict lappend scene_files $scene $nldm/$macro.lib
  }
}

set library_names {}
foreach library [get_libs *] {
  dict set library_names [get_property $library filename] [get_name $library]
}
set scene_libraries {}
dict for {scene files} $scene_files {
  foreach file $files {
    dict lappend scene_libraries $scene [dict get $library_names $file]
  }
}
lap "libraries"

# ============================================================================
# Netlists
# ============================================================================

# The lane's netlist is read once and links into all eight instances.
read_verilog $lane_netlist
read_verilog $top_netlist
if { [catch { link_design sdm_top } message] } {
  fail "sdm_top does not link: $message"
}

set lanes {}
foreach cell [get_cells u_lane*] {
  if { [get_property $cell ref_name] eq "sdm_lane" } {
    lappend lanes [get_full_name $cell]
  }
}
if { [lsort $lanes] ne {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7} } {
  fail "expected sdm_lane instances u_lane0 to u_lane7, found '$lanes'"
}
foreach lane $lanes {
  if { [llength [get_cells -quiet $lane/*]] < 1000 } {
    fail "$lane links to no lane netlist"
  }
}
lap "link"

# ============================================================================
# Parasitics and scenes
# ============================================================================

# OpenSTA 3 replaces a scene's parasitics at each unnamed read_spef, so the
# top and the eight lane copies are gathered under one name and the scenes
# then point at it. ASAP7 has one extraction set, which serves both corners.
read_spef -name flat $top_spef
foreach lane $lanes {
  read_spef -name flat -path $lane $lane_spef
}
foreach scene {slow fast} {
  define_scene $scene -liberty [dict get $scene_libraries $scene] -spef flat
}
lap "parasitics"

# A net with loads but no parasitics, or one annotated only in part,
# would be timed as a bare pin load.
set annotation_report $out_dir/annotation_$mode.rpt
report_parasitic_annotation -name flat -report_unannotated > $annotation_report
set channel [open $annotation_report]
set annotation [read $channel]
close $channel
if { ![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
  || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial] } {
  fail "unparsed annotation report $annotation_report"
}
set bare 0
foreach line [split $annotation \n] {
  if { [regexp {^ (\S+)$} $line -> pin_name] } {
    set pin [get_pins -quiet $pin_name]
    if { $pin eq "" } {
      set pin [get_ports -quiet $pin_name]
    }
    if { $pin eq "" } {
      fail "unannotated driver $pin_name is neither pin nor port"
    }
    set net [get_nets -quiet -of_objects $pin]
    if { $net in {"" NULL} } {
      continue
    }
    if { [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0 } {
      incr bare
    }
  }
}
if { $partial > 0 || $bare > 0 } {
  fail "parasitics: $bare loaded nets unannotated and $partial annotated in part, see $annotation_report"
}
lap "annotation"

# ============================================================================
# Constraints
# ============================================================================

# The tree is built, so the SDC counts port budgets from the mean clock
# arrival, which here takes in the lanes' registers too.
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# OpenSTA passes no clock through an ICG whose test enable is held at 1, so
# in shift every gated register would go untimed. The case analysis moves
# from the ports to the scan flops' SE pins, which with the clock gates'
# test enables are the ports' only loads. The flops still take SI and the
# gates pass the clock.
if { $mode eq "shift" } {
  set test_ports [get_ports {scan_en test_mode}]
  foreach cell [get_fanout -from $test_ports -flat -only_cells -trace_arcs all] {
    set master [get_property $cell ref_name]
    if { $master ni {sdm_top sdm_lane} && ![regexp {^(BUF|HB|OR2|ICG|SDFH)} $master] } {
      fail "scan_en or test_mode reaches [get_full_name $cell] ($master)"
    }
  }
  unset_case_analysis $test_ports
  set_case_analysis 1 [get_pins -of_objects [get_cells -hierarchical -filter "ref_name =~ SDFH*"] \
    -filter "name == SE"]
}

# The register files have a typical view only, so they take 10% derates, as
# in the lane's own constraints.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_*]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_*]
lap "constraints"

# ============================================================================
# Path searches
# ============================================================================

set checks {
  setup_ss  max slow
  hold_ss   min slow
  hold_ff   min fast
}

# Worst slack, violating endpoints and their total. The worst path of each
# path group gives the worst slack, and only failing endpoints are listed.
proc slack_of { end } {
  set slack [get_property $end slack]
  if { ![string is double -strict $slack] } {
    fail "unparsed slack '$slack'"
  }
  return $slack
}

proc search { delay scene args } {
  set worst ""
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 {*}$args] {
    set slack [slack_of $end]
    if { $worst eq "" || $slack < $worst } {
      set worst $slack
    }
  }
  set failing 0
  set total 0.0
  if { $worst ne "" && $worst < 0 } {
    foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0 {*}$args] {
      incr failing
      set total [expr { $total + [slack_of $end] }]
    }
  }
  return [list $worst $failing $total]
}

# Worst slack of the paths that carry no scan data. Scan links are timed
# at the functional clock too, and in func their misses hide the rest.
proc scan_path { end } {
  set from [get_full_name [get_property $end startpoint]]
  set to [get_full_name [get_property $end endpoint]]
  return [expr { [string match */SI $to] || [string match scan_in* $from]
    || [string match scan_out* $to] }]
}

proc worst_data { delay scene } {
  foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 5000 \
    -endpoint_path_count 1 -sort_by_slack] {
    if { ![scan_path $end] } {
      return [slack_of $end]
    }
  }
  fail "no path without scan data among the worst 5000 for $delay at $scene"
}

proc lane_of { pin_name } {
  if { [regexp {^(u_lane\d)/} $pin_name -> lane] } {
    return $lane
  }
  return ""
}

proc figure { value } {
  return [expr { $value eq "" ? "none" : [format %.1f $value] }]
}

# ============================================================================
# Design, boundary and east outputs
# ============================================================================

set lane_pins [get_pins -of_objects [get_cells $lanes]]
set east_ports [get_ports {llr_valid llr_data[*] rpt_credit}]
set unclocked_report $out_dir/unclocked_$mode.rpt
check_setup -verbose -no_clock -unconstrained_endpoints > $unclocked_report

set rows {}
foreach {check delay scene} $checks {
  lassign [search $delay $scene] worst failing total
  if { $worst eq "" } {
    fail "no path found for $check"
  }
  set data [worst_data $delay $scene]
  lassign [search $delay $scene -through $lane_pins] boundary
  lassign [search $delay $scene -to $east_ports] east east_failing
  if { $east eq "" } {
    fail "no path to the east outputs for $check"
  }
  lappend rows [list $check $worst $failing $total $data $boundary $east $east_failing]
  puts [format "FIGURE flat_%s_%s_ps %s" $mode $check [figure $worst]]
  puts [format "FIGURE flat_%s_%s_east_ps %s" $mode $check [figure $east]]
  lap $check
}

# ============================================================================
# Clock reference
# ============================================================================

# Mean arrival of clk at SS over every register, as the SDC's budgets use
# it, over the top's own registers alone, as the top's sign-off sees it, and
# over each lane copy, which the lane's own budgets count from
set all_times {}
set top_times {}
set lane_times {}
foreach pin [all_registers -clock_pins -clock clk] {
  set arrival [get_property $pin arrival_max_rise]
  if { ![string is double -strict $arrival] || abs($arrival) > 1e6 } {
    continue
  }
  lappend all_times $arrival
  set lane [lane_of [get_full_name $pin]]
  if { $lane eq "" } {
    lappend top_times $arrival
  } else {
    dict lappend lane_times $lane $arrival
  }
}

proc mean { values } {
  if { [llength $values] == 0 } {
    fail "no clk register arrivals found"
  }
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

set all_mean [mean $all_times]
set top_mean [mean $top_times]
set lane_means {}
foreach lane $lanes {
  if { ![dict exists $lane_times $lane] } {
    fail "no clk register arrivals found in $lane"
  }
  dict set lane_means $lane [mean [dict get $lane_times $lane]]
}

# ============================================================================
# Lane port groups
# ============================================================================

# Groups as in the lane's constraints. An input path ends in the lane whose
# pin it crosses, so one search serves all eight copies. An output path can
# meet several lanes at one spine endpoint, so each copy gets its own.
set port_groups {
  symbols     in  {in_valid in_sym[*] in_acc_flip in_tab_flip}
  tables      in  {tw_valid tw_page tw_dim[*] tw_sc[*] tw_data[*]}
  reset       in  {rst_n}
  test        in  {scan_en test_mode}
  scan_in     in  {scan_in[*]}
  llrs        out {out_valid out_llr[*]}
  statistics  out {st_valid st_pilot st_count[*] st_sqerr[*]}
  scan_out    out {scan_out[*]}
}

# Time that a path spends outside the lane, counted as the lane's budgets
# count it. For an input it is the arrival at the first cell inside the
# lane, and for an output the required time at the last cell inside it,
# both after the lane's mean clock arrival. A path end lasts only until the
# next search.
proc boundary_time { end lane direction } {
  set inside {}
  foreach point [get_property $end points] {
    if { [lane_of [get_full_name [get_property $point pin]]] eq $lane } {
      lappend inside [get_property $point arrival]
    }
  }
  if { [llength $inside] == 0 } {
    fail "path through $lane has no point inside it"
  }
  if { $direction eq "in" } {
    set time [lindex $inside 0]
  } else {
    set time [expr { [lindex $inside end] + [slack_of $end] }]
  }
  return [expr { $time - [dict get $::lane_means $lane] }]
}

set budget_rows {}
set boundary_rows {}
set worst_ends {}
foreach {group direction ports} $port_groups {
  set row [list $group $direction]
  foreach {check delay scene} $checks {
    set slacks [dict create]
    set times [dict create]
    if { $direction eq "in" } {
      set pins {}
      foreach lane $lanes {
        foreach port $ports {
          lappend pins {*}[get_pins $lane/$port]
        }
      }
      set ends [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1000000 \
        -endpoint_path_count 1 -through $pins]
      foreach end $ends {
        set lane [lane_of [get_full_name [get_property $end endpoint]]]
        if { $lane eq "" } {
          fail "$group path through a lane input ends outside the lanes"
        }
        set slack [slack_of $end]
        if { ![dict exists $slacks $lane] || $slack < [dict get $slacks $lane] } {
          dict set slacks $lane $slack
          dict set worst_ends $lane $end
        }
      }
      if { $check eq "setup_ss" } {
        dict for {lane end} $worst_ends {
          dict set times $lane [boundary_time $end $lane in]
        }
      }
      set worst_ends {}
    } else {
      foreach lane $lanes {
        set pins {}
        foreach port $ports {
          lappend pins {*}[get_pins $lane/$port]
        }
        set worst_end ""
        foreach end [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 \
          -through $pins] {
          if { $worst_end eq "" || [slack_of $end] < [slack_of $worst_end] } {
            set worst_end $end
          }
        }
        if { $worst_end ne "" } {
          dict set slacks $lane [slack_of $worst_end]
          if { $check eq "setup_ss" } {
            dict set times $lane [boundary_time $worst_end $lane out]
          }
        }
      }
    }
    if { $check eq "setup_ss" && [dict size $times] > 0 } {
      set values [lsort -real [dict values $times]]
      lappend boundary_rows [list $group $direction [lindex $values 0] [lindex $values end]]
    }
    set worst ""
    set worst_lane "-"
    dict for {lane slack} $slacks {
      if { $worst eq "" || $slack < $worst } {
        set worst $slack
        set worst_lane $lane
      }
    }
    set spread ""
    if { [dict size $slacks] > 0 } {
      set values [lsort -real [dict values $slacks]]
      set spread [expr { [lindex $values end] - [lindex $values 0] }]
    }
    lappend row [list $worst $worst_lane [dict size $slacks] $spread]
  }
  lappend budget_rows $row
}
lap "lane port groups"

set channel [open $unclocked_report]
set unclocked_text [read $channel]
close $channel
set unclocked 0
set unconstrained 0
regexp {There (?:is|are) (\d+) unclocked register} $unclocked_text -> unclocked
regexp {There (?:is|are) (\d+) unconstrained endpoint} $unclocked_text -> unconstrained

# In shift the clock gates' test enables are left free, so their gating
# checks have no launching clock. They are counted apart.
set free_enables 0
foreach line [split $unclocked_text \n] {
  if { [regexp {^  (\S+)$} $line -> pin_name] } {
    set pin [get_pins -quiet $pin_name]
    if { $pin ne "" && [string match */SE $pin_name]
      && [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]] } {
      incr free_enables
    }
  }
}

# ============================================================================
# Summary
# ============================================================================

set summary [open $out_dir/summary_$mode.txt w]
puts $summary "# ============================================================================"
puts $summary "# Flat timing, mode $mode, slack in ps"
puts $summary "# ============================================================================"
puts $summary "# sdm_top netlist  $top_netlist"
puts $summary "# sdm_top SPEF     $top_spef"
puts $summary "# sdm_lane netlist $lane_netlist"
puts $summary "# sdm_lane SPEF    $lane_spef"
puts $summary [format "# clk mean arrival at SS: %.1f ps over %d registers, %.1f ps over the top's %d" \
  $all_mean [llength $all_times] $top_mean [llength $top_times]]
set line "# clk mean arrival at SS in each lane:"
foreach lane $lanes {
  append line [format " %s %.1f" [string range $lane 2 end] [dict get $lane_means $lane]]
}
puts $summary $line
puts $summary [format "# unclocked register pins %d, unconstrained endpoints %d (%d clock-gate test enables)" \
  $unclocked $unconstrained $free_enables]
puts $summary ""
puts $summary "# worst: all paths, no_scan: paths without scan data, boundary: through a lane pin"
puts $summary [format "%-6s %-6s %-6s %9s %8s %11s %9s %9s %9s %9s" \
  mode corner check worst failing tns no_scan boundary east east_fail]
foreach row $rows {
  lassign $row check worst failing total data boundary east east_failing
  lassign [split $check _] kind corner
  puts $summary [format "%-6s %-6s %-6s %9s %8d %11.1f %9s %9s %9s %9d" \
    $mode [string toupper $corner] $kind [figure $worst] $failing $total [figure $data] \
    [figure $boundary] [figure $east] $east_failing]
}
puts $summary ""
puts $summary "# Lane port groups, worst slack over the eight copies (lane), copies with paths (n), spread"
puts $summary [format "%-6s %-11s %-4s %-26s %-26s %-26s" mode group dir setup_SS hold_SS hold_FF]
foreach row $budget_rows {
  set cells {}
  foreach entry [lrange $row 2 end] {
    lassign $entry worst lane count spread
    if { $worst eq "" } {
      lappend cells "no path"
    } else {
      lappend cells [format "%7.1f %-7s n=%d %5.1f" $worst $lane $count $spread]
    }
  }
  puts $summary [format "%-6s %-11s %-4s %-26s %-26s %-26s" $mode [lindex $row 0] [lindex $row 1] {*}$cells]
}
puts $summary ""
puts $summary "# Setup at SS outside the lanes, after each copy's mean clock arrival, least and most over the copies"
puts $summary "# in: arrival at the first lane cell, the measured input delay"
puts $summary "# out: required time at the last lane cell, so the output delay is the period less uncertainty less this"
puts $summary [format "%-6s %-11s %-4s %9s %9s" mode group dir least most]
foreach row $boundary_rows {
  lassign $row group direction least most
  puts $summary [format "%-6s %-11s %-4s %9.1f %9.1f" $mode $group $direction $least $most]
}
close $summary

# ============================================================================
# Reports
# ============================================================================

set details $out_dir/paths_$mode.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 1 > $details
report_checks -path_delay min -scenes slow -group_path_count 5 -format full_clock_expanded \
  -digits 1 >> $details
report_checks -path_delay min -scenes fast -group_path_count 5 -format full_clock_expanded \
  -digits 1 >> $details
report_checks -through $lane_pins -path_delay max -scenes slow -group_path_count 5 \
  -format full_clock_expanded -digits 1 >> $details
report_checks -through $lane_pins -path_delay min -scenes fast -group_path_count 5 \
  -format full_clock_expanded -digits 1 >> $details

# Every east output with its worst setup slack at SS and hold at FF
set east_report $out_dir/east_outputs_$mode.rpt
report_checks -to $east_ports -path_delay max -scenes slow -endpoint_path_count 1 \
  -group_path_count 1000 -format end -digits 1 > $east_report
report_checks -to $east_ports -path_delay min -scenes fast -endpoint_path_count 1 \
  -group_path_count 1000 -format end -digits 1 >> $east_report
report_checks -to $east_ports -path_delay max -scenes slow -format full_clock_expanded \
  -fields {capacitance slew} -digits 1 >> $east_report
report_checks -to $east_ports -path_delay min -scenes fast -format full_clock_expanded \
  -fields {capacitance slew} -digits 1 >> $east_report

lap "done"
puts "flat_timing ($mode): $out_dir/summary_$mode.txt"
