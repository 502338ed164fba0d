Sixth pass
==========

This record covers top-23 and the sign-off build signoff-5. Top-22 had
missed three sign-off items: one antenna, the slew at one clock pin and, in
shift, the port skew at the clock divider's flip-flop. The pass mends their
causes in the top's timing ECO and sign-off configuration. The RTL, the
constraints and the engine's layout (engine-11) are unchanged.

Build
-----

Run signoff-5 continued in the signoff-4 clone of main, whose build folder
held engine-11 and top-22. Each stage was redone as its inputs' keys
changed. Each step names the commit it ran at.

=================================================  ============  ============================================
step                                               wall time     result
=================================================  ============  ============================================
engine ECO to the filled GDS and views (5f8014b)   15 min        final.odb, netlist, SDC, LEF and Liberty
                                                                 byte-identical to engine-11's
top ECO to the filled GDS (5f8014b)                65 min        stopped in round 3 with RSZ-3006
engine sign-off (5f8014b, ``-j 6``)                43 min        SIGNOFF PASS, 30 checks
top ECO to the filled GDS (c5e8496)                2 h 20 min    top-23, five rounds
engine flow from synthesis, second clone           48 min        as engine-11, GDS dates aside
(c5e8496, at low priority)
top sign-off (0ec8502, ``-j 8``, ``--record``)     39 min 11 s   FAIL: routing, LVS, electrical
own checks (0ec8502), beside the sign-off          see below     see below
CI, fresh clone of 0ec8502, empty ``HOME``         20 min 20 s   passed
=================================================  ============  ============================================

The engine's ECO had to run again because ``flow/common/eco.tcl``, one of
its key inputs, changed. Its ``final.odb``, ``final.v``, ``final.sdc``, LEF
and the three Liberty views came out byte-identical to engine-11's, and the
GDS differs in the header dates only. The engine's flow, run again from
synthesis at c5e8496 in a second clone, gave the same files; the two
``final.gds`` differ in 2,034 bytes, all in record dates. The engine's
sign-off at 5f8014b read::

    SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

with engine-11's figures (setup +0.2221 ns, hold +0.0715 ns, 733,223 um2,
25.826 mW).

Causes and fixes
----------------

Antenna
~~~~~~~

The ECO's antenna phase ran ``repair_antennas`` once, routed, and went on to
the fill. On top-22 the route after the repair left ``sample_data[21]`` at a
ratio of 240.18 against 200, and a second pass on the filled database could
not place its diode (DPL-0036). A second ``repair_antennas`` and detailed
route, tried on top-22's final database with the fill cells taken out, left
no violation (``check_antennas``: 0 nets). The phase now alternates repair
and route, three times at most, until ``check_antennas`` passes, before the
fill (5f8014b).

Clock-pin slew
~~~~~~~~~~~~~~

The flip-flop ``u_west_stage3/sample_abort`` stands at the south end of the
west strip, at (412.8, 585.9) um. The tree builder had put it in the cluster
of ``clkbuf_leaf_25_clock_trunk_west_7_net_regs``, at (440.2, 2218.9) um,
with two flip-flops of ``u_west_stage1``. That was already so after the tree
(``cts.odb``), before any repair. The two leaves near the flip-flop,
``clkbuf_leaf_29`` and ``clkbuf_leaf_30`` of the same tree, each had eight
loads, the kit's limit, so the 17th sink of that corner went to a cluster with
room 1.65 mm away. Every other register of the top lies within 300 um of its
leaf (a scan of ``cts.odb``), and the engine's farthest register is 378 um
from its leaf.

``flow/marlstone/clock_sinks.tcl`` now runs on the routed database before
the ECO's first extraction. It gives each sink over 400 um from its leaf a
leaf buffer of its own beside the nearest leaf of the same tree, driven from
that leaf's input net, and routes the three nets again. On top-22's routed
database it added ``clkbuf_leaf_added_0_clock_trunk_west_7_net_regs`` beside
``clkbuf_leaf_29``, 32 um from the flip-flop, and detailed routing ended
with no violation.

Port skew in shift
~~~~~~~~~~~~~~~~~~

``scan_enable``'s input budget in shift makes every scan flip-flop a port
register, the clock divider's too. That flip-flop hangs on the trunk's root
by design, so that ``axil_clk`` reaches its registers about as early as
``clk`` reaches the north band's, and it arrives 2.08 ns before the mean at
the slow corner. The top's sign-off configuration now lists it under
``[[timing.offset]]`` with that reason. ``signoff run --only clocks`` on
top-22 then passed every port-skew item, and reported::

    note: 1 listed registers are not held to the mean arrival

ECO start of top-22
~~~~~~~~~~~~~~~~~~~

Top-22's ECO read -1.863 ns before its first round, against -0.429 ns on
top-21. A session with the ECO's libraries, constraints and extraction on
top-22's routed database read a total negative slack of -1.87 ns, so the
whole figure is one endpoint:
``u_collector/u_output_queue/entries[93]``, reached through
``u_collector/u_output_queue/_0954_``, an ``sg13g2_nand2_1`` whose net
carried 0.353 pF and gave a 3.28 ns slew. The ECO's first round mends such
nets.

First build of top-23
~~~~~~~~~~~~~~~~~~~~~

The first build of top-23 (5f8014b) went through the clock-sink step, round
1 (-0.447 ns after extraction, against -0.699 ns on top-22) and round 2, but
round 2 read -2.225 ns after extraction, with 16 slew and capacitance pins.
The worst path ends at ``u_collector/lane[2].u_queue/entries[49]`` through
``u_collector/lane[2].u_queue/_0359_``, a net of 0.406 pF whose two pins lie
176 um apart. Round 3 then stopped::

    [WARNING ODB-1202] InsertBufferBeforeLoads: Target net 'u_collector/u_output_queue/_0321_' is dont_touch. Cannot insert a buffer.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net u_collector/u_output_queue/_0321_

Round 2 had held that net, because the resizer could not read its global
route. A held net's cells are set dont-touch, which the database keeps into
the next round, and the step that drives each overloaded net through an
``sg13g2_buf_8`` did not skip it. The net carried 0.440 pF over pins 234 um
apart, a detour. Such a net is now routed again with the touched nets, and
keeps its cells (c5e8496). The engine's ECO does not run that step.

Top-23
------

Top-23 was built at c5e8496 on engine-11's views. The clock-sink step added
the same leaf as the trial. The ECO ran all five rounds. Its first two
rounds repeated the first build's figures exactly:

========  ===========  =========  ====================  ====================
ECO step  setup (ns)   hold (ns)  slew and capacitance  routing violations
                                  pins                  left
========  ===========  =========  ====================  ====================
before    -1.864       +0.016     9
round 1   -0.447       +0.033     20                    0
round 2   -2.225       +0.033     16                    18
round 3   +0.282       +0.033     3                     14
round 4   +0.318       +0.033     3                     2
round 5   +0.318       +0.033     3                     4
========  ===========  =========  ====================  ====================

These are the ECO's own readings after each round's extraction, and the
router's count after the round's last detailed route. The antenna phases
inserted 68, 42, 9 and 2 diodes in rounds 1 to 4 and left no net over the
ratio; in round 1 the first route left one net and the second repair
cleared it.

Round 2's worse figure came from detours. On its database (from the first
build, whose round 2 read the same), 48 signal nets were routed at more than
three times the spread of their pins plus 300 um, against 6 in the flow's
own routing and 30 in a copy of top-22's final database. The worst were in the
collector: ``u_collector/lane[2].u_queue/_0359_``, two pins 176 um apart,
had 2,318 um of wire (0.406 pF), and ``u_collector/u_output_queue/_0321_``
2,740 um for a spread of 234 um. The ECO's incremental global route reported
congestion (GRT-0115) in rounds 1 to 3.

The routing violations stayed because only round 1 routed again the nets of
the violations before it. Round 2's detailed route stopped at 18 after its
64 iterations, and the later rounds at 11 to 2. The three slew pins after round 3 are those of
``u_collector/queue_head[14]``, which round 3 held (RSZ-3006: one of its
loads was held already), so that its ``sg13g2_a22oi_1`` driver and loads kept
dont-touch in the database through rounds 4 and 5.

Sign-off
--------

The top's sign-off ran with ``--record`` at 0ec8502, with the pending rows
of top-22 taken out::

    SIGNOFF FAIL marlstone (not signed off): 27 passed; failed: routing, lvs, electrical; not applicable: frozen, rebuilt, faults, record

* ``electrical``: ``slew/func/slow_1p08V_125C: 3 pins over; worst
  u_collector/_1490_/B1 3.011 ns (at most 2.507)``, and the same in shift
  and BIST.
* ``routing``: ``rules/Short/Metal5: 4``, all between
  ``fanout_tree_u_collector_lane__2___u_queue_read_pointer__0___0_0_net``
  and ``u_engine0``'s obstruction near (2110, 3560) um.
* ``lvs``: ``macro/engine: 12 faults at the macro's edge: a wire touches its
  inner Metal5 at (2109.60, 3512.52)`` and 11 more points along x = 2109.6 um,
  the same wire.

Antenna, clocks (30 of 30, worst clock-pin slew 46.4 ps at the typical
corner), slack (60 of 60), DRC, IR drop, power and the rest passed. The
record that the run wrote was not committed, because top-23 is not signed
off; ``runs/signoff.csv`` keeps release 1.1's figures.

===================  ============  ============
figure               top-22        top-23
===================  ============  ============
setup, slow          +0.143 ns     +0.345 ns
hold, fast           +0.068 ns     +0.061 ns
setup in shift       +13.134 ns    +13.196 ns
``clk`` port skew    not recorded  0.495 ns (limit 0.5)
cell area            302,240 um2   303,326 um2
wire length          1,973,100 um  2,002,453 um
excepted endpoints   2,938         2,944
power                122.27 mW     122.27 mW
IR drop              0.786%        0.786%
===================  ============  ============

Own checks
----------

The own checks ran in the same clone on top-23 and engine-11, beside the
sign-off: metrics PASS (top utilization 62.94% against the own limit of
62.95%, decap worst tile 7.07%, spares 1.83% with the farthest flip-flop
121.7 um away), density steps PASS (largest 12.69 points, Metal3), pin grid
PASS, gatesim PASS (8 chains of 2,737 to 2,741 flip-flops, no control output
unknown 64 cycles after reset, BIST done 5,154 cycles after a register start
and 5,159 after a TAP start), and ``metrics-test``, ``density-test``,
``fill-test-top`` (37 min), ``pin-grid-test`` and ``gatesim-test`` PASS.
Flat timing of top-23 with engine-11, on the top sign-off's netlist and
parasitics (``make flat-timing``, six sessions side by side), passed every
mode and corner:

=====  ======  ==========  =========  ============  =============  ========================  ============
mode   corner  setup (ns)  hold (ns)  edge hold in  edge hold out  scan_enable setup / hold  tdo earliest
=====  ======  ==========  =========  ============  =============  ========================  ============
func   slow    +0.222      +0.221     +0.440        +1.867                                   0.991 ns
func   fast    +2.755      +0.081     +0.083        +0.651                                   0.409 ns
shift  slow    +9.957      +0.221     +0.440        +1.867         +9.957 / +3.097
shift  fast    +15.589     +0.081     +0.083        +0.651         +15.589 / +1.319
bist   slow    +0.222      +0.221     +0.440        +1.867
bist   fast    +2.755      +0.081     +0.083        +0.651
=====  ======  ==========  =========  ============  =============  ========================  ============

The worst setup path is now inside an engine (+0.222 ns, the engine's own
figure). Through the derated engine views, in a session of the top with the
sign-off's parasitics, hold into the engines read +0.418 ns slow and
+0.061 ns fast, 22 ps below flat at both corners. Hold from ``scan_enable`` through the engines' pins reads
+3.905 ns slow and +1.686 ns fast. ``flat-timing-test`` and ``make views``
on top-23 had not finished when this record was written.

Flow at main's head
-------------------

Two changes follow from top-23 (de28481). Each repair session releases at
its end the dont-touch that its own holds set, so that a net held in one
round can be sized in the next. Each round reads the report of the
violations that the round before left and routes their nets again, and a
further round runs while any violation remains. Reading that report as a
Tcl list had dropped the escapes of bus names, so a net such as
``u_collector/lane\[2\].u_queue/_0359_`` would have stopped the ECO with
FLW-0022; the names are now split on spaces.

One repair session with these changes ran on top-23's round-4 database with
a report that names such a bus net. It ended with exit code 0 and released
14 nets and cells, and ``net4263`` and ``u_collector/_0471_``, which it had
held, were no longer dont-touch in its output. A full ECO with these changes
has not run. Since ``flow/common/eco.tcl`` is a key input of both levels'
ECO, ``make`` at main's head builds both again.

Not run
-------

* A full ECO, and so a top, with the flow at main's head.
* The engine's sign-off after c5e8496 and de28481. Its outputs at c5e8496
  were compared byte by byte instead; de28481 changes the dont-touch of the
  nets that the engine's ECO holds, so its database will differ.
* Top-23's views (``make views``) and ``flat-timing-test`` on it, which had
  not finished.
* The ECO's reference-register fix for the port budgets.
