Ninth pass
==========

This record covers engine-12 and top-26, built and judged as run signoff-8,
the first layouts with antenna diodes at the macros' pins, and the first
steps of the build after them (top-27, engine-13). The RTL and the
constraints are unchanged. Signoff-8 was built on a new build machine from
an empty build folder.

Cause and fix
-------------

Top-25's merged GDS broke the antenna rule on 12 nets while
``check_antennas`` passed at both levels and the sign-off command's antenna
check passed. A copy of the kit's antenna deck that counts a driver or
diode only from the metal that joins it showed them:

=================================================  ==================================  =================
gate                                               net                                 ratio (limit 200)
=================================================  ==================================  =================
``u_west_stage2/mbist_fail[1]`` flip-flop, D       ``engine_mbist_fail[5]``            505 on Metal4
``u_west_stage1/mbist_fail[1]`` flip-flop, D       ``engine_mbist_fail[3]``            502 on Metal4
``u_west_stage1/mbist_fail[0]`` flip-flop, D       ``engine_mbist_fail[2]``            494 on Metal4
``u_west_stage3/mbist_fail[1]`` flip-flop, D       ``engine_mbist_fail[7]``            438 on Metal4
``u_west_stage3/mbist_fail[0]`` flip-flop, D       ``engine_mbist_fail[6]``            417 on Metal4
``u_west_stage0/mbist_fail[1]`` flip-flop, D       ``engine_mbist_fail[1]``            402 on Metal4
``u_west_stage0/mbist_fail[0]`` flip-flop, D       ``engine_mbist_fail[0]``            383 on Metal4
``u_west_stage2/mbist_fail[0]`` flip-flop, D       ``engine_mbist_fail[4]``            376 on Metal4
``u_west_stage1/mbist_done`` flip-flop, D          ``engine_mbist_done[1]``            250 on Metal4
``u_dispatcher/u_staging/u_macro/B_BIST_ADDR[1]``  ``u_dispatcher/u_staging/net2174``  236 on Metal3
``u_collector/u_reorder/u_macro/A_ADDR[4]``        ``u_collector/u_reorder/net1803``   232 on Metal3
``u_collector/u_reorder/u_macro/A_ADDR[1]``        ``u_collector/u_reorder/net1800``   226 on Metal4
=================================================  ==================================  =================

``check_antennas`` sees a macro only through its LEF. Nine of the nets run
from an engine output to a flip-flop at the top, and the engine's driver
joins its pin only on a higher metal than the top's wire, so the top's
Metal1 to Metal4 stood on the flip-flop's gate alone. The other three end on
a memory input, whose own wire inside the memory takes up to 41% of the
limit. The kit's own deck passes most of them, because it lets a diffusion
protect a gate whichever layer joins them.

From 585ebfd on, ``flow/common/pin_diodes.tcl`` puts an ``sg13g2_antennanp``
beside every input of a memory or engine and beside every gate that a
memory or engine output drives, in the nearest free sites, after the tree's
hold repair and before global routing. The ECO runs it again after its hold
repair, so a pin that a new buffer has taken to another net gets a diode of
its own there. ``make antenna-engine`` and ``make antenna-marlstone`` run
the stricter copy of the deck on each level's merged GDS, and ``make
antenna-test`` shows it passing a gate on 100 um of Metal1 with a diode on
that Metal1 and failing the same gate without a diode and with a diode that
only Metal2 joins. The kit's deck passes the last case.

With the diodes, the engine's ECO met its memories' slew and capacitance
limits only after two changes (de62bc7, 4d643cb). It now repairs slew and
capacitance as the top's does (20% margins), and drives a net that stays
overloaded through a buffer at the driver's pin, where the top's ECO placed
it at the driver's origin:

========================================  ============  ===========  ===========================
engine ECO                                setup (ns)    hold (ns)    slew and capacitance pins
========================================  ============  ===========  ===========================
before                                    -0.405        -0.004       3
setup and hold only                       +0.143        +0.075       8
with repair_design                        +0.121        +0.075       1 (``B_DOUT[11]``, 0.07 pF
                                                                     against 0.06)
with a buffer at that output (taken)      +0.107        +0.073       0
========================================  ============  ===========  ===========================

Seven of the eight were ``A_BIST_DIN`` pins of the sample buffer on two BIST
data nets, each with one diode per pin, at 0.73 ns of slew against 0.60 at
the slow corner. ``repair_design`` left the memory output ``B_DOUT[11]`` as
it was, and the overloaded-net step placed its buffer beside the pin.

Build
-----

Run signoff-8 ran in a clean clone of main whose build folder started
empty, on a machine whose earlier build folders were gone. The engine's
synthesis, floorplan and placement ran at 4b9fb8a, whose inputs to those
stages are unchanged since, its clock tree and routing at cd88b51, and its
ECO at 4d643cb after the two changes above. The top ran from its synthesis
at 4d643cb. The engine's sign-off and own checks ran at 4d643cb, the top's
at be18827, whose only change to the flow is the ECO's antenna phase, which
top-26 did not use.

================================================  ============  =============================================
step                                              wall time     result
================================================  ============  =============================================
engine synthesis to placement                     11 min
engine clock tree, routing, final report          40 min        530 pin diodes, 0 routing violations
engine ECO, GDS and fill (third build, 4d643cb)   17 min        engine-12: setup +0.107 ns, hold +0.073 ns,
                                                                0 slew and capacitance pins (ECO's reading)
engine views                                      2 min 30 s
top synthesis to the filled GDS                   1 h 37 min    top-26, two ECO rounds
engine sign-off (``-j 6 --record``)               65 min        SIGNOFF PASS, 29 checks, figures recorded
top sign-off (``-j 8``)                           33 min        fails antenna and record, 29 passed
stricter antenna deck, engine (2 threads)         15 min        pass, no gate over 200
stricter antenna deck, top (4 threads)            31 min        2 gate shapes over 220, 5 between 200 and 220
================================================  ============  =============================================

The engine's clock tree placed its 530 diodes up to 63.4 um from their
pins. The top's placed 1,160, up to 119.1 um away, where a memory's pins
face rows already filled. Runs overlapped on the 15-core machine, so the
times are longer than on an idle one.

Engine-12
---------

::

    SIGNOFF PASS engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The run recorded its figures in ``runs/signoff.csv``: setup +0.107 ns at
the slow corner, hold +0.066 ns at the fast one, 736,773 um2 of cells,
1,852,730 um of wire and 25.83 mW, against engine-11's +0.222 ns, +0.071
ns, 733,223 um2, 1,848,950 um and 25.83 mW. The stricter deck finds no gate
over the limit in its merged GDS.

The own decap check fails::

    FAIL decap: 3 of 140 tiles fail, worst 0.74%

The three tiles lie below the pins of ``u_sample_buffer`` (tiles 1,6 and
5,6: 2.29% and 3.63%) and ``u_llr_buffer`` (tile 14,7: 0.74%). The diodes
had taken every free gap there, and the decap step before detailed routing
found no room (``FLW-0060``). From 2d0f41b on, the diodes leave each 100 um
tile gaps for decap of 6.5% of its function cell area. On engine-12's
clock-tree database, with its diodes placed again that way, three tiles
were kept from diodes, the farthest diode moved from 63.4 to 63.9 um, and
the decap step reached every tile.

Top-26
------

============  ===========  =========  ====================
ECO step      setup (ns)   hold (ns)  slew and capacitance
                                      pins
============  ===========  =========  ====================
before        +0.157       -0.020     7
round 1       +0.167       +0.004     5
round 2       +0.064       +0.003     0
============  ===========  =========  ====================

Round 1 gave 55 pins new diodes after the hold buffers, round 2 none. The
antenna repair left one net over the ratio in both rounds::

    ECO: 1 nets over an antenna ratio after 3 antenna repairs

``check_antennas`` reads it at ``hold3985/A``, a hold buffer on
``sample_last[3]`` (``u_west_stage3``), 283.3 against 200 on Metal2. Each
repair pass inserted one diode, and the legalizer put them 87 to 117 um
above the pin in the full rows of the west stage, although a free gap of
2.4 um lay 9.4 um away.

The stricter deck on top-26's merged GDS::

    FAIL antenna: gate shapes over the cumulative metal ratio 7, over 220 2, faults of other rules 0

=====================  =============================  ======================
gate                   net                            ratio (limit 200)
=====================  =============================  ======================
``hold3985/A``         ``sample_last[3]``             287.2 on Metal2
                                                      (fails)
``hold3669/A``         ``s_axil_wdata[26]``           204.8 on Metal4
                                                      (stands)
``input1610/A``        ``m_axis_tready``              200.4 on Metal5
                                                      (stands)
=====================  =============================  ======================

Each gate has two or three shapes in the deck's count. The twelve nets of
top-25 are clean. The two that stand are port nets, whose driver lies
outside the top, and ``check_antennas`` reads both within the limit.

Sign-off
~~~~~~~~

::

    SIGNOFF FAIL marlstone (not signed off): 29 passed; failed: antenna, record; not applicable: frozen, rebuilt, faults

The antenna check fails on ``hold3985/A`` alone. The record check fails
because top-26's figures moved from top-25's record: 309,250 um2 of cells
against 301,947 (the diodes), setup +0.380 ns against +0.142 ns, and 2,980
excepted endpoints against 2,932. The run was made without ``--record``,
so ``runs/signoff.csv`` keeps top-25's figures for the top and engine-12's
for the engine. Every other check passed:

=====================  ============  ============
figure                 top-25        top-26
=====================  ============  ============
setup, slow            +0.142 ns     +0.380 ns
hold, fast             +0.058 ns     +0.033 ns
setup in shift         +13.189 ns    +13.088 ns
``clk`` port skew      0.370 ns      0.439 ns (limit 0.5)
cell area              301,947 um2   309,250 um2
wire length            1,927,010 um  1,961,653 um
excepted endpoints     2,932         2,980
power                  122.23 mW     122.31 mW
IR drop                0.786%        0.786%
mutants                26 of 30,     26 of 30,
                       19 of 20      19 of 20
=====================  ============  ============

Routing and DRC read 0 violations, and LVS passed with the engine taken
from its own passing run.

Own checks
~~~~~~~~~~

=============================  ========  ==================================================
check                          result    figures
=============================  ========  ==================================================
``metrics-engine``             FAIL      utilization 63.62%, decap 3 of 140 tiles under 5%
                                         (worst 0.74%), spares 1.55%, worst flop 81.3 um
``metrics-marlstone``          pass      utilization 62.93% (limit 62.95%), decap worst
                                         tile 7.06% of 208, spares 1.84%, worst 121.7 um
``density-engine``,            pass      largest step engine 11.03 points (Metal3), top
``density-marlstone``                    11.97 points (TopMetal1)
``pin-grid-marlstone``         pass
``antenna-engine``             pass      no gate over 200
``antenna-marlstone``          FAIL      287.2 at ``hold3985/A``; two gates stand
``gatesim``                    pass      8 chains at each level (engine 620 to 621, top
                                         2,737 to 2,741 flip-flops), no unknown control
                                         output 64 cycles after reset, BIST 5,126 cycles
                                         in the engine and 5,154 / 5,159 at the top
``flat-timing``                pass      see below
``density-test``,              pass
``pin-grid-test``,
``antenna-test``
=============================  ========  ==================================================

``metrics-test``, ``gatesim-test``, ``flat-timing-test`` and
``fill-test-top`` were not run on this build, and neither was ``make
views``. ``metrics-test`` needs a base database that passes, which
engine-12 does not.

``make flat-timing`` (11 min beside other runs) met every mode and corner:
setup +0.107 ns at the slow corner, inside the engine; hold +0.185 ns slow
and +0.053 ns fast; into the engines +0.497 ns and +0.053 ns. In shift,
``scan_enable`` reads setup +9.473 ns and hold +3.196 ns slow and +1.352 ns
fast, through the engines +4.046 ns and +1.742 ns. The earliest ``tdo``
reads 0.412 ns fast and 0.998 ns slow.

Top-27 and engine-13
--------------------

From be18827 on, the ECO's antenna phase gives each pin still over a ratio
after its three passes a diode in the nearest free sites and routes its net
again. On a copy of top-26's final database it placed the diode 9.4 um from
``hold3985/A``, and ``check_antennas`` then read no net over a ratio, with 0
routing violations. Top-27 ran the top's ECO again with it. In round 1's
antenna phase the new diode cleared the net, but the filler placement that
follows laid a fill cell over it and stopped::

    [WARNING DPL-0005] Overlap check failed (1).
     eco_antenna_diode_0 (sg13g2_antennanp) overlaps FILLER_148_885 (sg13g2_fill_1)
    [ERROR DPL-0033] detailed placement checks failed.

The placer had legalized the repair's own diodes earlier in that session and
did not read the new one. From 4dd6557 on, the step legalizes after adding
its diodes. No ECO has run with that change.

Engine-13 is engine-12's flow at 2ae6359, with the decap room of 2d0f41b,
built in a second clone from an empty build folder. Its ECO read setup
+0.194 ns, hold +0.078 ns and no slew or capacitance pin, and the own
checks read utilization 63.62%, decap worst tile 5.39% (0 of 140 under 5%)
and spares 1.55%, and the stricter antenna deck finds no gate over 200 in
its merged GDS. It has not been judged by the sign-off command. Its top,
top-28, ran from 4dd6557's ECO scripts, but the clone's keys for both ECOs
were written before the checkout moved there, so a later ``make`` in that
clone runs both ECOs again. Top-28's ECO took three rounds:

========  ===========  =========  ====================  ====================
ECO step  setup (ns)   hold (ns)  slew and capacitance  nets over an antenna
                                  pins                  ratio after repair
========  ===========  =========  ====================  ====================
before    -0.342       -0.005     5
round 1   +0.325       +0.026     1                     0
round 2   +0.325       +0.026     4                     0
round 3   +0.297       +0.026     0                     0
========  ===========  =========  ====================  ====================

No pin was left over a ratio after the repairs, so the ECO's new diode step
did not run. ``make antenna-marlstone`` on top-28's merged GDS (20 min at 10
threads) passed::

    pass antenna: gate shapes over the cumulative metal ratio 4, over 220 0, faults of other rules 0

The four shapes are two hold buffers on AXI4-Lite port nets that stand:
``hold3489/A`` on ``s_axil_wstrb[3]`` (203.0 on Metal4) and ``hold3494/A``
on ``s_axil_wstrb[2]`` (202.2 on Metal4). Top-28 has not been judged by the
sign-off command, whose LVS of the top also needs a passing run of
engine-13.
