# Stand-alone constraints

# Run by sta twice for each level and mode, once to resolve the mode's own SDC and once to
# read the result alone.
set level $::env(SDC_LEVEL)
set mode $::env(SDC_MODE)
set role $::env(SDC_ROLE)
set standalone $::env(SDC_STANDALONE)
set facts_file $::env(SDC_FACTS)

proc step {text} {
  puts "sdc: $::level $::mode: $text"
  flush stdout
}

# Facts that two readings of the same constraints share
# The slack comes first, because a generated clock's period reads 0 until timing is updated.
proc facts {} {
  set found [list [format "setup_slack %.3f" [sta::worst_slack -max]] [format "hold_slack %.3f" [sta::worst_slack -min]]]
  foreach warning $::warnings {
    lappend found "warning $warning"
  }
  foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
    lappend found [format "clock %s period %.4f" $clock [get_property [get_clocks $clock] period]]
  }

  sta::redirect_string_begin
  check_setup -verbose -no_input_delay -no_output_delay -unconstrained_endpoints -no_clock \
    -multiple_clock -generated_clocks -loops
  set report [sta::redirect_string_end]
  set section ""
  set unconstrained {}
  foreach line [split $report "\n"] {
    if {[regexp {^Warning: There (?:is|are) \d+ (.*)\.$} $line -> what]} {
      set section $what
    } elseif {[regexp {^\s+(\S+)$} $line -> name] && $section ne ""} {
      set key [regsub -all {[^a-z]+} [regsub -all {(port|endpoint|clock|loop)s\M} $section {\1}] "_"]
      lappend found "$key $name"
      dict lappend unconstrained $section $name
    } elseif {[string trim $line] ne ""} {
      error "check_setup line not understood: $line"
    }
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set inputs [lmap port [all_inputs] { get_full_name $port }]
  set outputs [lmap port [all_outputs] { get_full_name $port }]
  set free_inputs 0
  set free_outputs 0
  dict for {section names} $unconstrained {
    if {[string match "*input port* missing set_input_delay" $section]} {
      incr free_inputs [llength $names]
    } elseif {[string match "*output port* missing set_output_delay" $section]} {
      incr free_outputs [llength $names]
    }
  }
  set data_inputs [llength [lmap port $inputs { if {$port in $clock_ports} continue; set port }]]
  lappend found "constrained_inputs [expr {$data_inputs - $free_inputs}] of $data_inputs"
  lappend found "constrained_outputs [expr {[llength $outputs] - $free_outputs}] of [llength $outputs]"
  return $found
}

# Collect the warnings that reading the constraints raises, such as a pin that matches nothing
set ::warnings {}
rename ::sta::sta_warn ::sta::standalone_sta_warn
proc ::sta::sta_warn {id message} {
  lappend ::warnings "$id $message"
  ::sta::standalone_sta_warn $id $message
}

# Read the slow corner's cells, the level's netlist and its extracted parasitics
step "libraries, netlist and parasitics"
foreach library $::env(SDC_LIBERTY) {
  read_liberty $library
}
read_verilog $::env(SDC_NETLIST)
link_design $level
read_spef $::env(SDC_SPEF)

if {$role eq "resolve"} {
  # Read the mode's constraints as sign-off does, with the clock tree built
  # at_mean_arrival then names the register nearest the mean clock arrival at this corner as
  # the -reference_pin of every port budget, which write_sdc keeps.
  set original constraints/${level}_${mode}.sdc
  set ::clock_tree_built 1
  step "reading $original"
  read_sdc $original
  set_propagated_clock [all_clocks]

  # Record the files that the mode's constraints source
  set sources [list $original]
  set file [open $original]
  set text [read $file]
  close $file
  foreach {-> name} [regexp -all -inline {source \[file join \[file dirname \[info script\]\] (\S+)\]} $text] {
    lappend sources constraints/$name
  }

  # Write the constraints with the budgets as numbers under a header
  set written [file rootname $standalone].written
  write_sdc -no_timestamp -digits 6 $written
  set input [open $written]
  set body [read $input]
  close $input
  file delete $written
  set output [open $standalone w]
  puts $output "# Stand-alone constraints of $level, mode $mode"
  set inside [list [pwd]/ ""]
  puts $output "# Written by flow/common/standalone_sdc.tcl with write_sdc from [join $sources {, }],"
  puts $output "# on the netlist [string map $inside $::env(SDC_NETLIST)] with the parasitics\
    [string map $inside $::env(SDC_SPEF)]."
  puts $output "# Port budgets count from the clock pin of the register named by -reference_pin, the one"
  puts $output "# nearest the mean clock arrival at the slow corner. Times are in ns, capacitances in pF."
  puts -nonewline $output $body
  close $output
  step "wrote $standalone"

  # Record the original's facts
  set output [open $facts_file w]
  puts $output [join [facts] "\n"]
  close $output
  step "facts of the original in $facts_file"
  exit
}

# Check that the file sources nothing
set file [open $standalone]
set lines [split [read $file] "\n"]
close $file
set sourcing [lsearch -all -inline -regexp $lines {^\s*source\s}]
if {[llength $sourcing]} {
  puts "FAIL: $standalone sources another file: [lindex $sourcing 0]"
  exit 1
}

# Read the stand-alone file alone
step "reading $standalone alone"
read_sdc $standalone
set standalone_facts [facts]

# Compare its facts with the original's
set file [open $facts_file]
set original_facts [split [string trim [read $file]] "\n"]
close $file
set differences 0
foreach fact $original_facts {
  if {$fact ni $standalone_facts} {
    puts "sdc: original only: $fact"
    incr differences
  }
}
foreach fact $standalone_facts {
  if {$fact ni $original_facts} {
    puts "sdc: stand-alone only: $fact"
    incr differences
  }
}
foreach fact $standalone_facts {
  if {[regexp {^(clock|constrained_|setup_|hold_)} $fact]} {
    step $fact
  }
}
if {$differences} {
  puts "FAIL: $standalone differs from constraints/${level}_${mode}.sdc in $differences facts"
  exit 1
}
puts "PASS: $standalone reads alone with the original's [llength $original_facts] facts"
