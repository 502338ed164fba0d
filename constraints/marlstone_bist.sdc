# Marlstone-EQ constraints, memory BIST

set mode bist

# The march runs at speed with test_mode at 0, so the divider drives the AXI4-Lite clock as in functional use
set_case_analysis 0 [get_ports test_mode]
# The tester holds scan_enable at 0 while the march runs
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] marlstone.sdc]
