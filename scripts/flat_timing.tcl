# Flat timing across the hierarchy

# Run by scripts/flat_timing.py for one mode and corner, on SPEF copies whose slashes it escapes
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set root $::env(FLAT_ROOT)
set constraints $::env(FLAT_CONSTRAINTS)
set development [expr {[info exists ::env(FLAT_DEVELOPMENT)] && $::env(FLAT_DEVELOPMENT) ne ""}]
set top_spef [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]
set engine_spef [expr {[info exists ::env(FLAT_ENGINE_SPEF)] ? $::env(FLAT_ENGINE_SPEF) : ""}]
set engine_module engine
set top_module marlstone
file mkdir $out
set facts [open $out/summary.tsv w]

proc fact {key args} {
  puts $::facts [join [concat [list $key] $args] \t]
  flush $::facts
}

# Leaf loads and output ports on a pin's net, across the hierarchy
proc loads {pin} {
  set found {}
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} { lappend found $other }
  }
  $pins finish
  return $found
}

proc step {text} {
  puts "flat: $::mode $::corner: $text"
  flush stdout
}

# Collect every warning that the timer's Tcl layer raises, such as a get_pins that matches nothing
set ::warned {}
rename ::sta::sta_warn ::sta::flat_sta_warn
proc ::sta::sta_warn {id message} {
  lappend ::warned "$id $message"
  ::sta::flat_sta_warn $id $message
}

if {[catch {

sta::set_thread_count $::env(FLAT_THREADS)

# Read the libraries of the corner
# The kit has no SRAM view at -40 C, so the fast corner takes the SRAMs' -55 C view.
set sram_corners {slow_1p08V_125C slow_1p08V_125C fast_1p32V_m40C fast_1p32V_m55C}
if {![dict exists $sram_corners $corner]} { error "no libraries known for corner $corner" }
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set srams $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
step "libraries"
set libraries [list $platform/sg13g2_stdcell_$corner.lib]
foreach sram {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend libraries $srams/${sram}_[dict get $sram_corners $corner].lib
}
foreach library $libraries {
  read_liberty $library
  fact library $library
}

# Link both levels' netlists
step "netlists"
set started [clock milliseconds]
read_verilog $::env(FLAT_ENGINE_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design -no_black_boxes $top_module
if {![sta::network_is_linked]} { error "$top_module did not link, see the warnings above" }
if {[llength [get_lib_cells -quiet */$engine_module]]} {
  error "a Liberty cell named $engine_module is loaded, and the engines must come from their netlist"
}
set engines [lsort [lmap cell [get_cells -filter "ref_name == $engine_module" *] { get_full_name $cell }]]
if {![llength $engines]} { error "$top_module holds no instance of $engine_module" }
fact engines {*}$engines
fact leaf_cells [sta::network_leaf_instance_count]
fact link_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# Read the parasitics, the top's first
# A block's SPEF is merged into the top's networks of the nets that cross its edge, so it
# must come after the top's, which would replace those networks. The SPEFs are read once,
# before the constraints, because the SDC sets every load before it asks for an arrival.
set started [clock milliseconds]
if {$development} {
  step "development run, no parasitics"
  fact parasitics none
} else {
  if {$top_spef eq "" || $engine_spef eq ""} { error "a SPEF is missing, and only a development run goes without" }
  step "parasitics of $top_module"
  read_spef $top_spef
  foreach engine $engines {
    step "parasitics of $engine"
    read_spef -path $engine $engine_spef
  }
  fact parasitics read
}
fact spef_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# Check that every driver with a load has its network
if {!$development} {
  step "annotation"
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  set annotation_file [open $out/annotation.rpt w]
  puts $annotation_file $annotation
  close $annotation_file
  set unloaded 0
  set missing {}
  set partial {}
  set section ""
  foreach line [split $annotation \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section unannotated
    } elseif {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set section partial
    } elseif {[regexp {^ (\S.*)$} $line -> name] && $section eq "unannotated"} {
      # A driver whose net has no load has no wire to extract.
      set pin [get_pins -quiet $name]
      if {![llength $pin]} { set pin [get_ports -quiet $name] }
      if {![llength $pin]} { error "annotation report names $name, which is neither a pin nor a port" }
      if {[llength [loads [sta::get_port_pin_error pin $pin]]]} { lappend missing $name } else { incr unloaded }
    } elseif {[regexp {^ (\S.*)$} $line -> name] && $section eq "partial"} {
      lappend partial $name
    } elseif {[regexp {^  \S} $line] && $section eq "partial"} {
    } elseif {[string trim $line] ne ""} {
      error "annotation report line not understood: $line"
    }
  }
  fact unannotated_unloaded $unloaded
  fact unannotated {*}$missing
  fact partially_annotated {*}$partial
}

# Read the constraints of the mode
# Before the tree the port budgets count from the clock's edge. A development run on placed
# netlists has no tree, so it keeps that form unless told to propagate.
set ::clock_tree_built [expr {!$development || [info exists ::env(FLAT_CLOCKS)] && $::env(FLAT_CLOCKS) eq "propagated"}]
foreach {name value} [list SIGNOFF_CORNER $corner SIGNOFF_ROLE [lindex [split $corner _] 0] SIGNOFF_MODE $mode] {
  set ::$name $value
  set ::env($name) $value
}
step "constraints $constraints/marlstone_$mode.sdc"
set started [clock milliseconds]
set ::warned {}
cd $root

# Count the port budgets from the top's own registers, as the top's sign-off does with the
# engines as macros. Over every register the engines' clock latency, which the top never
# drives a port from, moved the reference 1.6 ns late at the slow corner (top-13).
# The sign-off helper defines its procedures each time the SDC sources it, so the engines'
# registers are taken out of its register list right after that.
rename ::source ::flat_source
proc ::source {args} {
  set result [uplevel 1 [list ::flat_source {*}$args]]
  if {[lindex $args end] eq "/opt/signoff/sdc.tcl"} {
    rename ::clock_arrival::latencies ::clock_arrival::all_latencies
    proc ::clock_arrival::latencies {{skip {}}} {
      set found {}
      dict for {clock pins} [::clock_arrival::all_latencies $skip] {
        dict for {pin corners} $pins {
          set name [get_full_name $pin]
          if {![regexp {^u_engine\d/} $name]} { dict set found $clock $pin $corners }
        }
      }
      return $found
    }
    fact reference_registers top
  }
  return $result
}
source $constraints/marlstone_$mode.sdc
rename ::source {}
rename ::flat_source ::source
fact constraint_warnings {*}$::warned
if {$::clock_tree_built} {
  foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} { set_propagated_clock $clock }
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
fact clocks [expr {$::clock_tree_built ? "propagated" : "ideal"}]
fact sdc_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# Note where the port budgets count from
foreach key [array names ::clock_arrival::chosen] {
  lassign [split $key ,] clock pin
  fact reference $clock $pin
}

# Compare the clock latencies of the top's and the engines' registers
# The port budgets' reference is picked among the top's alone.
if {$::clock_tree_built} {
  set groups {}
  dict for {clock pins} [::clock_arrival::all_latencies] {
    dict for {pin corners} $pins {
      set name [get_full_name $pin]
      set group top
      foreach engine $engines {
        if {[string match $engine/* $name]} { set group $engine }
      }
      if {[string match RM_IHPSG13_* [[[$pin instance] cell] name]]} { append group _sram }
      dict for {scene seconds} $corners { dict lappend groups "$clock $group" [sta::time_sta_ui $seconds] }
    }
  }
  dict for {key times} $groups {
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    fact latency {*}$key [llength $times] [format %.4f [tcl::mathfunc::min {*}$times]] [format %.4f $mean] \
      [format %.4f [tcl::mathfunc::max {*}$times]]
  }
}

# Compare the engines' held inputs with the engine's own mode constraints
# The engine's set_case_analysis is not read flat. The top's must hold the same ports at the same values.
set engine_sdc [open $constraints/engine_$mode.sdc]
set held [regexp -all -inline {set_case_analysis\s+(\S+)\s+\[get_ports\s+(\S+)\]} [read $engine_sdc]]
close $engine_sdc
set case_missed {}
foreach engine $engines {
  foreach {- value port} $held {
    set seen [lsort -unique [lmap pin [loads [get_pins $engine/$port]] { sta::pin_sim_logic_value $pin }]]
    if {$seen ne [list $value]} { lappend case_missed "$engine/$port=[join $seen /]" }
    fact engine_case $engine/$port $value [join $seen /]
  }
}
fact case_missed {*}$case_missed

# Check the constraints for untimed logic
# Unconstrained endpoints are listed only, since held scan enables leave chain heads without a check.
step "check_setup"
set report [open $out/check_setup.rpt w]
foreach check {no_clock multiple_clock loops generated_clocks unconstrained_endpoints} {
  sta::redirect_string_begin
  check_setup -verbose -$check
  set found [sta::redirect_string_end]
  puts $report "# $check\n$found"
  set count 0
  foreach line [regexp -all -inline -line {^Warning.*$} $found] {
    incr count [expr {[regexp {There (?:are|is) (\d+)} $line -> number] ? $number : 1}]
  }
  set names [lrange [regexp -all -inline -line {^  \S+} $found] 0 4]
  fact check_setup_$check $count {*}[lmap name $names { string trim $name }]
}
close $report

# Summarize slack
step "slack"
set started [clock milliseconds]
foreach side {max min} name {setup hold} {
  fact ${name}_wns [sta::worst_slack -$side]
  fact ${name}_tns [sta::total_negative_slack -$side]
  fact ${name}_violations [sta::endpoint_violation_count $side]
}
fact slack_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# Report the worst paths
proc report_worst {file side count args} {
  set options [list -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack \
    -fields {hier slew cap fanout} -digits 3 {*}$args]
  sta::parse_report_path_options report_checks options full 0
  set ends [lrange [sta::find_timing_paths_cmd report_checks options] 0 [expr {$count - 1}]]
  sta::redirect_file_begin $file
  if {[llength $ends]} { sta::report_path_ends $ends } else { puts "No paths found." }
  sta::redirect_file_end
  return $ends
}

proc slack_of {ends} {
  if {![llength $ends]} { return none }
  format %.4f [sta::time_sta_ui [[lindex $ends 0] slack]]
}

step "worst paths"
report_worst $out/setup_paths.rpt max 10
report_worst $out/hold_paths.rpt min 10

# Report the earliest tdo from the tck pin, which the next device's hold check needs
set ends [report_worst $out/tdo_earliest.rpt min 1 -to [get_ports tdo]]
fact tdo_earliest [expr {[llength $ends] ? [format %.4f [sta::time_sta_ui [[lindex $ends 0] data_arrival_time]]] : "none"}]

# Report the paths across each engine's edge, both ways
step "paths across the engines' edges"
set started [clock milliseconds]
set inward {}
set outward {}
foreach engine $engines {
  set into [lmap pin [get_pins -filter "direction == input" $engine/*] { if {[sta::is_clock $pin]} continue; set pin }]
  set from [get_pins -filter "direction == output" $engine/*]
  lappend inward {*}$into
  lappend outward {*}$from
  foreach side {min max} name {hold setup} {
    set slack_in [slack_of [find_timing_paths -path_delay $side -through $into -group_path_count 1 -sort_by_slack]]
    set slack_out [slack_of [find_timing_paths -path_delay $side -through $from -group_path_count 1 -sort_by_slack]]
    fact edge_$name $engine $slack_in $slack_out
  }
}
foreach side {min max} name {hold setup} {
  set ends [report_worst $out/edge_${name}_inward.rpt $side 10 -through $inward]
  fact edge_${name}_inward [slack_of $ends]
  set ends [report_worst $out/edge_${name}_outward.rpt $side 10 -through $outward]
  fact edge_${name}_outward [slack_of $ends]
}
fact edge_seconds [expr {([clock milliseconds] - $started) / 1000.0}]

# Time scan_enable from its port in shift, to the top's flops and through each engine's pin
if {$mode eq "shift"} {
  step "scan_enable"
  set scan_enable_pins [get_pins -quiet [lmap engine $engines { string cat $engine /scan_enable }]]
  if {[llength $scan_enable_pins] != [llength $engines]} { error "not every engine has a scan_enable pin" }
  foreach side {min max} name {hold setup} {
    set ends [report_worst $out/scan_enable_$name.rpt $side 10 -from [get_ports scan_enable]]
    fact scan_enable_$name [slack_of $ends]
    set ends [find_timing_paths -path_delay $side -from [get_ports scan_enable] -through $scan_enable_pins \
      -group_path_count 1 -sort_by_slack]
    fact scan_enable_engine_$name [slack_of $ends]
  }
}

# Check pulse widths at every clock pin
sta::redirect_string_begin
report_check_types -min_pulse_width -violators
set pulse [string trim [sta::redirect_string_end]]
set report [open $out/pulse_width.rpt w]
puts $report $pulse
close $report
fact pulse_width_violations [llength [regexp -all -inline -line {\(VIOLATED\)} $pulse]]

fact done 1

} message]} {
  puts "flat: $mode $corner: error: $message"
  puts $::errorInfo
  fact error $message
  close $facts
  exit 1
}
close $facts
step "done"
