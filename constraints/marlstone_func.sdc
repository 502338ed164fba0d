# Marlstone-EQ constraints, functional mode

set mode func

# The system holds test_mode at 0 in functional use, so the divider drives the AXI4-Lite clock
set_case_analysis 0 [get_ports test_mode]
# The system holds scan_enable at 0 in functional use
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] marlstone.sdc]
