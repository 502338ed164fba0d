# Setup repair after detailed placement

source [file join [file dirname [info script]] buffer_chains.tcl]

# The placement stage buffers long nets for slew and fanout with chains of the smallest
# buffer, and wide selects (the collector's enables, the engine's decision) then miss setup
# until those trees are sized. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
if {[::remove_buffer_chains]} {
  estimate_parasitics -placement
  repair_timing_helper -setup -skip_buffering
}
detailed_placement
utl::info FLW 31 "Placement violations after setup repair [check_placement -verbose]."

# Add the spare gate groups in the space that is left
source [file join [file dirname [info script]] spares.tcl]
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
