# Top placement regions

# The keep-outs around the macros need no blockages, because the rows stop short of the
# macros. Blockages would also break the regions: the global placer counts them against
# each region's free area and diverges.
source [file join [file dirname [info script]] .. common scan_common.tcl]
source $::env(FLOORPLAN_DIR)/places.tcl

set block [ord::get_db_block]

# Hold the dispatcher and the collector in their corners and the stages beside their engines
foreach entry $regions {
  lassign $entry name paths boxes
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  foreach box $boxes {
    odb::dbBox_create $region {*}[lmap value $box {ord::microns_to_dbu $value}]
  }
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    set inst_name [scan::plain_name [$inst getName]]
    foreach path $paths {
      if {[string match "$path/*" $inst_name] && ![[$inst getMaster] isBlock]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {!$members} {
    utl::error FLW 14 "no cells of [join $paths {, }] for region $name"
  }
  puts "Region $name: $members cells of [join $paths {, }]"
}
