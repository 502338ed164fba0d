# Scan flop replacement

source [file join [file dirname [info script]] scan_common.tcl]

set block [ord::get_db_block]
set twins [dict create {*}$::env(SCAN_FLOPS)]
set scan_enable [[$block findBTerm scan_enable] getNet]

# Find the flops that stay plain
# A synchronizer's first stage stays off the chains, so that no chain ends on it.
set plain [scan::plain_first_stages $block $::env(RESULTS_DIR)/1_2_yosys.v $::env(SCAN_PLAIN_FIRST_STAGE)]
puts "Scan: [llength $plain] synchronizer first stages stay plain"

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
  utl::error FLW 2 "found $kept of [llength $plain] synchronizer first stages among the flops"
}
puts "Scan: replaced $swapped flops, kept $kept plain"
