First full pass to GDS and sign-off
===================================

Both levels were taken from the trial netlist through the clock tree,
routing, decap, spares, the engine's timing ECO and fill to a filled GDS,
and the sign-off command was run in full on each. Commands: ``make
engine-gds engine-abstract`` and ``make marlstone-gds``, at eight threads,
then ``signoff run signoff/engine.toml`` and ``signoff run
signoff/marlstone.toml``. Slack below is the sign-off command's, with
extracted parasitics, unless a line says it is the flow's own report.

Engine
------

The first routed engine (engine-5) reached the clock tree with -0.71 ns.
The worst path ran through 45 single-fanout ``rebuffer`` cells in a row,
all inserted by setup repair on one side path of the sequencer::

    Startpoint: u_core/u_sequencer/slot_cycle[0]$_DFFE_PN0P_
      4.912 ^ u_core/u_sequencer/rebuffer8502/X (sg13g2_buf_1)
      ...
      9.466 ^ u_core/u_sequencer/rebuffer8384/X (sg13g2_buf_1)
     -0.704   slack (VIOLATED)

Removing chains of three or more and sizing again took the same database
to -0.11 ns. That removal now follows every setup repair at placement and
after the tree, and global routing repairs without buffer moves. The
engine then routed with no violation and no antenna fault, but sign-off
read -0.606 ns setup and -0.029 ns hold, and six clock buffers over the
fanout limit::

    fail fanout/func/slow_1p08V_125C: 6 pins over; worst
      clkbuf_0_u_core/u_survivors/g_bank[0].bank_clock/X 32 (at most 8)
    fail setup/func/slow_1p08V_125C: -0.60602 ns, u_core/u_fit/cycle[1]$_DFFE_PN0P_/Q
      to u_core/u_fit/left_operand[5]$_DFF_P_/D; 10 of 10151 endpoints miss

The tree builder had left the root of each small gated branch driving all
of its leaf buffers. Those loads are now split into groups of eight after
the tree. Sign-off reads the slow corner with 1.12 times the extracted
capacitance and the fast one with 0.88 times, so the repairs now aim 0.3 ns
past zero for setup and 0.15 ns for hold. Engine-6 routed clean with the
flow's own slack at 0.00 ns, and sign-off read -0.196 ns setup on five
fit endpoints and -0.003 ns hold on two sample inputs.

Those last paths are repaired by the ECO stage (``flow/engine/eco.tcl``) on
the routed database. It extracts with the kit's rules, scales the
capacitance as sign-off does, sizes and buffers for setup with a 0.55 ns
margin (the fit's worst path read 0.45 ns better in the ECO session than in
sign-off) and adds hold buffers, then routes the 145 touched nets again.
The first attempt stopped in the detailed router::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 299.04)
      end=(14.4, 299.46), layer Metal3 on net scan_out[2]

because extraction in the same session had rewritten the router's patches.
Extraction now runs in sessions of its own before and after the repair.

===========================  ==========  ==========  ===========================
figure                       engine-5    engine-6    engine-7 (ECO of engine-6)
===========================  ==========  ==========  ===========================
setup, ECO session           not run     +0.254 ns   +0.492 ns
hold, ECO session            not run     +0.015 ns   +0.081 ns
setup, sign-off, slow        -0.606 ns   -0.196 ns   see below
hold, sign-off, fast         -0.029 ns   -0.003 ns   see below
global route overflow        0           0           0 (incremental)
router violations            0           0           0
hold buffers after the tree  613         1,970       as engine-6, and the ECO's
===========================  ==========  ==========  ===========================

Top
---

The first clock tree of the top (top-6) spanned the whole die. Its
branches crossed the engine column, 1.75 mm without a site for a buffer,
five times on one branch, and the top's flip-flops were clocked more than
6 ns after the port at the fast corner::

    0.753    3.910 ^ clkbuf_5_16_0_clk_regs/X (sg13g2_buf_16)
    0.699    4.609 ^ clkbuf_5_16_1_clk_regs/X (sg13g2_buf_16)
    0.759    5.368 ^ clkbuf_6_33__f_clk_regs/X (sg13g2_buf_16)
   -2.089   slack (VIOLATED)

The register file's ``axil_clk`` flip-flops had no tree at all, because the
port buffer of ``axil_clk_out`` sat on the clock mux's output and the tree
builder took the net as already buffered (CTS-0105). The top now removes
that buffer before the tree and builds a trunk from the ``clk`` port along
the north band and the side strips to one tap per place, seven stages of at
most 400 um to each, with trees under the taps, the clock gates and the
clock mux. The divider's flip-flop hangs on the trunk's root so that
``axil_clk`` starts early. With one corner loaded, the worst fast-corner hold
after the tree became -0.154 ns (an output port) and +0.129 ns into
``axil_clk``.

Global routing of top-7 overflowed 10,871 times. Half of it sat in the
collector beside the reorder buffer's pins, the rest in detours over
engine 0, where the abstract leaves no capacity::

    Metal2          244783         68857           28.13%             1 /  6 / 4336
    Metal3          657363         83517           12.70%             9 /  1 / 3089
    Total          2739038        305392           11.15%            22 / 24 / 10871

The collector's region was held at 65% of its area and overlapped the
register stage lane of engine 0's LLR pins. It now keeps to half its area
and starts 10 um beyond the lane. Top-8 then left 10 overflows after 30
rounds, and top-9 reached none with up to 100 rounds. Its repair after
global routing then read hold into the register file at -1.07 ns, because
with both corners loaded it gives the divided clock the slow corner's
latency up to the divider, and it made no progress in 15 minutes. Top-10
skips that repair and leaves the judgement to sign-off, one corner at a
time.

Top-10 routed with no violation after two rounds of antenna repair (74
diodes, then one more), and its GDS was merged with the engines' and the
memories' and filled. It was built with the timing views of engine-7. The
ECO of engine-8 differs from engine-7 only in keeping the decap, and its
views differ from engine-7's by 2 to 3 ps on the clock-pin arcs and in the
area line. The top's sign-off uses those views, and the flat timing below
uses engine-8's own netlist and parasitics.

Sign-off of top-10
------------------

The sign-off run (``signoff run signoff/marlstone.toml -j 8``) was started
on the filled GDS and had finished the groups below when this record was
written. These passed: lock, size, design, equiv, bench, gatesim, coverage,
placement, antenna, grid, parasitics, power, corners, constrained,
exceptions, sdc, macros and routing. The groups not named had not finished.

===========  =======  ==================================================
group        result   figures
===========  =======  ==================================================
ir           pass     VDD 0.44%, VSS 0.47% (limit 1.0%), fed only at
                      the ten taps on TopMetal2
structure    fail     two constant response bits and ten unread address
                      and data bits, as specified, not yet allowed
crossings    fail     24 unlisted crossings (func, bist), 645 (shift)
electrical   fail     99 slew and 32 capacitance misses, worst 4.6 ns
slack        fail     setup -6.322 ns, recovery -1.267 ns, hold
                      -0.159 ns slow and -0.076 ns fast
clocks       fail     one clock pin at 196 ps slew (typical corner)
lvs          error    12 of 13 items pass;
                      the engine's inside is not accepted, because its
                      own run's drc is open on TopMetal2's density
===========  =======  ==================================================

The worst setup, slew and capacitance misses lie in the collector and its
reset tree. The repair after the tree ran on parasitics estimated from
placement, and the repair after global routing, which reads the routed
wires, was skipped in top-10, so those nets were most likely never repaired
on their real length. That has not been shown by a run. The next pass keeps
that repair and holds off only its hold part, the part that stalled. The
hold misses run from the west stages into engine 3's ``cfg_`` ports; their
clock arrivals have not been analysed yet.

The own checks
--------------

===========================  ==========================================  ======
check                        figures                                     result
===========================  ==========================================  ======
utilization, engine-8        63.57%, for 52% at the floorplan and 15     pass
                             points of growth
utilization, top-10          62.65%, for the plan's 61.92% and 1 point   pass
decap, engine-8              every tile, worst 5.39%                     pass
decap, top-10                193 of 195 tiles; 0% and 4.39% in two       fail
                             tiles of the north-east corner
spares, engine-8             76 groups, 1.09%, worst flip-flop 82.5 um   pass
spares, top-10               37 groups, 1.43%, worst flip-flop 126.6 um  pass
density steps, engine-8      largest 12.0 points (Metal3); TopMetal2     pass
                             not drawn
density steps, top-10        TopMetal1 16.71 points at engine 0's east   fail
                             edge; other metals 11.9 points at most
scan shift, engine-8         8 chains of 620 and 621 flip-flops          pass
scan shift, top-10 with      8 chains of 2,731 to 2,736 flip-flops,      pass
engine-8                     2,936 shift cycles, 8 minutes
four-state reset, both       no control output unknown after reset       pass
memory BIST, both            all ten memories pass from the register     pass
                             and from the TAP (5,154 and 5,159 cycles)
flat timing, top-10 with     see below                                   fail
engine-8
===========================  ==========================================  ======

Flat timing of the top with the four routed engines inside, each with its
extracted parasitics, every mode at the slow and fast corners
(``make flat-timing``, 3 jobs, 4 min 42 s). The engines' SPEF files name
their hierarchy with a bar, which the script first refused, and now
rewrites::

    mode   corner           setup WNS  setup TNS  hold WNS  hold TNS  edge hold in  edge hold out
    func   slow_1p08V_125C  -6.322     -331.34    -0.525    -13.10    -0.278        1.780
    func   fast_1p32V_m40C  1.869      0.00       -0.260    -16.76    -0.227        0.677
    shift  slow_1p08V_125C  16.895     0.00       -0.278    -3.07     -0.278        1.780
    shift  fast_1p32V_m40C  18.573     0.00       -0.227    -9.77     -0.227        0.677
    bist   slow_1p08V_125C  -6.322     -331.34    -0.525    -13.10    -0.278        1.780
    bist   fast_1p32V_m40C  1.869      0.00       -0.260    -16.76    -0.227        0.677

Setup fails on the collector paths that the top's own run reports. Hold
fails by up to 0.28 ns on paths from the top's stages into the engines'
ports, so the top's tree does not yet balance its stage registers against
the engines' clock-pin latency as closely as the plan needs.

What was not run
----------------

* ``make signoff`` in one piece from a clean checkout. Its stages were run
  one after another in this session, and its run time is not measured.
* The failing tests of the own checks on these final databases. Each was
  seen to fail on its broken input on earlier databases of the same design
  (``metrics-test``, ``gatesim-test``, ``flat-timing-test``, ``fill-test``),
  and ``density-test`` on engine-6.
* The kit's extra DRC rules at the top, which the top's configuration
  leaves out as a release of more than 10,000 cells does.
* The strict antenna deck of the sign-off manual on the top's GDS.
