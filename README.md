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

<img src="runs/images/marlstone_routed.png" alt="Routed top level with its four engines" width="300">

**Status: not signed off.** The engine reads SIGNOFF PASS (run engine-9,
`runs/closure.rst`, commit 95f1afa). The top (run top-13, commit 61c5332)
reads SIGNOFF FAIL, on pending rows since removed, with slack, clocks and
electrical open: setup misses by 2.342 ns in the collector's output queue
decode at the slow corner. Hold, recovery, DRC, LVS and antennas pass at
both levels. Every miss stands in `signoff/pending` with its figure.

## Targets and results

| target | specification | measured | run |
|---|---|---|---|
| core clock at slow, 1.08 V, 125 C | 117 MHz (8.547 ns), 250 ps setup and 50 ps hold uncertainty, 5% OCV | engine: setup +0.076 ns (slow), hold +0.063 ns (fast), every mode; top: setup -5.868 ns, hold -0.231 ns, open; flat: setup -5.868 ns, hold -0.529 ns, open | engine-8, top-12 |
| scan shift | 25 MHz (40 ns) | engine: setup +9.35 ns, hold +0.063 ns | engine-8 sign-off |
| carriers at four lanes | 40 | 40, the workload's offered rate, sustained | bench `workload` |
| latency, last sample to last LLR, an engine free | 7,000 cycles at most | 5,438 cycles | bench `latency` |
| engine occupancy per burst | 6,500 cycles at most | 5,418 cycles | DFSE schedule, engine guide |
| cycles per symbol per pass at four lanes | 24 | 20 lane cycles; one pass advances every 40 (two passes interleaved), open | DFSE schedule |
| engine logic cells | 16,000 planned (limit 48,000) | 31,131 | engine-8 sign-off |
| top logic cells, own logic | 13,000 planned (limit 39,000) | 8,716 | top synthesis |
| engine utilization | 52% at the floorplan | 52.0% at the floorplan, 63.6% finished (own measure) | engine-8 |
| top outline | about 2:3, engines in one column | 2,644.80 x 3,957.66 um (0.668), 62.66% used | top-12 |
| static IR drop | 0.6% inside the engine, 1.0% at the top | engine 0.061%, top 0.12% (five taps per rail on each edge) | engine-8, top-12 |
| decap | 5% of cell area in every 100 um tile | engine: every tile, worst 5.39%; top: 195 of 197 tiles, open | engine-8, top-12, own script |
| spares | 1% of cell area, within 150 um of every flip-flop | engine: 1.09%, worst 82.5 um; top: 1.43%, worst 123.1 um | engine-8, top-12, own script |
| fill | PDK fill on every layer, steps within 15 points | engine: largest step 12.0 points, TopMetal2 left to the top (open); top: largest step 11.7 points, Activ 34.90% against 35%, open | engine-8, top-12, own script |
| DRC, LVS, antennas | clean on the merged GDS with fill | engine: LVS clean, no antenna fault, DRC only TM2.c (open); top: routing clean, one antenna net, 2,049 DRC markers (1 Activ density, 2,048 off-grid pins inside the kit's memories), LVS 12 of 13 items | engine-8, top-12 |
| testbench | 12 runs pass, mutants caught | 12 of 12 pass on RTL and on both netlists; engine mutants pass, top 26 of 30 (26 needed) | engine-8 sign-off, CI |
| coverage | 90% lines and branches | 99.6% lines, 98.7% branches | CI |
| scan, reset and BIST on the final netlists | shown by simulation | 8 chains (engine 620 and 621, top 2,731 to 2,736 flip-flops) shift, no control output unknown after reset, BIST passes on all ten memories | engine-8, top-12, own scripts |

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
`bench`, `mutants` and `coverage`, the engine's flow through placement with
its floorplan and scan check, and `signoff run --early` on both levels. It
took 16 min on a clean checkout with 15 cores. Other targets are listed by
`make help`.

    make signoff

builds both levels from the sources to the filled GDS (engine first, with
its timing ECO and views), runs `signoff run` on each, and then the
project's own checks: utilization, decap per tile, spares, density steps,
flat timing across the hierarchy, and the gate-level scan, reset and BIST
simulations, each followed by the test that shows it failing on a broken
input. The sign-off command measures everything else. Its summary is
written to `build/logs/summary.txt`. The flow runs at eight threads, the
thread count at which its results were recorded, and `make signoff
THREADS=8` took 3 h 55 min on a clean checkout (signoff-1).

The sign-off command takes the kit's memories as black boxes only at the
level that places them. At the top it reads the memory nested in each
engine's GDS as drawn and fails the off-grid Metal1 pin shapes of the kit's
own memory layout. That item stays open in `signoff/pending` with a reason
that starts with `tool:`, and `make pin-grid-marlstone`
(`scripts/pin_grid.py`) stands in for the rule outside the kit's memories.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, `engine/` partition, `top/` |
| `tb/` | block testbench |
| `model/` | bit-accurate reference model and case generator |
| `tests/` | generated cases (`cases/`) and the DFSE core's unit test |
| `constraints/` | SDC by level and mode |
| `flow/` | flow configuration and Tcl hooks by level |
| `scripts/` | floorplan generators, the floorplan check, and the own checks (layout metrics, density steps, pin grid, flat timing, gate-level simulation) |
| `signoff/` | sign-off configurations, locked limits, open items |
| `doc/` | specification, interface, design review, guides |
| `runs/` | run table, run records and layout pictures |
