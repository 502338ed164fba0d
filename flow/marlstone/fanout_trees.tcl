# Buffer trees of high-fanout nets

# The repairs left the core reset and the collector's queue pointers to chains of sg13g2_buf_1
# and buf_2, with slews near 1 ns and up to 1 mm from one buffer to the next. Recovery missed
# by 2.2 ns at global routing (top-14), and the queue pointers' chains cost 2.4 ns on the
# collector's worst path. Every net of more than 32 loads, and the scan enable, therefore gets
# a tree of buffers by place before the repairs: each buffer drives at most eight pins that lie
# together. The leaves are sg13g2_buf_8, and the upper levels and the root, whose wires run
# further, sg13g2_buf_16.
proc ::split_by_place {members limit} {
  if {[llength $members] <= $limit} {
    return [list $members]
  }
  set xs [lmap member $members {lindex $member 1}]
  set ys [lmap member $members {lindex $member 2}]
  set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$spread_x >= $spread_y ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [::split_by_place [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [::split_by_place [lrange $sorted $half end] $limit]]
}

proc ::build_fanout_tree {net leaf_master master limit} {
  set block [ord::get_db_block]
  set name [$net getName]
  set prefix fanout_tree_[regsub -all {[^A-Za-z0-9]} $name _]
  set members {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend members [list $iterm $x $y]
    }
  }
  set level 0
  set count 0
  while {$level == 0 || [llength $members] > 1} {
    set next {}
    foreach group [::split_by_place $members $limit] {
      set buffer [odb::dbInst_create $block [expr {$level == 0 ? $leaf_master : $master}] ${prefix}_${level}_[llength $next]]
      set output [odb::dbNet_create $block ${prefix}_${level}_[llength $next]_net]
      set sum_x 0
      set sum_y 0
      foreach member $group {
        lassign $member iterm x y
        if {[$iterm getNet] ne "NULL"} {
          $iterm disconnect
        }
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm X] connect $output
      lappend next [list [$buffer findITerm A] $x $y]
      incr count
    }
    set members $next
    incr level
  }
  foreach member $members {
    set iterm [lindex $member 0]
    if {[$iterm getNet] eq "NULL"} {
      $iterm connect $net
    }
  }
  puts "Fanout trees: $name, $count buffers in $level levels"
}

set block [ord::get_db_block]
set leaf_master [[ord::get_db] findMaster sg13g2_buf_8]
set master [[ord::get_db] findMaster sg13g2_buf_16]

# Take every signal net of more than 32 loads, except the clocks, which the tree builder takes,
# and the tie cells' constants
proc ::needs_fanout_tree {net} {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      return 0
    }
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] in {CLK clk}} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 32}]
}

set nets {}
foreach net [$block getNets] {
  if {[::needs_fanout_tree $net]} {
    lappend nets $net
  }
}

# The scan enable port's net lies behind its port buffer
set port_net [[$block findBTerm scan_enable] getNet]
foreach iterm [$port_net getITerms] {
  if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
    set scan_net [[[$iterm getInst] findITerm X] getNet]
    if {[lsearch -exact $nets $scan_net] < 0} {
      lappend nets $scan_net
    }
  }
}
foreach required {core_rst_n axil_rst_n tap_rst_n} {
  if {[lsearch -exact [lmap net $nets {$net getName}] $required] < 0} {
    utl::error FLW 80 "the reset net $required got no fanout tree"
  }
}
foreach net $nets {
  ::build_fanout_tree $net $leaf_master $master 8
}
global_connect
