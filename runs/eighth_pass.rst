Eighth pass
===========

This record covers top-25 and the sign-off build signoff-7. Top-25 is the
first top whose ECO routes the changed nets a second time, globally, around
every routed net. The RTL, the constraints, the top's placement, tree and
routing and the engine's layout (engine-11) are unchanged.

Cause and fix
-------------

Top-23 and top-24 each kept four Metal5 shorts against engine 0 at its
north-east corner, and the LVS faults that they made at the engine's edge
(``runs/seventh_pass.rst``). The ECO's incremental global route runs with
``-allow_congestion``. It routes only the nets that a round changed, against
the stored routes of all others, and leaves its last overflows where they
are. Near the collector, east of engine 0, some of them went through the
engine, whose abstract blocks every routing layer. Detailed routing follows
the guides, so the wires shorted against the engine.

From 8da5524 on, the ECO routes the nets without wires once more after the
incremental pass, with ``global_route -congestion_iterations 100
-allow_congestion``. That route takes every routed net as a blockage and runs
its own overflow rounds. The top sets it (``ECO_GLOBAL_ROUTE_AROUND_WIRES =
1``), and the engine does not, so the engine's ECO keeps its result. Each
repair session now logs the nets whose guides run more than a gcell into a
macro that blocks every routing layer. The count reads 6 on top-24's round-5
database, the six nets that ``runs/seventh_pass.rst`` lists, so it finds
such guides.

Round-1 trials
~~~~~~~~~~~~~~

Round 1 was run again from top-24's clock-sink database with the build's
parameters at 6 threads, once for each change, up to its routed database
and an extraction without antenna repair or fill. Setup, hold and pins are
each extraction's ``ECO:`` line. Top-24's own round 1 is read after its
antenna repair and fill.

=============================  ==========  ==========  ==========================  ============  ==========
round 1                        nets with   global      detailed-routing            wire length   setup /
                               guides in   route       violations by iteration     (um)          slew and cap
                               an engine   overflow                                              pins
=============================  ==========  ==========  ==========================  ============  ==========
top-24, incremental only       2           kept        5,045 / 623 / 588 / 12 ...  1,976,015     -0.447 ns /
                                                       0 after 13                                20
Metal2 and Metal3              0           kept        5,217 / 611 / 558 / 14 ...  1,975,847     -0.597 ns /
adjustments 0.5 and 0.35                               0 after 13                                24
second route around the        0           0 (after    3,971 / 544 / 482 / 7 ...   1,930,298     -0.167 ns /
wires (taken)                              28 rounds)  0 after 18                                2
=============================  ==========  ==========  ==========================  ============  ==========

Smaller layer adjustments also kept the engines clear in round 1, but the
route still ended with overflow (GRT-0115), and nothing keeps later rounds
from the same fault. The second route ends without overflow, so none of its
guides can lie in the engine, whose capacity is zero on every layer. It
also gave 46 mm less wire and better timing. Every one of the 15,039
multi-pin signal nets had a wire in both trials.

Build
-----

Run signoff-7 ran in a clean clone of main at 8da5524 whose build folder
held engine-11 and top-24 from signoff-6. The engine's ECO ran again, since
``flow/common/eco.tcl`` had changed. Its database, netlist, SDC, LEF and
Liberty are byte-identical to engine-11's, and the GDS differs in its header
dates only. The top's ECO, final steps and fill followed.

=================================================  ============  ===========================================
step                                               wall time     result
=================================================  ============  ===========================================
engine ECO to the filled GDS and views             14 min        engine-11's outputs, byte-identical
top ECO, final steps and fill                      31 min        top-25, two rounds
engine sign-off (``-j 6``, 8da5524)                40 min        SIGNOFF PASS, 30 checks
top sign-off (``-j 8 --record``, 9e0f681)          37 min        SIGNOFF PASS, 30 checks
own checks, beside and after the sign-offs         see below     every check and test PASS
=================================================  ============  ===========================================

The top's sign-off ran after the clone moved to 9e0f681, which takes the
rows of the shorts, the LVS faults and the record out of
``signoff/pending`` and changes one document.

Top-25's ECO
------------

========  ===========  =========  ====================  ====================  ================
ECO step  setup (ns)   hold (ns)  slew and capacitance  routing violations    nets with guides
                                  pins                  left                  in an engine
========  ===========  =========  ====================  ====================  ================
before    -1.864       +0.016     9
round 1   -0.166       +0.031     2                     0                     0
round 2   +0.309       +0.031     0                     0                     0
========  ===========  =========  ====================  ====================  ================

Round 1 routed 693 nets again, and the second global route took 28 overflow
rounds to clear the overflow that the incremental pass had left::

    [WARNING GRT-0115] Global routing finished with congestion.
    [INFO GRT-0101] Running extra iterations to remove overflow.
    Total          2725907         21799            0.80%             0 /  0 /  0
    [INFO GRT-0014] Routed nets: 698

Detailed routing needed 18 iterations in round 1 and 5 in round 2 (105
nets). Round 2 left no miss and no routing violation, so rounds 3 to 5 did
not run, and the ECO took 31 minutes against top-24's 2 hours 35 minutes.
Antenna repair cleared every net, in three passes after round 1 and one
after round 2.

Sign-off
--------

::

    SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS marlstone: 30 passed; not applicable: frozen, rebuilt, faults, record

The top's run wrote its figures into ``runs/signoff.csv`` (``record``: 15
figures written, not compared). At 194bd3c, which adds only documents and
that record, ``signoff run --release -j 8`` ran on the same build, each level
with its own ``--out``::

    SIGNOFF PASS marlstone: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

The top's release run took 37 min and compared its record (17 of 17 items),
and the engine's took 23 min. Routing reads 0 violations and 0 shorts,
and LVS compared 282,342 instances, 15,463 nets and 214 ports with 0 faults
at each macro's edge. The engine's figures equal engine-11's.

=====================  ============  ============
figure                 top-24        top-25
=====================  ============  ============
setup, slow            +0.257 ns     +0.142 ns
hold, fast             +0.065 ns     +0.058 ns
setup in shift         +13.193 ns    +13.189 ns
``clk`` port skew      0.487 ns      0.370 ns (limit 0.5)
cell area              303,614 um2   301,947 um2
wire length            2,007,950 um  1,927,010 um
excepted endpoints     2,944         2,932
power                  122.28 mW     122.23 mW
IR drop (VDD)          0.786%        0.786%
routing                4 shorts      clean
LVS                    6 faults      clean
=====================  ============  ============

The worst setup path runs from the input ``m_axis_tready`` to
``u_collector/bursts_held[4]``, and the worst hold path from
``u_west_stage0/sample_data[31]`` into ``u_engine0`` at the fast corner.
Mutants caught 26 of 30 and 19 of 20 in control logic, the same survivors
as before.

Own checks
----------

The own checks ran in the same clone on top-25 and engine-11:

* metrics PASS: top utilization 62.93% against the own limit of 62.95%,
  decap worst tile 7.08% (208 tiles), spares 1.84% with the farthest
  flip-flop 121.7 um away.
* density steps PASS: largest 12.39 points (Metal3) at the top.
* pin grid PASS.
* gatesim PASS: 8 chains of 2,737 to 2,741 flip-flops at the top and 620 to
  621 in the engine shift through, no control output is unknown 64 cycles
  after reset, and BIST passes on all ten memories, done 5,154 cycles after
  a register start and 5,159 after a TAP start.
* ``metrics-test``, ``density-test``, ``pin-grid-test``, ``gatesim-test``,
  ``fill-test-top`` (31 min) and ``flat-timing-test`` (13 min, each of the
  eight broken inputs failed for its own reason, ``scan-enable-untimed`` with
  ``no hold paths from scan_enable``) PASS.
* ``make views`` PASS, 15 views of each level. The lists in ``runs/views``
  name the commit as ``9e0f681-dirty``, because ``--record`` had rewritten
  ``runs/signoff.csv`` in the clone.
* flat timing PASS on the sign-off's netlists and parasitics (six sessions
  side by side, 2.7 min):

=====  ======  ==========  =========  ============  =============  ========================  ============
mode   corner  setup (ns)  hold (ns)  edge hold in  edge hold out  scan_enable setup / hold  tdo earliest
=====  ======  ==========  =========  ============  =============  ========================  ============
func   slow    +0.142      +0.221     +0.439        +1.901                                   0.991 ns
func   fast    +2.806      +0.077     +0.077        +0.666                                   0.409 ns
shift  slow    +9.951      +0.221     +0.439        +1.901         +9.951 / +3.136
shift  fast    +15.618     +0.077     +0.077        +0.666         +15.618 / +1.323
bist   slow    +0.142      +0.221     +0.439        +1.901
bist   fast    +2.806      +0.077     +0.077        +0.666
=====  ======  ==========  =========  ============  =============  ========================  ============

Hold from ``scan_enable`` through the engines' pins reads +3.915 ns slow and
+1.671 ns fast. Through the derated engine views, in a session of the top
with the sign-off's parasitics, hold into the engines read +0.416 ns slow and
+0.058 ns fast.

CI (``.ci/run`` on a fresh clone of b0849ca with an empty ``HOME``) passed
in 1,335 s, ``make bist-fault`` included.

Not run
-------

* A build from an empty build folder. The clone kept engine-11's flow
  stages and top-24's stages up to the flow's routing by their content keys.
* A release tag, since the build did not start from an empty folder.
* The ECO's reference-register fix for the port budgets.
* The top's own derated timing views.
