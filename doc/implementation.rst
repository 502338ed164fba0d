Physical implementation
=======================

Both levels are built by OpenROAD-flow-scripts from ``flow/engine.mk`` and
``flow/marlstone.mk``, with the hooks in ``flow/common`` and in each level's
folder. The engine is built first, because the top reads its abstract, its
timing views and its GDS. ``make signoff`` builds both levels from the
sources to the filled GDS, runs the sign-off command on each and then the
project's own checks. The figures of each run are in ``runs/runs.rst``.

Stages
------

Each stage writes its database to ``build/LEVEL/out`` and keeps a key, the
hash of its inputs and of the stage before it. A stage is redone only when
the content of an input changes, so a fresh checkout with an intact build
folder redoes nothing, and a changed hook redoes its own stage and the ones
after it.

=============  ====================  ============================================
stage          database              main steps
=============  ====================  ============================================
synthesis      ``synth.v``           Yosys with ABC's area script, hierarchy kept
floorplan      ``floorplan.odb``     outline and pins from the generator, memories,
                                     scan flip-flops, power grid
placement      ``placed.odb``        global placement, scan stitching by location,
                                     setup repair, spare gate groups
clock tree     ``cts.odb``           tree, fanout split, setup then hold repair
routing        ``routed.odb``        global routing with repair and antenna
                                     repair, decap per tile, detailed routing,
                                     fill cells
final          ``final.odb``         netlist, constraints, unfilled GDS
fill           ``final.gds``         the kit's fill on every layer
views          ``engine.lef``,       engine only: abstract and one Liberty view a
               ``engine_*.lib``      corner, each in a session of its own
=============  ====================  ============================================

The thread count is pinned at eight (``ENGINE_CORES`` and ``TOP_CORES``),
because detailed routing repeats exactly only at the same count.

Timing repair
-------------

Setup repair strings chains of single-fanout ``rebuffer`` cells on side
paths, which add delay and then fail on them. After each setup repair at
placement and after the tree, chains of three or more are removed
(``flow/common/buffer_chains.tcl``) and a second pass sizes the logic
without buffering. Global routing repairs without buffer moves. On the trial
engine this took the slack after the tree from -0.71 ns to -0.11 ns on the
same database.

The engine's repairs aim 0.3 ns past zero for setup and 0.15 ns for hold,
and leave 20% of each pin's capacitance free. The sign-off command reads the
slow corner with 1.12 times the extracted capacitance and the fast one with
0.88 times, and without these margins its slack came out 0.5 ns below the
flow's own report.

Every estimate of the top's flow uses wire RC fitted to the sign-off
command's extraction of top-12 (``flow/marlstone/layer_rc.tcl``, written by
``scripts/rc_triage.py`` and rebuilt on a routed top by
``make marlstone-rc-triage``). With the platform's values the estimate read
the capacitance of the 50 most loaded nets 15% low (Metal5 at 40% of the
fitted value, no TopMetal1 value, no slow-corner scaling) and their
resistance twice too high, so the repair after global routing saw -2.13 ns
and 16 slew misses where sign-off saw -5.868 ns and 132. The fit takes
3,589 routed signal nets, aims at nominal extraction and adds the sign-off
command's 1.12 and 0.88 scaling for the slow and fast corners. The detailed
placement step of the flow reads the platform's values again, so the top's
placement repair reads the fitted file once more.

The top's repairs size each new buffer and gate to its load
(``set_opt_config`` with a load-to-input capacitance ratio of 6, in
``flow/marlstone/buffer_sizing.tcl``). They otherwise inserted their weakest
buffer, and chains of ``sg13g2_buf_1`` and ``buf_2`` drove up to 360 fF: the
core reset missed recovery by 2.19 ns and the collector by 5.87 ns (top-12).
Leaving the small buffers unused instead made the repairs take the delay
cells as their weakest buffer. The top's ports are buffered with
``sg13g2_buf_4``.

Sizing did not reach the fanout buffers that the placement repair builds
for high-fanout nets, which on top-14 still drove the core reset through
single ``sg13g2_buf_1`` cells up to 1 mm apart (recovery -0.201 ns) and the
lane queues' read pointers through chains of three (setup -2.245 ns). Before
the placement repairs, every net of more than 32 loads and the scan enable
therefore get a buffer tree by place (``flow/marlstone/fanout_trees.tcl``).
Its loads are split in halves along the longer side until each group holds
at most eight pins, and each group gets a buffer at its centre:
``sg13g2_buf_8`` at the leaves and ``sg13g2_buf_16`` above them and at the
root. Clock nets and tie cells' constants are left out.

The repair after the top's global routing also repairs hold, on every clock
but ``axil_clk`` and ``axil_clk_out``, whose paths are taken out of the hold
repair for that session and put back after it. Sign-off's hold misses on
top-12 were all on ``clk``, from the west stages into the engines' ports.

The flow reads ``constraints/engine.sdc`` alone. There ``test_mode`` and
``scan_enable`` are free and get the whole period, because they change only
at the tester's pace and the shift mode times them at 40 ns. The mode files
hold them by case analysis.

Each level's last setup and hold misses are repaired by a scripted ECO on
the routed database (``flow/common/eco.tcl``, one script for both levels,
given each level's libraries, constraints and margins by its makefile). It
extracts the parasitics with the kit's rules, scales the capacitance by 1.12
for the slow corner and 0.88 for the fast one, as the sign-off command does
(by the SPEF's capacitance unit, ``flow/common/spef_scale.tcl``), reads the
extraction back over the global routes' estimate, so that only the nets a
repair changes are estimated from their new global routes, and then repairs
slew and capacitance (top only), setup and hold. Until the fourth pass the
scaling changed only each net's total, which the timer does not read, so the
ECO and the engine's views read the nominal extraction at both corners; on
top-16 the ECO read +0.600 ns where sign-off read -0.011 ns
(``runs/fourth_pass.rst``). ``make spef-scale-test`` reads scaled copies
back into the timer. A net whose incremental global route the resizer cannot
read (RSZ-0074) is held with its cells; if it stops the repair a second
time, the session writes it to a list of nets held from the start and exits
with code 3, and the makefile starts the session again. A hold lasts one
session, which releases it before writing the database, because the
database keeps dont-touch and a net held for good can never be sized again
(top-23 kept three slew misses on such a net). The ECO then routes again
every net on a changed or moved cell and every net of the routing
violations that the routing before it left, puts back the fill cells, and
hands the database to the flow's own final steps under the variant ``eco``.
The incremental global route lets its last overflows through, and on the
top it laid them through engine 0's obstruction. Detailed routing follows
the guides, so top-23 and top-24 each kept four Metal5 shorts against the
engine. The top's ECO therefore routes the nets without wires once more with
a global route of their own, which takes up to 100 overflow rounds and
treats every routed net as a blockage (``ECO_GLOBAL_ROUTE_AROUND_WIRES``).
Each session's log gives the number of nets whose guides run more than a
gcell into a macro that blocks every routing layer.
Extraction runs in sessions of its own, because it rewrites the router's
patches, which the detailed router then cannot read. The ECO takes out only
the fill cells before it places cells, so that the decap stays.

On the engine the ECO aims 0.55 ns past zero for setup and 0.08 ns for hold.
On the top it runs two rounds, the second on the extraction of the first's
routed result, and up to three more while an extraction still shows a miss
or the routing has left a violation; each first repairs slew and capacitance with 20% margins, then
setup with 0.3 ns and hold with 0.08 ns, and leaves hold on ``axil_clk`` and
``axil_clk_out`` to sign-off: with both corners loaded, the session reads the
divided clock with the slow corner's latency up to the divider at the fast
corner too, and sees hold misses that sign-off, one corner at a time, does
not. The top's own hold misses of the first pass were all on paths from the
west register stages into the engines' ports, in ``clk``.

The top's global routing runs up to 100 rounds, with Metal2 and Metal3
given slightly more room (0.55 and 0.45) than the engine's settings. The
repair after global routing repairs slew, capacitance (20% margins), setup,
and hold on every clock but the divided ones
(``flow/marlstone/route_settings.tcl``); the flow's incremental routing
calls there get the same allowance for the last few overflows as the first
routing, bounded to 10 rounds. The antenna repair that follows reroutes
with the rounds of the last call, and is given the same allowance, because
it turns the allowance off by default and then keeps maze routing until the
last allowed overflow is gone (25 minutes without output on top-11). The first pass skipped this
repair entirely and kept 99 slew and 32 capacitance misses and -6.3 ns of
setup on the collector's long nets (``runs/first_pass.rst``).

On the top, the ECO's detailed routing after the hold buffers ended with
no violation on a trial of top-10, but an antenna repair in the same
session stopped with DRT-0352. The antenna repair therefore runs in a
session of its own on the ECO's routed database, followed by a second
extraction. Repair and detailed routing alternate there, three times at
most, until ``check_antennas`` passes, because the route after a repair can
leave a net over the ratio again. On top-22 a single pass left
``sample_data[21]`` at 240 against 200.

``check_antennas`` sees a macro only through its LEF. It counts neither the
wire inside a memory or engine nor the layer on which a macro's driver joins
its pin, so a gate across a macro's edge can break the ratio in the merged
GDS while the check passes. After the tree's hold repair,
``flow/common/pin_diodes.tcl`` therefore puts an ``sg13g2_antennanp``
beside every input pin of a memory or engine and beside every gate that a
memory or engine output drives, in the nearest free sites, before global
routing. The ECO runs it again after its hold repair, and a pin that a new
buffer has moved to another net gets a diode of its own there. A diode on
the pin's net within 100 um counts for it, since the nearest free sites to a
memory's pins lie past its halo. The diodes leave each 100 um tile gaps for
decap of 6.5% of its function cell area, because the decap step that
follows global routing fills only free sites. ``make antenna-engine`` and
``make antenna-marlstone`` check the result on the merged GDS (see the
README).

In full rows, the legalizer inside ``repair_antennas`` can put its diodes
far from the pin. After its three passes,
the ECO's antenna phase therefore gives each pin still over a ratio a diode
in the nearest free sites and routes its net again.

The top's ECO is on (``TOP_ECO = 1`` in ``flow/marlstone.mk``). On top-12
the detailed placement after its repair touched 2,552 nets, and their
detailed routing did not converge (11,708 violations after three rounds,
mostly shorts on TopMetal1 and Metal5), so that run kept the flow's own
database. On top-13, whose global routing used 8.3% of the resources against
the congested top-12, the same ECO moved cells by 19.4 um at most, routed 848
nets again and reached 0 violations in seven rounds.

The top's ECO takes the repairs' parasitics from the global routes
(``ECO_REPAIR_PARASITICS = global_routing``). Left alone, the first resizer
command estimates every net from placement, which on top-14 read +0.348 ns
where the extraction read -0.917 ns, and the repair then saw no setup
violation. The global routes read -2.20 ns there, on the safe side, and the
same ECO ended at +0.567 ns after extraction (``runs/third_pass.rst``).

Two faults of the resizer on a database read back after routing are worked
around in the ECO. The global route that the incremental session takes from
the detailed routes of one engine net reached only one of its two loads, and
repair stopped on it (RSZ-0074). Such a net is set dont-touch and the repair
starts again, five times at most. On the top, the resizer could build no
buffer tree for one collector net (RSZ-0075), whose ``sg13g2_a22oi_1``
driver has no larger size and kept 466 fF and a 5.97 ns slew. The top's ECO
therefore drives every net that still breaks its slew or capacitance limit
after repair through an ``sg13g2_buf_8`` at its driver
(``ECO_BUFFER_OVERLOADED = 1``).

Clock trees
-----------

The engine's tree is built by the tree builder with clusters of at most
eight sinks and a buffer every 200 um at most, which gave about half the
levels of 100 um. The builder leaves the root buffer of a small gated branch
driving every leaf buffer (32 pins against the kit's limit of 8), so each
such buffer's loads are split into groups of eight behind new buffers
(``flow/common/clock_fanout.tcl``).

The top's registers and clock pins lie in three places, the north band, the
west strip beside the engines' ``clk`` pins and the east strip. A tree over
the whole die crosses the engine column, 1.75 mm without a buffer site, and
on the first attempt clocked the top's flip-flops 6 ns after the port at the
fast corner. ``flow/marlstone/clock_trunk.tcl`` therefore builds a trunk
from the ``clk`` port along the band and the strips to one tap per place,
with the same number of stages of at most 400 um to each tap. The tree
builder then builds trees under the taps, under every clock gate and under
the clock mux of ``axil_clk``. The divider's flip-flop hangs on the trunk's
root, so that ``axil_clk`` reaches its registers at about the time ``clk``
reaches those of the band. A trunk buffer of its own, halfway from the root,
drives its clock pin, which the 960 um root net alone had given a 176.7 ps
slew at the typical corner against 150 ps (top-12).
In shift, ``scan_enable`` reaches the divider's scan flip-flop, which makes
it a port register 2.08 ns ahead of the others' mean arrival at the slow
corner (top-22). The top's sign-off configuration lists it under
``[[timing.offset]]``, and its setup and hold from ``scan_enable`` are timed
with its own early clock.

Each engine's ``clk`` pin carries the insertion delay of its Liberty view's
clock-tree arcs, and the tree builder balances the west tap's registers
against it. It does so by hanging the engines' pins, at 180 fF each in their
views, on upper nets of the tap's tree, two engines and two clock gates on
one net of 900 um, and it leaves a few flip-flops on such nets beside the
buffers they drive. After the tree (``flow/marlstone/post_cts.tcl``) each
engine's ``clk`` pin gets a ``sg13g2_buf_16`` of its own beside it, and every
flip-flop on an upper net moves to the nearest buffer on that net with room,
one level down. On top-13 the clock-pin slew at the typical corner had
reached 225.2 ps on such a flip-flop, against 150 ps; on top-14 the worst was
89.0 ps.

The tree builder clusters each tap's sinks eight at a time, and a sink left
over can join a cluster far away. On top-22 it hung
``u_west_stage3/sample_abort``, at the south end of the west strip, on a leaf
1.65 mm north, and its clock pin read 290 ps at the typical corner. Every
other sink lay within 300 um of its leaf. Before the timing ECO,
``flow/marlstone/clock_sinks.tcl`` therefore gives each sink over 400 um from
its leaf a leaf buffer of its own, placed beside the nearest leaf of the same
tree and driven from that leaf's input net, so that its clock arrives with
its neighbours'. It stops with an error if that net already has eight loads.

Note that the flow's hold repair, with both corners loaded, reads the
divided clock with the slow corner's latency up to the divider. Hold on
paths into ``axil_clk`` is therefore judged with one corner loaded, as the
sign-off command and the flat timing do.

Spares and decap
----------------

Spare gate groups are placed after detailed placement
(``flow/common/spares.tcl``). The core is cut into squares of at most
200 um, and every square that holds a flip-flop gets one group near its
center, so every flip-flop lies within 150 um of a group. A group holds a
``nand2``, ``nor2``, ``inv``, ``a21oi``, ``xor2``, ``mux2`` and ``buf``
cell, each with its own ``tielo`` cell beside it, and is held against repair.
One tie cell for a whole group made a tie net of 15 inputs across eight
gates, which the router once joined through a gate's input pin whose metal
pieces meet only inside the cell, so extraction read it as two networks
(engine-8).
The groups are sized for 1.3% of the cell area at placement, so that they
stay above 1% after the tree and repair have added their cells.

At the top, one ``sg13g2_decap_8`` cell is held in every 50 um of each
row's part of a tile before placement, and at least one in a part that
holds one (``flow/marlstone/decap_rows.tcl``), 7.7% of the row length.
Fixed positions at a quarter and three quarters of each tile missed the
18 um parts beside engine 0's east stage, which kept 2.72% and 3.12%
(top-13). The stage lane beside engine 0's LLR pins filled up during placement
and repair, and the decap added afterwards found no free site there (0% in
two tiles on top-12). Decap also carries more Activ than the fill cells that
would stand there otherwise, 43.8% of its outline against 32.6% for
``sg13g2_fill_8``, which the top's global Activ density needs.

Decap is placed before detailed routing in the free sites of each 100 um
tile, at 5.5% of the tile's cell area (``flow/common/decap.tcl``). At the top
the rows of the north band are full after detailed placement, so decap is
also placed there at the end of placement, over the cells where no site is
free, and the detailed placer moves those cells aside. The fill cells that
follow are plain fill, because decap cells placed after routing break the
kit's Metal1 spacing. The top's rows are mostly free, so its fill cells are
the kit's largest first (``sg13g2_fill_8`` down to ``sg13g2_fill_1``),
which carry more Activ than the small ones and raised the top's global
Activ density from 32.52% to 34.90% (signoff-1 and top-12).

Fill
----

The kit's fill goes into the final GDS alone, in the design's top cell
(``flow/common/fill.py``), on Activ, GatPoly, Metal1 to Metal5, TopMetal1
and TopMetal2. Device fill keeps 1.5 um from every cell, and metal fill is
evened out tile by tile towards a target density, because the dielectric
thickness after polishing follows the density averaged over a window. Stepped
metal pieces are cut into rectangles kept 0.42 um apart, and the rule check
marks corner-to-corner pairs as boxes, since one concave corner of a stepped
piece passed the script's check and failed the kit's ``M2Fil.a1`` (engine-9,
first GDS).

Each engine fills TopMetal2 too, clear of the bands where the top's power
straps cross it. Both levels read the strap pattern from
``flow/common/topmetal2_straps.txt``: four 16 um straps, VSS and VDD in
turn, in a period of 226.405 um, a quarter of the engines' pitch in the top
(865.62 um of engine and a 40 um channel), so that every engine sees the same
pattern. The engine's fill keeps 3.5 um from each band, and the engine alone
then holds 32.2% TopMetal2 against the kit's minimum of 25%. The top draws
one stripe per strap of the period, each offset from the core's edge to land
over every engine, and a hook after the grid fails unless each engine has
every strap of the pattern where the file puts it
(``flow/marlstone/check_straps.tcl``). The top keeps its own TopMetal2 fill
off the engines, and its fill script fails if an engine's TopMetal2 fill lies
within 2.0 um of the top's TopMetal2. Over an engine the straps and the
engine's fill hold about 60% of TopMetal2, so the top fills its own area to
56% rather than the 40% of the other metals, which took the largest
TopMetal2 step from 19.41 points (top-13) to 10.05 (top-14).

Engine views
------------

The engine's abstract covers Metal1 to TopMetal1 over the whole outline and
has its supply pins on TopMetal1. ``flow/common/pin_antenna.py`` adds the
gate area behind each input pin and the driver's diffusion area on each
output pin, since ``write_abstract_lef`` writes none, and the top's antenna
check and repair saw no gate behind an engine input without them; the LEF
check of the views fails on a signal pin without its area. Up to top-19 the
top was routed against an abstract without them (``runs/fourth_pass.rst``). Its Liberty views are written from the
routed database, one corner a session, so that the fast view does not take
the slow corner's clock-to-output. Each session extracts the parasitics with
the kit's rules, writes them to a SPEF whose capacitance it scales as the
sign-off command does (1.12 slow, 1.0 typical, 0.88 fast) and reads it back,
since the extraction alone leaves the timer without any wire load. The
scaling took effect only from engine-11 on: before, it changed the nets'
totals alone, and every view carried the nominal extraction. Until
engine-10 the views had none, and the top balanced its tree to an engine
clock latency far below the routed one. The clock is propagated, so each
view's clock-tree arcs give the top the engine's insertion delay at that
corner (1.83 ns slow, 1.22 ns typical, 0.85 ns fast on engine-10).

The top's LVS takes the engine from the engine's own sign-off run, in which
DRC and LVS passed on the same GDS, named by ``report`` in the engine's macro
entry. ``make engine-cdl`` still writes the engine's CDL netlist from
its final database (``flow/engine/write_cdl.tcl``). Its memories are given
by their ports alone, because the kit's memory subcircuits hold ideal
resistors in the bit cells that no extracted layout can match.
