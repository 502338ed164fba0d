# Free row sites

# Free spans of each row, in database units, between placed instances and hard placement
# blockages.
proc ::free_site_gaps {} {
  set block [ord::get_db_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }

  # Collect the occupied spans of each row height
  set taken [dict create]
  set spans {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
      continue
    }
    set box [$inst getBBox]
    lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    lappend spans [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set row_height [expr {[lindex $rows 0 1] - [lindex $rows 0 0]}]
  set row_base [tcl::mathfunc::min {*}[lmap row $rows {lindex $row 0}]]
  foreach span $spans {
    lassign $span x0 y0 x1 y1
    set first [expr {($y0 - $row_base) / $row_height}]
    set last [expr {($y1 - 1 - $row_base) / $row_height}]
    for {set index $first} {$index <= $last} {incr index} {
      dict lappend taken [expr {$row_base + $index * $row_height}] [list $x0 $x1]
    }
  }

  # Subtract them from each row
  set gaps [dict create]
  foreach row $rows {
    lassign $row y0 y1 x0 x1
    set cursor $x0
    set free {}
    set occupied [expr {[dict exists $taken $y0] ? [lsort -integer -index 0 [dict get $taken $y0]] : {}}]
    foreach span $occupied {
      lassign $span s0 s1
      if {$s0 >= $x1} {
        break
      }
      if {$s1 <= $cursor} {
        continue
      }
      if {$s0 > $cursor} {
        lappend free [list $cursor $s0]
      }
      set cursor [expr {max($cursor, $s1)}]
    }
    if {$cursor < $x1} {
      lappend free [list $cursor $x1]
    }
    dict lappend gaps $y0 {*}$free
  }
  return $gaps
}

# Place a new instance of master in the free space nearest to x, y (database units). The gaps
# are a dictionary from row bottom to {x_min x_max} spans, and the caller's copy, named by
# gaps_name, loses the space taken. The instance lands on the site grid in its row's
# orientation.
proc ::place_in_gap {gaps_name name master x y status} {
  upvar 1 $gaps_name gaps
  set block [ord::get_db_block]
  set width [$master getWidth]
  set first_row [lindex [$block getRows] 0]
  set site_width [[$first_row getSite] getWidth]
  set site_x0 [lindex [$first_row getOrigin] 0]
  set best_cost -1
  foreach row_y [lsort -integer -command [list ::by_distance $y] [dict keys $gaps]] {
    set row_cost [expr {abs($row_y - $y)}]
    if {$best_cost >= 0 && $row_cost >= $best_cost} {
      break
    }
    set index 0
    foreach gap [dict get $gaps $row_y] {
      lassign $gap gap_x0 gap_x1
      if {$gap_x1 - $gap_x0 >= $width} {
        set start [expr {max($gap_x0, min($x - $width / 2, $gap_x1 - $width))}]
        set start [::snap_up $start $site_x0 $site_width]
        if {$start + $width > $gap_x1} {
          incr index
          continue
        }
        set cost [expr {abs($start + $width / 2 - $x) + $row_cost}]
        if {$best_cost < 0 || $cost < $best_cost} {
          set best_cost $cost
          set best [list $row_y $index $start]
        }
      }
      incr index
    }
  }
  if {$best_cost < 0} {
    return -code error "no free gap for $name ([$master getName])"
  }
  lassign $best row_y index start
  ::take_gap gaps $row_y $index $start $width
  return [::make_instance $name $master $start $row_y $status]
}

proc ::snap_up {x origin pitch} {
  return [expr {$origin + (($x - $origin + $pitch - 1) / $pitch) * $pitch}]
}

proc ::by_distance {y a b} {
  return [expr {abs($a - $y) - abs($b - $y)}]
}

# Take width from gap index of row row_y, starting at start
proc ::take_gap {gaps_name row_y index start width} {
  upvar 1 $gaps_name gaps
  set row_gaps [dict get $gaps $row_y]
  lassign [lindex $row_gaps $index] gap_x0 gap_x1
  set rest {}
  if {$start > $gap_x0} {
    lappend rest [list $gap_x0 $start]
  }
  if {$start + $width < $gap_x1} {
    lappend rest [list [expr {$start + $width}] $gap_x1]
  }
  dict set gaps $row_y [lreplace $row_gaps $index $index {*}$rest]
}

proc ::make_instance {name master x y status} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient [[::row_at $y] getOrient]
  $inst setLocation $x $y
  $inst setPlacementStatus $status
  return $inst
}

proc ::row_at {y} {
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == $y} {
      return $row
    }
  }
  return -code error "no row at $y"
}

# Standard cells that serve the function: no fill, decap, antenna diode, spare or macro
proc ::is_function_cell {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isCore]} {
    return 0
  }
  set name [$master getName]
  if {[string match sg13g2_fill_* $name] || [string match sg13g2_decap_* $name]
      || $name eq "sg13g2_antennanp"} {
    return 0
  }
  return [expr {![string match spare_* [$inst getName]]}]
}

# Flip-flops and latches of the kit
proc ::is_flop {inst} {
  return [regexp {^sg13g2_(s?dfr|sdfbb|dl[hl])} [[$inst getMaster] getName]]
}
