# Setup repair after detailed placement

# The placement stage buffers long nets for slew and fanout with chains of the smallest
# buffer, and wide selects (the collector's enables, the engine's decision) then miss setup
# until those trees are sized. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
utl::info FLW 31 "Placement violations after setup repair [check_placement -verbose]."
estimate_parasitics -placement
report_worst_slack -max
