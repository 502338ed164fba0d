Top level
=========

The top level ``marlstone`` receives sample bursts, hands each one to an
engine, puts the LLR words back into burst order and drives them out. It also
holds the AXI4-Lite register file, the clock divider for that interface, the
reset synchronizers, the JTAG TAP and the memory BIST controller. The ports
and registers are those of the Interface document, and this guide describes
how the top implements them.

Units
-----

==============================  ======================  ============  ==========================================
instance                        module                  clock         function
==============================  ======================  ============  ==========================================
``u_dispatcher``                ``sample_dispatcher``   ``clk``       input port registers, burst checks,
                                                                      staging buffer, credits, sample bus
``u_west_stage0`` to ``3``      ``engine_west_stage``   ``clk``       register stage beside each engine on the
                                                                      sample, settings and ``mbist_`` buses
``u_engine0`` to ``3``          ``engine``              ``clk``       hardened partition
``u_east_stage0`` to ``3``      ``engine_east_stage``   ``clk``       register stage beside each engine on the
                                                                      LLR bus and ``llr_ready``
``u_collector``                 ``llr_collector``       ``clk``       LLR queues, reorder buffer, output queue,
                                                                      ``m_axis`` port registers
``u_register_file``             ``register_file``       ``axil_clk``  AXI4-Lite registers and the TSC table
``u_bist_controller``           ``bist_controller``     ``clk``       memory BIST sequence and TAP handshake
``u_tap``                       ``jtag_tap``            ``tck``       IEEE 1149.1 TAP
``u_clock_divider``             ``clock_divider``       ``clk``       ``axil_clk`` and ``axil_clk_out``
``u_core_reset``                ``reset_synchronizer``  ``clk``       core reset of the top's own logic
``u_axil_reset``                ``reset_synchronizer``  ``axil_clk``  reset of the register file
``u_tap_reset``                 ``reset_synchronizer``  ``tck``       reset of the TAP
==============================  ======================  ============  ==========================================

Every path between the top and an engine goes from a register in a west or
east stage to a register inside the engine, or back. The data and tag
registers of each stage are clocked through their own clock gate, which opens
only for a beat or word of that engine.

Sample path
-----------

Input and burst checks
~~~~~~~~~~~~~~~~~~~~~~

Every ``s_axis`` input is registered at the port, and ``s_axis_tready`` is
driven from a register. The dispatcher then checks each beat against the
burst rules of the Interface document, section Sample input. A burst is
numbered only when it ends well-formed, so a dropped burst does not advance
the rotation, and burst ``n`` goes to engine ``n mod 4``. The training
sequence code is looked up from the TSC table with the first beat, one cycle
after the beat is accepted, and travels with the burst on ``sample_tag``.

``s_axis_tready`` can fall only between bursts. When no burst is in progress
at the port, it is 1 only if ``ENABLE`` is set, no BIST holds the input and a
staging slot is free for the next burst. Each burst reserves a slot when its
first beat is accepted, and gives it back as soon as it turns out not to need
one.

Cut-through and staging
~~~~~~~~~~~~~~~~~~~~~~~

A burst is sent on to its engine as it arrives (cut-through) when the
staging buffer holds nothing, no staged burst is still being read out, and
the dispatcher holds a credit for the engine. The credit is spent with the
first beat. If the burst then turns out malformed, the dispatcher sends
``sample_abort`` in place of the offending beat (an early ``tlast``, or beat
150 without ``tlast``) and sends nothing more of it.

Every other burst is written into the staging buffer, a
``sram_2p_512x32`` with three slots that start at words 0, 150 and 300. A
malformed burst is simply not committed, so its slot is reused. Committed
bursts leave in order, each once the dispatcher holds a credit for its
engine, and are read out at one word per cycle. A staged burst is read only
after its last word was written, so the buffer never sees a read and a write
of the same address in one cycle.

Credits
~~~~~~~

The dispatcher starts with two credits for each engine and spends one per
burst sent. Each ``sample_credit`` pulse gives one back. An aborted burst's
credit also comes back as a ``sample_credit`` pulse from the engine, and the
dispatcher does not restore it by itself.

Sample bus
~~~~~~~~~~

One bus carries data, ``sample_last`` and the tag to all four west stages,
with a valid and an abort bit for each engine. A west stage registers its own
valid, abort and last bits every cycle, and loads data and tag only with a
beat for its engine, so its ``sample_tag`` is held for the whole burst. In
cut-through the engine sees a beat three cycles after it was accepted at the
port.

LLR path
--------

Collector
~~~~~~~~~

Each east stage registers its engine's words and returns ``llr_ready`` from
the collector through a register. In the collector each engine has a queue
of four words. Because bursts go out in the order they were numbered, the
burst at the head always belongs to engine ``h``, where ``h`` counts the
bursts already passed to the output queue, modulo 4. The collector counts the 70 words of the head
burst, marks the last one for ``m_axis_tlast`` and then moves the head to the
next engine. The tag of each burst is kept from its first word, two bursts
deep for each engine.

Every cycle the collector can move one word of the head engine straight to
the output queue (bypass), store one word of any engine in the reorder
buffer, and read one word of the head engine from it:

* The head engine's word bypasses the buffer when its region is empty, no
  read of it is still in flight and the output queue has room.
* Otherwise a word goes into its engine's region. Engines take the write port
  in turn. The head engine's words stay in their queue while their region is
  empty, because they can go straight out.
* The head engine's region is read while it holds words and the output queue
  has room.

Reorder buffer
~~~~~~~~~~~~~~

The reorder buffer is a ``sram_2p_256x32`` split into four regions of 64
words, one per engine, at ``64 * e``. Each region is a first-in first-out
store, because an engine's words arrive in their own order. A region is read
only for words written in earlier cycles, and it is never written when full,
so a read and a write never meet at one address. A non-head engine can hold
up to 68 words (region and queue) before it is stopped, and the head engine
always drains, so the collector cannot lock up.

Stop request and room
~~~~~~~~~~~~~~~~~~~~~

``llr_ready`` is a stop request. The round trip is four cycles from the
collector's ready register to a word in its queue: one cycle in the east
stage, two more that the engine may still send, and one in the east stage on
the way back. The collector therefore raises ready for an engine only if the
queue has room for the words already inside it, one word for every cycle in
the last four in which its ready was high, and one more::

    occupancy after this cycle + ready cycles in the last four + 1 <= 4

No word is lost under any ``m_axis_tready`` pattern, and an engine whose
words cannot move is stopped.

Output
~~~~~~

Reads from the reorder buffer take two cycles, so a three-word output queue
catches them, and a read is issued only when a place is free for it. A
bypassed word passes one register on its way to the queue and also holds a
place from the cycle it leaves the engine's queue. A bypass needs no read in
flight, so a bypassed word and a read word never reach the queue in the same
cycle. The ``m_axis`` outputs come straight from registers that load from
that queue when they are empty or when ``m_axis_tready`` is 1, so a beat
stays unchanged until it is taken. A bypassed word appears on ``m_axis``
five cycles after it left the engine.

Sizes
~~~~~

=================  ==============  ===============================================
store              size            reason
=================  ==============  ===============================================
staging buffer     3 x 150 words   three whole bursts, 450 of 512 words
reorder buffer     4 x 64 words    one first-in first-out region per engine
LLR queue          4 words         four-cycle ``llr_ready`` round trip
output queue       3 words         two-cycle read latency and one word in hand
=================  ==============  ===============================================

Registers
---------

The register file runs on ``axil_clk``. It raises ``s_axil_awready`` and
``s_axil_wready`` together in the cycle after it sees both valids at 1, takes
the write in that cycle and raises ``s_axil_bvalid`` in the next. A write
takes effect when its response is taken (``s_axil_bvalid`` and
``s_axil_bready`` both 1). A TSC table entry therefore changes exactly when
its write completes, which is the rule the dispatcher needs for the first
beat of a burst. ``s_axil_arready`` is 1 whenever no read answer is pending,
and the answer follows in the next cycle.

The reset values of ``LMS_STEP`` and ``LLR_SCALE`` are the localparams
``LMS_STEP_RESET`` and ``LLR_SCALE_RESET`` in the register file.

``axil_clk`` has a fixed phase to ``clk``, so the register file and the
``clk`` logic read each other's registers directly, and these paths are
timed as synchronous. ``BIST_START`` is a one-cycle pulse of ``axil_clk``,
and the BIST controller starts on its rising edge.

Clock divider
-------------

The divider is one flip-flop (``divided_clk``) that toggles on every rising
edge of ``clk``. It is cleared synchronously by a copy of ``rst_n`` taken
through a two-stage synchronizer without a reset (``u_clear_sync``). A core
reset therefore stops the divided clock low only on a clock edge, after a
complete high phase. After ``rst_n`` rises the divided clock goes high on
the third rising edge of ``clk``.

The clock mux ``u_clock_mux`` selects ``divided_clk`` in functional use and
``clk`` in test mode. Its output is ``axil_clk``, which clocks the register
file and its reset synchronizer, and it drives the port ``axil_clk_out``
through the buffer ``u_port_buffer``. Both are cells instantiated by hand.

Resets
------

Each reset synchronizer clears its two flip-flops at once when its reset
input falls and releases its output on the second rising edge of its clock
after the input rises. In test mode a mux after the chain passes the raw
reset.

.. list-table::
   :header-rows: 1
   :widths: 10 14 44 32

   * - reset
     - minimum length
     - what it does alone
     - release
   * - ``rst_n``
     - 8 ``clk`` cycles
     - resets the engines, the dispatcher, the collector, the register file
       and the BIST controller, and stops ``axil_clk_out`` low after a full
       high phase
     - ``clk`` logic and engines on the 2nd ``clk`` edge, register file on
       the 2nd ``axil_clk`` edge (the 5th ``clk`` edge)
   * - ``trst_n``
     - 1 ``tck`` period
     - resets the TAP state, instruction and BIST request, and neither starts
       nor stops a BIST
     - 2nd ``tck`` edge

Note that the TAP ignores ``tms`` on the first two rising edges of ``tck``
after ``trst_n`` rises and stays in Test-Logic-Reset. Hold ``tms`` at 1 for
those edges, as you would for a reset by ``tms``.

JTAG TAP
--------

The TAP has the 16 states of IEEE 1149.1, a 4-bit instruction register that
captures 0001, and the ``IDCODE``, ``BIST`` and ``BYPASS`` data registers of
the Interface document. ``tdo`` comes from a register on the rising edge of
``tck``. At each rising edge in Shift-IR or Shift-DR that register takes the
bit leaving the shift register, and elsewhere it takes 0. You therefore read
bit ``i`` of a register just after the ``i + 1``-th rising edge in the shift
state, counting the edge that leaves it. The last bit is still on ``tdo`` in
Exit1.

The BIST register captures the request, the acknowledge, refused, busy, done
and the result. Busy, done, the acknowledge and the core's reset state each
come through a synchronizer. The controller keeps a copy of the fail bits
(``fail_held``) that is written when the march ends, nine ``clk`` cycles
before done rises, and that neither a start nor a core reset clears. The TAP
copies it into ``result_held`` on the ``tck`` edge after the synchronized
done rises, and the BIST register shows done only from that edge on, so done
is never captured with the fail bits of an earlier march. The fail bits read
as 0 while done reads 0. Refused is 1 while the request is 1 and the
synchronized core reset is active.

In the core the request passes through ``u_request_sync``, which has no reset,
so it never shows a false 0 after a core reset. The core arms itself when it
sees the request at 0, starts on the request at 1 when armed, raises the
acknowledge and disarms. It lowers the acknowledge when the request is 0
again. A request while a BIST is busy is acknowledged and ignored.

Memory BIST
-----------

A start from ``BIST_START`` or from the TAP runs this sequence:

1. The controller holds the input closed, and ``s_axis_tready`` falls at the
   end of the burst in progress.
2. It waits until the datapath is empty. No burst is at the port or in the
   dispatcher, no slot is reserved, every credit is back, the collector holds
   no word, and every accepted burst has left on ``m_axis``.
3. It raises ``mbist_run`` for both local wrappers and, through the west
   stages, for the engines. Eight cycles later it sends ``mbist_start``.
4. Eight cycles after the start it waits for all ten collars to report done.
   It then keeps the fail bits and lowers ``mbist_run``.
5. Eight cycles later it sets done, fail and ``BIST_RESULT``, clears busy and
   releases the input.

The eight-cycle waits cover the collars' hand-over of the macros and the
register stages to the engines. Busy is set from the start until step 5.

Each collar runs March C- with the background 0x55555555 and its inverse,
ten operations per address, two cycles for each read and write pair. The
512-word macros take 5,120 cycles and the 256-word macros 2,560. A collar
raises ``BIST_EN`` two cycles after ``bist_run`` rises and lowers it two
cycles after ``bist_run`` falls. Functional accesses are blocked from the
rise of ``bist_run`` until two cycles after ``BIST_EN`` falls, and the march
starts only after ``BIST_EN`` has been high for a cycle, so the macro is idle
in the cycle before and the cycle after every change of ``BIST_EN``.

Crossings
---------

Paths between ``clk`` and ``axil_clk`` are synchronous. Every other crossing
goes through a synchronizer wrapper, except the fail bits, which are held
stable and qualified by one.

===============================  =========  =========  ================  ======================================
signal                           from       to         scheme            first stage
===============================  =========  =========  ================  ======================================
``rst_n``                        port       ``clk``    reset             ``u_core_reset.stage_q[0]``
``rst_n``                        port       axil       reset             ``u_axil_reset.stage_q[0]``
``trst_n``                       port       ``tck``    reset             ``u_tap_reset.stage_q[0]``
``rst_n`` (divider clear)        port       ``clk``    synchronizer      ``u_clock_divider.u_clear_sync``
                                                                         ``.stage_q[0]``
BIST request                     ``tck``    ``clk``    synchronizer      ``u_bist_controller.u_request_sync``
                                                                         ``.stage_q[0]``
acknowledge, busy, done          ``clk``    ``tck``    synchronizer      ``u_tap.u_ack_sync``, ``u_busy_sync``,
                                                                         ``u_done_sync`` (``stage_q[0]``)
core reset state                 ``clk``    ``tck``    synchronizer      ``u_tap.u_core_reset_sync.stage_q[0]``
fail bits (``fail_held``)        ``clk``    ``tck``    qualified         ``u_tap.result_held``, loaded on the
                                                                         edge after ``u_done_sync`` rises
===============================  =========  =========  ================  ======================================

Names for constraints
---------------------

.. list-table::
   :header-rows: 1
   :widths: 40 18 42

   * - instance
     - cell
     - use
   * - ``u_clock_divider.u_clock_mux.u_cell``
     - ``sg13g2_mux2_1``
     - ``axil_clk`` on pin ``X``, ``A0`` from the divider, ``A1`` from
       ``clk``, select ``test_mode``
   * - ``u_clock_divider.u_port_buffer.u_cell``
     - ``sg13g2_buf_4``
     - drives ``axil_clk_out``
   * - ``u_clock_divider.divided_clk``
     - flip-flop
     - source of ``axil_clk``, divide by 2
   * - ``u_west_stage0.u_data_gate.u_cell`` to 3
     - ``sg13g2_slgcp_1``
     - clock gate of sample data and tag
   * - ``u_east_stage0.u_data_gate.u_cell`` to 3
     - ``sg13g2_slgcp_1``
     - clock gate of LLR data and tag

Define ``axil_clk`` as a clock generated from ``clk`` with a division of 2 at
``u_clock_divider.u_clock_mux.u_cell/X``, and ``axil_clk_out`` as a copy of
it at the port. The three clock cells must not be resized away or rebuilt by
clock tree synthesis. The clock gates take ``scan_enable`` on ``SCE``.
