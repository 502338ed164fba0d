Closure runs
============

This record covers engine-9 and top-13, the first runs after the RTL
freeze in which the engine reaches SIGNOFF PASS. Both were built on one
machine at eight threads, from the sources of the commits that carry this
record, and judged by the sign-off command with its full set of checks.
Figures of the earlier runs come from ``second_pass.rst``.

Engine
------

Two items kept engine-8 open. The engine drew nothing on TopMetal2 (0%
against the kit's global minimum of 25%, TM2.c), because the top's power
straps cross it. The engine now fills TopMetal2 clear of a strap pattern
that both levels read (``flow/common/topmetal2_straps.txt``), whose period
is a quarter of the engines' pitch in the top, so every engine sees the same
straps. The engine's TopMetal2 then holds 32.2% by the project's own
measure, and the kit's density rules pass.

The second item was ``spare_20_low``, a tie net of 15 inputs over eight
spare gates that the router joined through one gate's input pin, so
extraction read two resistance networks. Every spare gate now has a tie cell
of its own beside it, and the parasitics check passes on every net.

The first engine-9 GDS then failed ``M2Fil.a1`` at one concave corner of a
stepped Metal2 fill piece, which the fill script's own check had passed
because a corner-to-corner marker has no area. Cutting stepped pieces into
rectangles fixed that corner and took Metal2 under its 35% global minimum
(``M2.j``), so the pieces stay whole and the corrected check drops the ones
it marks. The engine's ECO stopped on one net whose global route the
resizer could not read (RSZ-0074). That net is now left as routed and the
repair starts again.

=========================  ================  ================
item                       engine-8          engine-9
=========================  ================  ================
verdict                    SIGNOFF OPEN, 27  SIGNOFF PASS, 30
TopMetal2 density          0% (TM2.c)        passes, 32.2%
partly annotated nets      1                 0
setup, slow (ns)           +0.076            +0.012
hold, fast (ns)            +0.063            +0.034
hold, slow (ns)            +0.244            +0.244
shift setup, slow (ns)     +9.350            +9.539
IR drop VSS / VDD          0.061%            0.061% / 0.055%
spares                     1.09%, 82.5 um    1.55%, 81.3 um
decap, worst tile          5.39%             5.40%
largest density step       12.0 points       6.36 (TopMetal2)
=========================  ================  ================

The spare share includes the tie cells (1.01% without them). The setup
margin at the slow corner fell from 0.076 to 0.012 ns on the fit's path
from ``cycle`` to ``left_operand``, which runs through the net that the ECO
now leaves as routed.

Top
---

Estimate against extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``scripts/rc_triage.py`` compares, on top-12, the global-route estimate
with the sign-off extraction for the 50 signal nets of largest extracted
capacitance, and fits each layer's resistance and capacitance to 3,589
routed nets. The platform's values read Metal5's capacitance at 40% of the
fit, have no TopMetal1 value, leave out the slow corner's 1.12, and read
Metal2 resistance 5.8 times and every via 10 times off. Detours are not a
cause: the global routes are 0.98 to 1.06 times the routed length on those
nets.

========================================  =========  ==========
50 nets of top-12                         setRC.tcl  fitted RC
========================================  =========  ==========
capacitance, median estimate/extraction   0.755      0.971
capacitance within 10%                    14 of 50   20 of 50
resistance, median estimate/extraction    1.94       1.05
resistance within 10%                     4 of 50    44 of 50
slack from the estimate (ns)              -2.132     -5.043
slew misses from the estimate             16         175
========================================  =========  ==========

Sign-off read -5.868 ns and 132 slew misses on the same database. The fit
cannot follow each net's share of coupling capacitance, so single nets still
range from 0.69 to 1.96 of their extracted value. On top-13 the repair after
global routing read -0.332 ns, the flow's final report -4.04 ns on one
collector net whose ``sg13g2_a22oi_1`` driver kept 466 fF, so the estimate
still misses single long nets.

Reset, collector, hold and clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Both the recovery miss and the collector's setup miss came from chains of
``sg13g2_buf_1`` and ``buf_2`` that the repairs had inserted for fanout.
Leaving those buffers unused made the repairs take delay cells as their
weakest buffer (-12.1 ns at placement, a trial that was stopped); sizing
each new buffer and gate to its load instead (a load-to-input capacitance
ratio of 6) with the fitted RC brought the top to -0.05 ns after the clock
tree. The repair after global routing now repairs hold on every clock but
the divided ones. The clock divider's flip-flop gets a trunk buffer of its
own.

The ECO keeps the routed design on top-13: cells moved 19.4 um at most, 883
nets were routed again, and the detailed router reached 0 violations in nine
rounds. A buffer at the driver of the one net that the resizer could not
rebuffer took the ECO's own slack from -3.78 to -1.645 ns.

===============================  ========================  ========================
class (slow corner, sign-off)    top-12                    top-13
===============================  ========================  ========================
setup, func and bist             -5.868 ns, 205 ends,      -2.342 ns, 96 ends,
                                 TNS -315.7                TNS -65.3
recovery                         -2.191 ns, 22 ends        met
hold, slow / fast                -0.231 / -0.156 ns        met
slew / capacitance pins          132 / 35                  59 / 17
clk port skew                    0.606 ns                  within 0.5 ns
clock pin slew, typical          176.7 ps (divider)        225.2 ps (west stage 1
                                                           BIST start), 3 pins
antenna                          1 net, ratio 738          none
ECO routing                      11,708 violations, off    0 violations, on
decap, worst top tile            0%                        2.72%
mutants over all modules         25 of 30                  26 of 30
===============================  ========================  ========================

The worst setup path is now logic, not wire: from the collector's ``head``
through about 25 cells of the output queue's write decode to its entries.
The electrical misses are the lane queues' and output queue's fanout
buffers, driving up to 625 fF.

The two decap tiles beside engine 0's east stage hold only 18 um of row
between the engine's halo and the tile edge, where the row decap's quarter
positions never fall, so they keep 2.72% and 3.12%.

Sign-off of top-13
~~~~~~~~~~~~~~~~~~

The sign-off command reads SIGNOFF FAIL with 24 checks passed. The three
failed checks, antenna, drc and lvs, failed only on pending rows that nothing
failed under any more (the antenna net, the Activ density and the
off-grid memory pins at the top, and the engine's inside in the top's LVS),
and those rows have been removed since. The Activ density passes with the
row decap (AFil.g), the top's LVS takes the engine from engine-9's passing
run, and the levels check passes. Slack, clocks and electrical stay open.

=========================  ===================  ===================
item                       top-12               top-13
=========================  ===================  ===================
hold, slow / typ / fast    -0.231 / -0.157 /    +0.216 / +0.127 /
(ns)                       -0.156               +0.063
recovery, slow (ns)        -2.191               +0.355
shift setup, slow (ns)     +17.683              +15.962
IR drop VSS / VDD          0.12% / 0.079%,      0.637% / 0.783%,
                           5 taps per edge      3 north, 2 south
power                      18.74 mW             121.58 mW
DRC markers                2,049                0
LVS                        12 of 13             13 of 13
=========================  ===================  ===================

Top-13's power counts the four engines from engine-9's own run (25.8 mW
each), which top-12's, with the engine not at PASS, did not. The IR drop
rose with the five taps per rail in all and the thinner TopMetal2 pattern,
and stays within the 1% limit.

Flat timing and own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat run of top-13 with the four routed engines reads setup -2.342 ns
slow (141 endpoints), and hold -0.913 ns slow and -0.476 ns fast, worst on
the collector's and dispatcher's port registers into the ``m_axis`` and
``s_axis_tready`` outputs, which the top's own run passes. The flat session
takes the port budgets from the mean clock arrival over every register, and
the engines' 19,856 registers see 4.10 ns of latency at the slow corner
against 2.47 ns for the top's 1,812, which likely accounts for it. Hold
across the engines' edges reads -0.074 ns slow and -0.144 ns fast.

======================  ======  =======================================
own check               result  figure
======================  ======  =======================================
metrics-engine          pass    utilization 63.52%, decap worst 5.40%,
                                spares 1.55%, 81.3 um
density-engine          pass    largest step 6.36 points (TopMetal2)
metrics-marlstone       fail    utilization 62.63%, decap 2 of 209
                                tiles under 5% (2.72%), spares 2.05%,
                                124.9 um
density-marlstone       fail    TopMetal2 step 19.41 points
fill-test-top           fail    kit density passes, TopMetal2 step
pin-grid-marlstone      pass
gatesim                 pass    scan, reset and BIST on both netlists
flat-timing             fail    as above
tests of the checks     pass    metrics, gatesim, flat timing, density,
                                pin grid
======================  ======  =======================================

The TopMetal2 step lies over engine 0's east edge, where the top's straps
(28% of the area) and the engine's fill (32.2%) add up to about 60%, and
the top's own fill beside it aims at 40%.

ECO trials on top-12
~~~~~~~~~~~~~~~~~~~~

Trials of a stricter ECO on top-12's database, with unchanged cells locked
around legalisation and untouched nets held, took the detailed router's
first round from 58,360 to about 9,700 violations and TopMetal1 from 71.2
to about 33 mm, but settled near 250 violations in full rows beside the
engines and never reached an extracted result. Their findings (the flow's
global-route adjustments counted on top of the kept wires, ``-end_incremental``
taking the wires of resized and restored cells too) are not in the
committed ECO, which routed top-13 clean as it stands.

Closure, by class
~~~~~~~~~~~~~~~~~

The classes of this record, from top-12 to the runs that reached SIGNOFF
PASS at both levels: engine-11 and top-20 (``fourth_pass.rst``). Top-15 is
the release run's top (``release_1.0.rst``). Figures are the sign-off
command's, setup at the slow corner and hold at the fast one unless named.

===============================  ==================  ==================  ==================  ==================
class                            top-12              top-13              top-15              top-20
===============================  ==================  ==================  ==================  ==================
verdict                          FAIL                FAIL, 24 passed     FAIL, 26 passed     PASS, 30 passed
setup, func and bist (ns)        -5.868, 205 ends    -2.342, 96 ends     -0.418, 2 ends      +0.128
recovery (ns)                    -2.191, 22 ends     +0.355              met                 +4.771
hold, slow / fast (ns)           -0.231 / -0.156     +0.216 / +0.063     met / -0.033        +0.188 / +0.055
slew / capacitance pins          132 / 35            59 / 17             37 / 6              0 / 0
clk port skew (ns, limit 0.5)    0.606               within 0.5          within 0.5          0.477
clock pin slew, typical (ps)     176.7               225.2, 3 pins       402.7, 1 pin        61.4
antenna                          1 net, ratio 738    none                2 nets              none, engine
                                                                                             inputs checked
ECO routing                      11,708 violations   0 violations        0 violations        0 violations
DRC markers                      2,049               0                   0                   0
LVS                              12 of 13            13 of 13            clean               12 of 12
IR drop, worst rail              0.12%               0.783%              0.786%              0.786%
flat timing                      -5.868 ns           -2.342 ns           top's own misses    see ``make
                                                                                             flat-timing``
===============================  ==================  ==================  ==================  ==================

The engine went from SIGNOFF OPEN (engine-8, TopMetal2 density and one
partly annotated net) to SIGNOFF PASS at engine-9 and stayed there; engine-11
reads setup +0.222 ns and hold +0.071 ns with the corner scaling fixed.
What was changed for each class, and where it is recorded:

* estimate against extraction: fitted layer RC (this record), then the
  corner scaling fault and the ECO's repairs on the extraction
  (``fourth_pass.rst``);
* reset and collector: fanout trees and sized buffers (this record and
  ``third_pass.rst``);
* hold: repair on both corners, views one corner a session without the
  driving cell (``second_pass.rst``, ``third_pass.rst``);
* ECO after routing: unchanged cells held, only changed nets rerouted, up
  to five rounds while the extraction shows a miss, no ``sg13g2_buf_1``
  (``fourth_pass.rst``);
* electrical and clocks: port buffer on ``axil_clk_out`` after the tree,
  clock sinks to a full buffer (``third_pass.rst``, ``fourth_pass.rst``);
* antenna: the engine's abstract carries its pins' antenna areas, so the
  top's repair and the sign-off check see the engines' inputs
  (``fourth_pass.rst``).

The ECO rounds still do not improve steadily: top-20's first round read
-0.667 ns after starting at -0.385 ns, and top-19's second -2.337 ns after
-0.602 ns, because nets that a round builds in the collector's crowded rows
come out of detailed routing longer than their global routes read. The
rounds end clean within the five allowed, but that margin is not designed.
