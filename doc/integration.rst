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
minimum delay from ``tck`` to ``tdo``, which is taken from the routed top's
fast-corner timing. That figure is not measured yet.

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
``test_mode``,                south   scan data 50% of 40 ns in shift
``scan_enable``,
``scan_in``, ``scan_out``
============================  ======  ============================================

Every port is timed with an ``sg13g2_buf_4`` driving it and 20 fF of load.
Hold ``test_mode`` and ``scan_enable`` at 0 in functional use.

Power
-----

The top's grid takes power on TopMetal2 from five taps per rail along the
north edge and five along the south edge. The chip grid must provide them
at the coordinates listed in the top's sign-off configuration. The static
drop allowed inside the block is 1.0% of the supply at the top and 0.6%
inside each engine, at the measured full-load power.
