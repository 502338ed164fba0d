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

**Release 1.0, not signed off at the top.** The engine reads SIGNOFF PASS.
The top reads SIGNOFF FAIL with 26 checks passed: setup misses by 0.418 ns
on 2 endpoints and hold by 0.033 ns on one scan data pin, one clock pin sees
402.7 ps of slew against 150 ps, two nets break the antenna ratio (245.75
and 225.43 against 200), and 37 slew and 6 capacitance pins miss their
limits at the slow corner. DRC, LVS, IR drop, BIST, scan and the other
checks pass at both levels. The figures come from the release run
(`runs/release_1.0.rst`), a `make signoff` from a clean checkout that built
commit ad4fe24, tagged `v1.0`. Every miss stands in `signoff/pending` with
its figure and cause.

After the release, the fourth pass (`runs/fourth_pass.rst`) found that the
SPEF corner scaling of the engine's views and of the ECO left the timer at
the nominal extraction, fixed it (`make spef-scale-test`), and moved the
ECO to the extraction with global routes for changed nets, in up to five
rounds. Engine-11 reads SIGNOFF PASS with setup +0.222 ns and hold
+0.071 ns (commit 3fa8b83; a clean-checkout engine build reproduced its
netlist and views exactly). At the top, top-17 met every timing item
(setup +0.101 ns, hold +0.063 ns) with one port-buffer miss, and top-18
met timing (+0.355 / +0.057 ns), passed the port buffer and flat timing,
and missed 9 slew and 1 capacitance pins on one net, with the port buffer's
supplies open. Top-19, built from the current flow, read no miss in its
ECO's own extraction (+0.346 ns, hold +0.066 ns) but has not been through
sign-off: the top is not signed off.

## Targets and results

Runs engine-10 and top-15 are the levels of the release run at commit
ad4fe24 (`runs/third_pass.rst`). Bench figures come from the same run's
sign-off.

| target | specification | measured | run |
|---|---|---|---|
| core clock at slow, 1.08 V, 125 C | 117 MHz (8.547 ns), 250 ps setup and 50 ps hold uncertainty, 5% OCV | engine: setup +0.012 ns (slow), hold +0.034 ns (fast), every mode; top: setup -0.418 ns on 2 endpoints, hold -0.033 ns fast on 1, open; flat: see below | engine-10, top-15 |
| scan shift | 25 MHz (40 ns) | engine setup +9.539 ns; top +17.472 ns, hold as func | engine-10, top-15 |
| flat timing across the hierarchy | as the levels | setup -0.418 ns slow and hold -0.033 ns fast, the top's own misses; hold across the engines' edges +0.014 ns fast, +0.351 ns slow | top-15, `make flat-timing` |
| carriers at four lanes | 40 | 40, the workload's offered rate, sustained | bench `workload` |
| latency, last sample to last LLR, an engine free | 7,000 cycles at most | 5,438 cycles | bench `latency` |
| engine occupancy per burst | 6,500 cycles at most | 5,418 cycles | DFSE schedule, engine guide |
| cycles per symbol per pass at four lanes | 24 | 20 lane cycles; one pass advances every 40 (two passes interleaved), open | DFSE schedule |
| engine cells after synthesis | 16,000 planned (limit 48,000) | 32,903 | engine-10 |
| top cells after synthesis, own logic | 13,000 planned (limit 39,000) | 9,473 | top-15 |
| outlines | top about 2:3, engines in one column | engine 1,720.32 x 865.62 um; top 2,644.80 x 3,957.66 um (0.668) | engine-10, top-15 |
| utilization | engine 52% at the floorplan | engine 52.0% at the floorplan, 63.52% finished; top 62.90% (plan 61.95%) | own script |
| static IR drop | 0.6% inside the engine, 1.0% at the top, 2% in all at 1.25 times full load | engine 0.061%; top 0.786% (five taps per rail, three north and two south); 1.06% in all at 1.25 times | engine-10, top-15 |
| decap | 5% of cell area in every 100 um tile | engine: 140 tiles, worst 5.40%; top: 209 tiles, worst 7.08% | own script |
| spares | 1% of cell area, within 150 um of every flip-flop | engine 1.55%, worst 81.3 um; top 1.81%, worst 129.8 um | own script |
| fill | PDK fill on every layer, density-clean, steps within 15 points | kit's density rules pass at both levels (top Activ 35.26% against 35%, TopMetal2 57.92%); largest step engine 12.07 points (Metal3), top 12.80 points (Metal3), TopMetal2 10.05 | engine-10, top-15, own script |
| DRC, LVS, antennas | clean on the merged GDS with fill | DRC 0 and LVS clean at both levels; antennas: engine clean, top 2 nets over the ratio, open | engine-10, top-15 |
| testbench | 12 runs pass, mutants caught | 12 of 12 pass on RTL and on both netlists; mutants 26 of 30 at both levels (26 needed) | engine-10, top-15 |
| coverage | 90% lines and branches | engine 99.7% and 99.7%; top 99.6% and 98.8% | engine-10, top-15 |
| scan, reset and BIST on the final netlists | shown by simulation | 8 chains shift at each level (engine 620 to 621, top 2,737 to 2,741 flip-flops), no control output unknown 64 cycles after reset, BIST passes on all ten memories from the register and the TAP | top-15, own script |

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
took 13 min 44 s on a clean checkout with 15 cores and an empty `HOME`. Other targets are listed by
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
