# Engine constraints, scan shift

set mode shift
set clock_period 40.0

# The tester holds test_mode at 1 through shift and capture, and scan_enable stays free
# so that both the shift paths and the capture paths are timed
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] engine.sdc]
