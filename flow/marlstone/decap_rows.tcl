# Decap reserved in the rows

# The stage lane beside engine 0's LLR pins filled up during placement and repair, and the
# decap that the placement and routing stages add afterwards found no free site there (0% in
# two tiles, top-12). One sg13g2_decap_8 in each 50 um of every row, held before placement,
# gives each tile 7.7% of its row length as decap whatever fills it later. Decap also holds
# more Activ than the fill cells that would stand there otherwise (43.8% of its outline against
# 32.6% for sg13g2_fill_8), which the top's global Activ density needs.
source [file join [file dirname [info script]] .. common free_sites.tcl]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tile [expr {100 * $dbu}]
set core [$block getCoreArea]
set master [[ord::get_db] findMaster sg13g2_decap_8]
set width [$master getWidth]
set first_row [lindex [$block getRows] 0]
set site_width [[$first_row getSite] getWidth]
set site_x0 [lindex [$first_row getOrigin] 0]

# Place one cell in each 50 um of every row's part of a tile, spread evenly, and at least one
# in a part that holds one. Fixed quarter positions missed the short parts beside engine 0's
# east stage, whose tiles kept 2.72% and 3.12% (top-13).
set gaps [::free_site_gaps]
set spacing [expr {50 * $dbu}]
set count 0
foreach row_y [lsort -integer [dict keys $gaps]] {
  set placed {}
  foreach gap [dict get $gaps $row_y] {
    lassign $gap gap_x0 gap_x1
    set first_tile [expr {($gap_x0 - [$core xMin]) / $tile}]
    set last_tile [expr {($gap_x1 - 1 - [$core xMin]) / $tile}]
    for {set column $first_tile} {$column <= $last_tile} {incr column} {
      set part_x0 [expr {max($gap_x0, [$core xMin] + $column * $tile)}]
      set part_x1 [expr {min($gap_x1, [$core xMin] + ($column + 1) * $tile)}]
      set length [expr {$part_x1 - $part_x0}]
      set cells [expr {max(1, int(round(double($length) / $spacing)))}]
      for {set slot 0} {$slot < $cells} {incr slot} {
        set x [expr {$part_x0 + ((2 * $slot + 1) * $length) / (2 * $cells) - $width / 2}]
        set x [::snap_up $x $site_x0 $site_width]
        if {$x >= $part_x0 && $x + $width <= $part_x1} {
          lappend placed $x
        }
      }
    }
  }
  foreach x $placed {
    ::make_instance decap_row_$count $master $x $row_y FIRM
    incr count
  }
}
global_connect
puts "Decap: reserved $count sg13g2_decap_8 cells in the rows"
