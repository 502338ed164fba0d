# Top hand-off views

source [file join [file dirname [info script]] .. common pin_antenna.tcl]

# Check that a LEF has every signal pin, its supplies on TopMetal2, and covers the outline
proc check_lef {path pins} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp {SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;} $text -> width height]} {
    utl::error FLW 51 "$path has no SIZE"
  }
  foreach supply {VDD VSS} {
    set start [string first "PIN $supply\n" $text]
    set end [string first "END $supply\n" $text $start]
    if {$start < 0 || $end < 0 || [string first "LAYER TopMetal2 ;" [string range $text $start $end]] < 0} {
      utl::error FLW 52 "$path has no $supply pin on TopMetal2"
    }
  }
  set missing [lmap pin $pins { if {[string first "PIN $pin\n" $text] >= 0} continue; set pin }]
  if {[llength $missing]} {
    utl::error FLW 53 "$path lacks [llength $missing] of the [llength $pins] signal pins, such as [lindex $missing 0]"
  }
  set obstructions [string range $text [string first "\n  OBS\n" $text] end]
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
    set pattern "LAYER $layer ;\\s+RECT\\s+(\\S+) (\\S+) (\\S+) (\\S+) ;"
    if {![regexp $pattern $obstructions -> x0 y0 x1 y1]
        || $x0 > 0 || $y0 > 0 || $x1 < $width || $y1 < $height} {
      utl::error FLW 54 "$path does not obstruct $layer over the whole $width x $height outline"
    }
  }
  puts "views: $path has [llength $pins] signal pins, VDD and VSS on TopMetal2, and covers Metal1 to TopMetal2"
  check_pin_antenna $path 55
}

set view $::env(TOP_VIEW)
set output $::env(TOP_VIEW_FILE)
set source $::env(TOP_ABSTRACT_SOURCE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Abstract LEF, or the check of one
if {$view in {lef check}} {
  read_db $source
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set pins {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      lappend pins [$bterm getName]
    }
  }
  if {$view eq "check"} {
    check_lef $output $pins
    exit
  }

  # Cover the whole outline on every routing layer, since the outline is the integrator's
  # keep-out and the bloated cover ends where each layer's own shapes end
  set die [$block getDieArea]
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
  }

  write_abstract_lef -bloat_occupied_layers $output
  puts "views: wrote $output from $source"
  add_pin_antenna $source $output
  check_lef $output $pins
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
  utl::error FLW 55 "no corner $view, only [dict keys $corners]"
}
lassign [dict get $corners $view] cell_corner memory_corner
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_$cell_corner.lib
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $srams/${sram}_$memory_corner.lib
}
read_liberty $::env(TOP_ENGINE_VIEWS)/engine_$view.lib
read_db $source

# Read the functional constraints without the input drivers
# write_timing_model adds the driving cell's delay into every arc, the clock port's too, and
# the chip drives the top's ports with its own cells, so set_driving_cell does nothing here.
set skipped_drivers 0
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  incr ::skipped_drivers
}
read_sdc constraints/marlstone_func.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
puts "views: constraints/marlstone_func.sdc read, $skipped_drivers set_driving_cell left out"

# Extract the routed top, scaled as sign-off scales it
# The kit has one set of extraction rules, whose capacitance sign-off scales by 1.12 at the slow
# corner and 0.88 at the fast one. extract_parasitics alone leaves the timing unannotated, so
# the result goes through a SPEF that the session reads back, as the engine's views do.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed || ![llength [get_cells -quiet clkbuf_*]]} {
  utl::error FLW 56 "$source has no routing or no clock tree, and the top's views need both"
}
source $platform/setRC.tcl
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

# Write the model with the clocks propagated through the tree
set_propagated_clock [all_clocks]
write_timing_model -library_name marlstone_$view -cell_name marlstone $output
puts "views: wrote $output ($view corner) from $source"
