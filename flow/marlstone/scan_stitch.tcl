# Top scan chain stitching

# Runs after the first global placement. Chain i continues from scan_out[i] of the last engine
# in the column, so it starts beside that engine's west edge and ends at the south edge. The
# top's flops are taken in a ring around the die, clockwise from the south-west corner (up
# the west strip, along the north band, down the east strip), first those on the engines'
# clock and then each other clock domain, and each chain gets one arc of that order. Domains
# stay together because every change of clock along a chain costs a lockup latch.

source [file join [file dirname [info script]] .. common scan_common.tcl]

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set scan_masters [dict values [dict create {*}$::env(SCAN_FLOPS)]]
set head [$block findInst $::env(SCAN_HEAD_INSTANCE)]
if {$head eq "NULL"} {
  utl::error FLW 22 "no instance $::env(SCAN_HEAD_INSTANCE) to start the chains from"
}

proc find_port {block name} {
  foreach bterm [$block getBTerms] {
    if {[scan::plain_name [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  utl::error FLW 23 "no port $name"
}

proc output_net {block inst pin name} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block $name]
  }
  return [$iterm getNet]
}

# Place each flop on the ring
set die [$block getDieArea]
set center_x [expr {([$die xMin] + [$die xMax]) / 2.0}]
set center_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
set start [expr {atan2([$die yMin] - $center_y, [$die xMin] - $center_x)}]
set turn [expr {8 * atan(1)}]
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 24 "[$inst getName] is not placed, so the chains can't follow the layout"
  }
  lassign [$inst getLocation] x y
  set angle [expr {atan2($y - $center_y, $x - $center_x)}]
  set ring [expr {fmod($start - $angle + 2 * $turn, $turn)}]
  lassign [scan::clock_root [$inst findITerm CLK]] root edge
  lappend flops [list $inst $ring "$edge $root"]
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 25 "only $count scan flops for $chains chains"
}
set head_domain [join [lreverse [scan::clock_root [$head findITerm clk]]]]
set domains [lsort -unique [lmap flop $flops {lindex $flop 2}]]
set domains [concat [lsearch -all -inline -exact $domains $head_domain] [lsearch -all -inline -not -exact $domains $head_domain]]
set flops [lsort -real -index 1 $flops]
set flops [lsort -integer -index 3 [lmap flop $flops {linsert $flop end [lsearch -exact $domains [lindex $flop 2]]}]]
puts "Scan: $count flops in [llength $domains] clock domains: [join $domains {, }]"

# Stitch each chain, with a lockup latch wherever it changes clock
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous_net [[$head findITerm "scan_out\[$chain\]"] getNet]
  set port [find_port $block "scan_out\[$chain\]"]
  if {$previous_net eq "NULL" || [$port getNet] ne $previous_net} {
    utl::error FLW 26 "scan_out\[$chain\] of [$head getName] does not drive the port scan_out\[$chain\]"
  }
  $port disconnect
  $previous_net rename "scan_head_$chain"
  set previous_domain $head_domain
  set previous_clock [[$head findITerm clk] getNet]
  set index 0
  foreach flop [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]] {
    lassign $flop inst ring domain
    if {$domain ne $previous_domain} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$index"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$index"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect $previous_clock
      [$latch findITerm RESET_B] connect [output_net $block $tie L_HI "scan_lockup_high_${chain}_$index"]
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$inst getLocation]
        $cell setPlacementStatus PLACED
      }
      set previous_net [output_net $block $latch Q "scan_lockup_q_${chain}_$index"]
      incr latches
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $block $inst Q "scan_${chain}_$index"]
    set previous_domain $domain
    set previous_clock [[$inst findITerm CLK] getNet]
    incr index
  }
  $port connect $previous_net
  puts "Scan: chain $chain has $index top flops after [$head getName]"
}
puts "Scan: stitched $chains chains with $latches lockup latches"
