# Antenna areas on an abstract's signal pins: written by pin_antenna.py, checked here

set ::pin_antenna_script [file join [file dirname [file normalize [info script]]] pin_antenna.py]

# Add the gate and diffusion areas of the cells behind each signal pin of $lef, from $source
proc add_pin_antenna {source lef} {
  set ::env(PIN_ANTENNA_SOURCE) $source
  set ::env(PIN_ANTENNA_LEF) $lef
  if {[catch {exec openroad -no_init -python -exit $::pin_antenna_script 2>@1} output]} {
    puts $output
    utl::error FLW 46 "pin_antenna.py did not annotate $lef"
  }
  foreach line [split $output "\n"] {
    if {[string match "views:*" $line]} {
      puts $line
    }
  }
}

# Every input pin must carry its gate area and every output pin its driver's diffusion area, or
# the level above sees nothing behind them in its antenna check and repair
proc check_pin_antenna {path code} {
  set file [open $path]
  set text [read $file]
  close $file
  set pins 0
  set unread 0
  foreach {- pin direction} [regexp -all -inline {\n  PIN (\S+)\n    DIRECTION (\w+) ;} $text] {
    set start [string first "\n  PIN $pin\n" $text]
    set body [string range $text $start [string first "\n  END $pin\n" $text $start]]
    if {[regexp {\n    USE (POWER|GROUND) ;} $body]} {
      continue
    }
    set key [dict get {INPUT ANTENNAGATEAREA OUTPUT ANTENNADIFFAREA INOUT ANTENNAGATEAREA} $direction]
    if {$direction eq "INPUT" && [string first "\n    # unread input: no cell behind this pin" $body] >= 0} {
      incr unread
      continue
    }
    if {![regexp "\n    $key \[0-9.\]+ ;" $body]} {
      utl::error FLW $code "$path: $direction pin $pin has no $key"
    }
    incr pins
  }
  if {$pins == 0} {
    utl::error FLW $code "$path: no signal pin found"
  }
  puts "views: $path gives antenna areas on all $pins signal pins, and marks $unread unread inputs"
}
