# ---------------------------------------------------------------------------
# ir_split.tcl : static drop of lane and top against the 3% total
# ---------------------------------------------------------------------------

# Run with: tclsh scripts/ir_split.tcl LANE_REPORT TOP_REPORT
# Each argument is the report.json of a whole sign-off run of its level.

package require json

# ---------------------------------------------------------------------------
# Limits, percent of the supply
# ---------------------------------------------------------------------------

set lane_share  0.5
set top_share   2.5
set total_limit 3.0

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

proc drop_pct {path} {
  if {![file readable $path]} {
    error "no sign-off report at $path"
  }
  set handle [open $path]
  set report [json::json2dict [read $handle]]
  close $handle
  if {![dict exists $report checks ir status] ||
      ![dict exists $report checks ir figures ir_drop_pct value]} {
    error "$path has no static drop figure"
  }
  set status [dict get $report checks ir status]
  set value [dict get $report checks ir figures ir_drop_pct value]
  if {![string is double -strict $value]} {
    error "$path gives the static drop as '$value'"
  }
  return [list $value $status]
}

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/ir_split.tcl LANE_REPORT TOP_REPORT"
  exit 2
}
lassign $argv lane_report top_report

if {[catch {
  lassign [drop_pct $lane_report] lane_pct lane_status
  lassign [drop_pct $top_report] top_pct top_status
} message]} {
  puts "FAIL  ir_split  $message"
  puts "IR_SPLIT FAIL"
  exit 1
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

# A lane's supply pins sit where the top's grid has its own drop, so the
# two worst drops are added as if they met at one lane.
set total [expr {$lane_pct + $top_pct}]
set faults 0
foreach {item value limit} [list lane $lane_pct $lane_share top $top_pct $top_share \
                                 total $total $total_limit] {
  set verdict [expr {$value <= $limit ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr faults
  }
  puts [format "%-5s ir_split.%-6s %6.3f %% (at most %.1f %%)" $verdict $item $value $limit]
}
puts "sign-off ir check: lane $lane_status, top $top_status"

if {$faults} {
  puts "IR_SPLIT FAIL"
  exit 1
}
puts "IR_SPLIT PASS"
