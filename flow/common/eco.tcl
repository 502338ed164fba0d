# Timing ECO on a routed database

# Sign-off times the slow corner with 1.12 times the extracted capacitance and the fast one
# with 0.88 times, so a handful of paths that the flow's own repair left at zero miss there.
# This stage repairs them on the routed database with extracted parasitics, and routes again
# the nets whose pins changed or moved. The caller names the level's Liberty files for each
# corner (ECO_SLOW_LIBS, ECO_FAST_LIBS: the kit's cells, the memories and any partition's
# views), its constraints, margins, fill cells and routing layers.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Corners as sign-off reads them, each library's slow and fast views in turn
define_corners slow fast
if {[llength $::env(ECO_SLOW_LIBS)] != [llength $::env(ECO_FAST_LIBS)]} {
  utl::error FLW 21 "ECO_SLOW_LIBS and ECO_FAST_LIBS must name the same libraries"
}
foreach slow $::env(ECO_SLOW_LIBS) fast $::env(ECO_FAST_LIBS) {
  read_liberty -corner slow $slow
  read_liberty -corner fast $fast
}
read_db $::env(ECO_INPUT)
set_dont_use $::env(ECO_DONT_USE)

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# Clocks whose hold this two-corner session cannot read: a divided clock gets the slow corner's
# latency up to its divider at the fast corner too, and false misses appear that sign-off, one
# corner at a time, does not see. Their hold is left to sign-off; setup is still repaired.
if {[info exists ::env(ECO_HOLD_UNREAD_CLOCKS)] && $::env(ECO_HOLD_UNREAD_CLOCKS) ne ""} {
  set unread [get_clocks $::env(ECO_HOLD_UNREAD_CLOCKS)]
  set_false_path -hold -from $unread
  set_false_path -hold -to $unread
}
# Wire RC of the level, the platform's unless it names its own
if {[info exists ::env(ECO_LAYER_RC)] && $::env(ECO_LAYER_RC) ne ""} {
  source $::env(ECO_LAYER_RC)
} else {
  source $platform/setRC.tcl
}
set rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules

define_process_corner -ext_model_index 0 X
# Scaling of the extracted capacitance to each corner
source $::env(ECO_ROOT)/flow/common/spef_scale.tcl

# Extract with the kit's rules and scale the capacitance as sign-off does at each corner.
# Extraction rewrites the router's patches in the database, which detailed routing can no
# longer read (DRT-1010), so it runs in a session of its own, before and after the repair.
proc ::eco_extract {rules name} {
  extract_parasitics -ext_model_file $rules
  set spef $::env(ECO_REPORTS)/$name.spef
  write_spef $spef
  ::scale_spef $spef $::env(ECO_REPORTS)/${name}_slow.spef 1.12
  ::scale_spef $spef $::env(ECO_REPORTS)/${name}_fast.spef 0.88
}

proc ::eco_report {name} {
  read_spef -corner slow $::env(ECO_REPORTS)/${name}_slow.spef
  read_spef -corner fast $::env(ECO_REPORTS)/${name}_fast.spef
  report_parasitic_annotation
  puts "ECO: $name setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
    hold [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns, [::eco_violators] slew and capacitance violations"
}

# Pins over their slew or capacitance limit at either corner
proc ::eco_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set report [sta::redirect_string_end]
  return [regexp -all {\(VIOLATED\)} $report]
}

# Antenna repair, then fill cells in the rows again and the supplies reconnected. A level whose
# routing allows the last few overflows runs this in a session of its own (ECO_ANTENNA_SESSION
# = 1, phase "antenna"): in the session that routed them, the router's incremental pass inside
# repair_antennas marked the guides congested and the detailed router then refused them
# (DRT-0352, seen on a trial ECO of top-10). The detailed route after a repair can leave a
# net over the ratio again, so repair and route alternate until the checker passes, three
# times at most: on top-22 one pass left sample_data[21] at 240 against 200, and a second
# pass on that database cleared it.
# In full rows, the legalizer inside repair_antennas can put its diodes 90 um from the pin,
# where they join only on a higher layer. Each pin still over a ratio gets one more diode in
# the nearest free sites, and its net is routed again.
proc ::eco_pin_antenna_diodes {} {
  set block [ord::get_db_block]
  set report $::env(ECO_REPORTS)/eco_antennas.rpt
  check_antennas -verbose -report_file $report
  set file [open $report]
  set pins {}
  set pin ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*Pin:\s+(\S+)} $line -> name]} {
      set pin $name
    } elseif {[string match "*(VIOLATED)*" $line] && $pin ne ""} {
      lappend pins $pin
    }
  }
  close $file
  source $::env(ECO_ROOT)/flow/common/free_sites.tcl
  set gaps [::free_site_gaps]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set index 0
  while {[$block findInst eco_antenna_diode_$index] ne "NULL"} {
    incr index
  }
  global_route -start_incremental
  foreach name [lsort -unique $pins] {
    set split [string last / $name]
    set inst [$block findInst [string range $name 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} {
      utl::error FLW 84 "antenna pin $name of $report is not in the database"
    }
    set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
    set net [$iterm getNet]
    set box [$iterm getBBox]
    set diode [::place_in_gap gaps eco_antenna_diode_$index $master \
      [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] PLACED]
    incr index
    [$diode findITerm A] connect $net
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    puts "ECO: diode [$diode getName] beside $name, net [$net getName] routed again"
  }
  global_connect
  # The placer reads the new diodes only when it legalizes again, and filler placement in the
  # same session otherwise lays fill cells over them (DPL-0033)
  detailed_placement
  check_placement -verbose
  global_route -end_incremental -allow_congestion
  detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_REPORTS)/eco_drc.rpt
}

proc ::eco_antennas_and_fill {} {
  set routes 0
  while {$routes < 3 && [repair_antennas]} {
    detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_REPORTS)/eco_drc.rpt
    incr routes
    if {![check_antennas]} {
      break
    }
  }
  if {[check_antennas]} {
    ::eco_pin_antenna_diodes
  }
  puts "ECO: [check_antennas] nets over an antenna ratio after $routes antenna repairs"
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  write_db $::env(ECO_OUTPUT)
}
if {$::env(ECO_PHASE) eq "antenna"} {
  source $::env(ECO_ROOT)/flow/common/fastroute.tcl
  ::eco_antennas_and_fill
  exit
}

if {$::env(ECO_PHASE) eq "extract"} {
  ::eco_extract $rules $::env(ECO_NAME)
  ::eco_report $::env(ECO_NAME)
  exit
}
::eco_report $::env(ECO_NAME)

# Nets of the violations that the last detailed routing left, where the caller names its report
# (ECO_REROUTE_REPORT): the flow's own routing for round 1, the round before for later rounds.
# Each must exist before the repairs, which may then remove some of them.
set block [ord::get_db_block]
set ::eco_reroute_names {}
if {[info exists ::env(ECO_REROUTE_REPORT)] && $::env(ECO_REROUTE_REPORT) ne ""} {
  set report [open $::env(ECO_REROUTE_REPORT)]
  set violations 0
  while {[gets $report line] >= 0} {
    if {[string match "violation type:*" $line]} {
      incr violations
    }
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    # Split on spaces alone, since a Tcl list would drop the escapes of bus bits
    foreach source [regexp -all -inline {\S+} $sources] {
      if {![string match net:* $source]} {
        continue
      }
      # Take the name as the report writes it, or else with its brackets escaped as the database does
      set name [string range $source 4 end]
      if {[$block findNet $name] eq "NULL"} {
        set name [string map {[ \\[ ] \\]} $name]
      }
      if {[$block findNet $name] eq "NULL"} {
        utl::error FLW 22 "net $name of $::env(ECO_REROUTE_REPORT) is not in the database"
      }
      lappend ::eco_reroute_names $name
    }
  }
  close $report
  puts "ECO: $violations routing violations left by detailed routing, their nets to be routed again"
}

# Remember every instance's master and place
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

# Repair setup by sizing and buffering, and hold by buffers, past zero by ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN. The engine's margin of 0.55 ns was set when sign-off's slack on the fit's
# worst path came out 0.45 ns below this session's; most of that gap was the capacitance that
# this session then read unscaled (flow/common/spef_scale.tcl).
# Take out the fill cells alone: remove_fillers would take the decap too
set fillers {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    lappend fillers $inst
  }
}
foreach inst $fillers {
  odb::dbInst_destroy $inst
}
source $::env(ECO_ROOT)/flow/common/fastroute.tcl
global_route -start_incremental

# Where the repairs take their parasitics from (ECO_REPAIR_PARASITICS). Without a choice the
# first resizer command estimates every net afresh, and the extraction that the session read
# is lost: on top-14 the session read -0.917 ns from the extracted SPEF and +0.348 ns after
# repair_design, so repair_timing found no setup violation at all.
# - global_routing: every net from its global route. On top-14 that read -2.20 ns, which errs on
#   the safe side, but it missed single nets: top-16's sign-off found 22 slew and 7 capacitance
#   misses on nets that it read within their limits.
# - extracted: the extracted SPEF read again over the global routes' estimate, so every net
#   keeps its extracted load and only a net that a repair changes is estimated from its new
#   global route. On top-16's routed database this read what sign-off read (-0.011 ns, hold
#   +0.025 ns, 29 slew and capacitance violations).
set modes {global_routing extracted}
if {![info exists ::env(ECO_REPAIR_PARASITICS)] || $::env(ECO_REPAIR_PARASITICS) ni $modes} {
  utl::error FLW 24 "ECO_REPAIR_PARASITICS must be one of $modes"
}
estimate_parasitics -global_routing
puts "ECO: the estimate reads setup [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
  [::eco_violators] slew and capacitance violations"
if {$::env(ECO_REPAIR_PARASITICS) ne "global_routing"} {
  ::eco_report $::env(ECO_NAME)
}
puts "ECO: repairs read parasitics by $::env(ECO_REPAIR_PARASITICS)"

# Repair (repair_design or repair_timing), leaving alone each net whose global route the resizer
# cannot read (RSZ-0074). Taken from the detailed routes, or routed afresh, the global route of
# u_core/u_fit/u_rom/_0391_ in the engine reached only one of its two loads. Such a net keeps
# its routing and its cells (resizing them re-estimates the net), and the repair starts again.
# A net that stops the repair a second time had a cell changed before the first stop, and its
# broken route stays in this session (u_core/u_fit/u_rom/_2031_ in the engine, once the
# capacitance was scaled as sign-off scales it): it is written to a list of nets held from the
# start, and the session exits with code 3, on which the caller starts it again. A held net's
# cells are dont_touch, so a buffer in front of the loads of a net that feeds one of them cannot
# be placed (RSZ-3006, u_collector/u_output_queue/_0321_ on the top): that net is held as well.
# Round 2 of top-22 met more than ten such nets in the collector, so the limit is a hundred.
# A hold lasts for this session only. The database keeps dont_touch, and on top-23 a net held in
# round 3 (u_collector/queue_head[14]) kept its sg13g2_a22oi_1 driver to the end of round 5,
# with a 3.0 ns slew at its three pins against 2.51 ns.
set ::eco_held_file [file rootname $::env(ECO_OUTPUT)]_held_nets.txt
set ::eco_held_objects {}
proc ::eco_hold {name} {
  set net [get_nets $name]
  set cells [get_cells -of_objects [get_pins -of_objects $net]]
  if {![[sta::sta_to_db_net $net] isDoNotTouch]} {
    lappend ::eco_held_objects $net
  }
  foreach cell $cells {
    if {![[sta::sta_to_db_inst $cell] isDoNotTouch]} {
      lappend ::eco_held_objects $cell
    }
  }
  set_dont_touch $net
  set_dont_touch $cells
  return [llength $cells]
}
if {[file exists $::eco_held_file]} {
  set file [open $::eco_held_file]
  set names [split [string trim [read $file]] \n]
  close $file
  foreach name $names {
    puts "ECO: $name is held from the start with its [::eco_hold $name] cells, since its global route broke in an earlier session"
  }
}
set ::eco_unreadable {}
proc ::eco_repair {command args} {
  for {set attempt 1} {$attempt <= 100} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {$command {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {[regexp {RSZ-3006\] Failed to insert buffer before loads for net (\S+)} $log -> name]} {
      lappend ::eco_unreadable $name
      puts "ECO: the resizer cannot buffer $name, whose loads include a held cell, so it is left as it is with its [::eco_hold $name] cells"
      continue
    }
    if {![regexp {RSZ-0074\] .* net '([^']+)'} $log -> name]} {
      error $message
    }
    if {$name in $::eco_unreadable} {
      set file [open $::eco_held_file a]
      puts $file $name
      close $file
      puts "ECO: the global route of $name stopped $command again; the session starts again with it held"
      exit 3
    }
    lappend ::eco_unreadable $name
    puts "ECO: the resizer cannot read the global route of $name, which is left as it is with its [::eco_hold $name] cells"
  }
  utl::error FLW 23 "$command stopped on unreadable global routes a hundred times"
}
source $::env(ECO_ROOT)/flow/common/buffer_chains.tcl
# Slew and capacitance first where the level asks for it (ECO_REPAIR_DESIGN = 1), with the
# margins that sign-off's scaled capacitance calls for
if {[info exists ::env(ECO_REPAIR_DESIGN)] && $::env(ECO_REPAIR_DESIGN)} {
  ::eco_repair repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
}
::eco_repair repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp
::remove_buffer_chains

# Drive each overloaded net through a buffer at its driver, where the level asks for it
# (ECO_BUFFER_OVERLOADED = 1). The resizer could build no buffer tree from the global route of
# one collector net on the top (RSZ-0075), and its sg13g2_a22oi_1 driver, which has no larger
# size, kept 466 fF and a 5.97 ns slew (top-13).
if {[info exists ::env(ECO_BUFFER_OVERLOADED)] && $::env(ECO_BUFFER_OVERLOADED)} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -max_slew -violators
  set violations [sta::redirect_string_end]
  set drivers [dict create]
  set ::eco_reroute_held [dict create]
  foreach line [split $violations \n] {
    if {![regexp {^\s*(\S+)\s+\S+\s+\S+\s+-\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    set db_net [sta::sta_to_db_net $net]
    if {[$db_net getSigType] eq "CLOCK"} {
      continue
    }
    # Route a held net again instead, since its cells must stay and its excess load is wire
    if {[$db_net isDoNotTouch]} {
      dict set ::eco_reroute_held [get_full_name $net] $db_net
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      dict set drivers [get_full_name $net] [get_full_name $driver]
    }
  }
  set count 0
  dict for {net driver} $drivers {
    set loads [get_pins -of_objects [get_nets $net] -filter "direction == input"]
    # At the driver's pin, which on a memory lies far from the instance's origin
    set box [[sta::sta_to_db_pin [get_pins $driver]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    insert_buffer -buffer_cell sg13g2_buf_8 -net [get_nets $net] -load_pins $loads \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
      -buffer_name eco_drive_$count -net_name eco_drive_net_$count
    incr count
  }
  puts "ECO: [dict size $drivers] overloaded nets driven through a new buffer,\
    [dict size $::eco_reroute_held] held ones routed again"
}
::eco_repair repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)
detailed_placement
check_placement -verbose

# A macro pin that a new buffer has taken to a new net gets its own diode there
source $::env(ECO_ROOT)/flow/common/pin_diodes.tcl
::add_pin_diodes
check_placement -verbose

# Route again every net on a changed or moved instance
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
if {[info exists ::eco_reroute_held]} {
  set touched [dict merge $touched $::eco_reroute_held]
}
# Route again the nets of the violations that the last detailed routing left, which still exist
foreach name $::eco_reroute_names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched $name $net
  }
}
puts "ECO: [dict size $touched] nets to route again"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# The last few overflows, if any, go to the detailed router as in the flow's first routing
global_route -end_incremental -allow_congestion

# Route the changed nets again around every routed net, where the level asks for it
# (ECO_GLOBAL_ROUTE_AROUND_WIRES = 1). The incremental route above keeps its overflow, and on
# the top it laid guides through engine 0's obstruction, which detailed routing then shorted
# against the engine (top-23, top-24). A global route of the nets that have no wire takes its
# own overflow rounds, with every routed net as a blockage.
if {[info exists ::env(ECO_GLOBAL_ROUTE_AROUND_WIRES)] && $::env(ECO_GLOBAL_ROUTE_AROUND_WIRES)} {
  global_route -congestion_iterations 100 -allow_congestion -verbose
}

# Count the nets whose guides run more than a gcell into a macro that blocks every routing layer
set gcell [ord::microns_to_dbu 7.2]
set closed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set layers {}
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer ne "NULL" && [$obstruction getDX] == [$master getWidth] && [$obstruction getDY] == [$master getHeight]} {
      lappend layers [$layer getName]
    }
  }
  if {$::env(MAX_ROUTING_LAYER) in $layers} {
    set box [$inst getBBox]
    lappend closed [list [expr {[$box xMin] + $gcell}] [expr {[$box yMin] + $gcell}] \
      [expr {[$box xMax] - $gcell}] [expr {[$box yMax] - $gcell}]]
  }
}
set intruders {}
foreach net [$block getNets] {
  foreach guide [$net getGuides] {
    set rect [$guide getBox]
    foreach box $closed {
      lassign $box left bottom right top
      if {[$rect xMin] < $right && [$rect xMax] > $left && [$rect yMin] < $top && [$rect yMax] > $bottom} {
        lappend intruders [$net getName]
      }
    }
  }
}
set intruders [lsort -unique $intruders]
puts "ECO: [llength $intruders] nets with global-route guides inside [llength $closed] closed macros\
  [join $intruders {, }]"
global_connect
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $::env(ECO_REPORTS)/eco_drc.rpt

# Release this session's holds
foreach object $::eco_held_objects {
  unset_dont_touch $object
}
puts "ECO: [llength $::eco_held_objects] nets and cells held in this session released"
if {[info exists ::env(ECO_ANTENNA_SESSION)] && $::env(ECO_ANTENNA_SESSION)} {
  # Antennas and fill follow in the phase "antenna"
  write_db $::env(ECO_OUTPUT)
  exit
}
::eco_antennas_and_fill
