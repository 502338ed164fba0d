Seventh pass
============

This record covers top-24 and the sign-off build signoff-6. Top-24 is the
first top built with the ECO at 25c9ae0, whose repair sessions release
their own holds and whose rounds route again the nets of the routing
violations that the round before left. The RTL, the constraints and the
engine's layout (engine-11) are unchanged.

Build
-----

Run signoff-6 ran in a clean clone of main at 25c9ae0 whose build folder
held engine-11 and top-23 from signoff-5. Each stage was redone as its
inputs' keys changed: the engine's ECO and the top's ECO, since
``flow/common/eco.tcl`` and ``flow/marlstone.mk`` had changed. The top's
synthesis, floorplan, placement, tree and routing kept their keys.

=================================================  ============  ============================================
step                                               wall time     result
=================================================  ============  ============================================
engine ECO to the filled GDS and views             20 min        final.odb, netlist, SDC, LEF and Liberty
                                                                 byte-identical to engine-11's
engine sign-off (``-j 6``, beside the top's ECO)   69 min        SIGNOFF PASS, 30 checks
top ECO to the filled GDS                          2 h 35 min    top-24, five rounds
top sign-off (``-j 8``)                            47 min        FAIL: electrical (a stale pending row);
                                                                 open: routing, LVS, record
own checks, beside and after the sign-off          see below     see below
=================================================  ============  ============================================

The engine's ECO held no net (``0 nets and cells held in this session
released``), so its outputs equal engine-11's, and the GDS differs in its
header dates only. The engine's sign-off read::

    SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

with engine-11's figures (setup +0.2221 ns, hold +0.0715 ns, 733,223 um2,
25.826 mW, IR drop 0.061%).

Top-24's ECO
------------

========  ===========  =========  ====================  ====================
ECO step  setup (ns)   hold (ns)  slew and capacitance  routing violations
                                  pins                  left
========  ===========  =========  ====================  ====================
before    -1.864       +0.016     9
round 1   -0.447       +0.033     20                    0
round 2   -2.225       +0.033     16                    18
round 3   -0.604       +0.033     7                     4
round 4   -0.259       +0.033     0                     4
round 5   +0.318       +0.033     0                     4
========  ===========  =========  ====================  ====================

Rounds 1 and 2 gave top-23's figures. From round 3 on, each round routed
again the nets of the violations before it, and a net held in one round was
free in the next (84 nets and cells released in round 3, 119 in round 4).
The three slew pins of ``u_collector/queue_head[14]`` that top-23 kept are
gone, and no slew or capacitance pin is left after round 4.

Round 3 cleared round 2's 18 violations but left four new ones, and rounds 4
and 5 left the same four::

    violation type: Short
        srcs: net:fanout_tree_core_rst_n_0_17_net inst:u_engine0
        bbox = (2109.5000, 3563.9000) - (2182.5600, 3564.1000) on Layer Metal5

The net's driver, ``fanout_tree_core_rst_n_0_17``, stands at (2193.6,
3534.3) um, east of engine 0, and two of its loads at (2087.0, 3655.3) and
(2037.1, 3659.0) um, north of it. The wire cuts engine 0's north-east corner
on Metal5, 73 um inside its east edge. Top-23's four shorts lay at the same
corner, on another collector net.

Round 4's worst path (-0.259 ns, timed again in a session of its own on
round 4's database and parasitics) ended at
``u_collector/bypass_data_pipe[33]``, whose ``sg13g2_a21oi_1`` driver
carried 0.129 pF. Round 5's setup repair reported ``RSZ-0098 No setup
violations found`` after 17 restarts on unreadable global routes; why it did
not see that path was not traced. Round 5 routed three nets again and read
+0.318 ns; which of them carried the path was not traced either.

Cause of the shorts
~~~~~~~~~~~~~~~~~~~

Detailed routing follows each net's stored global-route guide. The guides
stored in each database were counted for rectangles more than one gcell
(7.2 um) inside an engine:

=====================================  ===========  ==========================
database                               guides       nets with guides inside an
                                                    engine
=====================================  ===========  ==========================
flow's routing (``routed.odb``)        153,086      0
after the clock-sink step              153,036      0
after ECO round 1                      161,094      2
after ECO round 4                      211,035      6
after ECO round 5                      258,248      6
=====================================  ===========  ==========================

Every such guide lies in engine 0 within 90 um of its north-east corner,
where the collector's rows meet the engine's LLR pins. The ECO's incremental
global route runs with ``-allow_congestion`` and reported congestion
(GRT-0115) in rounds 1 to 4, so it routes overflow through the engine's
obstruction, which the flow's own global route never did. Among the six is
the shorted net, whose guide runs on Metal2 and Metal3 from (2095, 3564) to
(2160, 3549) um. The other five carry no violation.

Scratch sessions on round 5's database tried to give the shorted net a new
guide. Destroying its wire and running the incremental global route, as
rounds 4 and 5 do, gave back the stored guide unchanged. So did marking the
net dirty for the global router (``addDirtyNet``), reconnecting its pins,
moving its driver one site and back, a region adjustment of 1.0 or a routing
obstruction on Metal2 to TopMetal1 over each engine's interior, and a
session that readies the global router as the ECO does (``estimate_parasitics
-global_routing`` after ``-start_incremental``). Whether the global router
did not route the net again or routed it along the same cells was not
settled. With its stored guides
cleared, the incremental global route gave the net no guide at all, and
detailed routing left it unrouted without a violation. So routing a
violation's net again repeats its violation, and the fix in 25c9ae0 cannot
clear this short. The next top needs an ECO whose incremental global route
keeps out of the engines, or less congestion at engine 0's north-east
corner, judged by this count after each round's global route.

Sign-off
--------

The top's sign-off ran at 25c9ae0 without ``--record``::

    SIGNOFF FAIL marlstone (not signed off): 27 passed; failed: electrical; open: routing, lvs, record; not applicable: frozen, rebuilt, faults

* ``electrical`` failed only on its pending row: ``nothing fails under the
  pending row marlstone:electrical:slew/*: remove the row``. No pin is over
  its slew, capacitance or fanout limit, and the row is removed.
* ``routing``: ``rules/Short/Metal5: 4``, the four shorts above, open under
  their pending row.
* ``lvs``: ``macro/engine: 6 faults at the macro's edge: a wire touches its
  inner Metal5 at (2109.60, 3573.00)`` and five more points along
  x = 2109.6 um, the same wire, open under its pending row.
* ``record``: the excepted endpoints and exceptions differ from release 1.1's
  recorded top-21 (2,944 against 7,074, and 21 against 23), open under its
  pending row.

Slack (60 of 60 items), clocks (30 of 30), antenna, DRC (3 of 3), IR drop,
power, mutants (26 of 30 and 19 of 20 in control logic) and the rest passed.

===================  ============  ============
figure               top-23        top-24
===================  ============  ============
setup, slow          +0.345 ns     +0.257 ns
hold, fast           +0.061 ns     +0.065 ns
setup in shift       +13.196 ns    +13.193 ns
``clk`` port skew    0.495 ns      0.487 ns (limit 0.5)
cell area            303,326 um2   303,614 um2
wire length          2,002,453 um  2,007,950 um
excepted endpoints   2,944         2,944
power                122.27 mW     122.28 mW
IR drop              0.786%        0.786%
===================  ============  ============

Own checks
----------

The own checks ran in the same clone on top-24 and engine-11, beside and
after the sign-off:

* metrics PASS: top utilization 62.94% against the own limit of 62.95%,
  decap worst tile 7.07% (208 tiles), spares 1.83% with the farthest
  flip-flop 121.7 um away; the engine as engine-11 (1.55%, 81.3 um).
* density steps PASS: largest 12.39 points (Metal3) at the top and 11.92
  points (Metal3) in the engine.
* pin grid PASS.
* gatesim PASS: 8 chains of 2,737 to 2,741 flip-flops at the top and 620 to
  621 in the engine shift through, no control output is unknown 64 cycles
  after reset, and BIST passes on all ten memories, done 5,154 cycles after
  a register start and 5,159 after a TAP start.
* ``metrics-test``, ``density-test``, ``pin-grid-test`` and
  ``gatesim-test`` PASS.
* flat timing PASS on the sign-off's netlists and parasitics (six sessions
  side by side, 3.5 min):

=====  ======  ==========  =========  ============  =============  ========================  ============
mode   corner  setup (ns)  hold (ns)  edge hold in  edge hold out  scan_enable setup / hold  tdo earliest
=====  ======  ==========  =========  ============  =============  ========================  ============
func   slow    +0.222      +0.221     +0.441        +1.888                                   0.991 ns
func   fast    +2.708      +0.082     +0.083        +0.656                                   0.409 ns
shift  slow    +9.953      +0.221     +0.441        +1.888         +9.953 / +3.117
shift  fast    +15.578     +0.082     +0.083        +0.656         +15.578 / +1.328
bist   slow    +0.222      +0.221     +0.441        +1.888
bist   fast    +2.708      +0.082     +0.083        +0.656
=====  ======  ==========  =========  ============  =============  ========================  ============

Hold from ``scan_enable`` through the engines' pins reads +3.909 ns slow and
+1.686 ns fast. The earliest ``tdo`` is top-23's, 0.409 ns fast and 0.991 ns
slow with 20 fF. Through the derated engine views, in a session of the top
with the sign-off's parasitics, hold into the engines read +0.419 ns slow and
+0.065 ns fast.

``flat-timing-test`` PASS (17 min, each of the eight broken inputs failed
for its own reason, ``scan-enable-untimed`` with ``no hold paths from
scan_enable``), ``fill-test-top`` PASS (40 min) and ``make views`` PASS
(15 views of each level, the pin order of 212 pins on four edges as the
floorplan orders them).


The layout picture ``runs/images/marlstone_routed.png`` is now top-24's,
drawn by ``make marlstone-gds-image`` from its merged GDS before fill.

Trial: incremental global route without overflow
------------------------------------------------

Round 1 of top-24 was run again on its own, from the clock-sink step's
database with the build's parameters, in a copy of ``flow/common/eco.tcl``
whose incremental global route ran without ``-allow_congestion`` and with
100 congestion rounds. A first pair of sessions stopped after the global
route to count the guides:

==========================================  ==========  =====================
incremental global route                    result      nets with guides
                                                        inside an engine
==========================================  ==========  =====================
``-allow_congestion``, as top-24 (25c9ae0)  routed      2, the two of
                                                        top-24's round 1
100 congestion rounds, no allowance         routed      0
==========================================  ==========  =====================

Without the allowance the router raised no congestion error, and it took
the non-default rule off one clock net to make room::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_east_stage0\/data_clk

A third session went on into detailed routing. Its count over every macro,
the memories included, read one net, which was not looked at further. The
detailed router read 153,678 guides against 161,492 in top-24's round 1, and
converged far more slowly:

=========  ====================  ===================
iteration  top-24 round 1        without allowance
=========  ====================  ===================
1          5,045                 9,633
2          623                   3,724
3          588                   3,372
4          12                    1,696
5          2                     1,094
6          2                     806
7          1                     799
=========  ====================  ===================

The session was still routing when this record was written, so the change
was not taken into the flow. Whether the guides that avoid the engines cost
detailed routing that much, and whether the rounds after it would keep the
engines clear, decides the next top's ECO.

Not run
-------

* ``signoff run --record`` on top-24, since its sign-off has open items;
  ``runs/signoff.csv`` keeps release 1.1's figures.
* A full top ECO with an incremental global route that keeps out of the
  engines.
* The ECO's reference-register fix for the port budgets.
* The top's own derated timing views.
