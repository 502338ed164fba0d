Tenth pass
==========

This record covers run signoff-9, the sign-off of engine-13 and top-28 on
main at 32756ea. The RTL and the constraints are unchanged since the ninth
pass, and so is the flow up to the ECO.

Build
-----

Signoff-9 ran in a clean clone of main whose build folder held engine-13
and top-28 from the ninth pass. Each stage keeps a key made from the
contents of its inputs, and only ``flow/common/eco.tcl`` differed from the
keys, so both ECOs ran again and every stage before them was kept. The
ECO's change since those keys (4dd6557) legalizes after the antenna phase
adds its own diodes. Neither ECO needed that step, since no pin was left
over a ratio after the repairs, and both gave back their earlier databases
byte for byte (same checksum of ``final.odb``).

=========================================  ==========  ==================================================
step                                       wall time   result
=========================================  ==========  ==================================================
engine ECO, GDS and fill                   20 min      setup +0.194 ns, hold +0.078 ns, 0 slew and
                                                       capacitance pins (ECO's reading)
top ECO to the filled GDS                  36 min      three rounds, setup +0.297 ns, hold +0.026 ns,
                                                       0 slew and capacitance pins, 0 nets over an
                                                       antenna ratio (ECO's reading)
engine sign-off (``-j 6 --record``)        36 min      SIGNOFF PASS, 29 checks, figures recorded
stricter antenna deck, engine (8 threads)  9 min       pass, no gate over 200
top sign-off (``-j 8 --record``)           31 min      failed only on two pending rows with nothing
                                                       under them, figures recorded
stricter antenna deck, top (4 threads)     20 min      pass, 4 gate shapes between 200 and 220
top sign-off again (``-j 8``)              31 min      SIGNOFF PASS, 31 checks, record compared
engine ``--release`` (``-j 6``)            27 min      SIGNOFF PASS, 30 checks, record compared
top ``--release`` (``-j 8``)               32 min      SIGNOFF PASS, 31 checks, record compared
=========================================  ==========  ==================================================

The top's ECO read as in the ninth pass:

========  ===========  =========  ====================  ====================
ECO step  setup (ns)   hold (ns)  slew and capacitance  nets over an antenna
                                  pins                  ratio after repair
========  ===========  =========  ====================  ====================
before    -0.342       -0.005     5
round 1   +0.325       +0.026     1                     0
round 2   +0.325       +0.026     4                     0
round 3   +0.297       +0.026     0                     0
========  ===========  =========  ====================  ====================

Each ``--release`` run had its own ``--out`` folder, and read::

    SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS marlstone: 31 passed; not applicable: frozen, rebuilt, faults

Engine-13
---------

::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run recorded its figures in ``runs/signoff.csv``:

=================  ============  ============
figure             engine-12     engine-13
=================  ============  ============
setup, slow        +0.107 ns     +0.194 ns
hold, fast         +0.066 ns     +0.078 ns
setup in shift     +9.481 ns     +9.535 ns
cell area          736,773 um2   736,831 um2
wire length        1,852,730 um  1,853,470 um
power              25.83 mW      25.84 mW
IR drop            0.061%        0.061%
mutants            26 of 30,     26 of 30,
                   16 of 20      16 of 20
=================  ============  ============

The own decap check now passes in every tile::

    PASS decap: 0 of 140 tiles fail, worst 5.39%

Engine-12's three short tiles, below the pins of ``u_sample_buffer`` and
``u_llr_buffer``, hold their share because the pin diodes leave each tile
room for decap. The stricter antenna deck finds no gate over 200 in the
engine's merged GDS::

    pass antenna: gate shapes over the cumulative metal ratio 0, over 220 0, faults of other rules 0

Top-28
------

The first top run, with ``--record``, failed on two rows of
``signoff/pending`` alone::

    SIGNOFF FAIL marlstone (not signed off): 29 passed; failed: antenna, record; not applicable: frozen, rebuilt, faults
    fail pending/*: nothing fails under the pending row marlstone:antenna: remove the row
    fail pending/*: nothing fails under the pending row marlstone:record: remove the row

Those rows, and the own rows for engine-12's decap and top-26's stricter
antenna deck, were removed with the recorded figures (0bdc337). The second
run, without ``--record``, compared the figures with the record::

    PASS  antenna      1 of 1 items passed, 177 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS marlstone: 31 passed; not applicable: frozen, rebuilt, faults

=====================  ============  ============
figure                 top-26        top-28
=====================  ============  ============
setup, slow            +0.380 ns     +0.297 ns
hold, fast             +0.033 ns     +0.047 ns
setup in shift         +13.088 ns    +13.151 ns
``clk`` port skew      0.439 ns      0.389 ns (limit 0.5)
cell area              309,250 um2   308,958 um2
wire length            1,961,653 um  1,972,560 um
excepted endpoints     2,980         2,980
power                  122.31 mW     122.40 mW
IR drop                0.786%        0.786% (VDD), 0.638% (VSS)
mutants                26 of 30,     26 of 30,
                       19 of 20      19 of 20
=====================  ============  ============

``check_antennas`` reads 0 nets over a ratio, routing and DRC read 0
violations, and LVS compared 282,972 instances with 0 faults at the edge of
every memory and engine, the engine taken from its own passing run.
Coverage reads 99.67% of lines and 98.81% of branches.

The stricter deck on top-28's merged GDS passed again::

    pass antenna: gate shapes over the cumulative metal ratio 4, over 220 0, faults of other rules 0

The four shapes belong to two hold buffers on AXI4-Lite port nets, whose
driver lies outside the top: ``hold3489/A`` on ``s_axil_wstrb[3]`` (203.0 on
Metal4) and ``hold3494/A`` on ``s_axil_wstrb[2]`` (202.2 on Metal4). They
stand under the 220 that the sign-off manual allows for this copy of the
deck.

Top-28's clock tree placed its 1,160 pin diodes up to 127.0 um from their
pins, and the ECO's rounds added 65, 27 and 27 more, the farthest 151.4,
160.4 and 163.8 um away, where a memory's pins face rows that are already
full. The flow warns of each one past 100 um (``FLW-0083``) and goes on.
The stricter deck passes with them, but in those rows the step cannot keep
a diode within its reach of 100 um.

Own checks
----------

=============================  ========  ==================================================
check                          result    figures
=============================  ========  ==================================================
``metrics-engine``             pass      utilization 63.62%, decap worst tile 5.39% of 140,
                                         spares 1.55%, worst flop 81.3 um
``metrics-marlstone``          pass      utilization 62.93% (limit 62.95%), decap worst
                                         tile 7.07% of 204, spares 1.89%, worst 121.7 um
``density-engine``,            pass      largest step engine 10.28 points (Metal4), top
``density-marlstone``                    11.12 points (Metal4)
``pin-grid-marlstone``         pass
``antenna-engine``             pass      no gate over 200
``antenna-marlstone``          pass      two gates stand, 203.0 and 202.2
``gatesim``                    pass      8 chains at each level (engine 620 to 621, top
                                         2,737 to 2,741 flip-flops), no unknown control
                                         output 64 cycles after reset, BIST 5,126 cycles
                                         in the engine and 5,154 / 5,159 at the top
``flat-timing``                pass      see below
``metrics-test``,              pass
``gatesim-test``,
``density-test``,
``pin-grid-test``,
``antenna-test``
``flat-timing-test``           pass      the check failed on each of its broken inputs
                                         for its own reason (11 min)
``fill-test-top``              pass      the top refilled from its unfilled GDS passes the
                                         kit's density rules, and each of six broken
                                         inputs fails (27 min)
=============================  ========  ==================================================

``make flat-timing`` (4 min, three sessions at a time) met every mode and
corner: setup +0.194 ns at the slow corner, inside the engine; hold +0.258
ns slow and +0.068 ns fast; into the engines +0.340 ns and +0.068 ns. In
shift, ``scan_enable`` reads setup +9.660 ns and hold +3.050 ns slow and
+1.301 ns fast, through the engines +4.128 ns and +1.830 ns. The earliest
``tdo`` reads 0.420 ns fast and 1.027 ns slow. A first try of the check
ran while the top's second sign-off had emptied its folder, and failed as
it must::

    - missing top SPEF for slow_1p08V_125C: /var/cache/release-1.3-build/signoff/marlstone/parasitics/slow_1p08V_125C.spef
    FAIL: 8 problems in 6 sessions, see /var/cache/release-1.3-build/flat/summary.txt

A first ``flat-timing-test`` ran in the same window as that first try, and
is not counted; the table gives the run after the top's sign-off had ended.

``make views`` wrote 15 views per level from engine-13 and top-28, listed
with their checksums in ``runs/views``.

Not run on this build: ``make signoff`` from an empty build folder in one
run at main's head (the stages up to the ECO were built in the ninth pass
from the same inputs), and the stricter antenna deck on release 1.1's top.
