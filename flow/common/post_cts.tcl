# Timing repair after the clock tree

source [file join [file dirname [info script]] buffer_chains.tcl]
source [file join [file dirname [info script]] clock_fanout.tcl]

# Keep every clock buffer within the fanout limit
while {[::split_clock_fanout 8]} {
}
global_connect
detailed_placement

# Port budgets count from the registers' mean clock arrival, which exists only now,
# so the constraints are read again before repair.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# Repair setup first, without the rebuffer chains, then hold
estimate_parasitics -placement
repair_timing_helper -setup
if {[::remove_buffer_chains]} {
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose

# Antenna diodes at the macros' pins
source [file join [file dirname [info script]] pin_diodes.tcl]
::add_pin_diodes
check_placement -verbose
