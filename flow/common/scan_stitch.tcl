# Scan chain stitching

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)
set scan_masters [dict values [dict create {*}$::env(SCAN_FLOPS)]]

proc find_port {block name} {
  foreach bterm [$block getBTerms] {
    if {[scan::plain_name [$bterm getName]] eq $name} {
      return $bterm
    }
  }
  utl::error FLW 6 "no port $name"
}

proc output_net {block inst pin name} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] eq "NULL"} {
    $iterm connect [odb::dbNet_create $block $name]
  }
  return [$iterm getNet]
}

# Collect the scan flops with their places and clocks
set flops {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $scan_masters} {
    continue
  }
  if {![$inst isPlaced]} {
    utl::error FLW 7 "[$inst getName] is not placed, so the chains can't follow the layout"
  }
  lassign [$inst getLocation] x y
  lassign [scan::clock_root [$inst findITerm CLK]] root edge
  # Flops on a falling edge go first, so that each flop shifts exactly once a cycle
  lappend flops [list $inst $x $y "[expr {$edge eq "fall" ? 0 : 1}] $root"]
}
set count [llength $flops]
if {$count < $chains} {
  utl::error FLW 8 "only $count scan flops for $chains chains"
}
set domains [lsort -unique [lmap flop $flops {lindex $flop 3}]]
puts "Scan: $count flops in [llength $domains] clock domains: [join $domains {, }]"

# Cut the flops into bands from north to south
# Each chain runs east along its band's upper half and back west along the lower half,
# so that it starts and ends near its ports on the west edge.
set flops [lsort -real -decreasing -index 2 $flops]
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set band [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
  set middle [lindex $band [expr {[llength $band] / 2}] 2]
  set upper [lsort -real -increasing -index 1 [lmap flop $band {expr {[lindex $flop 2] >= $middle ? $flop : [continue]}}]]
  set lower [lsort -real -decreasing -index 1 [lmap flop $band {expr {[lindex $flop 2] < $middle ? $flop : [continue]}}]]
  # lsort is stable, so each clock keeps its place order
  lappend order [lsort -index 3 [concat $upper $lower]]
}

# Stitch each chain, with a lockup latch wherever it changes clock on the same edge
# A falling-edge flop feeding a rising-edge one already has half a cycle of hold margin,
# and a latch there would add a bit to the chain.
set latch_master [[ord::get_db] findMaster sg13g2_dllrq_1]
set tie_master [[ord::get_db] findMaster sg13g2_tiehi]
set latches 0
for {set chain 0} {$chain < $chains} {incr chain} {
  set previous_net [[find_port $block "scan_in\[$chain\]"] getNet]
  set previous ""
  set index 0
  foreach flop [lindex $order $chain] {
    lassign $flop inst x y domain
    set before [expr {$previous eq "" ? "" : [lindex $previous 3]}]
    if {$before ne "" && $before ne $domain && [lindex $before 0] == [lindex $domain 0]} {
      set source [lindex $previous 0]
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$index"]
      set tie [odb::dbInst_create $block $tie_master "scan_lockup_tie_${chain}_$index"]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm GATE_N] connect [[$source findITerm CLK] getNet]
      [$latch findITerm RESET_B] connect [output_net $block $tie L_HI "scan_lockup_high_${chain}_$index"]
      foreach cell [list $latch $tie] {
        $cell setLocation {*}[$source getLocation]
        $cell setPlacementStatus PLACED
      }
      set previous_net [output_net $block $latch Q "scan_lockup_${chain}_$index"]
      incr latches
    }
    [$inst findITerm SCD] connect $previous_net
    set previous_net [output_net $block $inst Q "scan_${chain}_$index"]
    set previous $flop
    incr index
  }

  # Hand the last flop to the chain's output in place of the RTL's constant
  set port [find_port $block "scan_out\[$chain\]"]
  set old_net [$port getNet]
  $port disconnect
  $port connect $previous_net
  if {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
    set loads [lmap iterm [$old_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] == 0} {
      foreach iterm [$old_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old_net
    }
  }
  puts "Scan: chain $chain has $index flops"
}
puts "Scan: stitched $chains chains with $latches lockup latches"
