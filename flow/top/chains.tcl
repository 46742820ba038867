# ============================================================================
# chains.tcl : sdm_top scan chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] domains.tcl]

set block [ord::get_db_block]
set spine_y [ord::microns_to_dbu $::top_spine_center]
set strip [ord::microns_to_dbu 5.0]

# ============================================================================
# Chain members
# ============================================================================

# A member is one register, a whole synchroniser or a lane's two chains,
# and sits at one point. A synchroniser's stages stay together and in
# order, so a stage that is not the last feeds nothing but the next stage,
# and no chain can end on a first stage.
set members {core {} ring_clk {}}
set synchronisers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$inst getName]

  if { [$master getName] eq "sdm_lane" } {
    set pin [[$inst findITerm {scan_in[0]}] getBBox]
    set x [$pin xCenter]
    set y [$pin yCenter]
    regexp {u_lane(\d+)$} $name -> index
    dict lappend members lane$index [list lane $x $y $inst]
    continue
  }
  if { ![string match SDFH* [$master getName]] } {
    continue
  }

  set domain [clock_source [$inst findITerm CLK]]
  if { $domain ni {clk ring_clk} } {
    utl::error FLW 301 "Register $name is clocked from '$domain', not clk or ring_clk."
  }
  set domain [expr { $domain eq "clk" ? "core" : "ring_clk" }]

  if { [regexp {^(.*_sync)/stage\\?\[(\d)\\?\]} $name -> sync stage] } {
    dict set synchronisers $sync domain $domain
    dict set synchronisers $sync stage$stage $inst
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend members $domain [list flop $x $y $inst]
}

dict for {sync stages} $synchronisers {
  set flops {}
  for { set stage 0 } { [dict exists $stages stage$stage] } { incr stage } {
    lappend flops [dict get $stages stage$stage]
  }
  lassign [[lindex $flops 0] getLocation] x y
  dict lappend members [dict get $stages domain] [list sync $x $y $flops]
}

# ============================================================================
# Chain order
# ============================================================================

# Core registers east of the west column are split into four groups of
# equal count by x.
# Chain c takes group c with lanes c and c+4, runs east through the north
# half in 5 um strips and comes back west through the south half.
proc strip_order { items strip east } {
  set keyed {}
  foreach item $items {
    lassign $item kind x y
    set column [expr { $x / $strip }]
    set key [expr { $east ? $column : -$column }]
    set rise [expr { ($column % 2 == 0) == $east ? $y : -$y }]
    lappend keyed [list $key $rise $item]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

proc out_and_back { items spine_y strip } {
  set north {}
  set south {}
  foreach item $items {
    if { [lindex $item 2] >= $spine_y } {
      lappend north $item
    } else {
      lappend south $item
    }
  }
  return [concat [strip_order $north $strip 1] [strip_order $south $strip 0]]
}

# The west column's registers are dealt out among the four chains first, so
# that every chain starts and ends beside its scan ports. A chain whose first
# register lay in the east column read -59 ps of setup from scan_in[3] in
# sign-off, with 500 ps of the period taken by the port budget.
set west_edge [ord::microns_to_dbu [lindex [lane_origin 0] 0]]
set west {}
set rest {}
foreach item [dict get $members core] {
  if { [lindex $item 1] < $west_edge } {
    lappend west $item
  } else {
    lappend rest $item
  }
}
set west [lsort -integer -index 2 $west]
set core [lsort -integer -index 1 $rest]
set group_size [expr { int(ceil([llength $core] / 4.0)) }]
for { set chain 0 } { $chain < 4 } { incr chain } {
  set items [lrange $core [expr { $chain * $group_size }] \
    [expr { ($chain + 1) * $group_size - 1 }]]
  for { set index $chain } { $index < [llength $west] } { incr index 4 } {
    lappend items [lindex $west $index]
  }
  lappend items {*}[dict get $members lane$chain] {*}[dict get $members lane[expr { $chain + 4 }]]
  set order($chain) [out_and_back $items $spine_y $strip]

  # A lane's clock pin leads the top's registers by the lane's insertion
  # delay, so a scan port wired straight to a lane pin misses its functional
  # budget (scan_in[3] to u_lane3/scan_in[0] read -550 ps at SS). The
  # chain's first and last places go to top registers.
  set kinds [lmap item $order($chain) { lindex $item 0 }]
  set first [lsearch -not -exact $kinds lane]
  if { $first > 0 } {
    set order($chain) [linsert [lreplace $order($chain) $first $first] 0 \
      [lindex $order($chain) $first]]
  }
  set kinds [lmap item $order($chain) { lindex $item 0 }]
  set last [lindex [lsearch -all -not -exact $kinds lane] end]
  if { $last ne "" && $last < [llength $kinds] - 1 } {
    lappend order($chain) [lindex $order($chain) $last]
    set order($chain) [lreplace $order($chain) $last $last]
  }
}
set order(4) [out_and_back [dict get $members ring_clk] $spine_y $strip]

# ============================================================================
# Stitching
# ============================================================================

# Moves a scan input pin onto the chain. A tie cell left with no load goes
# with its net.
proc attach_scan_input { iterm net } {
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  if { $old eq "NULL" } {
    return
  }
  set loads 0
  set ties {}
  foreach pin [$old getITerms] {
    if { [string match TIELO* [[[$pin getInst] getMaster] getName]] } {
      lappend ties [$pin getInst]
    } else {
      incr loads
    }
  }
  if { $loads == 0 && [llength [$old getBTerms]] == 0 } {
    foreach tie $ties {
      odb::dbInst_destroy $tie
      incr ::top_ties_removed
    }
    odb::dbNet_destroy $old
  }
}

# A buffer at each scan port, placed at the pin; detailed placement
# legalises it.
proc port_buffer { name bterm } {
  set master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
  set buffer [odb::dbInst_create [ord::get_db_block] $master $name]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set ::top_ties_removed 0
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $report "# chain port_in port_out flops lanes"
for { set chain 0 } { $chain <= 4 } { incr chain } {
  set input_port [$block findBTerm "scan_in\[$chain\]"]
  set output_port [$block findBTerm "scan_out\[$chain\]"]

  set input_buffer [port_buffer scan_in_buffer_$chain $input_port]
  [$input_buffer findITerm A] connect [$input_port getNet]
  set net [odb::dbNet_create $block scan_in_chain_$chain]
  [$input_buffer findITerm Y] connect $net

  set flops 0
  set lanes {}
  foreach item $order($chain) {
    lassign $item kind x y object
    switch $kind {
      lane {
        lappend lanes [$object getName]
        for { set segment 0 } { $segment < 2 } { incr segment } {
          attach_scan_input [$object findITerm "scan_in\[$segment\]"] $net
          set pin [$object findITerm "scan_out\[$segment\]"]
          set net [odb::dbNet_create $block "[$object getName]_scan_out_$segment"]
          $pin connect $net
        }
      }
      default {
        set flops_here [expr { $kind eq "sync" ? $object : [list $object] }]
        foreach flop $flops_here {
          attach_scan_input [$flop findITerm SI] $net
          set net [[$flop findITerm QN] getNet]
          if { $net eq "NULL" } {
            set net [odb::dbNet_create $block "[$flop getName]_scan"]
            [$flop findITerm QN] connect $net
          }
          incr flops
        }
      }
    }
  }

  # The port's tie cell goes, and a buffer drives the port from the last
  # register.
  set port_net [$output_port getNet]
  foreach pin [$port_net getITerms] {
    if { [string match TIELO* [[[$pin getInst] getMaster] getName]] } {
      odb::dbInst_destroy [$pin getInst]
      incr ::top_ties_removed
    }
  }
  set output_buffer [port_buffer scan_out_buffer_$chain $output_port]
  [$output_buffer findITerm A] connect $net
  [$output_buffer findITerm Y] connect $port_net

  puts $report [format "%d scan_in\[%d\] scan_out\[%d\] %d %s" $chain $chain $chain $flops \
    [join $lanes ,]]
  utl::report [format "Scan chain %d: %5d top registers, lanes %s" $chain $flops \
    [expr { [llength $lanes] ? [join $lanes " "] : "none" }]]
}
close $report

# ============================================================================
# Leftover ties
# ============================================================================

# Every scan input is now on a chain, so no SI may still be tied.
set tied 0
foreach inst [$block getInsts] {
  if { ![string match SDFH* [[$inst getMaster] getName]] } {
    continue
  }
  foreach pin [[[$inst findITerm SI] getNet] getITerms] {
    if { [string match TIELO* [[[$pin getInst] getMaster] getName]] } {
      incr tied
    }
  }
}
utl::report "Scan ties removed: $::top_ties_removed, scan inputs still tied: $tied"
if { $tied } {
  utl::error FLW 302 "$tied scan inputs are still tied low after stitching."
}

# Long links from the west pins to the eastern groups need buffers.
estimate_parasitics -placement
repair_design_helper
global_connect
