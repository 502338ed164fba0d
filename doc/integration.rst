Integration notes
=================

This note is for the engineer who places Marlstone-EQ in a chip. The ports
and registers are specified in the interface document, and the outline and
grid in the floorplan document.

Clocks
------

Drive ``clk`` at 117 MHz, nine times the 13 MHz reference. Clock the
AXI4-Lite master from ``axil_clk_out``, never from a divider of your own,
because the ``s_axil_*`` budgets of 50% of 17.094 ns count from that pin. The
forwarded clock stops low during a core reset after a complete high phase,
so the master must tolerate a stopped clock while ``rst_n`` is low.

``tck`` may run at up to 20 MHz and has no phase relation to ``clk``. The
block launches ``tdo`` on the rising edge of ``tck``, one edge later than
IEEE 1149.1 asks, so a device that follows in the chain samples it on the
next rising edge as usual. Its hold check against that device needs the
minimum delay from ``tck`` to ``tdo``, which is 0.420 ns at the fast corner
from the ``tck`` pin, with the 20 fF port load (flat timing of top-28 on its
sign-off parasitics, 1.027 ns at the slow corner).

Resets
------

Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``trst_n`` for at least
one ``tck`` period, or reset the TAP with five ``tck`` cycles of ``tms`` at 1.
After a core reset, load the training sequence table and then set
``ENABLE``. The block takes no burst before that.

Ports
-----

============================  ======  ============================================
group                         edge    budget
============================  ======  ============================================
``clk``, ``rst_n``,           west    ``s_axis_*`` 3.4 ns of input and output
``s_axis_*``                          delay against ``clk``
``m_axis_*``                  east    3.9 ns of input and output delay
``s_axil_*``,                 north   50% of 17.094 ns against ``axil_clk_out``
``axil_clk_out``
``tck``, ``tms``, ``tdi``,    north   50% of 50 ns against the ``tck`` pin
``tdo``, ``trst_n``
``test_mode``,                south   in shift, ``scan_enable``, ``scan_in`` and
``scan_enable``,                      ``scan_out`` 50% of 40 ns of input and output
``scan_in``, ``scan_out``             delay against ``clk``, minimum 0. ``test_mode``
                                      is held static
============================  ======  ============================================

Every port is timed with an ``sg13g2_buf_4`` driving it and 20 fF of load.
Hold ``test_mode`` and ``scan_enable`` at 0 in functional use.

Power
-----

The top's grid takes power on TopMetal2 from five taps per rail in total,
three along the north edge and two along the south edge, at the coordinates
below. They are the only sources that the IR analysis is given, so the chip
grid must provide each of them.

======  ===================================  ===================================
rail    north edge (x, y in um)              south edge (x, y in um)
======  ===================================  ===================================
VDD     (440.80, 3871.92), (1322.40,         (661.20, 23.04), (1983.60, 23.04)
        3871.92), (2204.00, 3871.92)
VSS     (440.80, 3928.53), (1322.40,         (661.20, 79.64), (1983.60, 79.64)
        3928.53), (2204.00, 3928.53)
======  ===================================  ===================================

The requirement allows 2% of static drop per rail at 1.25 times the sustained
full-load power. Because drop scales with current, that is 1.6% at the
measured power, shared as 0.6% inside each engine and 1.0% at the top. Your
chip grid's own drop to these taps comes on top of the block's.

Layers and placement
--------------------

==========  ====================================  =================================
level       uses                                  leaves free
==========  ====================================  =================================
engine      signals Metal2 to Metal5, grid on     TopMetal2 outside its own fill,
            Metal5 and TopMetal1, supply pins     which keeps clear of the top's
            on TopMetal1, fill on every layer     straps
            up to TopMetal2
top         signals Metal2 to TopMetal1,          nothing above TopMetal2
            TopMetal2 power straps and taps,
            fill on every layer
==========  ====================================  =================================

The four engines stand in one column at x = 462.24 um, all in R0, at a pitch
of 905.62 um (865.62 um of engine and a 40 um channel), with ``u_engine0`` at
the north. The TopMetal2 strap pattern repeats every 226.405 um, a quarter of
that pitch, so every engine sees the same straps.

Hand-off views
--------------

You get the views of both levels with ``make views``, which writes each level
into a folder of its own, ``build/views/engine`` and ``build/views/marlstone``.
``make views-engine`` writes the engine alone. ``make views-marlstone`` writes
the engine first, because the top's netlist and constraints use the engine's
views. The views come from the finished level and from its sign-off run, so
run ``make signoff`` before you write them. A view is written again only when
one of its inputs changes, and no view target rebuilds a database or a GDS.

Each folder holds the files below, where ``LEVEL`` is ``engine`` or
``marlstone``.

=================================  ========================  ===================================================
file                               corner or mode            use
=================================  ========================  ===================================================
``LEVEL.gds``                      all                       filled layout, for the chip's GDS merge
``LEVEL.lef``                      all                       abstract for placement and routing
``LEVEL_slow_1p08V_125C.lib``      slow, 1.08 V, 125 C       timing model for synthesis and timing at the chip
``LEVEL_typ_1p20V_25C.lib``        typical, 1.20 V, 25 C     timing model
``LEVEL_fast_1p32V_m40C.lib``      fast, 1.32 V, -40 C       timing model, with the memories' -55 C views inside
``LEVEL.v``                        all                       gate-level netlist without supply pins
``LEVEL_supplies.v``               all                       gate-level netlist with ``VDD`` and ``VSS`` ports
``LEVEL.cdl``                      all                       transistor-level netlist for LVS
``LEVEL_slow_1p08V_125C.spef``     slow, maximum RC          sign-off's extracted parasitics
``LEVEL_typ_1p20V_25C.spef``       typical RC                sign-off's extracted parasitics
``LEVEL_fast_1p32V_m40C.spef``     fast, minimum RC          sign-off's extracted parasitics
``LEVEL_func.sdc``                 functional                stand-alone constraints
``LEVEL_shift.sdc``                scan shift and capture    stand-alone constraints
``LEVEL_bist.sdc``                 memory BIST               stand-alone constraints
``LEVEL_pins.txt``                 all                       order of the pins along each edge
``LEVEL_views.txt``                all                       list of the files with their checksums and sources
=================================  ========================  ===================================================

The engine's abstract is obstructed from Metal1 to TopMetal1 over its whole
outline, and its ``VDD`` and ``VSS`` pins are TopMetal1 straps. Join them from
TopMetal2. The top's abstract is obstructed from Metal1 to TopMetal2, and its
supply pins are the ends of its TopMetal2 straps on the west and east edges.

Both abstracts carry antenna areas on their signal pins, which
``write_abstract_lef`` leaves out: each input pin the gate area of the
cells that it reaches inside the level (``ANTENNAGATEAREA``), each output
pin its driver's diffusion area (``ANTENNADIFFAREA``), summed from the
cells' own LEF values by ``flow/common/pin_antenna.py``. The wire inside the
level between the pin and those cells is not counted. An input that reaches
no cell (ten of the top's, listed as unread inputs in its structure report)
carries the comment ``# unread input: no cell behind this pin`` instead.
Your antenna check and repair then see the gates behind the pins. They
still see neither that wire nor the layer on which a driver inside joins its
output pin, so put an antenna diode beside each input pin and beside each
gate that an output drives, as the top does for its engines and memories.

Each timing model is written in a session that holds only its own corner's
Liberty, from the functional constraints without their ``set_driving_cell``.
Its arcs therefore hold no delay of a driver, and you time the ports with the
cells that drive them in your chip. The top's model reads the engine's own
model of the same corner.

``write_timing_model`` leaves the constraints' derates out of every arc. Your
timer derates a model's delay arcs as it does a cell's, but not its setup and
hold values, so the engine's own 5% on its clock tree and input paths would be
lost at its inputs. The engine's setup and hold values are therefore timed
again with the derates in the model's own session
(``flow/common/check_arcs.tcl``). That raises them by 109 to 167 ps at the
slow corner, 69 to 104 ps at the typical one and 48 to 70 ps at the fast one
(release 1.1). The values are scalars, timed with no slew at the input and
clock pins.

Hold across the engines' inputs read as follows.

==============  ====================  ===================  ===========
layout, corner  nominal engine views  derated views        flat
==============  ====================  ===================  ===========
top-21, slow    +0.522 ns             +0.391 ns            +0.382 ns
top-21, fast    +0.162 ns             +0.101 ns            +0.116 ns
top-25, slow    not timed             +0.416 ns            +0.439 ns
top-25, fast    not timed             +0.058 ns            +0.077 ns
top-28, slow    not timed             not timed            +0.340 ns
top-28, fast    not timed             not timed            +0.068 ns
==============  ====================  ===================  ===========

The views' columns were timed in a session of the top with each set of
views, sign-off's parasitics and the functional constraints, and the flat
column is ``make flat-timing``. With derated views, hold through the views
read 9 ps better than flat at the slow corner of top-21 and up to 23 ps worse
in the other cases, where the nominal views read 140 and 46 ps better
on top-21. Keep 20 ps of hold margin at the engines' inputs when you time
them through the views, because the values are scalars taken without input
slew. The typical corner and setup across the edge were not compared.

The top's own models still hold nominal setup and hold values. When you time
the top through its model, add 5% of the top's clock latency at its inputs
(about 125 ps at the slow corner and 60 ps at the fast one) to each setup and
hold value, or time it flat from its netlist and SPEF.

The top's model has no arcs for the ``s_axil_*`` ports. Their registers run on
the divided AXI4-Lite clock, which starts inside the block, and a timing model
relates its arcs only to clock ports. Time the AXI4-Lite interface with
``marlstone_func.sdc``, the top's netlist and its SPEF instead.

The CDL netlists name the kit's cells, which you take from the kit's
``sg13g2_stdcell.cdl``. The memories are subcircuits of their ports alone,
because the kit's full subcircuits hold ideal resistors that no layout
matches. Compare the memories as black boxes. The top's netlist holds the
engine's subcircuit.

Constraints
~~~~~~~~~~~

The constraints in ``constraints/`` take their port budgets from procedures
that only the sign-off machine has. The stand-alone files hold the same
constraints with every budget written as a number, so you can read them in
any OpenSTA or OpenROAD session. Each input and output delay counts from the
clock pin of the register that ``-reference_pin`` names, which is the register
nearest the mean clock arrival at the slow corner. The clocks are propagated,
so read the SPEF with them. Times are in ns and capacitances in pF.

At the slow corner the files time the level as sign-off does. Sign-off picks
the reference register again at each corner, so at the typical and fast
corners the port paths read slightly apart from sign-off. On the engine's
functional mode that was 1 ps at the typical corner and 12 ps of hold at the
fast corner, where the file reads more slack than sign-off. Keep that margin
when you judge port hold at the fast corner from these files.

Read a level alone as in this example for the engine's functional mode at the
slow corner.

.. code-block:: tcl

   read_liberty sg13g2_stdcell_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
   read_liberty RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
   read_verilog engine.v
   link_design engine
   read_spef engine_slow_1p08V_125C.spef
   read_sdc engine_func.sdc

For the top, read ``RM_IHPSG13_2P_512x32_c2_bm_bist`` and
``RM_IHPSG13_2P_256x32_c2_bm_bist`` with the engine's model of the same
corner. For flat timing, read ``engine.v`` and ``marlstone.v`` instead of the
engine's model, link ``marlstone``, read the top's SPEF first and then the
engine's SPEF once for each of ``u_engine0`` to ``u_engine3`` with
``read_spef -path``. The netlists are flat, so their names hold slashes that
are no hierarchy. Escape each slash in a copy of the engine's SPEF before you
read it under a path, as ``scripts/flat_timing.py`` does.

When a file is written, a second session reads it alone and compares it with
the mode's own constraints. It must find the same clocks and periods, the same
constrained input and output ports, the same unconstrained endpoints and
warnings, and the same worst setup and hold slack, or the file is deleted and
the target fails.

Pin order
~~~~~~~~~

The pin order report has one line per signal pin. The west and east edges run
from north to south and the north and south edges from west to east, which is
the order of the lists under ``[pins]`` in the level's ``floorplan.toml``.
Supply pins are left out.

=============  ====================================================
column         contents
=============  ====================================================
edge           ``west``, ``east``, ``north`` or ``south``
layer          the pin's metal
position_um    the pin's centre along the edge, in um
order          the pin's place on its edge, from 1
pin            the port's name, one line for each bit of a bus
=============  ====================================================

A pin on no single edge is listed at the end as ``unplaced``, ``inside`` or
``corner``, and fails the check.

Targets
~~~~~~~

===========================  ==================================================================
target                       result
===========================  ==================================================================
``views``                    both levels' views
``views-engine``             the engine's views
``views-marlstone``          the top's views, after the engine's
``views-test``               the constraints check failing on a file without one output delay,
                             and on a file that sources another
``marlstone-abstract``       the top's abstract and timing views in ``build/marlstone/out``
``marlstone-abstract-test``  the top's abstract check failing on a ``VDD`` pin on TopMetal1
``pin-antenna-test``         both abstracts' checks failing on a pin without its antenna area
``pin-order-engine``         pin order of the placed engine, checked against its floorplan
``pin-order-marlstone``      pin order of the placed top, checked against its floorplan
``pin-order-test``           the pin order check failing on two swapped pins and on a
                             reordered floorplan
===========================  ==================================================================

The engine's views run at ``ENGINE_CORES`` threads and the top's at
``TOP_CORES``, as the levels' flows do.
