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

**Both levels read SIGNOFF PASS** (engine-11 and top-20, commit a299991):
the engine with 30 checks passed, setup +0.222 ns at the slow corner and
hold +0.071 ns at the fast one; the top with 30 checks passed, setup
+0.128 ns and hold +0.055 ns. Release 1.0 (tag `v1.0`, commit ad4fe24,
`runs/release_1.0.rst`) went out with the top not signed off; the fourth
pass (`runs/fourth_pass.rst`) fixed the SPEF corner scaling of the engine's
views and of the ECO (`make spef-scale-test`), moved the ECO's repairs to
the extraction in up to five rounds, put the port buffer of `axil_clk_out`
back after the clock tree, and gave both abstracts their pins' antenna
areas, without which the top's antenna repair had not seen two engine
inputs over the ratio. The class-by-class record is `runs/closure.rst`.

## Targets and results

Runs engine-11 and top-20 are the signed-off levels, built at commit a299991
(`runs/fourth_pass.rst`); signoff-2, a `make signoff THREADS=8` on a clean
checkout of that commit, rebuilt both with the same netlists and sign-off
figures, and its own checks give the rows marked "own script". Bench
figures come from the same sign-off runs.

| target | specification | measured | run |
|---|---|---|---|
| core clock at slow, 1.08 V, 125 C | 117 MHz (8.547 ns), 250 ps setup and 50 ps hold uncertainty, 5% OCV | engine: setup +0.222 ns (slow), hold +0.071 ns (fast), every mode; top: setup +0.128 ns (slow), hold +0.055 ns (fast), every mode; flat: see below | engine-11, top-20, signoff-2 |
| scan shift | 25 MHz (40 ns) | engine setup +9.563 ns; top +16.914 ns, hold as func | engine-11, top-20 |
| flat timing across the hierarchy | as the levels | every mode and corner met: setup +0.128 ns slow; hold +0.188 ns slow, +0.012 ns fast; hold across the engines' edges +0.322 ns slow, +0.012 ns fast | signoff-2, `make flat-timing` |
| carriers at four lanes | 40 | 40, the workload's offered rate, sustained | bench `workload` |
| latency, last sample to last LLR, an engine free | 7,000 cycles at most | 5,438 cycles | bench `latency` |
| engine occupancy per burst | 6,500 cycles at most | 5,418 cycles | DFSE schedule, engine guide |
| cycles per symbol per pass at four lanes | 24 at most | **missed**: 40 per pass (two passes share the lanes in alternate 20-cycle slots); the next release redesigns the loop | DFSE schedule |
| engine cells after synthesis | 16,000 planned (limit 48,000) | 32,903 | engine-11 |
| top cells after synthesis, own logic | 13,000 planned (limit 39,000) | 9,473 | top-20 |
| outlines | top about 2:3, engines in one column | engine 1,720.32 x 865.62 um; top 2,644.80 x 3,957.66 um (0.668) | engine-11, top-20 |
| utilization | engine 52% at the floorplan | engine 52.0% at the floorplan, 63.57% finished; top 62.90% (plan 61.95%) | engine-11, top-20, own script |
| static IR drop | 0.6% inside the engine, 1.0% at the top, 2% in all at 1.25 times full load | engine 0.061%; top 0.786% (five taps per rail, three north and two south); 1.06% in all at 1.25 times | engine-11, top-20 |
| decap | 5% of cell area in every 100 um tile | engine: worst tile 5.38%; top: 207 tiles, worst 7.10% | engine-11, top-20, own script |
| spares | 1% of cell area, within 150 um of every flip-flop | engine 1.55%, worst 81.3 um; top 1.80%, worst 129.8 um | engine-11, top-20, own script |
| fill | PDK fill on every layer, density-clean, steps within 15 points | kit's density rules pass at both levels (top Activ 35.27% against 35%, TopMetal2 57.92%); largest step engine 11.92 points (Metal3), top 12.39 points (Metal3), TopMetal2 10.05 | engine-11, top-20, own script |
| DRC, LVS, antennas | clean on the merged GDS with fill | DRC 0 and LVS clean at both levels; antennas clean at both levels, the engines' inputs included | engine-11, top-20 |
| testbench | 12 runs pass, mutants caught | 12 of 12 pass on RTL and on both netlists; mutants 26 of 30 at both levels (26 needed) | engine-11, top-20 |
| coverage | 90% lines and branches | engine 99.7% and 99.7%; top 99.6% and 98.8% | engine-11, top-20 |
| scan, reset and BIST on the final netlists | shown by simulation | 8 chains shift at each level (engine 620 to 621, top 2,737 to 2,741 flip-flops), no control output unknown 64 cycles after reset, BIST passes on all ten memories from the register and the TAP | signoff-2, own script |

Open items that the sign-off command judges stand in `signoff/pending`.
The static channel profile is a known weakness of the backward passes
(design review case S2), and the per-pass symbol time is listed as case A1.
Thin margins on top-20: `clk` port skew 0.477 ns against 0.5 ns, top Activ
density 35.27% against 35%, and hold at the fast corner, +0.055 ns in the
top's sign-off with the engine's views but +0.012 ns into the engines'
inputs in the flat run, so the views read hold across the engines' edges
43 ps more optimistic than the flat design. The
top's ECO rounds do not improve steadily (top-20's first round went from
-0.385 to -0.667 ns before its second closed at +0.411 ns), so its clean
finish within five rounds is observed, not designed (`runs/closure.rst`).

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
took 14 min 45 s on a clean checkout of e64d957 with 15 cores and an empty `HOME`, beside two sign-off runs. Other targets are listed by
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
THREADS=8` took 3 h 17 min on a clean checkout, both levels at SIGNOFF
PASS (signoff-2, `runs/fourth_pass.rst`).

`make views`, which `make signoff` also runs, writes the hand-off views of
each level into `build/views/engine` and `build/views/marlstone`: the filled
GDS, the LEF abstract, Liberty and SPEF for the slow, typical and fast
corners, Verilog with and without supplies, the CDL netlist, a stand-alone
SDC per mode and the pin order report. `doc/integration.rst` lists them and
how to use them.

`make pin-grid-marlstone` (`scripts/pin_grid.py`) checks the Metal1 pin
shapes on the 5 nm grid outside the kit's memories at the top. It was
written while the sign-off command's deck failed the off-grid pin shapes
inside the memories nested in the engines' GDS, and it stays as an own
check now that the deck passes them (top-13 on).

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
