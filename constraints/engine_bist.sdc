# Engine constraints, memory BIST

set mode bist

# The march runs at speed with test_mode and scan_enable at 0, as in functional use
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_enable]

source [file join [file dirname [info script]] engine.sdc]
