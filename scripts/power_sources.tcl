# ---------------------------------------------------------------------------
# power_sources.tcl : bump feed points into the top's sign-off file
# ---------------------------------------------------------------------------

# Run with: tclsh scripts/power_sources.tcl BUMP_LIST TOML_FILE
# BUMP_LIST is sdm_top_bumps.txt as the top's floorplan writes it. The
# [power] table of TOML_FILE, up to the next ruled title, is written again.

if {[llength $argv] != 2} {
  puts stderr "usage: tclsh scripts/power_sources.tcl BUMP_LIST TOML_FILE"
  exit 2
}
lassign $argv bump_file toml_file

# ---------------------------------------------------------------------------
# Feed points
# ---------------------------------------------------------------------------

set points [dict create VDD {} VSS {}]
set handle [open $bump_file]
set number 0
foreach line [split [read $handle] \n] {
  incr number
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[llength $line] != 4 || [lindex $line 0] ni {VDD VSS} ||
      ![string is double -strict [lindex $line 2]] || ![string is double -strict [lindex $line 3]]} {
    puts stderr "$bump_file:$number: not a feed point: $line"
    exit 1
  }
  lassign $line net layer x y
  dict lappend points $net [format {["%s", %.3f, %.3f]} $layer $x $y]
}
close $handle
foreach net {VDD VSS} {
  if {[llength [dict get $points $net]] == 0} {
    puts stderr "$bump_file has no feed point for $net"
    exit 1
  }
}

# ---------------------------------------------------------------------------
# Table
# ---------------------------------------------------------------------------

set table "\[power\]\nmode = \"func\"\n"
foreach net {VDD VSS} {
  append table "sources.$net = \[\n"
  set row {}
  foreach point [dict get $points $net] {
    lappend row $point
    if {[llength $row] == 4} {
      append table "  [join $row {, }],\n"
      set row {}
    }
  }
  if {[llength $row]} {
    append table "  [join $row {, }],\n"
  }
  append table "\]\n"
}

set handle [open $toml_file]
set text [read $handle]
close $handle
set start [string first "\n\[power\]\n" $text]
set end [string first "\n# ----" $text [expr {$start + 1}]]
if {$start < 0 || $end < 0} {
  puts stderr "$toml_file has no \[power\] table followed by a ruled title"
  exit 1
}
set text "[string range $text 0 $start]$table\n[string range $text [expr {$end + 1}] end]"
set handle [open $toml_file w]
puts -nonewline $handle $text
close $handle
puts "[llength [dict get $points VDD]] VDD and [llength [dict get $points VSS]] VSS feed points written to $toml_file"
