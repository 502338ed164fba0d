Interface
=========

Marlstone-EQ takes bursts of two-antenna samples on an AXI4-Stream input and
returns 6-bit LLRs on an AXI4-Stream output. Software sets it up over
AXI4-Lite, and a JTAG TAP gives access to its identity and memory BIST. This
document gives what is seen at the ports and registers, fully enough to
verify the block from. The arithmetic behind the LLRs is in the equalizer
arithmetic section of the specification.

Clocks and resets
-----------------

================  =====  ====  ================================================
port              dir    edge  description
================  =====  ====  ================================================
``clk``           in     W     core clock, 117 MHz
``rst_n``         in     W     core reset, active low, asserted asynchronously
``axil_clk_out``  out    N     ``clk`` divided by two, clocks the AXI4-Lite master
``tck``           in     N     JTAG clock, up to 20 MHz, asynchronous to ``clk``
``trst_n``        in     N     TAP reset, active low, asserted asynchronously
================  =====  ====  ================================================

``rst_n`` resets everything but the TAP: the engines, the dispatcher, the
collector, the register file and the BIST controller. It must be held low for
at least 8 ``clk`` cycles. Its release is synchronized to ``clk`` and to the
divided clock, and the block accepts nothing until 4 ``clk`` cycles after
``rst_n`` rises. While ``rst_n`` is low and until that release, ``s_axis_tready``,
``m_axis_tvalid``, and every AXI4-Lite ready and valid output are 0.
``s_axil_arready`` rises on the third rising edge of ``axil_clk_out`` after
``rst_n`` rises, so a read is taken on the fourth edge at the earliest.

``axil_clk_out`` is cleared synchronously by a copy of ``rst_n`` that is
synchronized to ``clk`` on both edges, so a core reset stops it low only after
a complete high phase. After the release it starts high on the same ``clk``
edge every time, and every high and low phase lasts one ``clk`` period.

``trst_n`` resets the TAP alone. It must be low for at least one ``tck``
period, or the TAP can be reset by five ``tck`` cycles with ``tms`` high,
which resets the TAP state, the instruction and the BIST request as
``trst_n`` does. A TAP reset neither starts nor stops memory BIST, and a core
reset does not change the TAP's state. Note that a reset by ``tms`` from
Shift-DR of the BIST register passes Update-DR, which sets the request from
bit 0 of the shift register. After a partial shift that bit holds a captured
bit such as done, so a BIST can start on the way to the reset and clear the
last result. If you only read the register, shift all 16 bits with bit 0
at 0.

In test mode (``test_mode`` at 1) the reset synchronizers pass ``rst_n``
straight through and the divider is bypassed, so the register file runs on
``clk``.

Sample input
------------

=====================  =====  =====  ==========================================
port                   dir    width  description
=====================  =====  =====  ==========================================
``s_axis_tvalid``      in     1
``s_axis_tready``      out    1
``s_axis_tdata``       in     32     antenna 0 I [7:0], antenna 0 Q [15:8],
                                     antenna 1 I [23:16], antenna 1 Q [31:24]
``s_axis_tlast``       in     1      last beat of a burst
``s_axis_tuser``       in     9      carrier [5:0] (0 to 39), timeslot [8:6]
=====================  =====  =====  ==========================================

All sample ports are on the west edge and are timed against ``clk`` with an
input delay of 3.4 ns. A beat is transferred when ``s_axis_tvalid`` and
``s_axis_tready`` are both 1 at a rising edge of ``clk``. Samples are signed
8-bit values.

A well-formed burst is exactly 150 beats with ``s_axis_tlast`` on beat 150
and nowhere else: symbols 0 to 147, then two guard samples. ``s_axis_tuser``
is taken from the burst's first beat. A burst is dropped whole, produces no
output and increments ``DROPPED`` when any of these holds:

* ``s_axis_tlast`` is 1 before beat 150 (early),
* beat 150 has ``s_axis_tlast`` at 0 (late or missing), in which case every
  following beat up to and including the next one with ``s_axis_tlast`` at 1
  belongs to the dropped burst,
* the carrier field of its first beat is 40 or more.

``s_axis_tready`` is 0 while ``ENABLE`` is 0, while the staging buffer has no
room for another burst, and from the end of the current burst after a BIST
start or a clear of ``ENABLE`` (see Memory BIST). A burst that has started
is always allowed to finish: ``s_axis_tready`` falls for those two causes
only between bursts. The staging buffer can hold three bursts, so with every
engine's buffer full and the staging buffer full the block can hold 11
accepted bursts.

The training sequence code of a burst is read from the ``TSC`` table entry
of its carrier when its first beat is accepted. A table write that completes
before that beat is used, and one that completes after it is not. A write
whose response is taken on the edge that accepts the first beat is used.

LLR output
----------

=====================  =====  =====  ==========================================
port                   dir    width  description
=====================  =====  =====  ==========================================
``m_axis_tvalid``      out    1
``m_axis_tready``      in     1
``m_axis_tdata``       out    32     five 6-bit LLRs, the first in [5:0]
``m_axis_tlast``       out    1      last beat of a burst
``m_axis_tuser``       out    9      the burst's input ``tuser``
=====================  =====  =====  ==========================================

All LLR ports are on the east edge and are timed against ``clk`` with an
output delay of 3.9 ns. Every well-formed burst gives exactly 70 beats, with
``m_axis_tlast`` on the 70th, in the order in which the bursts were accepted.
The packing of LLRs into beats is given in the equalizer arithmetic section.
``m_axis_tvalid`` follows the AXI4-Stream rules: once it is 1 it stays 1, with
``tdata``, ``tlast`` and ``tuser`` unchanged, until the beat is taken.
``m_axis_tready`` may be held low for any time. The block then stops taking
samples once its buffers are full, and no LLR is lost.

With an engine free, the last LLR beat of a burst is offered at most 7,000
``clk`` cycles after its last sample beat is accepted, if ``m_axis_tready``
is held at 1.

AXI4-Lite registers
-------------------

===================  =====  =====  ===========================================
port                 dir    width  description
===================  =====  =====  ===========================================
``s_axil_awvalid``   in     1
``s_axil_awready``   out    1
``s_axil_awaddr``    in     8      byte address, bits [1:0] ignored
``s_axil_wvalid``    in     1
``s_axil_wready``    out    1
``s_axil_wdata``     in     32
``s_axil_wstrb``     in     4
``s_axil_bvalid``    out    1
``s_axil_bready``    in     1
``s_axil_bresp``     out    2      OKAY (0), or SLVERR (2) at an unmapped address
``s_axil_arvalid``   in     1
``s_axil_arready``   out    1
``s_axil_araddr``    in     8      byte address, bits [1:0] ignored
``s_axil_rvalid``    out    1
``s_axil_rready``    in     1
``s_axil_rdata``     out    32
``s_axil_rresp``     out    2      as ``s_axil_bresp``
===================  =====  =====  ===========================================

The AXI4-Lite ports are on the north edge and are timed against
``axil_clk_out`` at its pin, with 50% of its 17.094 ns period as input and
output delay. The master must be clocked from ``axil_clk_out``.

The register file takes a write when ``s_axil_awvalid`` and ``s_axil_wvalid``
are both 1, raising ``s_axil_awready`` and ``s_axil_wready`` together one
cycle after it sees both valids, and answers on the B channel in the next
cycle. It takes no new write while ``s_axil_bvalid`` is 1. A read is taken
when ``s_axil_arvalid`` is 1 and ``s_axil_rvalid`` is 0, and answered in the
next cycle. Reads and writes are independent: when a read and a write of the same register are taken in the
same cycle, the read returns the value before the write. ``s_axil_wstrb``
selects the bytes written. Writes to unmapped addresses are ignored and reads
of them return 0, both with SLVERR.

======  ===============  ======  =====  =======================================
offset  name             access  reset  fields
======  ===============  ======  =====  =======================================
0x00    ``ID``           RO      ---    constant 0x4D455131
0x04    ``CONTROL``      RW      0      [0] ``ENABLE``, [1] ``BIST_START`` (W1,
                                        reads 0)
0x08    ``STATUS``       RO      ---    [0] input open (``ENABLE`` is 1 and
                                        no BIST is busy, whether or not the
                                        staging buffer has room), [1] BIST
                                        busy, [2] BIST done, [3] BIST fail,
                                        [4] idle (no burst is being
                                        received, held in the block or
                                        waiting to leave on ``m_axis``,
                                        which a BIST waits for in step 2)
0x0C    ``SETTINGS``     RW      0x503  [3:0] ``LMS_STEP``, [11:8]
                                        ``LLR_SCALE``
0x10    ``DROPPED``      RO      0      [15:0] bursts dropped, saturating
0x14    ``ACCEPTED``     RO      0      [31:0] well-formed bursts accepted,
                                        wrapping
0x18    ``BIST_RESULT``  RO      0      fail bit per memory, see Memory BIST
0x20    ``TSC0``         RW      0      carriers 0 to 7
0x24    ``TSC1``         RW      0      carriers 8 to 15
0x28    ``TSC2``         RW      0      carriers 16 to 23
0x2C    ``TSC3``         RW      0      carriers 24 to 31
0x30    ``TSC4``         RW      0      carriers 32 to 39
======  ===============  ======  =====  =======================================

Bits that the table does not list read 0, and writes to them are ignored. A
dropped burst counts in ``DROPPED`` and not in ``ACCEPTED``. The reset
values of ``SETTINGS`` (an LMS step of 2^-3 and an LLR scale of 5) are the
defaults derived in the equalizer arithmetic section.

Carrier ``c``'s training sequence code is bits ``4*(c mod 8) + 2`` down to
``4*(c mod 8)`` of ``TSC(c div 8)``.

``ENABLE`` is 0 after reset, so no burst is accepted before software has
loaded the ``TSC`` table and set it. Clearing it closes the input at the next
burst boundary. ``SETTINGS`` may be written at any time: each burst uses the
value that its engine latches at the burst's channel fit, so a change takes
effect from a later burst and never within one. The start of the fit is not
visible at the ports. For a burst that arrives with the block empty, a write
that completes up to 5 ``clk`` cycles after the burst's last beat is accepted
applies to that burst, and one that completes 6 or more cycles after it does
not. When ``m_axis_tready`` is not held at 1, engines can reach their fits
out of burst order, so a change need not take effect in burst order.

Memory BIST
-----------

The march test runs on all ten SRAMs at 117 MHz. It is started by writing 1 to
``BIST_START`` or from the TAP. A start does the following, in order:

1. The input stays open until the burst in progress, if any, has ended
   (accepted with ``s_axis_tlast`` or dropped), and then ``s_axis_tready``
   falls.
2. Every accepted burst is equalized and leaves on ``m_axis``.
3. The march runs. ``STATUS`` shows BIST busy from the start to the end of
   the march.
4. BIST done and BIST fail are set, ``BIST_RESULT`` holds a fail bit per
   memory, and the input reopens if ``ENABLE`` is 1.

A start while a BIST is busy is ignored. A start from the register reaches
the controller one ``clk`` cycle after its write completes, and one from the
TAP once the request has passed the core's synchronizer. A start that reaches
the controller within two ``clk`` cycles of the end of busy is either ignored
or runs a full BIST of its own. ``BIST_RESULT`` bit 0 is the staging
buffer, bit 1 the reorder buffer, bit ``2 + 2*e`` engine ``e``'s sample
buffer and bit ``3 + 2*e`` engine ``e``'s LLR buffer. Done, fail and the
result bits keep their value until the next start or a core reset.

JTAG TAP
--------

=============  =====  ====================================================
port           dir    description
=============  =====  ====================================================
``tms``        in     sampled on the rising edge of ``tck``
``tdi``        in     sampled on the rising edge of ``tck``
``tdo``        out    launched on the rising edge of ``tck``
=============  =====  ====================================================

The TAP follows IEEE 1149.1 with a 4-bit instruction register, except that
``tdo`` is launched on the rising edge of ``tck``, one edge later than the
standard's falling-edge launch. A device that follows the block in the chain
samples it on the next rising edge, as usual. Its delay from ``tck`` is given
in the integration notes. ``tdo`` is driven 0 outside Shift-IR and Shift-DR.

===========  ======  ======================================================
instruction  code    data register
===========  ======  ======================================================
``IDCODE``   0001    32-bit identification, 0x0D45A001, selected at reset
``BIST``     1000    16-bit BIST register
``BYPASS``   1111    1 bit; every other code selects it too
===========  ======  ======================================================

The instruction register captures 0001. The BIST register captures
``{fail bits [9:0], fail, done, busy, refused, acknowledge, request}``, from
bit 15 down to bit 0, and Update-DR sets the request from bit 0 of what was
shifted in. Done reaches the BIST register on the third rising edge of
``tck`` after it is set in the core, together with the fail bits of the march
that set it, and the fail bits read 0 while done reads 0. A start that clears
done before that edge can leave that done unseen by the TAP. A start from the TAP is a four-phase handshake. The TAP raises
the request, the core starts a BIST on its rising edge and raises the
acknowledge, the TAP lowers the request and the core lowers the
acknowledge. The core starts a BIST only on a rising edge of the request that
it sees after it has seen the request at 0 since its own reset, so neither
reset alone can start one. While the core is in reset, a raised request is
not acknowledged and the refused bit reads 1.

Scan
----

====================  =====  ======  ==================================
port                  dir    width   description
====================  =====  ======  ==================================
``test_mode``         in     1       1 in scan shift and capture
``scan_enable``       in     1       1 to shift
``scan_in``           in     8       chain inputs
``scan_out``          out    8       chain outputs
====================  =====  ======  ==================================

The scan ports are on the south edge. Chain ``i`` runs from ``scan_in[i]``
through ``u_engine0`` to ``u_engine3`` and then through the top's own
flip-flops to ``scan_out[i]``. In functional use ``test_mode`` and
``scan_enable`` must be held at 0.

Engine partition ports
----------------------

The engine is hardened once and placed four times. Its ports are registered
inside the partition, and the top registers them again beside each engine,
so every path between the levels goes from a register to a register. All
engine ports are in the ``clk`` domain.

=====================  =====  =====  ====  =====================================
port                   dir    width  edge  description
=====================  =====  =====  ====  =====================================
``clk``                in     1      W
``rst_n``              in     1      W     synchronized core reset, send no
                                           beat before the third rising edge
                                           of ``clk`` after it rises
``sample_valid``       in     1      W     a beat for this engine
``sample_data``        in     32     W     as ``s_axis_tdata``
``sample_last``        in     1      W     with the burst's 150th beat
``sample_abort``       in     1      W     one-cycle pulse, discards the burst
                                           being loaded
``sample_tag``         in     12     W     carrier [5:0], timeslot [8:6],
                                           training sequence code [11:9]
``sample_credit``      out    1      W     one-cycle pulse per half freed
``cfg_lms_step``       in     4      W     latched at each burst's fit
``cfg_llr_scale``      in     4      W     latched at each burst's fit
``mbist_run``          in     1      W     collars own the memories
``mbist_start``        in     1      W     one-cycle pulse, starts the march
``mbist_done``         out    1      W     march finished
``mbist_fail``         out    2      W     [0] sample buffer, [1] LLR buffer
``llr_valid``          out    1      E
``llr_data``           out    32     E     as ``m_axis_tdata``
``llr_last``           out    1      E     with a burst's 70th word
``llr_tag``            out    9      E     carrier [5:0], timeslot [8:6]
``llr_ready``          in     1      E     stop request from the collector
``test_mode``          in     1      W
``scan_enable``        in     1      W
``scan_in``            in     8      W
``scan_out``           out    8      W
=====================  =====  =====  ====  =====================================

Samples
~~~~~~~

The sample buffer has two halves of 256 words. After reset both are free, and
the dispatcher starts with two credits for each engine. It sends a burst only
to an engine for which it holds a credit, and spends the credit with the
burst's first beat. Beats of a burst are written at consecutive addresses of
one free half, and a beat past the end of the half is not written.
``sample_tag`` is held for the whole burst and taken with ``sample_last``.
After ``sample_last`` the burst waits for equalization, and bursts are
equalized in the order in which they completed. ``sample_abort`` frees the
half being loaded at once and returns its credit with a ``sample_credit``
pulse. A half is freed, with a
``sample_credit`` pulse, when its burst's last pass has ended. There is no
backpressure on the sample bus.

Every burst occupies the engine for the same number of cycles, and the next
one starts as soon as the previous has finished and the next is complete.

LLRs
~~~~

An engine sends each burst's 70 words in order, with ``llr_last`` on the 70th
and the burst's carrier and timeslot on ``llr_tag`` with every word. Every
word sent with ``llr_valid`` at 1 is taken by the collector exactly once.
``llr_ready`` is a stop request: if it is 0 in cycle ``t``, ``llr_valid`` is 0
in cycle ``t + 2``. The collector keeps room for every word that can arrive
after it lowers ``llr_ready``, counting the register stages between the two.
An engine that is stopped holds its equalization at the next symbol boundary
and loses nothing.

Memory BIST bus
~~~~~~~~~~~~~~~

``mbist_run`` is raised only while the engine holds no burst, and
``mbist_start`` only while ``mbist_run`` is 1. ``mbist_done`` falls in the
cycle after ``mbist_start`` and rises when both collars have finished.
``mbist_fail`` is cleared by ``mbist_start`` and is valid while
``mbist_done`` is 1.

Two-port memories
-----------------

No two-port SRAM sees a read and a write of the same address in one cycle.
The sample buffer is written only in a free half and read only in a half that
holds a complete burst. The staging buffer is a FIFO of whole bursts, read
only below the address of the last word written in an earlier cycle. The
reorder buffer holds one first-in first-out region of 64 words per engine,
and a region is read only at words written in earlier cycles, because its
read pointer never passes its write pointer. The single-port LLR buffer takes
one access per cycle, and the engine issues at most one.

Two engines can offer words for the reorder buffer's write port in the same
cycle. The order in which the collector writes them is free, because each
region is first in, first out and only the region of the burst at the head
of the output is read, so neither the words on ``m_axis`` nor their order
depend on it.
