Floorplan
=========

Both outlines are derived from synthesis by the floorplan generators
(``scripts/floorplan.py`` for the engine, ``scripts/floorplan_top.py`` for the
top), which read the targets in ``flow/engine/floorplan.toml`` and
``flow/marlstone/floorplan.toml``. The figures below are those of the trial
netlist placed at 117 MHz (run record ``runs/trial_netlist.rst``), and they
move with the netlist.

Engine
------

The core is sized so that the standard cells, with every flip-flop counted as
its scan equivalent, and the two memories fill 52% of it, at a width of twice
the height.

=================================  ===================
figure                             value
=================================  ===================
logic cells after synthesis        31,173
cell area, scan flops counted      553,964 um2
memory area                        200,139 um2
core area at 52%                   1,450,196 um2
core, 2:1                          1,704.96 x 850.50 um
die (core and a 7.68 by 7.56 um    1,720.32 x 865.62 um
margin)
=================================  ===================

The plan's estimate of 1,450 by 725 um assumed 16,000 cells. The engine has
about twice as many, mostly in the DFSE core (its cells by unit are in the
DFSE schedule document), so the outline is about 19% wider and taller.

The sample buffer (685.49 by 219.77 um) sits at the north-west corner and
the LLR buffer (416.64 by 118.78 um) at the north-east corner, both in R0 so
that their pins face the logic. Each has a 10 um halo on its free sides and a
20 um channel below its pin edge in which no cell is placed. The west edge
carries 81 pins and the east edge 44, on Metal3 at a 4.2 um pitch, from north
to south in data-flow order.

The grid has Metal1 rails and TopMetal1 stripes, which are also the supply
pins. Metal5 stripes every 20 um cross the memories' Metal4 supply pins.
Signals use Metal2 to Metal5.

Top
---

The engine column sets the height, and the width follows from the 2:3
outline.

=================================  ========================================
figure                             value
=================================  ========================================
engine column                      4 x 865.62 + 3 x 40 = 3,582.48 um
north band (memories and control)  272.5 um
die                                2,644.80 x 3,957.66 um (width over height
                                   0.668)
side strips                        452.16 um each
engines                            x 462.24 um; y 2,768.20, 1,862.58,
                                   956.96 and 51.34 um for ``u_engine0`` to
                                   ``u_engine3``
=================================  ========================================

The staging buffer sits at the north-west corner and the reorder buffer at
the north-east corner, both in R0. Placement regions hold the dispatcher
below the staging buffer, the collector below the reorder buffer, the
register file, TAP, BIST controller, divider and reset synchronizers between
the two memories, and each engine's register stages in the strips beside its
pins. The regions are released after global placement so that the detailed
placer and repair can move cells. Without them the collector spread about
2 mm down the east strip.

TopMetal2 carries horizontal power straps over the whole die, 16 um wide, in
a pattern that repeats every 226.405 um (a quarter of the engines' pitch), so
that every engine sees the same straps and keeps its own TopMetal2 fill clear
of them. Both levels read the pattern from
``flow/common/topmetal2_straps.txt``. TopMetal1 straps in the side strips
carry current north and south, and each engine's TopMetal1 supply pins are
joined from TopMetal2 by vias. Five taps per rail in total, three on the north
edge and two on the south edge, are the IR analysis's only sources.

======  ===================================  ===================================
rail    north edge (x, y in um)              south edge (x, y in um)
======  ===================================  ===================================
VDD     (440.80, 3871.92), (1322.40,         (661.20, 23.04), (1983.60, 23.04)
        3871.92), (2204.00, 3871.92)
VSS     (440.80, 3928.53), (1322.40,         (661.20, 79.64), (1983.60, 79.64)
        3928.53), (2204.00, 3928.53)
======  ===================================  ===================================
