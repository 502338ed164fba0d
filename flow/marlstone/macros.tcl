# Top macro placement

source $::env(FLOORPLAN_DIR)/places.tcl

set block [ord::get_db_block]

proc fix_macro {inst x y} {
  $inst setOrient R0
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  puts "Placed [$inst getName] ([[$inst getMaster] getName]) at $x $y"
}

# Place the engines by name
foreach place $engine_places {
  lassign $place name x y
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $engine_master} {
    utl::error FLW 11 "no $engine_master instance $name"
  }
  fix_macro $inst $x $y
}

# Place the memories by master, one of each
foreach place $memory_places {
  lassign $place master x y
  set found [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq $master ? $inst : [continue]}}]
  if {[llength $found] != 1} {
    utl::error FLW 12 "expected one $master, found [llength $found]"
  }
  fix_macro [lindex $found 0] $x $y
}

# Check that no block is left to the macro placer
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
    utl::error FLW 13 "[$inst getName] has no place in the floorplan"
  }
}
