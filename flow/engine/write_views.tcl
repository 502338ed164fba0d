# Engine hand-off views

source [file join [file dirname [info script]] .. common pin_antenna.tcl]
source [file join [file dirname [info script]] .. common check_arcs.tcl]

# Check that a LEF has its supplies on TopMetal1 and covers the whole outline up to there
proc check_lef {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $text -> width height]} {
    utl::error FLW 41 "$path has no SIZE"
  }
  foreach supply {VDD VSS} {
    set start [string first "PIN $supply\n" $text]
    set end [string first "END $supply\n" $text $start]
    if {$start < 0 || $end < 0 || [string first "LAYER TopMetal1 ;" [string range $text $start $end]] < 0} {
      utl::error FLW 42 "$path has no $supply pin on TopMetal1"
    }
  }
  set obstructions [string range $text [string first "\n  OBS\n" $text] end]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
    set pattern "LAYER $layer ;\\s+RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;"
    if {![regexp $pattern $obstructions -> x0 y0 x1 y1]
        || $x0 > 0 || $y0 > 0 || $x1 < $width || $y1 < $height} {
      utl::error FLW 43 "$path does not obstruct $layer over the whole $width x $height outline"
    }
  }
  puts "views: $path has VDD and VSS on TopMetal1 and covers Metal1 to TopMetal1"
  check_pin_antenna $path 45
}

set view $::env(ENGINE_VIEW)
set output $::env(ENGINE_VIEW_FILE)

# Check a LEF alone
if {$view eq "check"} {
  check_lef $output
  exit
}

set source $::env(ENGINE_ABSTRACT_SOURCE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Abstract LEF
if {$view eq "lef"} {
  read_db $source
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]

  # Cover the whole outline, because the bloated cover ends where the grid's shapes end,
  # 7 um inside the north and south edges, and the top would route through that margin.
  set die [$block getDieArea]
  set top_level [[$tech findLayer TopMetal1] getRoutingLevel]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $top_level} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }

  write_abstract_lef -bloat_occupied_layers $output
  puts "views: wrote $output from $source"
  add_pin_antenna $source $output
  check_lef $output
  exit
}

# Liberty of one corner
# The memories' fast corner is characterised at -55 C, the cells' at -40 C.
set corners {
  slow {slow_1p08V_125C slow_1p08V_125C}
  typ  {typ_1p20V_25C typ_1p20V_25C}
  fast {fast_1p32V_m40C fast_1p32V_m55C}
}
if {![dict exists $corners $view]} {
  utl::error FLW 44 "no corner $view, only [dict keys $corners]"
}
lassign [dict get $corners $view] cell_corner memory_corner
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  read_liberty $srams/${sram}_$memory_corner.lib
}
read_db $source

# Read the functional constraints without the input drivers
# write_timing_model adds the driving cell's delay into every arc, and the top drives the
# engine's ports with its own cells, so set_driving_cell does nothing in this session.
set skipped_drivers 0
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  incr ::skipped_drivers
}
read_sdc constraints/engine_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
puts "views: constraints/engine_func.sdc read, $skipped_drivers set_driving_cell left out"

# Parasitics extracted from the routing, or estimated from placement
# The kit has one set of extraction rules. Sign-off scales their capacitance by 1.12 at the
# slow corner and 0.88 at the fast one, and so does each view. extract_parasitics alone leaves
# the timing unannotated, so the result goes through a SPEF that the session reads back; views
# written without that step carried no wire load at all, and the top balanced its tree to an
# engine clock latency far below the routed one.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
source $platform/setRC.tcl
if {$routed} {
  source [file join [file dirname [info script]] .. common spef_scale.tcl]
  set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  set spef [file rootname $output]_extracted.spef
  write_spef $spef
  set scale [dict get {slow 1.12 typ 1.0 fast 0.88} $view]
  ::scale_spef $spef [file rootname $output].spef $scale
  file delete $spef
  read_spef [file rootname $output].spef
  report_parasitic_annotation
  puts "views: parasitics extracted from the routing with $rules, capacitance times $scale"
} else {
  estimate_parasitics -placement
  puts "views: $source is not routed, parasitics estimated from placement"
}

# Propagate the clock once the tree is built
set tree [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
if {$tree} {
  set_propagated_clock [all_clocks]
  puts "views: clock propagated through the tree"
} else {
  puts "views: no clock tree, clock ideal"
}

write_timing_model -library_name engine_$view -cell_name engine $output

# Drop the clock-tree arcs while the clock is ideal
# write_timing_model fills them with the unbuffered clock net's propagated delay (17 ns at
# the slow corner), and the top subtracts that from every ideal-clock arc of the engine, so
# its paths came out 17 ns early. Without them the top times the engine's pins against its
# clk pin, as the engine's own placed timing does.
if {!$tree} {
  set file [open $output]
  set lines [split [read $file] "\n"]
  close $file
  set kept {}
  set dropped 0
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {$line eq "      timing() \{" && [string match "*_clock_tree_path;" [lindex $lines [expr {$index + 2}]]]} {
      set end [lsearch -exact -start $index $lines "      \}"]
      if {$end < 0} {
        break
      }
      set index $end
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {!$dropped || [lsearch -glob $kept "*clock_tree_path*"] >= 0} {
    utl::error FLW 46 "$output: clock-tree arcs not found where expected"
  }
  set file [open $output w]
  puts -nonewline $file [join $kept "\n"]
  close $file
  puts "views: $dropped clock-tree arcs dropped, since the clock is ideal"
}
if {[info exists ::env(VIEW_ALTER_CHECK)] && $::env(VIEW_ALTER_CHECK) eq "1"} {
  ::alter_first_check_value $output
}
::derate_check_arcs $output clk
puts "views: wrote $output ($view corner) from $source"
