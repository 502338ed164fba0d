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

**Status: not signed off.** The design is at the trial-netlist stage: the
specification, reference model, full RTL, testbench and constraints, with
both levels placed at 117 MHz on their designed floorplans. Clock trees,
routing, fill, GDS and the full sign-off run are not done yet. The figures
below come from the runs recorded in `runs/runs.rst` and
`runs/trial_netlist.rst`, made on the RTL of the commit that added those
records.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at slow, 1.08 V, 125 C | 117 MHz (8.547 ns), placed WNS no worse than -0.43 ns at this stage | engine -0.427 ns, top +0.133 ns (func, placed, ideal clocks) | engine-4, top-5 |
| carriers at four lanes | 40 | 40, the workload's offered rate, sustained | bench `workload` |
| latency, last sample to last LLR, an engine free | 7,000 cycles at most | 5,437 cycles | bench `latency` |
| engine occupancy per burst | 6,500 cycles at most | 5,418 cycles | DFSE schedule, engine guide |
| cycles per symbol per pass at four lanes | 24 | 20 lane cycles; one pass advances every 40 (two passes interleaved), open | DFSE schedule |
| engine logic cells | 16,000 planned (limit 48,000) | 31,173 | engine-4 synthesis |
| top logic cells, own logic | 13,000 planned (limit 39,000) | 8,716 | top-5 synthesis |
| engine utilization | 52% at the floorplan | 52.0%, 56.4% placed | engine-4 |
| top outline | about 2:3, engines in one column | 2,644.80 x 3,957.66 um (0.668) | top-5 |
| testbench | 12 runs pass, mutants caught | 12 of 12 pass; mutants 24 to 25 of 30 (26 needed), open | CI |
| coverage | 90% lines and branches | 99.6% lines, 98.7% branches | bench coverage |
| IR drop, decap, spares, fill, DRC, LVS, antennas | see the specification | not run yet | |

Open items that the sign-off command judges stand in `signoff/pending`.
The static channel profile is a known weakness of the backward passes
(design review case S2), and the per-pass symbol time is listed as case A1.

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
floorplan and scan check, and `signoff run --early` on both levels. It took
13 min 40 s on a clean checkout with 15 cores. Other targets are listed by
`make help`.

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
