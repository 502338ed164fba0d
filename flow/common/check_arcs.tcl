# Setup and hold values of a timing view, timed again with the derates

# write_timing_model times every arc from nominal delays and leaves the SDC's derates out. The
# top derates a view's delay arcs as it does any cell's, but not its setup and hold values, so a
# level's own 5% on its clock tree and input paths was lost at its inputs: top-20 read hold into
# the engines 43 ps better through the views than flat. Each value is therefore timed again in
# the view's own session, from a zero input delay and without uncertainty. The same timing with
# the derates at 1.0 must give back the values that write_timing_model wrote.
proc ::derate_check_arcs {path clock_name} {
  set clock [get_clocks $clock_name]
  set period [get_property $clock period]
  set inputs [all_inputs -no_clocks]
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  set_input_delay -max 0 -clock $clock $inputs
  set_input_delay -min 0 -clock $clock $inputs

  set file [open $path]
  set lines [split [read $file] "\n"]
  close $file

  # Find each constraint value with its pin, check type and data edge
  set found {}
  set pin ""
  set type ""
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
      set pin $name
      set type ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+)\s*;} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)\s*\{} $line -> edge]} {
      if {$type ni {setup_rising hold_rising}} {
        utl::error FLW 61 "$path: $pin has a $type constraint, which this step does not time"
      }
      set value_index [expr {$index + 1}]
      if {![regexp {^(\s*values\(")([-0-9.eE+]+)("\);\s*)$} [lindex $lines $value_index] -> head value tail]} {
        utl::error FLW 62 "$path: no scalar value after the $edge constraint of $pin"
      }
      lappend found [list $value_index $pin $type $edge $value $head $tail]
    }
  }
  if {![llength $found]} {
    utl::error FLW 63 "$path has no setup or hold value"
  }

  # Time them with the session's derates
  set derated {}
  set largest 0.0
  foreach entry $found {
    lassign $entry value_index pin type edge value
    set time [::check_arc_value $pin $type $edge $period]
    lappend derated $time
    set largest [expr {max($largest, $time - $value)}]
  }

  # Nominal delays must give back write_timing_model's values
  set_timing_derate -early 1.0 -cell_delay
  set_timing_derate -late 1.0 -cell_delay
  set_timing_derate -early 1.0 -net_delay
  set_timing_derate -late 1.0 -net_delay
  set worst 0.0
  foreach entry $found {
    lassign $entry value_index pin type edge value
    set time [::check_arc_value $pin $type $edge $period]
    set worst [expr {max($worst, abs($time - $value))}]
    if {abs($time - $value) > 0.001} {
      utl::error FLW 65 "$pin $type $edge: nominal timing gives [format %.5f $time], the view $value"
    }
  }
  puts "views: [llength $found] setup and hold values timed again, nominal within [format %.1f [expr {$worst * 1000}]] ps of the view"

  # Write the derated values into the view
  foreach entry $found time $derated {
    lassign $entry value_index pin type edge value head tail
    lset lines $value_index "$head[format %.5f $time]$tail"
  }
  set file [open $path w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  puts "views: setup and hold values derated, at most [format %.1f [expr {$largest * 1000}]] ps above nominal"
}

# One value as the view defines it, from a zero input delay
proc ::check_arc_value {pin type edge period} {
  set delay [expr {$type eq "setup_rising" ? "max" : "min"}]
  set ends [find_timing_paths -path_delay $delay -${edge}_from [get_ports $pin] -group_path_count 1]
  if {![llength $ends]} {
    utl::error FLW 64 "no $delay path from $edge $pin"
  }
  set slack [get_property [lindex $ends 0] slack]
  return [expr {$type eq "setup_rising" ? $period - $slack : -$slack}]
}

# Move the first setup or hold value of a view by 10 ps, for the test that the check above fails
proc ::alter_first_check_value {path} {
  set file [open $path]
  set text [read $file]
  close $file
  if {![regexp -indices {_constraint\(scalar\)\s*\{\s*values\("([-0-9.eE+]+)"\)} $text -> range]} {
    utl::error FLW 66 "$path has no setup or hold value to alter"
  }
  set value [string range $text {*}$range]
  set text [string replace $text {*}$range [format %.5f [expr {$value + 0.010}]]]
  set file [open $path w]
  puts -nonewline $file $text
  close $file
  puts "views: first setup or hold value moved from $value by 10 ps"
}
