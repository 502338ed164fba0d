# Antenna diodes at the pins of hardened blocks

source [file join [file dirname [info script]] free_sites.tcl]

# The level's antenna check and repair see neither the wire inside a macro nor where a macro's
# driver joins its pin. A gate on the far side of a macro pin can then end over the ratio on
# the merged GDS: an SRAM input whose own wire takes up to 41% of the limit, a top-level flop
# fed by an engine output whose driver joins only on a higher metal. Each input pin of a macro,
# and each gate that a macro output drives, gets a diode of its own within reach of the pin.
# Run again after any repair, this adds only what a pin lacks, so a pin that a buffer has moved
# to a new net gets a new diode. The nearest free sites to a memory's pins lie up to about 50 um
# away, past its halo, so a diode counts for a pin within 100 um.
set ::pin_diode_reach 100.0

proc ::pin_diode_targets {} {
  set targets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend targets $iterm
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set master [[$load getInst] getMaster]
          if {[$load isInputSignal] && ![$master isBlock] && [$master getType] ne "CORE_ANTENNACELL"} {
            lappend targets $load
          }
        }
      }
    }
  }
  return $targets
}

proc ::pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Decap goes into the free sites of each 100 um tile after this, so each tile keeps gaps for
# decap cells of 6.5% of its function cell area beyond the decap that it holds, and a tile
# whose room would fall below that takes no more diodes. Near a memory's pins the diodes
# would otherwise take every gap.
set ::pin_diode_decap_share 0.065

proc ::pin_diode_tile {x y} {
  set core [[ord::get_db_block] getCoreArea]
  set tile [ord::microns_to_dbu 100]
  return [list [expr {($x - [$core xMin]) / $tile}] [expr {($y - [$core yMin]) / $tile}]]
}

# Rows whose middle lies in a tile's band
proc ::pin_diode_rows {gaps_name key} {
  upvar 1 $gaps_name gaps
  set core [[ord::get_db_block] getCoreArea]
  set tile [ord::microns_to_dbu 100]
  set height [[[ord::get_db] findMaster sg13g2_antennanp] getHeight]
  set rows {}
  foreach row_y [dict keys $gaps] {
    if {($row_y + $height / 2 - [$core yMin]) / $tile == [lindex $key 1]} {
      lappend rows $row_y
    }
  }
  return $rows
}

# Decap area that the gaps of one tile can take in sg13g2_decap_4 cells, the smallest
proc ::pin_diode_room {gaps_name key} {
  upvar 1 $gaps_name gaps
  set decap [[ord::get_db] findMaster sg13g2_decap_4]
  set width [$decap getWidth]
  set height [$decap getHeight]
  set room 0
  foreach row_y [::pin_diode_rows gaps $key] {
    foreach gap [dict get $gaps $row_y] {
      lassign $gap x0 x1
      if {[lindex [::pin_diode_tile [expr {($x0 + $x1) / 2}] $row_y] 0] == [lindex $key 0]} {
        incr room [expr {(($x1 - $x0) / $width) * $width * $height}]
      }
    }
  }
  return $room
}

# Each tile's decap still to come, and the tiles already without room to spare
proc ::pin_diode_tiles {gaps_name} {
  upvar 1 $gaps_name gaps
  set ::pin_diode_need [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set box [$inst getBBox]
    set key [::pin_diode_tile [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    if {[::is_function_cell $inst]} {
      dict set ::pin_diode_need $key [expr {[::dict_get_or $::pin_diode_need $key 0] + $::pin_diode_decap_share * $area}]
    } elseif {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
      dict set ::pin_diode_need $key [expr {[::dict_get_or $::pin_diode_need $key 0] - $area}]
    }
  }
  set ::pin_diode_closed {}
  dict for {key need} $::pin_diode_need {
    if {$need > 0 && [::pin_diode_room gaps $key] < $need + [::pin_diode_margin]} {
      ::pin_diode_close gaps $key
    }
  }
}

# A diode in a gap can take up to two decap cells' room from it
proc ::pin_diode_margin {} {
  set decap [[ord::get_db] findMaster sg13g2_decap_4]
  return [expr {2.0 * [$decap getWidth] * [$decap getHeight]}]
}

proc ::pin_diode_tile_taken {gaps_name diode} {
  upvar 1 $gaps_name gaps
  set box [$diode getBBox]
  set key [::pin_diode_tile [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set need [::dict_get_or $::pin_diode_need $key 0]
  if {$need > 0 && [::pin_diode_room gaps $key] < $need + [::pin_diode_margin]} {
    ::pin_diode_close gaps $key
  }
}

# Take a tile's gaps out of the diodes' choice
proc ::pin_diode_close {gaps_name key} {
  upvar 1 $gaps_name gaps
  foreach row_y [::pin_diode_rows gaps $key] {
    set kept {}
    foreach gap [dict get $gaps $row_y] {
      lassign $gap x0 x1
      if {[lindex [::pin_diode_tile [expr {($x0 + $x1) / 2}] $row_y] 0] != [lindex $key 0]} {
        lappend kept $gap
      }
    }
    dict set gaps $row_y $kept
  }
  lappend ::pin_diode_closed $key
}

proc ::dict_get_or {dictionary key default} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

proc ::add_pin_diodes {} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set reach [ord::microns_to_dbu $::pin_diode_reach]

  # Diodes already on each target's net, nearest first, one per pin
  set claimed [dict create]
  set missing {}
  set targets [::pin_diode_targets]
  foreach iterm $targets {
    set net [$iterm getNet]
    lassign [::pin_center $iterm] x y
    set best ""
    foreach candidate [$net getITerms] {
      set diode [$candidate getInst]
      if {[[$diode getMaster] getType] ne "CORE_ANTENNACELL" || [dict exists $claimed [$diode getName]]} {
        continue
      }
      lassign [::pin_center $candidate] diode_x diode_y
      set distance [expr {abs($diode_x - $x) + abs($diode_y - $y)}]
      if {$distance <= $reach && ($best eq "" || $distance < $best_distance)} {
        set best $diode
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      lappend missing $iterm
    } else {
      dict set claimed [$best getName] 1
    }
  }

  # New diodes in the free sites nearest each pin, outside tiles that must keep their room
  set gaps [::free_site_gaps]
  ::pin_diode_tiles gaps
  set index 0
  while {[$block findInst pin_diode_$index] ne "NULL"} {
    incr index
  }
  set farthest 0
  foreach iterm $missing {
    set net [$iterm getNet]
    lassign [::pin_center $iterm] x y
    set diode [::place_in_gap gaps pin_diode_$index $master $x $y PLACED]
    ::pin_diode_tile_taken gaps $diode
    incr index
    # A net held from repair takes no new connection (ODB-0369) until it is released
    set held [$net isDoNotTouch]
    $net setDoNotTouch 0
    [$diode findITerm A] connect $net
    $net setDoNotTouch $held
    lassign [::pin_center [$diode findITerm A]] diode_x diode_y
    set farthest [expr {max($farthest, abs($diode_x - $x) + abs($diode_y - $y))}]
  }
  global_connect
  puts "Pin diodes: [llength $targets] macro pins and gates behind macro outputs,\
    [llength $missing] new diodes, farthest [format %.1f [ord::dbu_to_microns $farthest]] um from its pin,\
    [llength $::pin_diode_closed] tiles kept for decap"
  if {$farthest > $reach} {
    utl::warn FLW 83 "a pin diode lies more than $::pin_diode_reach um from its pin"
  }
  return [llength $missing]
}
