# Engine constraints, functional mode

set mode func

# The top holds test_mode and scan_enable at 0 in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] engine.sdc]
