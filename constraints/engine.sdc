# Engine constraints

# The mode files name their mode, and may set the period and hold test controls, before
# sourcing this file. The flow reads it alone, with test_mode and scan_enable free.
if {![info exists mode]} {
  set mode flow
}
if {![info exists clock_period]} {
  set clock_period 8.547
}

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# West edge: samples, settings, memory BIST, scan
set west_inputs [get_ports {rst_n sample_valid sample_data[*] sample_last sample_abort sample_tag[*]
  cfg_lms_step[*] cfg_llr_scale[*] mbist_run mbist_start test_mode scan_enable scan_in[*]}]
set west_outputs [get_ports {sample_credit mbist_done mbist_fail[*] scan_out[*]}]

# East edge: LLRs
set east_inputs [get_ports llr_ready]
set east_outputs [get_ports {llr_valid llr_data[*] llr_last llr_tag[*]}]

# Port budgets
# The top registers every engine port again beside the engine, so each side of the boundary
# holds only a register, a buffer and a wire. The outside takes 60% of the period at every
# port and leaves 40% inside (3.4 ns at 117 MHz, 16 ns in shift).
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set budget [expr {0.6 * $clock_period}]

set_input_delay {*}$outside -max $budget [concat $west_inputs $east_inputs]
set_input_delay {*}$outside -min 0.0 [concat $west_inputs $east_inputs]
set_output_delay {*}$outside -max $budget [concat $west_outputs $east_outputs]
set_output_delay {*}$outside -min 0.0 [concat $west_outputs $east_outputs]

# Test controls in the flow
# test_mode and scan_enable change only at the tester's pace, and shift times them at 40 ns.
# At the functional period their 60% budget would leave 3.4 ns to reach every scan flop and
# clock gate, so the flow gives them the whole period instead and keeps their hold checks.
if {$mode eq "flow"} {
  set_input_delay {*}$outside -max 0.0 [get_ports {test_mode scan_enable}]
}
