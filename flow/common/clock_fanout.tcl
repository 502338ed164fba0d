# Clock fanout

# The tree builder leaves the root buffer of a small gated branch driving all of its leaf
# buffers and dummy loads (32 pins on the survivor banks' branches), against the kit's
# fanout limit of 8, which repair_design does not fix on clock nets. Each such buffer's loads
# are split here by position into groups of eight, each behind a new buffer of the same kind.
proc ::split_clock_fanout {limit} {
  set block [ord::get_db_block]
  set count 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] <= $limit} {
      continue
    }
    set master [[$driver getInst] getMaster]
    if {![string match sg13g2_buf_* [$master getName]]} {
      continue
    }

    # Group the loads by position, west to east in bands of south to north
    set placed {}
    foreach iterm $loads {
      lassign [[$iterm getInst] getLocation] x y
      lappend placed [list $iterm $x $y]
    }
    set placed [lsort -integer -index 1 $placed]
    set groups [expr {([llength $placed] + $limit - 1) / $limit}]
    for {set group 0} {$group < $groups} {incr group} {
      set members [lrange $placed [expr {$group * $limit}] [expr {($group + 1) * $limit - 1}]]
      set name clkbuf_split_${count}
      set buffer [odb::dbInst_create $block $master $name]
      set output [odb::dbNet_create $block ${name}_net]
      $output setSigType CLOCK
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member iterm x y
        $iterm disconnect
        $iterm connect $output
        incr sum_x $x
        incr sum_y $y
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm X] connect $output
      $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
      $buffer setPlacementStatus PLACED
      incr count
    }
  }
  puts "Clock tree: $count buffers added where a clock buffer drove more than $limit pins"
  return $count
}
