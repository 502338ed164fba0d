Marlstone-EQ specification
==========================

Marlstone-EQ is the DFSE channel-tracking equalizer of a GSM/EDGE base-station
baseband. It equalizes 8PSK normal bursts received on two antennas and
returns 6-bit max-log LLRs in burst order. Four identical engines do the
work. The engine is one hardened partition, placed four times in a column
under a top level that receives the bursts, dispatches each to an engine,
collects the LLRs, and holds the registers, memory BIST and a JTAG TAP. The
block is built in IHP SG13G2 with its standard cells and SRAM macros, and
runs at 117 MHz, nine times the 13 MHz reference.

The ports and registers are specified in the interface document, and the
equalizer's arithmetic in the equalizer arithmetic section below. The
reference model (``model/marlstone_model.py``) follows both bit for bit.

Levels
------

=========  ===========  ==============================  =====================
level      module       instances                       planned logic cells
=========  ===========  ==============================  =====================
top        marlstone    1                               13,000 of its own
partition  engine       ``u_engine0`` to ``u_engine3``  16,000 at four lanes
=========  ===========  ==============================  =====================

``u_engine0`` is placed at the north and ``u_engine3`` at the south. The
engine's branch-metric lane count is its parameter ``LANES`` (2 to 8, 4 by
default), and the top instantiates it without an override.

Clocks and modes
----------------

================  ============================  ============  ================
clock             source                        period        modes
================  ============================  ============  ================
``clk``           port ``clk``                  8.547 ns      func, bist
``clk``           port ``clk``                  40 ns         shift
``axil_clk``      ``clk`` divided by two        17.094 ns     func, bist
``axil_clk_out``  ``axil_clk`` on its port      17.094 ns     func, bist
``tck``           port ``tck``, asynchronous    50 ns         all
================  ============================  ============  ================

Every clock has 250 ps of setup and 50 ps of hold uncertainty. Timing is
signed off at ``slow_1p08V_125C`` with maximum RC and at ``fast_1p32V_m40C``
with minimum RC, with 5% on-chip variation on cells and nets.

The modes are these:

* ``func``: normal operation, ``test_mode`` and ``scan_enable`` at 0.
* ``shift``: scan, with ``test_mode`` at 1 and ``scan_enable`` free, so that
  shift and capture paths are both timed at 40 ns. The divider is bypassed,
  so the ``axil_clk`` registers run on ``clk``.
* ``bist``: memory BIST at 117 MHz, with ``test_mode`` at 0.

The AXI4-Lite master is clocked from ``axil_clk_out``, and the ``s_axil_*``
ports are timed against that forwarded clock at its pin. Because the divider
is cleared by the ``clk``-domain reset, ``axil_clk`` always starts on the same
``clk`` edge after reset, so the two clocks have a fixed phase and paths
between them are timed as synchronous.

Resets
------

``rst_n`` is the core reset. It is asserted asynchronously and released
through a reset synchronizer in each of the ``clk`` and ``axil_clk`` domains.
Its minimum length is 8 ``clk`` cycles: two for the ``clk`` synchronizer that
stops the divider after a full high phase, two ``axil_clk`` cycles for the
register file's synchronizer, and margin. It resets the engines, the
dispatcher, the collector, the register file and the BIST controller. It
leaves the TAP as it is.

``trst_n`` resets the TAP alone, and its minimum length is one ``tck``
period. A TAP reset neither starts nor stops a memory BIST.

No port accepts a transfer while the logic behind it is in reset.
``s_axis_tready`` is also held at 0 after a core reset until software sets
``ENABLE``, because the training sequence table is cleared by the reset and
must be loaded first.

In test mode the reset synchronizers pass ``rst_n`` straight through, so
scan shifting never resets the design through a synchronizer's last stage.

Data flow
---------

A burst is 150 beats: 148 symbols (3 tail, 58 data, 26 midamble, 58 data,
3 tail) and two guard samples. Each beat holds one symbol time from both
antennas, with ``s_axis_tuser`` carrying the carrier and timeslot. The
training sequence code of each carrier comes from a register table.

In the top, the input port registers feed the dispatcher. Well-formed bursts
are numbered in arrival order, and burst ``n`` goes to engine ``n mod 4``.
Every burst takes the same engine time, so while ``m_axis_tready`` is held at
1 the next engine in rotation is always the first to finish, and bursts also
finish in arrival order. A burst is forwarded as it arrives (cut-through) when the staging buffer is empty and
its engine holds a free sample-buffer half, and otherwise waits in the
staging buffer, which holds three bursts. One sample bus is broadcast to the
four engines, with a register stage beside each engine in the west strip. A
burst found malformed after forwarding started is discarded by
``sample_abort``. Each engine returns one ``sample_credit`` pulse for each
half it frees, and the dispatcher counts them, so a stale level can never
admit a burst.

Each engine returns LLR words on its own bus, through a register stage beside
it in the east strip, to the collector. A burst enters the collector's order
only when its ``tlast`` arrives on time. The collector writes LLR words into
the reorder buffer, in a region of its own for each engine, and sends bursts
in arrival order. Words of the burst at the head bypass the buffer when the
output can take them, and an engine whose region is full is stopped by its
``llr_ready``. The head engine is never stopped for long, because its region
drains into the output, so the order cannot deadlock. The output port registers drive ``m_axis``, where
a burst leaves as 70 beats.

Inside the engine, a burst is processed in this order:

1. Load. Beats are de-rotated and written into one half of the sample buffer,
   whose other half can hold the burst being equalized.
2. Channel fit. The correlator multiplies the midamble samples by a constant
   matrix for the burst's training sequence code, giving six complex taps per
   antenna. The settings on ``cfg_`` are latched here, and the two sample
   offsets are chosen from the fitted taps.
3. Four DFSE passes of 58 symbols. The first half is equalized outward from
   the midamble (symbols 60 down to 3), with its LLRs stored, and then inward
   from the tail (3 up to 60), merged with the stored LLRs and sent. The
   second half is equalized outward (87 up to 144), stored, and inward from
   the tail (144 down to 87), merged and written back in place. Each inward
   pass starts from the taps at the end of its half's outward pass, because
   on a fast channel the midamble estimate is stale at the burst edges.
4. Read-out. The merged second half is read out in burst order.

The DFSE has eight states, one for each value of the newest decided symbol.
Two taps enter the trellis and the other four are cancelled by decision
feedback from each state's own survivor. Every symbol, the branch-metric
lanes compute the 64 transition metrics summed over both antennas, and
add-compare-select updates the eight path metrics. The best state's newest
symbol is the tentative decision. It gives the error, the LMS update of the
taps and the cancellation terms for the next symbol before that symbol's
branch metrics start.

Budgets
-------

With ``L`` lanes the 64 transitions of a symbol take ``ceil(64/L)`` cycles,
and the plan allows a symbol at most ``ceil(64/L) + 8`` cycles of the lanes,
24 at four lanes. The engine runs the two outward passes side by side, and
then the two inward passes, in alternate slots of 20 cycles at four lanes.
Each pass then has a whole slot for the end of add-compare-select, the
decision, the tap update one tap at a time and the next cancellation terms,
while the other pass issues its branch metrics. The passes of a pair are
independent, because pass 3 starts from the fitted taps and not from pass 1,
and pass 4 starts from pass 3 alone. A pass therefore advances one symbol
every 40 cycles, and the lanes one symbol every 20. This misses the
requirement of at most 24 cycles per symbol in each pass, and the next release
redesigns the per-symbol loop to meet it. The cycle-by-cycle schedule is given
in the DFSE schedule document.

==========================================  ==========================  ========
figure                                      derivation at four lanes    value
==========================================  ==========================  ========
lane cycles per symbol                      16 issue, 4 spare           20
cycles per symbol of one pass               two passes interleaved      40
fit and offsets                             6 x 96 + 8                  584
four passes                                 236 slots x 20 + 15         4,735
engine occupancy per burst, engine alone    core, load hand-over and    5,418
                                            read-out (engine guide),
                                            ``llr_ready`` held at 1
engine occupancy per burst at the top       measured at ``m_axis``,     5,424
                                            bursts back to back
aggregate cycles per burst, four engines    5,424 / 4                   1,356
cycles per burst for 40 carriers            67,500 / 40                 1,687.5
latency, last sample to last LLR            occupancy less the load,    about 5,440
                                            plus the top's pipeline
==========================================  ==========================  ========

The budget is 6,500 cycles of engine occupancy and 7,000 cycles of latency.
The figures above come from the DFSE schedule document and from the
testbench. Its ``latency`` run measured 5,438 cycles. A probe added to a
copy of its ``malformed`` run, with bursts back to back and ``m_axis_tready``
at 1, found that a burst and the burst four later on the same engine leave
``m_axis`` 5,424 cycles apart.

A TDMA timeslot lasts 576.9 us, which is 67,500 cycles at 117 MHz, and 40
carriers give one burst per timeslot each. With the plan's schedule of
``ceil(64/L) + 8`` cycles a symbol, three lanes would give about 7,900 cycles
a burst, 34 carriers and a latency of about 7,750 cycles, and two lanes about
26 carriers, so only four lanes or more were candidates. Four lanes give the
fewest cells among them and are the chosen setting. The cell counts at each
lane count are given in the DFSE schedule document.

Memories
--------

===============  ====================================  ======  ====================
memory           macro                                 level   use
===============  ====================================  ======  ====================
sample buffer    ``RM_IHPSG13_2P_512x32_c2_bm_bist``   engine  two bursts
LLR buffer       ``RM_IHPSG13_1P_256x32_c2_bm_bist``   engine  LLRs of one half
staging buffer   ``RM_IHPSG13_2P_512x32_c2_bm_bist``   top     three bursts
reorder buffer   ``RM_IHPSG13_2P_256x32_c2_bm_bist``   top     a 64-word region
                                                               per engine
===============  ====================================  ======  ====================

Every macro sits behind a wrapper that ties ``A_DLY`` and ``B_DLY`` to 1 and
holds the macro's BIST collar. Every read is captured in a register at the
macro's pins with no logic between ``DOUT`` and that register, because at the
slow corner the 512-word macros need 6.6 to 6.8 ns and the 256-word macros
5.1 to 5.5 ns from clock to data, against an 8.547 ns period. The two-port
macros have no collision handling, and the interface document states why no
read meets a write to the same address.

Test
----

Every flip-flop is a scan flip-flop except those of the TAP and the first
stage of each synchronizer. The top has eight chains, and each engine has
eight chains of its own, with the same port names. The top threads chain
``i`` through ``u_engine0`` to ``u_engine3`` and then through its own
flip-flops. Clock gates are ``sg13g2_slgcp_1`` behind the ``clock_gate``
wrapper, with ``scan_enable`` on the test pin. Clock gates in front of memory
wrappers are also opened while BIST runs, so an idle engine's collars are
clocked.

Memory BIST runs a march test at 117 MHz on all ten SRAMs, with the
controller in the top and a collar in each memory wrapper. The controller
reaches the engines' collars over a registered ``mbist_`` bus. The start
sequence, which lets every burst in flight leave first, is given in the
interface document.

Floorplan
---------

The engine is about 2:1, wider than tall, and sized from its first synthesis
at 52% utilization. Both macros lie along its north edge in R0, so their pins
face south into the logic: the sample buffer at the north-west corner and the
LLR buffer at the north-east corner. A 20 um routing channel is kept clear of
cells below each macro's pin edge. The logic fills the band below them in
data-flow order, from the input registers at the west edge, through the
loader, correlator, tap store and lanes, to add-compare-select and soft output
in the middle and the merge and output registers at the east edge. Signals
use Metal1 to Metal5. The grid uses Metal5 and TopMetal1, with the supply pins
on TopMetal1, and Metal5 straps cross the macros' Metal4 supply pins.

The top is about 2:3, taller than wide. The four engines are stacked in one
column in the middle with 40 um channels between them. A band along the north
edge holds the staging buffer at the north-west corner and the reorder buffer
at the north-east corner, both in R0. The dispatcher sits below and beside the
staging buffer, the collector below and beside the reorder buffer, and the
register file, TAP, BIST controller, divider and reset synchronizers between
the two macros. The west strip carries the sample bus and its register
stages, and the east strip the LLR buses and theirs. Top signals use Metal1 to
TopMetal1. TopMetal2 carries power only, in horizontal straps over the whole
die, and TopMetal1 straps in the side strips carry current north and south.
The chip grid feeds five taps per rail on TopMetal2 along the north and south
edges, and these taps are the only supply sources of the top's IR analysis.

Static IR drop must stay within 2% per rail at 1.25 times the sustained
full-load power. Because drop scales with current, that is 1.6% at the
measured power, shared as 0.6% inside the engine and 1.0% at the top.

The sizes derived from the first synthesis are given in the floorplan
document.

Layout deliverables
-------------------

Decap of at least 5% of the cell area is inserted before detailed routing in
every 100 um tile at both levels. Spare gate groups of at least 1% of the cell
area are placed so that one lies within 150 um of every flip-flop, with their
inputs tied. Each level's final GDS gets the PDK's fill on every layer and is
density-clean, with each metal's density within 15 points between adjacent
100 um windows outside the SRAMs, because dielectric thickness after polish
follows the local pattern density. "Dummy fill effect on CMP planarity",
section 3, shows oxide erosion growing with the density difference, and the
thesis on copper plating and CMP pattern dependencies, sections 5.4 and 6.3,
models field thickness from the density averaged over a window, so a step in
density between neighbouring windows becomes a step in dielectric thickness.

RTL freeze
----------

The RTL under ``rtl/`` was frozen at the version that went through the first
full pass to GDS and sign-off (``runs/first_pass.rst``). That pass called for
no RTL change. A later change to the function is made in one of two ways. As
an ECO, the RTL change is a patch in ``eco/`` that the build applies to a
copy, with a sign-off configuration of its own with the same limits and a
``[frozen]`` table, so that ``make`` still rebuilds the frozen design. As a
new run, the change is made in ``rtl/`` and every level that it touches is
laid out again from synthesis and signed off in full.

A change for timing that keeps the values and the order at every port is
made in ``rtl/`` itself, with the report that called for it. The table lists
each change since the freeze.

=======================  ==========================================  ===========================
change                   report that called for it                   check
=======================  ==========================================  ===========================
``llr_collector``: a     top-13 sign-off, setup -2.342 ns at the     every testbench run passes
register between the     slow corner on 96 endpoints, all entries    on the RTL, and the
head engine's bypass     of the output queue, from ``head`` through  ``latency`` run stays within
selection and the        about 25 cells of bypass selection and the  its budget (one cycle more
output queue             queue's write decode                        on bypassed words)
``bist_controller`` and  a TAP poll whose Capture-DR fell in the     ``make bist-fault``, case
``jtag_tap``: the fail   first ``tck`` cycle of the synchronized     ``bist_tap_race``, then a
bits for the TAP kept    done read done with the previous march's    new run of the top and its
through a start and a    fail bits, and a register start just after  full sign-off
core reset, done shown   done cleared them before the TAP's copy
only with its own copy
=======================  ==========================================  ===========================

.. include:: equalizer.rst
