# Top scan flop replacement

# Runs after the floorplan and before the power grid, where the scan cells can still change
# size freely. Every flop becomes its scan twin except the first stage of each synchronizer
# and the TAP's flops, which run on tck.

source [file join [file dirname [info script]] .. common scan_common.tcl]

set block [ord::get_db_block]
set twins [dict create {*}$::env(SCAN_FLOPS)]
set scan_enable [[$block findBTerm scan_enable] getNet]

# Find the flops that stay plain
set first [scan::plain_first_stages $block $::env(RESULTS_DIR)/1_2_yosys.v $::env(SCAN_PLAIN_FIRST_STAGE)]
set plain $first
foreach inst [$block getInsts] {
  if {[dict exists $twins [[$inst getMaster] getName]]} {
    set root [lindex [scan::clock_root [$inst findITerm CLK]] 0]
    if {$root in $::env(SCAN_PLAIN_CLOCKS) && [$inst getName] ni $plain} {
      lappend plain [$inst getName]
    }
  }
}
puts "Scan: [llength $first] synchronizer first stages and [expr {[llength $plain] - [llength $first]}] flops on $::env(SCAN_PLAIN_CLOCKS) stay plain"

# Swap the rest for their scan twins
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $twins $master]} {
    continue
  }
  if {[$inst getName] in $plain} {
    incr kept
    continue
  }

  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}

if {$kept != [llength $plain]} {
  utl::error FLW 21 "found $kept of [llength $plain] plain flops among the flops"
}
puts "Scan: replaced $swapped flops, kept $kept plain"
