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

  # New diodes in the free sites nearest each pin
  set gaps [::free_site_gaps]
  set index 0
  while {[$block findInst pin_diode_$index] ne "NULL"} {
    incr index
  }
  set farthest 0
  foreach iterm $missing {
    set net [$iterm getNet]
    lassign [::pin_center $iterm] x y
    set diode [::place_in_gap gaps pin_diode_$index $master $x $y PLACED]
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
    [llength $missing] new diodes, farthest [format %.1f [ord::dbu_to_microns $farthest]] um from its pin"
  if {$farthest > $reach} {
    utl::warn FLW 83 "a pin diode lies more than $::pin_diode_reach um from its pin"
  }
  return [llength $missing]
}
