Trial netlist placed at 117 MHz
===============================

The full-size RTL of both levels was synthesized, floorplanned and placed
at 117 MHz with scan flip-flops stitched into eight chains, clock gates from
the RTL, 5% OCV and 250 ps of setup uncertainty. The goal for this stage was
a worst setup slack no worse than -0.43 ns (5% of the period) at the slow
corner at both levels. Both levels reach it. Commands: ``make engine-place
engine-timing`` and ``make engine-abstract marlstone-place marlstone-timing``
at 4 threads.

.. image:: images/engine_placed.png
   :width: 600

.. image:: images/marlstone_placed.png
   :width: 300

Engine
------

The first placement (engine-1) of an earlier core read -8.37 ns. The core
was rescheduled so that the outward passes, and then the inward passes, share
the lanes in alternate slots, which left one LMS unit and one rotator and cut
the core from about 42,000 to about 26,000 cells. Placed again (engine-3), the
engine read -9.44 ns on 568 endpoints, all behind the tentative decision::

    Startpoint: u_core/g_acs[6].u_acs/best_metric[2]$_SDFF_PP1_
    Endpoint: u_core/u_decision/decided_error[2]$_DFF_P_
      3.470 u_core/u_decision/fanout5423/X (sg13g2_buf_1)
      ...
     14.385 u_core/u_decision/fanout5242/X (sg13g2_buf_1)
     17.236 data arrival time
     -9.439 slack (VIOLATED)

The path held three 18-bit comparators in series, each followed by the fanout
of its select into the next level, and the placement stage had buffered those
fanouts with chains of ``sg13g2_buf_1``. Setup repair alone on that database,
tried in a scratch session, reached -1.29 ns, so the structure had to change.
The decision now compares all 28 pairs of states at once and selects with the
one-hot result, which gives the same lowest-label minimum with one comparator
and an AND of seven terms in series. The core's unit test still matched the
model on 50 bursts at four lanes and 20 at eight. Setup repair after detailed
placement was also added to the engine flow, as the top already had.

=========================  ==========  ==========  ==========
figure, func, slow         engine-3    engine-4    goal
=========================  ==========  ==========  ==========
setup WNS                  -9.439 ns   -0.427 ns   -0.43 ns
setup TNS                  -1,642 ns   -12.43 ns
hold WNS, ideal clocks     -0.629 ns   -0.623 ns   after tree
logic cells                30,165      31,173      16,000 planned
=========================  ==========  ==========  ==========

The worst path of engine-4 runs from the decided error through the rotator
into the tap table, and ends on an ``sg13g2_xor2_1`` driving eight loads at
a 2.39 ns slew::

    Startpoint: u_core/u_decision/decided_error[0]$_DFF_P_
    Endpoint: u_core/u_table/built[247]$_DFF_P_
     8    0.185    2.387    1.825    7.806 ^ u_core/u_taps/u_rotate/_1493_/X (sg13g2_xor2_1)
     -0.427 slack (VIOLATED)

That slew is a design-rule repair left to the clock-tree stage. The other
violating endpoints (35 in all) start at the sequencer's slot counter and end
in the lanes.

The placed engine measures 1,720.32 by 865.62 um at 52.0% utilization at the
floorplan and 56.4% after placement, by the floorplan check's own count. The
floorplan and scan check (``make engine-check``) passed every item, and its
test (``make engine-check-test``) failed on a copy with the sample buffer
flipped, as it must. ``signoff run --early`` on the placed engine gave SIGNOFF
PARTIAL with ``constrained``, ``exceptions`` and ``sdc`` passing.

Top
---

The top was first placed around an outline-only engine of the planned
1,450 by 725 um (top-2, -0.023 ns). With the views written from engine-4 the
die grew to 2,644.80 by 3,957.66 um, still 2:3, and top-5 read +0.133 ns in
``func`` and ``bist`` and +13.79 ns in ``shift``. Its worst path runs from the
collector's head pointer into the output queue through 24 stages, mostly
fanout buffers.

The first early sign-off of the top failed ``constrained`` on eight
endpoints, bits 31 and 30 of each east stage's LLR word, which the engine
drives at 0 and its view therefore leaves without arcs. The east stage no
longer registers those bits, and the early run then gave SIGNOFF PARTIAL with
``lock``, ``constrained``, ``exceptions`` and ``sdc`` passing.

Not run or not met
------------------

* Clock trees, routing, fill and GDS were not run at either level, so hold,
  overflow and DRC have no figures yet.
* 38 slew violations remain at the top on the ``mbist_`` nets running down
  the west strip, left for repair at the clock-tree stage.
* The engine views carry placement estimates of its internal delays, not
  extracted parasitics, and were written with an ideal clock.
* The engine has about twice the planned 16,000 cells (31,173 logic cells,
  within the limit of 1.5 times 32,000). It was neither padded nor cut.
* Mutants: 25 of 30 over all modules were caught against 26 needed, so the
  item stays open.
