# Marlstone-EQ constraints

# The mode files name their mode and hold the test controls before sourcing this file. The
# flow reads it alone, with test_mode and scan_enable free and every interface budgeted.
if {![info exists mode]} {
  set mode flow
}
set clock_period [expr {$mode eq "shift" ? 40.0 : 8.547}]

# Core clock
create_clock -name clk -period $clock_period [get_ports clk]

# AXI4-Lite clock
set divider_mux [get_pins u_clock_divider/u_clock_mux/u_cell/X]
if {$mode eq "shift"} {
  set axil_master clk
  set axil_source [get_ports clk]
  set axil_period $clock_period
} else {
  # The divided clock is defined on the test-mode mux after the divider's register, because
  # the tree builder crashes on a generated clock at a register's own output.
  create_generated_clock -name axil_clk -source [get_ports clk] -divide_by 2 $divider_mux
  set axil_master axil_clk
  set axil_source $divider_mux
  set axil_period [expr {2 * $clock_period}]
}

# Forwarded AXI4-Lite clock, clk itself in test mode
create_generated_clock -name axil_clk_out -master_clock $axil_master -source $axil_source \
  -combinational [get_ports axil_clk_out]

# JTAG clock
create_clock -name tck -period 50.0 [get_ports tck]

# Uncertainty and on-chip variation
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Sample stream, west edge
set sample_inputs [get_ports {s_axis_tvalid s_axis_tdata[*] s_axis_tlast s_axis_tuser[*]}]
set sample_outputs [get_ports s_axis_tready]

# LLR stream, east edge
set llr_inputs [get_ports m_axis_tready]
set llr_outputs [get_ports {m_axis_tvalid m_axis_tdata[*] m_axis_tlast m_axis_tuser[*]}]

# AXI4-Lite, north edge
set axil_inputs [get_ports -filter "direction == input" s_axil_*]
set axil_outputs [get_ports -filter "direction == output" s_axil_*]

if {$mode ne "shift"} {
  set_input_delay {*}$outside -max 3.4 $sample_inputs
  set_input_delay {*}$outside -min 0.0 $sample_inputs
  set_output_delay {*}$outside -max 3.4 $sample_outputs
  set_output_delay {*}$outside -min 0.0 $sample_outputs

  set_input_delay {*}$outside -max 3.9 $llr_inputs
  set_input_delay {*}$outside -min 0.0 $llr_inputs
  set_output_delay {*}$outside -max 3.9 $llr_outputs
  set_output_delay {*}$outside -min 0.0 $llr_outputs

  # The AXI4-Lite master runs on the forwarded clock, so these count from its pin
  set axil_half [expr {0.5 * $axil_period}]
  set_input_delay -clock axil_clk_out -max $axil_half $axil_inputs
  set_input_delay -clock axil_clk_out -min 0.0 $axil_inputs
  set_output_delay -clock axil_clk_out -max $axil_half $axil_outputs
  set_output_delay -clock axil_clk_out -min 0.0 $axil_outputs
} else {
  set functional_inputs [concat $sample_inputs $llr_inputs $axil_inputs]
  set functional_outputs [concat $sample_outputs $llr_outputs $axil_outputs]
  # Scan has no budget for the functional ports, so the tester treats them as asynchronous
  # and their paths are bounded to one clk period.
  set_max_delay $clock_period -ignore_clock_latency -from $functional_inputs
  # Asynchronous inputs have no hold relation to clk.
  set_false_path -hold -from $functional_inputs
  # As above, outputs bounded to one clk period.
  set_max_delay $clock_period -ignore_clock_latency -to $functional_outputs
  # Asynchronous outputs have no hold relation to clk.
  set_false_path -hold -to $functional_outputs
}

# JTAG, north edge, against the tck pin
set tck_half 25.0
set_input_delay -clock tck -max $tck_half [get_ports {tms tdi}]
set_input_delay -clock tck -min 0.0 [get_ports {tms tdi}]
set_output_delay -clock tck -max $tck_half [get_ports tdo]
set_output_delay -clock tck -min 0.0 [get_ports tdo]

# Scan, south edge
set scan_inputs [get_ports {scan_in[*]}]
set scan_outputs [get_ports {scan_out[*]}]
if {$mode eq "shift"} {
  set scan_half [expr {0.5 * $clock_period}]
  set_input_delay {*}$outside -max $scan_half $scan_inputs
  set_input_delay {*}$outside -min 0.0 $scan_inputs
  set_output_delay {*}$outside -max $scan_half $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
} elseif {$mode eq "flow"} {
  # The flow runs at the functional period, where half of it would be a fifth of the shift
  # budget. The scan ports get the whole period instead and keep their hold checks.
  set_input_delay {*}$outside -max 0.0 [concat $scan_inputs [get_ports scan_enable]]
  set_input_delay {*}$outside -min 0.0 [concat $scan_inputs [get_ports scan_enable]]
  set_output_delay {*}$outside -max 0.0 $scan_outputs
  set_output_delay {*}$outside -min 0.0 $scan_outputs
} else {
  # Outside scan the chains carry nothing that a flop captures, so their ports have no
  # budget and are bounded to one clk period as asynchronous ports.
  set_max_delay $clock_period -ignore_clock_latency -from $scan_inputs
  # Asynchronous inputs have no hold relation to clk.
  set_false_path -hold -from $scan_inputs
  # As above, outputs bounded to one clk period.
  set_max_delay $clock_period -ignore_clock_latency -to $scan_outputs
  # Asynchronous outputs have no hold relation to clk.
  set_false_path -hold -to $scan_outputs
}

# scan_enable
# The tester switches scan_enable at the same point of the clk cycle as the scan data.
if {$mode eq "shift"} {
  set_input_delay {*}$outside -max $scan_half [get_ports scan_enable]
  set_input_delay {*}$outside -min 0.0 [get_ports scan_enable]
}

# Resets
# rst_n is asserted asynchronously and released through the reset synchronizers, or passed
# straight to the flops in test mode, so its paths are bounded to one clk period instead of
# being timed against a clock.
set_max_delay $clock_period -ignore_clock_latency -from [get_ports rst_n]
# The reset has no hold relation to any clock.
set_false_path -hold -from [get_ports rst_n]

# trst_n is asynchronous to tck and released through the TAP's reset synchronizer, so its
# paths are bounded to half a tck period like the other JTAG inputs.
set_max_delay $tck_half -ignore_clock_latency -from [get_ports trst_n]
# The TAP reset has no hold relation to tck.
set_false_path -hold -from [get_ports trst_n]

# Crossings between tck and clk
# The TAP's BIST request reaches the core only through the controller's synchronizer. Its
# path is bounded to one clk period so that the synchronizer keeps its full settling time.
set request_sync [get_pins {u_bist_controller/u_request_sync/stage_q[0]*/D}]
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks tck] -to $request_sync
# Hold has no meaning between the asynchronous clocks.
set_false_path -hold -from [get_clocks tck] -to $request_sync

# BIST status and the core reset reach the TAP through its synchronizers. The result bits
# change only at the end of a march, nine clk cycles before done rises, and the TAP copies
# them on the tck edge after the synchronized done rises. All are bounded to one clk period.
set tap_captures [get_pins {u_tap/u_*_sync/stage_q[0]*/D u_tap/result_held*/D}]
set_max_delay $clock_period -ignore_clock_latency -from [get_clocks clk] -to $tap_captures
# Hold has no meaning between the asynchronous clocks.
set_false_path -hold -from [get_clocks clk] -to $tap_captures
