DFSE schedule
=============

The DFSE core (``dfse_core``) equalizes one burst from the engine's sample
buffer. It fits the channel, chooses the two sample offsets, and then runs the
four passes of the Equalizer arithmetic document two at a time. The outward
passes 1 and 3 take turns at the branch-metric lanes, and so do the inward
passes 2 and 4. Each pass therefore has one slot in two for its own
per-symbol loop, which lets the core update the taps one at a time through a
single LMS unit and a single rotator. This document gives the schedule that
you need to drive the core, to read its output and to check its timing, and
the widths of its registers. The arithmetic itself is that of the Equalizer
arithmetic document and is not repeated here.

Ports
-----

All ports are in the ``clk`` domain, and every output is driven from a
register.

=======================  =====  =====  =============================================
port                     dir    width  description
=======================  =====  =====  =============================================
``clk``                  in     1
``rst_n``                in     1      asserted asynchronously
``scan_enable``          in     1      test enable of the core's clock gates
``start``                in     1      one-cycle pulse, accepted while ``busy`` is 0
``start_half``           in     1      sample buffer half of the burst
``start_tsc``            in     3      training sequence code
``start_lms_step``       in     4      ``cfg_lms_step`` of the burst
``start_llr_scale``      in     4      ``cfg_llr_scale`` of the burst
``busy``                 out    1      1 from the cycle after ``start`` to ``done``
``done``                 out    1      one-cycle pulse after the last triple
``stall``                in     1      holds the core at the next slot boundary
``sbuf_read_enable``     out    1      sample buffer read
``sbuf_read_address``    out    9      ``256*half + beat``
``sbuf_read_data``       in     32     valid 2 cycles after the read, then held
``llr_valid``            out    1      one-cycle pulse per symbol of every pass
``llr_pass``             out    2      0 to 3 for passes 1 to 4
``llr_symbol``           out    8      burst index ``k`` of the symbol
``llr_value``            out    24     L[b0] [7:0], L[b1] [15:8], L[b2] [23:16]
=======================  =====  =====  =============================================

The four ``start_`` inputs are sampled in the cycle of ``start`` only. A
``start`` in the cycle of ``done`` is accepted.

Normal operation
----------------

After ``start`` the core reads beats 66 to 86 of the burst's half and fits
the twelve taps. It writes them into two tap banks, bank A for passes 1 and 2
and bank B for passes 3 and 4, so no separate copy of the fitted taps is
kept. It then works through a fixed list of 236 items, one per slot:

=============  =============================================================
items          contents
=============  =============================================================
0 and 1        start of pass 1 (bank A) and of pass 3 (bank B)
2 to 117       symbols of pass 1 (60 down to 3) and pass 3 (87 up to 144) in turn
118 and 119    start of pass 2 (bank A) and of pass 4 (bank B)
120 to 235     symbols of pass 2 (3 up to 60) and pass 4 (144 down to 87) in turn
=============  =============================================================

A symbol item issues the 64 transitions of one symbol in its slot. The work
that follows an item (commit, decision, soft output, tap update and the next
tap table) runs in the next slot, while the other pass of the pair issues. A
pass-start item issues nothing, and its work loads the known start state, the
known survivor symbols and the pass's first tap table.

Every ``llr_valid`` pulse carries one symbol of one pass, and the pulses are
one slot apart. Within a pair the two passes alternate, so you see pass 1 and
pass 3 triples in turn and then pass 2 and pass 4 triples in turn. Pass 2
still delivers symbols 3 to 60 in burst order, and pass 1 has delivered all
of its triples before the first pass 2 triple arrives, likewise pass 3 before
pass 4. ``done`` follows the last pass 4 triple (symbol 87) by 5 cycles.

Every burst takes the same number of cycles while ``stall`` is 0.

Slots
-----

The lanes issue ``L`` transitions a cycle (``L`` is the parameter ``LANES``),
transition ``t = 8*p + q`` for predecessor ``p`` and new state ``q``, so the
64 transitions of a symbol take ``I = ceil(64/L)`` cycles. The slot length
``S`` is the smallest length that meets three limits.

* The issue itself, ``S >= I``.
* The work that follows an item takes 17 cycles (steps 0 to 16), and only one
  runs at a time, ``S >= 17``.
* The work's last table entry is written 16 cycles after the commit, and the
  commit comes ``I + 2`` cycles after the start of the issuing slot. The table
  must then be published before the pass's next slot needs it, 5 cycles
  before the slot end with four lanes or fewer and 3 cycles before it
  otherwise. This gives ``S >= (I + 24)/2`` and ``S >= (I + 22)/2``
  respectively.

With four lanes or fewer a state's feedback term is used for at least two
cycles, so the feedback unit forms one antenna a cycle and needs the longer
lead.

=======  =========  =====  =================  =================
lanes    ``I``      ``S``  limiting term      burst cycles
=======  =========  =====  =================  =================
2        32         32     issue              8,155
3        22         23     table build        6,030
4        16         20     table build        5,319
5        13         18     table build        4,846
6 to 8   11 to 8    17     work length        4,606 to 4,609
=======  =========  =====  =================  =================

Burst cycles run from ``start`` to ``done``. Lane counts that do not divide 8
are supported: a cycle's transitions may then span two predecessors, and the
feedback window and the metric read serve both. Two lanes exceed the engine's
6,500-cycle budget.

Symbol schedule at four lanes
-----------------------------

The table follows one symbol item of a pass, issued in slot ``n``. Cycles are
numbered within the slot, 0 to 19, and the work steps are given beside them.

===========  ========  ====================================================
slot, cycle  step      action
===========  ========  ====================================================
n, 0 to 15             issue predecessor ``c/2`` with new states
                       ``4*(c mod 2)`` to ``4*(c mod 2) + 3``, one per lane,
                       and form the clamped errors
n, 1 to 16             add the four squares to four times the normalized
                       path metric
n, 2 to 17             add-compare-select of the candidate's new state
n, 17                  launch the work
n, 18        0         decide the best state, commit the path metrics and
                       the predecessors of the pass's bank
n, 19        1         rotate the antenna 0 error and start the metric scan
n+1, 0       2         rotate the antenna 1 error
n+1, 0 to 6  2 to 8    scan the committed metrics for the soft output
n+1, 1       3         update tap 0 antenna 0, then one tap and antenna
                       a cycle through step 14
n+1, 3       5         round and rotate the first updated tap into the table,
                       through step 16
n+1, 7 to 9  9 to 11   convert the three LLRs
n+1, 10      12        ``llr_valid``
n+1, 12                request the pass's next sample
n+1, 14      16        write the last table entry
n+1, 15                publish the feedback table (positions 1 to 5) and
                       load the sample
n+1, 16, 17            form the feedback term of state 0, one antenna a cycle
n+1, 18, 19            form the feedback term of state 1
n+1, 19                publish the newest-tap products (position 0)
n+2, 0                 issue the pass's next symbol
===========  ========  ====================================================

During the issue the feedback unit forms the term of state ``p + 1`` in
cycles ``2p - 2`` and ``2p - 1``, one antenna each, and shifts it into the
two-state window that the lanes read. The path labels of that state are
looked up one cycle ahead of its use by following the stored predecessors
back from the state.

A pass thus starts a symbol every 40 cycles, and the lanes start one every 20.
The per-symbol loop, from the last transition of a symbol to the first of the
pass's next symbol, is 24 cycles long.

Fit schedule
------------

The fit runs one frame of 96 cycles per tap with a single 10 by 9 bit
multiplier.

===============  ==========================================================
frame cycle      action
===============  ==========================================================
0, 4, ..., 80    request beat ``66 + c/4``
3 to 86          multiply the tap's fit constant by one sample component
5 to 88          accumulate, one component register in turn
89 and 91        write antenna 0 and antenna 1 of the tap into both banks
89 to 92         square the four rounded components of the tap
95               store the tap's energy and update the largest energy
===============  ==========================================================

After the sixth frame a search of six cycles finds the lowest and highest
significant taps, and the passes start two cycles after that. The fit
therefore takes 6 x 96 + 6 + 2 = 584 cycles from ``start``.

Engine occupancy per burst
--------------------------

With four lanes a burst occupies the core for the fit, the 236 slots of the
item list and the work of the last item, which ends 15 cycles into the next
slot.

==============================  =======================  =======
part                            derivation               cycles
==============================  =======================  =======
fit and offsets                 6 x 96 + 6 + 2           584
items                           236 x 20                 4,720
work of the last item                                    15
total, ``start`` to ``done``                             5,319
==============================  =======================  =======

The budget is 6,500 cycles, so 1,181 cycles remain for the shell's own
overhead.

Stall
-----

``stall`` is sampled in the first cycle of each slot during the passes. While
it is 1 there, the core's clock is gated off, so nothing in the core moves
and no further ``llr_valid`` pulse arrives until ``stall`` falls. The core
resumes exactly where it stopped. A pulse that belongs to the slot in which
``stall`` rises can still arrive, so at most one ``llr_valid`` pulse follows
the rise of ``stall``. ``llr_valid`` is never 1 in the first cycle of a slot.

Register widths
---------------

The bounds below follow from the arithmetic. The fitted taps and their
energies are bounded by the fit constants of the eight training sequences,
whose absolute values sum to at most 4,104 per tap.

==========================  ================================  =======================
registers                   width                             bound
==========================  ================================  =======================
sample of the next symbol   4 x 8 bits signed
fit accumulators            4 x 21 bits signed                4,104 x 128
fit product                 19 bits signed                    10 by 9 bits
tap energies                6 x 17 bits                       4 x 129^2
tap banks A and B           2 x 12 x 2 x 16 bits signed       16-bit taps
integer taps ``H``          11 bits signed                    -512 to 512
rotated taps                11 bits signed                    724
tap tables                  (6 + 5 + 1) x 2 x 4 x 11 bits     built, published
feedback terms              4 x 13 bits signed                128 + 5 x 724
lane difference             14 bits signed                    3,748 + 724
clamped error               sign and 8-bit magnitude          255
lane sum                    21 bits                           4 x 262,143 + 4 x 255^2
candidate metric            19 bits, saturated to 18
path metrics                2 banks x 8 x 18 bits             262,143
add-compare-select          8 x (18 + 3 + 36) bits
predecessor history         2 banks x 5 x 8 x 3 bits          five symbols
decided error               4 x 9 bits, sign and magnitude
rotated error               2 x 2 x 10 bits signed            361
LMS step value              15 bits signed                    361 x 32
LLR minima                  3 x 18 bits
LLR difference              19 bits signed
==========================  ================================  =======================

The predecessor history replaces a survivor register exchange. Positions 2
to 6 of a state's path are read by following the stored predecessors back,
five at most, so no survivor is copied when the metrics are committed.
Symbols outside the burst, at the start of passes 2 and 4, are masked by
their position instead of being stored.

Clock gates
-----------

The core has 34 clock gates, all behind the ``clock_gate`` wrapper with
``scan_enable`` as the test enable.

==============================  =====  ==========================================
bank                            gates  enabled
==============================  =====  ==========================================
whole core                      1      except at a stalled slot boundary
tap banks                       2      fit writes and the bank's LMS cycles
built table entries             6      the entry's write, both antennas at once
published tables                2      once per slot each
path metrics, history           4      the bank's commit or pass start
add-compare-select, per state   8      a candidate that wins
feedback window                 3      shift, load and first-antenna capture
fit accumulators, energies      2      the fit's accumulation and search
decision, LLR, error, items     6      once or a few times per slot
==============================  =====  ==========================================

Verification
------------

The unit testbench ``dfse_tb`` drives the core alone, with the sample buffer
modelled as an array with the port's two-cycle latency. It compares every
triple of every pass with the reference model, bit for bit, and checks that
each pass symbol arrives exactly once, that the pulses are at least four
cycles apart, that at most one pulse follows a rise of ``stall``, that
pass 2 arrives in burst order after every pass 1 triple and pass 4 after
every pass 3 triple, that the sample reads stay in the burst's half, that the
offsets match the model and that every burst takes the same number of
cycles. You run it with
``tests/dfse/run``, which prints one line per burst and ends with PASS or
FAIL.

Cells by lane count
-------------------

The core alone was synthesized with the engine flow's synthesis settings at
the slow corner, before the decision was changed to compare all pairs of
states. The counts leave out buffers.

=======  ========  ===========================================
lanes    cells     budgets
=======  ========  ===========================================
2        22,522    misses 6,500 cycles a burst
3        27,839    meets both
4        25,891    meets both, chosen
8        33,607    meets both
=======  ========  ===========================================

Three lanes need more cells than four, because a cycle's transitions then
span two predecessors and the feedback window and metric read serve both.
