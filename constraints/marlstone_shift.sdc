# Marlstone-EQ constraints, scan shift and capture

set mode shift

# The tester holds test_mode at 1 through shift and capture, so the mux bypasses the divider
# and the AXI4-Lite registers run on clk. scan_enable stays free, so that both the shift
# paths and the capture paths are timed.
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] marlstone.sdc]
