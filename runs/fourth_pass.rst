Fourth pass
===========

This record covers engine-11 and top-17 to top-20. Each was built one stage at a
time at eight threads on the build machine, from the commits named below.

The corner scaling fault
------------------------

Top-16's sign-off read -0.011 ns on one endpoint, from a lane queue's read
pointer to the reorder buffer's ``A_DIN[17]``, where the ECO's own
extraction of the same database had read +0.600 ns. Both extract with the
kit's rules and the same cut resistances, so the two SPEFs were timed side by
side on top-16's final database, one corner loaded, with the functional
constraints:

====================================================  ================  ================
net or figure                                         ECO's slow SPEF   sign-off's
====================================================  ================  ================
``lane[0].u_queue/net1992`` wire capacitance          234.8 fF          263.0 fF
``lane[0].u_queue/_0175_`` wire capacitance           208.2 fF          233.2 fF
``lane[0].u_queue/net1997`` wire capacitance          98.8 fF           110.6 fF
setup slack of the path                               +0.650 ns         -0.011 ns
====================================================  ================  ================

Sign-off's values are the ECO's times 1.12 exactly. The ECO's slow SPEF
carried the scaled total on each ``*D_NET`` line, but its capacitances were
the nominal ones: the scaling procedure tested each line for a header with
the pattern ``"\**"``, which Tcl reads as ``**`` and which matches every
line, so the ``*CAP`` section was never scaled. The timer reads the detailed
capacitances and not the totals. The same procedure wrote the engine's
timing views, so every engine view up to engine-10 carried the nominal
extraction at all three corners, and the ECO of both levels repaired against
the nominal extraction at slow and fast.

The copy is now made by the SPEF's capacitance unit (``*C_UNIT 1.12 PF``),
as the sign-off command's own SPEFs are, and the procedure stops on a header
without exactly one unit line. ``make spef-scale-test`` (in CI) writes a
two-buffer netlist and its SPEF, scales it by 1.12 and 0.88, reads each copy
into the timer and compares the net's wire capacitance; on the old procedure
it reports four failures.

With the fault fixed, the ECO's session read top-16 exactly as sign-off did:
setup -0.011 ns, hold +0.025 ns, and 29 slew and capacitance pins (22 and 7
in sign-off's report).

The ECO's parasitics
--------------------

With the scaling right, the ECO's repairs still needed their own source of
parasitics. Estimating every net afresh loses the extraction; estimating
every net from its global route (top-15 and top-16) read the top -0.6 ns
too pessimistic in sum but missed single nets, which is where top-16's 22
slew and 7 capacitance pins came from. The ECO now reads the extraction
again over the global routes' estimate (``ECO_REPAIR_PARASITICS =
extracted``), so every untouched net keeps its extracted load and only a net
that a repair changes is estimated from its new global route. A trial
repair_design on top-16's database cleared all 29 pins and left +0.251 ns in
the session.

Where the resizer cannot read a changed net's incremental global route
(RSZ-0074), the net is held with its cells and the repair starts again; a
net that stops it twice is written to a list of nets held from the start and
the session exits with code 3, on which the makefile starts it again. The
first engine run under the scaled capacitance stopped five times on
``u_core/u_fit/u_rom/_2031_`` with only the net held. With the
extraction read over a global-route estimate of every net, no net stopped
the engine's repair at all in engine-11.

Engine-11
---------

Engine-11 was built at commit 3fa8b83 from engine-10's routed database: only
the ECO's inputs changed, so the flow redid the ECO, the fill and the views.
The ECO's session read the engine at -0.402 ns before its repair, against
the +0.036 ns that engine-10's session had read from the unscaled
capacitance on the same database, and repaired 23 endpoints for setup (against its 0.55 ns margin) and 36 for hold::

    ECO: before setup -0.402 ns, hold -0.002 ns, 0 slew and capacitance violations
    ECO: the estimate reads setup -0.006 ns, 0 slew and capacitance violations
    ECO: repairs read parasitics by extracted
    ECO: 641 nets to route again
    ECO: after setup 0.222 ns, hold 0.071 ns, 0 slew and capacitance violations

The sign-off command (``signoff run signoff/engine.toml -j 6``) then read
SIGNOFF PASS with 30 checks passed, and the same two figures as the ECO's
session to the picosecond:

==========  ======================  ======================  ======================
mode        slow (setup / hold)     typical                 fast
==========  ======================  ======================  ======================
func        +0.222 / +0.258         +1.897 / +0.160         +2.421 / +0.071
bist        +0.222 / +0.258         +1.897 / +0.160         +2.421 / +0.071
shift       +9.563 / +0.258         +11.989 / +0.160        +13.390 / +0.071
==========  ======================  ======================  ======================

Engine-10 had read setup +0.012 ns and hold +0.034 ns. Cell area is
733,223 um2, 44,797 placed cells, power 25.83 mW. The views now carry the
scaled extraction; the clock-tree insertion in the slow view moved from
2.167 ns to 2.209 ns and in the fast view from 1.029 ns to 1.013 ns.

Top-17
------

Top-17 was built at commit 3bd31b8 with engine-11's views. The views changed
the plan's inputs, so the top ran again from its floorplan: 59 minutes at
eight threads to the filled GDS, of which the three ECO rounds took about 30. The
ECO's figures, each from its own session with both corners loaded:

=================================  =========  ========  ==================
step                               setup      hold      slew and capacitance
                                   (ns)       (ns)      pins
=================================  =========  ========  ==================
flow's routed database, extracted  -1.681     +0.008    16
round 1, extracted                 +0.010     +0.050    52
round 2, extracted                 -0.732     +0.063    20
round 3, extracted                 +0.302     +0.063    0
=================================  =========  ========  ==================

Round 1 rerouted 1,023 nets, round 2 413 and round 3 212. The rounds did not
improve steadily: round 2 read its nets with their extracted loads, but the
nets it changed came out of detailed routing worse than their global routes
had read (-0.654 ns in its session before the repair, -0.732 ns extracted
after it). Round 3 ran because round 2's extraction still showed misses
(``TOP_ECO_CLEAN`` in ``flow/marlstone.mk``) and left none. Six nets in
rounds 2 and 3 had incremental routes that the resizer could not read
(RSZ-0074), and were held; none stopped a repair twice.

The sign-off command (``signoff run signoff/marlstone.toml -j 8``, 25 minutes)
read 28 checks passed, ``slack`` failed only because its pending row had
nothing left under it, ``record`` failed on the count of excepted endpoints
(7,058 against 7,070 recorded), and ``electrical`` was open on one item:

    fail port_buffers: 1 ports meet logic with no buffer or pad between: axil_clk_out

Every slew and capacitance pin passed. The slack, per mode and corner, setup
and hold in ns:

==========  ======================  ======================  ======================
mode        slow (setup / hold)     typical                 fast
==========  ======================  ======================  ======================
func        +0.101 / +0.125         +1.846 / +0.103         +2.745 / +0.063
bist        +0.101 / +0.125         +1.846 / +0.103         +2.745 / +0.063
shift       +17.704 / +0.124        +18.420 / +0.103        +18.841 / +0.063
==========  ======================  ======================  ======================

Recovery +4.864 ns at slow, removal +0.266 ns at fast. The worst setup path
runs from ``m_axis_tready`` to the output queue's count; the worst fast hold
from a west register stage into an engine's ``cfg_llr_scale``. Clock slew
56.6 ps, port skew 0.469 ns on ``clk`` (limit 0.5), antennas clean, DRC and
LVS clean, IR drop 0.786% on VDD and 0.65% on VSS, utilization 62.97%.

The port-buffer miss is not new. ``pre_cts.tcl`` takes the port buffer of
``axil_clk_out`` out, so that the tree builder builds the ``axil_clk`` tree
on the clock mux's output, and nothing put it back; the release run's report
shows the same item failing on top-15, where the pending row of the
electrical check, written for the slew and capacitance pins, hid it.
``post_cts.tcl`` now puts a held ``sg13g2_buf_8`` beside the port, and the
port keeps its net.

Top-18
------

Top-18 was built at commit f1b4f37 from top-17's placement, with the port
buffer added after the tree; the flow ran again from the tree. Its ECO:

=================================  =========  ========  ====================
step                               setup      hold      slew and capacitance
                                   (ns)       (ns)      pins
=================================  =========  ========  ====================
flow's routed database, extracted  -0.788     +0.038    35
round 1, extracted                 -0.977     +0.057    21
round 2, extracted                 -0.559     +0.057    2
round 3, extracted                 +0.351     +0.057    10
=================================  =========  ========  ====================

Sign-off read setup +0.355 ns (slow) and hold +0.057 ns (fast), with every
timing item passing, and the port-buffer item passed. It failed on three
other counts:

* ``grid`` and ``ir``: the port buffer's supply pins were on no net.
  ``post_cts.tcl`` held the buffer before ``global_connect``, and a held
  cell takes no connection (ODB-0369), so the supplies were never joined.
* ``electrical``: 9 slew pins (worst 2.772 ns against 2.507 ns) and 1
  capacitance pin (426.0 fF against 300 fF), all on one net that round 3
  built: ``fanout4080``, an ``sg13g2_buf_1`` whose eight loads in lane 2's
  queue span 220 x 250 um. Its net extracted at 361.7 fF before the slow
  corner's scaling, 190.9 fF of it coupling, with 2.74 kohm of resistance,
  where the repair had read it under the 240 fF that its 20% margin allows.
* ``record``: the slack and the count of excepted endpoints moved from the
  recorded run.

Round 3's new nets are read from their global routes, which come out of
detailed routing longer in the collector's crowded rows. The ECO now adds no
``sg13g2_buf_1`` on the top (its smallest buffer is then ``sg13g2_buf_2``,
whose limit is 600 fF), runs up to five rounds while the last extraction
shows any miss, and joins the port buffer's supplies before holding it.

Top-19
------

Top-19 was built at commit d74f797 (no ``sg13g2_buf_1`` in the ECO, up to
five rounds, the port buffer's supplies joined) and reached the filled GDS.
Its ECO read, from its own extractions: before -0.788 ns and 35 pins; round
1 -0.602 ns and 1 pin; round 2 -2.337 ns and 12 pins; round 3 +0.346 ns,
hold +0.066 ns and no pin, so no fourth round ran.

The sign-off command (``signoff run signoff/marlstone.toml -j 8``, 24
minutes, with engine-11's passing run beside it) failed only on two
bookkeeping items: the electrical check's pending row had nothing left
under it, and the recorded slack and excepted-endpoint count had moved
(setup +0.346 ns against -0.011 ns, 7,084 endpoints against 7,070). With
the row removed, ``signoff run signoff/marlstone.toml -j 8 --record`` read::

    SIGNOFF PASS marlstone: 30 passed; not applicable: frozen, rebuilt, faults, record

The slack of top-19, per mode and corner, setup and hold in ns (shift setup
is the worst of its register and output paths, to ``scan_out[3]``):

==========  ======================  ======================  ======================
mode        slow (setup / hold)     typical                 fast
==========  ======================  ======================  ======================
func        +0.346 / +0.204         +1.923 / +0.125         +2.771 / +0.066
bist        +0.346 / +0.204         +1.923 / +0.125         +2.771 / +0.066
shift       +16.854 / +0.204        +17.862 / +0.125        +18.312 / +0.066
==========  ======================  ======================  ======================

Recovery +4.540 ns and removal +0.902 ns at slow, removal +0.344 ns at fast.
The worst setup path runs from east stage 3's ``word_valid`` to the
collector's tag store, the worst fast hold from west stage 0's
``cfg_llr_scale[0]`` into engine 0. No pin misses its slew, capacitance or
fanout limit at any corner (worst slew 0.464 ns against 0.595 ns on a
staging memory's address pin at slow). Clock slew 61.5 ps (typical, limit
150 ps); port skew 0.390 ns on ``clk`` (limit 0.5 ns), 0.014 ns on
``axil_clk`` and 0.004 ns on ``tck``. Static IR drop 0.786% on VDD and
0.651% on VSS (limit 1%). DRC 0 markers, LVS 12 of 12 (the engine from its
passing run, the memories as the kit's black boxes), antennas 0 nets, 0
router violations. Cell area 300,503 um2, 15,114 placed cells, utilization
62.97%, power 122.05 mW at the typical corner on the workload.

Flat timing of top-18
---------------------

``make flat-timing FLAT_JOBS=3`` on top-18's and engine-11's sign-off
netlists and parasitics passed every mode and corner: setup +0.222 ns at
slow (inside an engine), hold +0.193 ns slow and +0.014 ns fast, hold across
the engines' edges +0.346 ns slow and +0.014 ns fast, shift setup
+16.914 ns. The other own checks did not run on top-17, top-18 or top-19.

Antennas at the engine's pins
-----------------------------

The sign-off command's antenna check of top-19 passed with a note that the
engine's inputs were not checked, since the engine's abstract carried no
``ANTENNAGATEAREA``. ``write_abstract_lef`` writes no antenna values, so the
top's own check and repair had never seen a gate behind an engine input
either. Two probes on top-19's filled GDS:

* The kit's antenna deck, copied with the drivers' diffusion left out as
  protection (only diode devices count), which is stricter than the kit's
  reading, since the kit's deck counts a driver that only a higher metal
  joins. It ran 19 minutes and marked gates at 10 places. Two are inputs
  inside engines: ``u_engine2``'s ``rst_n`` (cumulative Metal3 ratio 1,277
  against 200) and ``u_engine0``'s ``scan_enable`` (Metal4, 579). The
  other eight are the ``D`` pins of the west stages' ``mbist_fail``
  registers (Metal4, 235 to 389), on nets that engine outputs drive; those
  drivers join the nets at their Metal3 pins, below the layer marked, so
  they are the strict copy's reading and not damage.
* OpenROAD's ``check_antennas`` on top-19's routing, read with an engine
  abstract that carries the gate area behind each input and the diffusion
  area of each output's driver: two nets, the same two engine inputs
  (``fanout_tree_core_rst_n_0_3_net`` into ``u_engine2/rst_n``, cumulative
  ratio 1,264, and ``fanout_tree_net1691_0_44_net`` into
  ``u_engine0/scan_enable``, 685), and none of the eight registers.

Both abstracts now carry those areas (``flow/common/pin_antenna.py``; the
LEF check of the views fails on a signal pin without one, shown by
``make pin-antenna-test``). The engine's netlist, GDS and sign-off are
unchanged; its abstract is an input of the top's plan, so the top ran again
from its floorplan (top-20).

Top-20
------

Top-20 was built at commit a299991 against the annotated engine abstract,
from the floorplan to the filled GDS in 50 minutes at eight threads. Its
antenna repair after global routing inserted 18, 29, 18 and 3 diodes over
four rounds and ended with no violation (the log gives counts, not which
nets; top-19's build logs were overwritten, so the counts are not compared). The ECO, each figure from its own session's extraction:

=================================  =========  ========  ====================
step                               setup      hold      slew and capacitance
                                   (ns)       (ns)      pins
=================================  =========  ========  ====================
flow's routed database, extracted  -0.385     +0.041    20
round 1, extracted                 -0.667     +0.055    4
round 2, extracted                 +0.411     +0.055    0
=================================  =========  ========  ====================

Round 1 rerouted 738 nets and round 2 255; the resizer could not read one
changed net's global route in round 2 (RSZ-0074), which was held. No third
round ran. ``signoff run signoff/marlstone.toml -j 8 --record`` (24 minutes,
with engine-11's passing run beside it) read::

    SIGNOFF PASS marlstone: 30 passed; not applicable: frozen, rebuilt, faults, record

The antenna check now checks the engine's inputs (its note about them is
gone) and passes. Slack per mode and corner, setup and hold in ns:

==========  ======================  ======================  ======================
mode        slow (setup / hold)     typical                 fast
==========  ======================  ======================  ======================
func        +0.128 / +0.188         +1.769 / +0.127         +2.701 / +0.055
bist        +0.128 / +0.188         +1.769 / +0.127         +2.701 / +0.055
shift       +16.914 / +0.188        +17.788 / +0.127        +18.289 / +0.055
==========  ======================  ======================  ======================

Recovery +4.771 ns at slow; removal +0.902 ns at slow and +0.227 ns at
fast. The worst setup path starts at the input ``m_axis_tready`` and ends
on the output queue's count, and the ECO's session, which read +0.411 ns,
did not show it as its worst; the gap between the two on that input path
was not investigated. The worst fast hold is west stage 0's
``cfg_llr_scale[0]`` into engine 0, as on top-17 to top-19. No pin misses
its slew, capacitance or fanout limit (worst slew 0.471 ns against
0.595 ns, the reorder memory's ``B_ADDR[4]`` at slow). Clock slew 61.4 ps
typical; port skew 0.477 ns on ``clk`` against 0.5 ns, the thinnest margin
of the run, 0.013 ns on ``axil_clk``. IR drop 0.786% on VDD and 0.652% on
VSS. DRC 0, LVS 12 of 12, antennas 0, router violations 0. Cell area
299,432 um2, 15,020 placed cells, utilization 62.96%, 122.07 mW.

The strict antenna deck on top-20's GDS (19 minutes) marks no gate inside
an engine. It marks the same eight ``mbist_fail`` registers as on top-19,
whose engine drivers join at Metal3, and three top gates whose cumulative
ratio reaches 200.1 to 201.6 against 200 with every single layer under
200; their drivers are top cells joined at Metal1, which the strict copy
does not count.

Signoff-2: make signoff on a clean checkout
-------------------------------------------

``make signoff THREADS=8`` ran in a fresh clone with an empty build folder
on the 15-core build machine. It started at commit ac73ad6; its engine
flow (``engine-gds``) ran from 14:45:15 to 15:19:57. During the engine's
sign-off that run was stopped, the clone moved to a299991 (the pin antenna
areas) and ``make signoff THREADS=8`` started again in the same build
folder at 15:41:01: the engine's flow was up to date, since a299991
changes none of its inputs, and the abstract, the engine's sign-off and
everything after ran at a299991. While the top's sign-off ran, the clone
took e64d957, which changes only ``runs/signoff.csv`` (top-20's recorded
figures). A second top ran beside it in the working build for most of that
time, and CI for 15 minutes.

From the second start to the end took 2 h 42 min 29 s (peak 11.9 GB in
one process); with the engine flow of the first start, the run's wall time
is 3 h 17 min 11 s, leaving out the 21 minutes of abstract and engine
sign-off that the first start discarded. Every step passed, and
``build/logs/summary.txt`` lists all seven as PASS.

The netlists of both levels and the engine's abstract are byte for byte
those of engine-11 and top-20, and every figure of the top's sign-off
report equals top-20's but the bench's simulation time.

=====================  ======  =============================================
step                   result  figure
=====================  ======  =============================================
engine-gds             pass    (from the first start) 34 min 42 s
engine-abstract        pass    abstract with pin antenna areas, three views
signoff-engine         pass    SIGNOFF PASS engine: 30 passed; not
                               applicable: frozen, rebuilt, levels, faults
marlstone-gds          pass    top to the filled GDS
signoff-marlstone      pass    SIGNOFF PASS marlstone: 31 passed; not
                               applicable: frozen, rebuilt, faults
own-checks             pass    see below
views                  pass    both levels' hand-off views written
=====================  ======  =============================================

The own checks of signoff-2, all passing, each followed by its test on a
broken input (metrics, gatesim, flat timing, density, fill, pin grid), which
passed as well:

======================  ==============================================================
own check               figure
======================  ==============================================================
metrics-engine          utilization 63.57% (target 52%, 51 to 67% allowed), decap worst
                        tile 5.38%, spares 1.55%, worst flip-flop 81.3 um from a spare
metrics-marlstone       utilization 62.90% (plan 61.95%), decap in all 207 tiles, worst
                        7.10%, spares 1.80%, worst flip-flop 129.8 um
gatesim                 scan: 8 chains at each level (engine 620 to 621 flip-flops, top
                        2,737 to 2,741 through the engines); no control output unknown
                        after reset; BIST passes on all ten memories
flat-timing             every mode and corner met (table below)
density-engine          largest step 11.92 points (Metal3)
density-marlstone       largest step 12.39 points (Metal3), TopMetal2 10.05
pin-grid-marlstone      pass
======================  ==============================================================

Flat timing of engine-11 in top-20, extracted, clocks propagated, in ns:

======  ===============  =========  ========  ============  =============
mode    corner           setup WNS  hold WNS  hold into     hold out of
                                              the engines   the engines
======  ===============  =========  ========  ============  =============
func    slow_1p08V_125C  +0.128     +0.188    +0.322        +1.730
func    fast_1p32V_m40C  +2.701     +0.012    +0.012        +0.608
shift   slow_1p08V_125C  +16.914    +0.188    +0.322        +1.730
shift   fast_1p32V_m40C  +18.289    +0.012    +0.012        +0.608
bist    slow_1p08V_125C  +0.128     +0.188    +0.322        +1.730
bist    fast_1p32V_m40C  +2.701     +0.012    +0.012        +0.608
======  ===============  =========  ========  ============  =============

The fast hold into the engines, +0.012 ns flat, is the top's worst fast
hold path (``u_west_stage0/cfg_llr_scale[0]`` into engine 0), which the
top's sign-off with the engine's timing views reads at +0.055 ns. The views
read that edge 43 ps more optimistic than the flat design, as they did on
top-18 (+0.057 against +0.014). The cause was not found; the views are
written one corner a session and without the driving cell.

Layout pictures
---------------

``runs/images/engine_routed.png`` (engine-11) and
``runs/images/marlstone_routed.png`` (top-20) are drawn from each level's
merged GDS before fill by ``flow/common/layout_image.py`` (``make
engine-gds-image marlstone-gds-image``).
