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

**Release 1.1** (tag `v1.1` on a9747e9, `runs/release_1.1.rst`) is signed off: both
levels read SIGNOFF PASS from `signoff run --release` on a build of a clean
checkout. Release 1.0 was not signed off at the top, and 1.1 replaces it.
Release 1.1 has the same RTL and the same engine layout (engine-11). Its top
(top-21) was built again because the engine's timing views now carry the
engine's own 5% derates in their setup and hold values.

Main puts an antenna diode beside every input of a memory or engine and
beside every gate that a memory or engine output drives, and checks each
level's merged GDS with a stricter copy of the kit's antenna deck (`make
antenna-engine`, `make antenna-marlstone`), which counts a driver or diode
only from the metal that joins it. Run signoff-9, a clean clone of main at
32756ea whose build folder kept the earlier stages of engine-13 and top-28
(both ECOs ran again and gave back the same databases), reads SIGNOFF PASS
at both levels, also from `signoff run --release`, and every own check
passes (`runs/tenth_pass.rst`).

Top-25, the top of run signoff-7, broke that deck on 12 nets that cross a
macro's edge, up to 505 against 200, which the sign-off command's antenna
check does not see (`runs/ninth_pass.rst`). Release 1.1's top (top-21)
comes from the same flow without the diodes, and the stricter deck has not
been run on it.

## Targets and results

Figures come from run signoff-9 at 32756ea (engine-13 and top-28): the
engine's sign-off with `--record`, the top's sign-off that compared its
record, `make flat-timing` and the own checks on the same build.

| target | specification | measured (run) |
|---|---|---|
| core clock at slow, 1.08 V, 125 C | 117 MHz (8.547 ns), 250 ps setup and 50 ps hold uncertainty, 5% OCV | engine: setup +0.194 ns (slow), hold +0.078 ns (fast); top: setup +0.297 ns (slow), hold +0.047 ns (fast), every mode |
| scan shift | 25 MHz (40 ns) | engine setup +9.535 ns; top +13.151 ns; hold as func |
| `scan_enable` in shift | 50% of 40 ns against `clk`, setup and hold | flat: setup +9.660 ns slow; hold +3.050 ns slow, +1.301 ns fast; into the engines +4.128 ns and +1.830 ns |
| flat timing across the hierarchy | as the levels | every mode and corner met: setup +0.194 ns slow; hold +0.258 ns slow, +0.068 ns fast; hold into the engines +0.340 ns slow, +0.068 ns fast (`make flat-timing`) |
| earliest `tdo` after `tck` | given to the integrator | 0.420 ns fast, 1.027 ns slow, with 20 fF (`make flat-timing`) |
| carriers at four lanes | 40 | 40, the workload's offered rate, sustained (bench `workload`) |
| latency, last sample to last LLR, an engine free | 7,000 cycles at most | 5,438 cycles (bench `latency`) |
| engine occupancy per burst | 6,500 cycles at most | 5,424 cycles, the spacing on `m_axis` of a burst and the burst four later with bursts back to back and `m_axis_tready` at 1 (a probe added to a copy of bench `malformed`, seed 1, RTL of 3ff4e08; the bench does not print it); 5,418 for the engine alone with `llr_ready` at 1 (DFSE schedule) |
| cycles per symbol per pass at four lanes | 24 at most | **missed**: 40 per pass, because two passes share the lanes in alternate 20-cycle slots; the next release redesigns the loop |
| engine cells after synthesis | 16,000 planned | 32,903 |
| top cells after synthesis, own logic | 13,000 planned | 9,487 |
| outlines | top about 2:3, engines in one column | engine 1,720.32 x 865.62 um; top 2,644.80 x 3,957.66 um (0.668) |
| utilization | engine 52% at the floorplan | engine 52.0% at the floorplan, 63.62% finished; top 62.93% (plan 61.95%, own limit 62.95%) (own script) |
| static IR drop | 0.6% inside the engine, 1.0% at the top, 2% in all at 1.25 times full load | engine 0.061%; top 0.786% (five taps per rail, three north and two south) |
| decap | 5% of cell area in every 100 um tile | engine 140 tiles, worst 5.39%; top 204 tiles, worst 7.07% (own script) |
| spares | 1% of cell area, within 150 um of every flip-flop | engine 1.55%, worst 81.3 um; top 1.89%, worst 121.7 um (own script) |
| fill | PDK fill on every layer, density-clean, steps within 15 points | kit's density rules pass at both levels; largest step engine 10.28 points (Metal4), top 11.12 points (Metal4) (own script) |
| DRC, LVS, antennas | clean on the merged GDS with fill | DRC 0 and LVS clean at both levels; antennas clean at both levels (`check_antennas`); the stricter deck finds no gate over 200 in the engine, and at the top two AXI4-Lite port nets stand at 203.0 and 202.2, under the 220 allowed (own script) |
| testbench | 12 runs pass, mutants caught | 12 of 12 pass on RTL and on both netlists; mutants 26 of 30 and 19 of 20 in control logic at the top (bars 26 and 14) |
| coverage | 90% lines and branches | engine 99.78% and 99.78%; top 99.67% and 98.81% |
| scan, reset and BIST on the final netlists | shown by simulation | 8 chains shift at each level (engine 620 to 621, top 2,737 to 2,741 flip-flops), no control output unknown 64 cycles after reset, BIST passes on all ten memories from the register and the TAP (own script); a BIST with a stuck read bit fails on exactly that memory, and the TAP never reads done with stale fail bits, on the RTL (`make bist-fault`) |
| power at typical, workload | | 122.4 mW in all |

## Open items

* The per-pass symbol time misses the requirement (40 cycles against 24),
  listed in `signoff/pending` and as design review case A1.
* The static channel profile is a known weakness of the backward passes
  (design review case S2).
* Main's head has not been built by one `make signoff` from an empty build
  folder, and it has no release tag. Release 1.1 stays the tagged release.
* Under the stricter antenna deck two of top-28's port nets stand above
  the limit, within the 220 that the sign-off manual allows for that copy:
  `s_axil_wstrb[3]` at `hold3489/A` (203.0) and `s_axil_wstrb[2]` at
  `hold3494/A` (202.2). Their drivers lie outside the top.
* Some of the top's pin diodes lie far from their pins, where a memory's
  pins face rows that are already full: on top-28 up to 127.0 um after the
  clock tree and 163.8 um in the ECO's rounds. The stricter deck passes
  top-28 with them.
* Thin margins on top-28: utilization 62.93% against the own limit of
  62.95%, and hold +0.047 ns at the fast corner.
* The top's ECO ends clean in two or three rounds from top-25 on, but
  earlier tops took five rounds, as detailed routing detoured rerouted nets in the
  collector's crowded rows. Its clean timing finish is observed, not
  designed (`runs/seventh_pass.rst`, `runs/eighth_pass.rst`).
* The ECO reads the port budgets 0.28 ns optimistic, because it picks the
  budgets' reference register before reading parasitics. The fix is not
  applied, and top-28's port budgets pass at sign-off without it
  (`runs/release_1.1.rst`).
* The top's own timing views (`marlstone_*.lib`) still carry nominal setup
  and hold values. Only the engine's views are derated.
* Five of the top's drawn mutants survive on main (six in release 1.1), each analysed in
  `doc/verification.rst`.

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
its floorplan and scan check, `signoff run --early` on both levels and
`make bist-fault`, the memory BIST with a stuck read bit and the TAP's reads
at the end of a failing march. It took 20 min 45 s on a clean checkout of
a1c70a9 with 15 cores and an empty `HOME`. Other targets are listed by `make help`.

    make signoff

builds both levels from the sources to the filled GDS (engine first, with
its timing ECO and views), runs `signoff run` on each, and then the
project's own checks: utilization, decap per tile, spares, density steps,
flat timing across the hierarchy, antenna ratios of the merged GDS with the
macros' insides, and the gate-level scan, reset and BIST simulations, each followed by the test that shows it failing on a broken
input. The sign-off command measures everything else. Its summary is
written to `build/logs/summary.txt`. The flow runs at eight threads, the
thread count at which its results were recorded. For release 1.1, `make
signoff THREADS=8` took 4 h 1 min on a clean checkout, after 49 min of the
engine's flow run on its own (`runs/release_1.1.rst`). Only `signoff run
--release` at each level signs a release off.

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

`make antenna-engine` and `make antenna-marlstone` (`flow/antenna.mk`,
`scripts/antenna_report.py`) check the antenna ratios of each level's merged
GDS with a copy of the kit's antenna deck that counts a driver or diode only
from the metal that joins it. The sign-off command's antenna check
(`check_antennas`) sees a macro only through its LEF, and the kit's own deck
lets a diffusion protect a gate whichever layer joins them, so neither sees
a gate across a macro's edge that is exposed before its driver joins. The
report lists every gate over the limit of 200, and one over 220, the ratio
that the sign-off manual's closing notes let stand under this copy, fails
the check.
`make antenna-test` shows the check passing a gate on 100 um of Metal1 with
a diode and failing the same gate without one.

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
