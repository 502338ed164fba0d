# Decap in every 100 um tile

source [file join [file dirname [info script]] free_sites.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {100 * $dbu}]
set core [$block getCoreArea]

# A caller may name the new cells and let them overlap in full tiles
if {![info exists ::decap_prefix]} {
  set ::decap_prefix decap
}
if {![info exists ::decap_overlap]} {
  set ::decap_overlap 0
}

# Cell area and decap already placed in each tile, by cell center
set cell_area [dict create]
set decap_area [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $tile}]
  set line [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $tile}]
  if {[::is_function_cell $inst]} {
    dict incr cell_area "$column $line" [expr {[$box getDX] * [$box getDY]}]
  } elseif {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    dict incr decap_area "$column $line" [expr {[$box getDX] * [$box getDY]}]
  }
}

# Fill each tile's free spans row by row, in turn, until its share is met
# The target is 5.5% so that the tiles keep 5% by the per-tile measure, which counts whole
# cells by their centers.
set large [$db findMaster sg13g2_decap_8]
set small [$db findMaster sg13g2_decap_4]
set large_width [$large getWidth]
set small_width [$small getWidth]
set height [$large getHeight]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set site_x0 [lindex [$first_row getOrigin] 0]
set gaps [::free_site_gaps]
set count 0
set short {}
foreach key [lsort -dictionary [dict keys $cell_area]] {
  lassign $key column line
  set need [expr {0.055 * [dict get $cell_area $key]}]
  if {[dict exists $decap_area $key]} {
    set need [expr {$need - [dict get $decap_area $key]}]
  }
  set x0 [expr {[$core xMin] + $column * $tile}]
  set x1 [expr {$x0 + $tile}]
  set y0 [expr {[$core yMin] + $line * $tile}]
  set y1 [expr {$y0 + $tile}]
  set rows {}
  foreach row_y [lsort -integer [dict keys $gaps]] {
    if {$row_y + $height / 2 >= $y0 && $row_y + $height / 2 < $y1} {
      lappend rows $row_y
    }
  }
  set progress 1
  while {$need > 0 && $progress} {
    set progress 0
    foreach row_y $rows {
      if {$need <= 0} {
        break
      }
      set index 0
      foreach gap [dict get $gaps $row_y] {
        lassign $gap gap_x0 gap_x1
        set start [::snap_up [expr {max($gap_x0, $x0)}] $site_x0 $site_width]
        set end [expr {min($gap_x1, $x1)}]
        set master [expr {$end - $start >= $large_width ? $large : ($end - $start >= $small_width ? $small : "")}]
        if {$master ne ""} {
          ::take_gap gaps $row_y $index $start [$master getWidth]
          ::make_instance ${::decap_prefix}_$count $master $start $row_y PLACED
          incr count
          set need [expr {$need - [$master getWidth] * $height}]
          set progress 1
          break
        }
        incr index
      }
    }
  }
  if {$need > 0 && $::decap_overlap} {
    # Stack the rest over the tile's cells, one per row from the middle, for the detailed
    # placer to move the cells aside
    set index 0
    while {$need > 0 && [llength $rows]} {
      set row_y [lindex $rows [expr {$index % [llength $rows]}]]
      set x [expr {($x0 + $x1) / 2 + ($index / [llength $rows]) * $large_width}]
      ::make_instance ${::decap_prefix}_$count $large [::snap_up $x $site_x0 $site_width] $row_y PLACED
      incr count
      incr index
      set need [expr {$need - $large_width * $height}]
    }
  }
  if {$need > 0} {
    lappend short "$column,$line"
  }
}
global_connect
puts "Decap: placed $count cells in [dict size $cell_area] tiles"
if {[llength $short]} {
  utl::warn FLW 60 "Decap: tiles without room for their share (column,row): $short"
}
