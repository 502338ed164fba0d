include = "signoff/marlstone.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/marlstone/out/synth.v"
odb = "build/marlstone/out/final.odb"
gds = "build/marlstone/out/final.gds"

# The top's 10.5 mm2 takes over an hour with the kit's extra rules, which a release of more than
# 10,000 cells leaves out as well. The engine's own runs keep them.
[decks]
extra_rules = false

[[mode]]
name = "func"
sdc = ["constraints/marlstone_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/marlstone_shift.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/marlstone_bist.sdc"]

# The kit's core with a read bit that the bench can hold, so that a march can fail
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/sram_2p_512x32_model.sv"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "engine"
lef = "build/engine/out/engine.lef"
gds = "build/engine/out/final.gds"
report = "build/signoff/engine/report.json"
lib = { slow = "build/engine/out/engine_slow.lib", typical = "build/engine/out/engine_typ.lib", fast = "build/engine/out/engine_fast.lib" }

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own flip-flops are stitched into each chain after global placement"

# scan_enable in shift, which the tester switches at the same point of the clk cycle as the
# scan data
[[timing.port]]
name = "scan_enable"
modes = ["shift"]
input_pct = [0, 50]
driver = "sg13g2_buf_4"
load_ff = 20

# The clock divider's flip-flop, which the clock trunk clocks from its root
[[timing.offset]]
name = ["u_clock_divider/divided_clk*"]
reason = "the divider's flip-flop hangs on the clock trunk's root, ahead of the strips' trees, so that axil_clk, which it starts, reaches the AXI4-Lite registers about as early as clk reaches the north band's; it is a port register only in shift, through scan_enable at its scan-enable pin, and that path's setup and hold are timed with its own early clock"

# Scan lockup latch where a chain changes clock
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "a lockup latch holds the chain's bit for half a cycle where the chain moves to another clock"

# Responses are OKAY (0) or SLVERR (2)
[[allow]]
what = "constant_output"
names = ["s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "the block answers OKAY or SLVERR only, so bit 0 of each response is always 0"

# Byte addresses of 32-bit registers
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every register is a 32-bit word, and bits 1 and 0 of its byte address are specified as ignored"

# Write data bits that no register holds
[[allow]]
what = "unread_input"
names = ["s_axil_wdata[7]", "s_axil_wdata[15]", "s_axil_wdata[19]", "s_axil_wdata[23]", "s_axil_wdata[27]", "s_axil_wdata[31]"]
reason = "the top bit of each TSC nibble holds nothing, and no other register uses bits 7, 15, 19, 23, 27 or 31"

# Core reset, in functional use
[[crossing]]
scheme = "reset"
from = ["rst_n", "trst_n"]
modes = ["func", "bist"]
reason = "outside pins, asserted asynchronously and released through reset synchronizers"

# Core reset in test mode, where the synchronizers pass it straight through
[[crossing]]
scheme = "other"
from = ["rst_n", "trst_n"]
modes = ["shift"]
reason = "the tester holds the resets static through shift and capture"

# Scan data in functional and BIST use, where the engines' scan muxes deselect it
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_engine0.scan_in"]
modes = ["func", "bist"]
reason = "each chain's input reaches only the scan mux of engine 0's first flip-flop, which reads it only while scan_enable is 1; functional and BIST use hold scan_enable at 0"

# Functional inputs in test mode
[[crossing]]
scheme = "other"
from = ["s_axil_araddr", "s_axil_arvalid", "s_axil_awaddr", "s_axil_awvalid", "s_axil_bready", "s_axil_rready", "s_axil_wdata", "s_axil_wstrb", "s_axil_wvalid", "s_axis_tdata", "s_axis_tlast", "s_axis_tuser", "s_axis_tvalid", "m_axis_tready"]
modes = ["shift"]
reason = "the shift constraints time only the scan and test ports; the tester holds the functional inputs static through shift and capture, as it holds the resets"

# Single-bit controls between tck and clk: BIST request and acknowledge, busy and done, each a
# level held until the other side has seen it
[[crossing]]
scheme = "synchroniser"
from = ["u_tap.bist_request", "u_bist_controller.tap_ack", "u_bist_controller.busy", "u_bist_controller.done"]
reason = "one level each, held until the other side has seen it through two flip-flops"

# The core reset into the TAP's copy of it
[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage_q[1]"]
reason = "the released core reset is synchronized again into tck, asserted asynchronously and released through two flip-flops"

# BIST results, copied by the TAP after the synchronized done rises
[[crossing]]
scheme = "qualified"
from = ["u_bist_controller.last_result"]
to = ["u_tap.result_held"]
gated_by = ["u_tap.u_done_sync"]
reason = "last_result (the register fail_held) is written only when a march ends, nine clk cycles before done rises, and neither a start nor a core reset clears it; it keeps its value until the next march ends, thousands of clk cycles later, so it is stable through the two or three tck edges that done takes to pass the synchronizer before the TAP copies it"

[power]
sources.VDD = [["TopMetal2", 440.80, 3871.92], ["TopMetal2", 1322.40, 3871.92], ["TopMetal2", 2204.00, 3871.92], ["TopMetal2", 661.20, 23.04], ["TopMetal2", 1983.60, 23.04]]
sources.VSS = [["TopMetal2", 440.80, 3928.53], ["TopMetal2", 1322.40, 3928.53], ["TopMetal2", 2204.00, 3928.53], ["TopMetal2", 661.20, 79.64], ["TopMetal2", 1983.60, 79.64]]
