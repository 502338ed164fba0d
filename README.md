# Marlstone-EQ

Marlstone-EQ is the DFSE channel-tracking equalizer of a GSM/EDGE
base-station baseband, built in IHP SG13G2 at 117 MHz. It takes 8PSK normal
bursts from two antennas on a 32-bit AXI4-Stream input, fits six channel taps
per antenna to the midamble, equalizes each half of the burst outward from
the midamble and again inward from the tail with an eight-state DFSE whose
taps follow an LMS update every symbol, and returns 6-bit max-log LLRs in
burst order on a 32-bit AXI4-Stream output. Four copies of one hardened
partition (`engine`) do the equalization under a top level (`marlstone`)
that dispatches bursts, collects LLRs, and holds the AXI4-Lite registers,
memory BIST and a JTAG TAP.

<img src="runs/images/marlstone_placed.png" alt="Placed top level" width="300">

**Status: not signed off.** The design is at the trial-netlist stage: the RTL,
testbench, constraints and both levels through placement. Clock trees,
routing, fill, GDS and the full sign-off run are not done yet.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock | 117 MHz (8.547 ns) at slow, 1.08 V, 125 C | see runs table | `runs/` |
| carriers at four lanes | 40 | 40 (input paced at 40 carriers) | bench `workload` |
| latency, last sample to last LLR | 7,000 cycles at most | 5,437 cycles | bench `latency` |
| engine occupancy per burst | 6,500 cycles at most | 5,418 cycles | DFSE schedule document |
| engine cells | 16,000 planned (limit 48,000) | see runs table | engine synthesis |
| top cells, own logic | 13,000 planned (limit 39,000) | see runs table | top synthesis |
| engine utilization at floorplan | 52% | 52.0% | engine floorplan |
| IR drop, decap, spares, fill, DRC, LVS | see the specification | not run yet | |

## Using this repository

Tools that the project needs, all installed on the build machine:

* `signoff`, the sign-off command. Only its SIGNOFF PASS counts as signed off.
* OpenROAD-flow-scripts (`$FLOW_HOME`) with OpenROAD and Yosys, and the IHP
  SG13G2 kit in `$PDK_ROOT`.
* Verilator and Icarus Verilog, KLayout, and Python 3 with NumPy.

The test command that continuous integration runs is

    make ci

which runs the model's self-test, the sign-off groups `lock`, `design`,
`bench` and `mutants`, the engine's flow through placement with its
floorplan and scan check, and `signoff run --early` on both levels. Other
targets are listed by `make help`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `engine/` partition, `top/` |
| `tb/` | block testbench |
| `model/` | bit-accurate reference model and case generator |
| `tests/` | generated cases (`cases/`) and the DFSE core's unit test |
| `constraints/` | SDC by level and mode |
| `flow/` | flow configuration and Tcl hooks by level |
| `scripts/` | floorplan generators and the floorplan check |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, guides |
| `runs/` | run table, run records and layout pictures |
