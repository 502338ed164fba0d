# Clock sinks far from their leaf

# The tree builder clusters each tap's sinks eight at a time, and a sink left over at the end
# can join a cluster far away: on top-22, u_west_stage3/sample_abort at the south end of the
# west strip hung on a leaf 1.65 mm north, and its clock pin read a 290 ps slew at the typical
# corner against 150 ps. Elsewhere on the top every sink lies within 300 um of its leaf. This
# step gives each sink over 400 um from its leaf a leaf buffer of its own, beside the nearest
# leaf of the same tree and on that leaf's input net, so that its clock arrives with its
# neighbours'. It runs on the routed database ahead of the timing ECO, whose first extraction
# then reads the new wires.
read_db $::env(CLOCK_SINKS_INPUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {400 * $dbu}]
set fanout_limit 8

proc ::distance {first second} {
  lassign [$first getAvgXY] found x0 y0
  lassign [$second getAvgXY] found x1 y1
  return [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
}

# Find the leaves and the sinks out of their reach
set leaves [dict create]
set far {}
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_leaf_\d+_(.+)$} [$inst getName] -> tree]} {
    continue
  }
  set output [$inst findITerm X]
  dict lappend leaves $tree $inst
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm getName] ne [$output getName] && [::distance $output $iterm] > $reach} {
      lappend far [list $iterm $inst $tree]
    }
  }
}
puts "clock_sinks: [llength $far] clock sinks over [expr {$reach / $dbu}] um from their leaf"
if {![llength $far]} {
  write_db $::env(CLOCK_SINKS_OUTPUT)
  puts "clock_sinks: nothing to change, wrote $::env(CLOCK_SINKS_OUTPUT)"
  exit
}

# Take out the fill cells alone, and open the routing for the changed nets
set fillers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}
foreach inst $fillers {
  odb::dbInst_destroy $inst
}
source $::env(ECO_ROOT)/flow/common/fastroute.tcl
global_route -start_incremental

# Give each far sink its own leaf beside the nearest leaf of its tree
set changed [dict create]
set count 0
foreach item $far {
  lassign $item sink old_leaf tree
  set nearest ""
  foreach leaf [dict get $leaves $tree] {
    if {$leaf eq $old_leaf} {
      continue
    }
    set distance [::distance [$leaf findITerm X] $sink]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest $leaf
      set nearest_distance $distance
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 81 "no other leaf of $tree for [[$sink getInst] getName]"
  }
  set parent [[$nearest findITerm A] getNet]
  set parent_loads [expr {[llength [$parent getITerms]] - 1}]
  if {$parent_loads >= $fanout_limit} {
    utl::error FLW 82 "[$parent getName] already drives $parent_loads loads, so no leaf can be added beside [$nearest getName]"
  }
  set old_net [$sink getNet]
  set name clkbuf_leaf_added_${count}_$tree
  set buffer [odb::dbInst_create $block [$nearest getMaster] $name]
  lassign [$nearest getLocation] x y
  $buffer setLocation $x $y
  $buffer setOrient [$nearest getOrient]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $parent
  set net [odb::dbNet_create $block clknet_leaf_added_${count}_$tree]
  $net setSigType CLOCK
  set rule [$old_net getNonDefaultRule]
  if {$rule ne "NULL"} {
    $net setNonDefaultRule $rule
  }
  [$buffer findITerm X] connect $net
  $sink disconnect
  $sink connect $net
  puts "clock_sinks: [[$sink getInst] getName] [expr {[::distance [$old_leaf findITerm X] $sink] / $dbu}] um from\
    [$old_leaf getName], now on $name beside [$nearest getName], [expr {$nearest_distance / $dbu}] um away"
  foreach changed_net [list $old_net $parent $net] {
    dict set changed [$changed_net getName] $changed_net
  }
  incr count
}

# Legalize the new leaves and route their nets again
detailed_placement
check_placement -verbose
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -allow_congestion
global_connect
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_REPORTS)/clock_sinks_drc.rpt
write_db $::env(CLOCK_SINKS_OUTPUT)
puts "clock_sinks: $count leaves added, [dict size $changed] nets routed again, wrote $::env(CLOCK_SINKS_OUTPUT)"
