# Clock sinks and repair after the tree

# The tree builder leaves a few flops on the upper nets of a tap's tree, beside the buffers that
# those nets drive. On top-13 one such net ran 1.6 mm along the west strip, and the clock pins
# on it missed the 150 ps slew limit at the typical corner. Each flop on a net that also drives
# clock buffers is moved to the output of the nearest of them with room, one level down, where
# the other flops of the tree are. Clock gates and the engines stay where the tree put them,
# since their own trees need the earlier clock.
set block [ord::get_db_block]
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers {}
  set flops {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match clkbuf_* [$inst getName]] && [string match sg13g2_buf_* [$master getName]]} {
      lappend buffers $inst
    } elseif {[$master isSequential] && ![string match *gcp* [$master getName]]} {
      lappend flops $iterm
    }
  }
  if {![llength $buffers]} {
    continue
  }
  foreach iterm $flops {
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set nearest ""
    foreach buffer $buffers {
      set output [[$buffer findITerm X] getNet]
      lassign [$buffer getLocation] buffer_x buffer_y
      set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
      if {$nearest eq "" || $distance < $nearest_distance} {
        set nearest $output
        set nearest_distance $distance
      }
      if {[llength [$output getITerms]] > 8} {
        continue
      }
      if {$best eq "" || $distance < $best_distance} {
        set best $output
        set best_distance $distance
      }
    }

    # Take the nearest buffer even when it is full, since the fanout split below regroups its
    # loads. Left on its upper net, u_west_stage3's sample_abort flip-flop saw 402.7 ps of clock
    # slew at the typical corner (top-15).
    if {$best eq ""} {
      puts "Clock sinks: no buffer with room for [[$iterm getInst] getName] on [$net getName], taking the nearest"
      set best $nearest
    }
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
}
puts "Clock sinks: $moved flops moved from upper tree nets to a leaf buffer"

# Drive each engine's clock pin from a buffer of its own beside the pin. The tree builder hangs
# two engines' pins (180 fF each in their views) on one upper net 900 um long, whose slew then
# reached 190 ps at the clock gates that share it. The buffer takes that load off the long net.
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "engine"} {
    continue
  }
  set iterm [$inst findITerm clk]
  set box [$iterm getBBox]
  set name clkbuf_engine_[$inst getName]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  $buffer setLocation [expr {[$box xMin] - 15 * $dbu}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$iterm getNet]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm X] connect $net
  $iterm disconnect
  $iterm connect $net
  puts "Clock sinks: [$inst getName] clk driven by $name"
}
# Drive axil_clk_out from a port buffer again. pre_cts.tcl takes the port buffer out so that the
# tree builder builds the axil_clk tree on the clock mux's output, and until top-17 nothing put
# it back: the mux drove the port directly, which the sign-off's port-buffer check reported from
# top-15 on (hidden there under the pending row of the electrical check). The buffer stands
# inside the core next to the port.
set port [$block findBTerm axil_clk_out]
set port_net [$port getNet]
set port_box [$port getBBox]
set core [$block getCoreArea]
set margin [expr {10 * $dbu}]
set x [expr {min(max(([$port_box xMin] + [$port_box xMax]) / 2, [$core xMin] + $margin), [$core xMax] - 2 * $margin)}]
set y [expr {min(max(([$port_box yMin] + [$port_box yMax]) / 2, [$core yMin] + $margin), [$core yMax] - 2 * $margin)}]
# The port keeps its net, named after it; the mux and the tree's root move to a net of their own
set source_net [odb::dbNet_create $block axil_clk_out_source]
$source_net setSigType CLOCK
foreach iterm [$port_net getITerms] {
  $iterm disconnect
  $iterm connect $source_net
}
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_8] axil_clk_out_port_buffer]
$buffer setLocation $x $y
$buffer setPlacementStatus PLACED
[$buffer findITerm A] connect $source_net
[$buffer findITerm X] connect $port_net
# Supplies first, then held from the repairs, whose unbuffering would take it out again. A held
# cell takes no connection (ODB-0369), so global_connect after the hold left its supply pins
# open, which sign-off's grid check found on top-18.
global_connect
$buffer setDoNotTouch 1
puts "Clock sinks: axil_clk_out driven by [$buffer getName] at ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y]) um"

global_connect
detailed_placement

source [file join [file dirname [info script]] .. common post_cts.tcl]
