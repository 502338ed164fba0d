Engine shell
============

The engine shell is everything in the ``engine`` partition except the DFSE
core. It registers the ports, de-rotates the samples into the sample buffer,
chooses the burst that the core equalizes next, stores and merges the LLRs in
the LLR buffer, and packs them into 70 words that leave under the collector's
stop rule. The core reads the sample buffer by itself and hands every LLR
triple to the shell. You will find the ports in the Interface document,
section Engine partition ports, and the arithmetic in the Equalizer
arithmetic document.

Units
-----

=====================  ===================  ===========  ==========================================
instance               module               clock        function
=====================  ===================  ===========  ==========================================
``u_reset``            reset synchronizer   ``clk``      releases the partition's reset
``u_input``            ``engine_input``     ``clk``      registers the sample, settings and
                                                         ``llr_ready`` inputs
``u_bist``             ``engine_bist``      ``clk``      registers the ``mbist_`` bus
``u_loader``           ``sample_loader``    gated        counts beats, de-rotates, writes the
                                                         sample buffer
``u_sample_buffer``    ``sram_2p_512x32``   gated        two halves of 256 words
``u_scheduler``        ``burst_scheduler``  ``clk``      tracks the halves, starts the core,
                                                         returns credits
``u_core``             ``dfse_core``        ``clk``      channel fit and the four passes
``u_merge``            ``llr_merge``        ``clk``      drives the LLR buffer, merges, reads out,
                                                         raises ``stall``
``u_llr_buffer``       ``sram_1p_256x32``   gated        stored and merged LLRs
``u_packer``           ``llr_packer``       gated        packs 6-bit LLRs into words
``u_output``           ``llr_output``       gated        output FIFO and port registers
=====================  ===================  ===========  ==========================================

Every output port is driven straight from a register. Bits 31 and 30 of
``llr_data`` are tied to 0, and ``scan_out`` is tied to 0 until the flow
inserts the scan chains.

The partition releases its own reset through ``u_reset``, because its reset
tree reaches about 5,000 flip-flops and cannot be timed from a port register
in the top within one cycle. ``rst_n`` is therefore an asynchronous input of
the partition. In test mode ``u_reset`` passes ``rst_n`` straight through,
which is the only use of ``test_mode`` in the engine.

Loading samples
---------------

A beat is written into the sample buffer three cycles after it leaves the
input register. The first stage looks up the rotation of beat ``k`` (phase
``k mod 16``), the second scales both antennas, and the third rounds,
saturates and drives the write port. The first beat of a burst takes the free
half offered by the scheduler, half 0 when both are free, and beat ``k`` is
written at address ``256*half + k``. The beat counter stops at 256, so beats
past the end of the half are not written.

The rotation table holds only the magnitudes 0, 49, 91, 118 and 128. The
loader therefore forms each product as a selected shift-and-add multiple of
the sample and applies the table's signs in the final sum. The sum is the
same integer as in the arithmetic, so the result is exact.

``sample_last`` completes the burst and latches ``sample_tag``.
``sample_abort`` discards the burst being loaded, together with a beat that
arrives in the same cycle. An abort while no burst is being loaded is
ignored. Both events travel down the pipeline behind the burst's beats, so
the scheduler sees them in the cycle of the burst's last write.

Halves and credits
------------------

Each half of the sample buffer is in one of four states.

==============  ===========================  =================================
state           entered on                   left on
==============  ===========================  =================================
free            reset, abort or ``done``     the first beat of a burst
loading         the first beat               completion (queued) or abort (free)
queued          completion                   the start of the core on it
equalizing      the start of the core        ``done``
==============  ===========================  =================================

When both halves are queued, the burst that completed first is started
first. Every half freed by an abort or by ``done`` gives one
``sample_credit`` pulse in the next cycle. When both happen in the same
cycle, the second pulse follows one cycle later.

Starting the core
-----------------

The core is started when a half is queued, the previous burst's last word
has been packed and the core is not busy. ``start`` is a one-cycle pulse.
``start_half``, ``start_tsc``, ``start_lms_step`` and ``start_llr_scale`` are
registers loaded with it and held until the next start. The settings are
those at the ``cfg_`` ports two cycles before ``start``.

LLR buffer
----------

Each word of the LLR buffer holds the three LLRs of one symbol. Unused bits
are written as 0, and the other addresses are not used.

==========  ===========  ================================  =======================================
addresses   symbols      written by                        contents
==========  ===========  ================================  =======================================
0 to 57     3 to 60      pass 1, at ``k - 3``              b0 [7:0], b1 [15:8], b2 [23:16]
64 to 121   87 to 144    pass 3, at ``64 + k - 87``        b0 [7:0], b1 [15:8], b2 [23:16]
64 to 121   87 to 144    pass 4 write-back, in place       merged M0 [5:0], M1 [11:6], M2 [17:12]
==========  ===========  ================================  =======================================

Merge and read-out
------------------

A triple of pass 1 or pass 3 is written in the cycle after its
``llr_valid``. For pass 2 and pass 4 the stored triple is read in that
cycle, and its data, which arrives two cycles later, is merged with the new
triple. Pass 2 sends the merged triple to the packer. Pass 4 writes it back
one cycle later, four cycles after ``llr_valid``. If you change the core,
keep every triple on a one-cycle ``llr_valid`` pulse at least four cycles
after the previous one, because the pipeline holds one triple at a time.

After ``done``, the read-out waits until the last write-back has left the
pipeline. It then reads addresses 64 to 121 in order, one a cycle while the
output FIFO has room for the words in flight. The next burst starts only
after its last word has been packed, so the read-out never meets the next
burst's pass 1, and the buffer sees at most one access a cycle.

Packing and output
------------------

The packer appends each triple to the LLRs that it holds and emits a word as
soon as five are waiting, in the order given in the Equalizer arithmetic
document, section Output packing. It runs on across the two halves, so word
34 holds LLRs 170 to 173 from symbols 59 and 60 and LLR 174 from symbol 87,
and is sent only after the read-out has begun. The triple of symbol 144
completes word 69 with three LLRs and ``llr_last``. Every word carries the
carrier and timeslot of the burst being equalized.

Words wait in a three-entry FIFO, which sends one word each cycle in which
the registered ``llr_ready`` is 1. When ``llr_ready`` is 0 in cycle ``t``,
``llr_valid`` is therefore 0 in cycle ``t + 2``.

The shell counts the words that can still reach the FIFO. These are the words
in the FIFO, in the packer's output register, and in the merge pipeline, and
the word that the current ``llr_valid`` will complete. To tell which triples
complete a word, the merge unit follows the packer's fill. ``stall`` rises
when fewer than two FIFO places remain beyond that count. The core finishes
the symbol in progress before it stops, so at most one more ``llr_valid``
pulse can follow, and it completes at most one word. The FIFO therefore
never overflows. With ``llr_ready`` held at 1, at most one word waits at a
time and ``stall`` stays at 0. If you let the core give more pulses after
``stall`` rises, add one FIFO entry and raise the overrun count in the merge
unit for each further pulse.

Timing
------

With ``llr_ready`` held at 1 and the engine free, a burst goes through the
shell in a fixed number of cycles. ``D`` is the cycle of the core's ``done``.

==============================================  ============
event                                           cycle
==============================================  ============
last beat at the sample ports                   0
last beat written                               4
``start``                                       6
last word packed                                ``D + 97``
``llr_last`` at the port                        ``D + 99``
next ``start``, when a burst is queued          ``D + 99``
==============================================  ============

Each burst therefore occupies the engine for the core's time from ``start``
to ``done`` plus 99 cycles. The figures after ``done`` hold when ``done``
comes at least three cycles after the last ``llr_valid``, as it does from
the core, so that the read-out starts in the cycle after ``done``.

Memory BIST
-----------

``mbist_run`` and ``mbist_start`` are registered and go to the collars of
both memory wrappers. ``mbist_done`` is 1 when both collars are done, and
``mbist_fail`` is ``{LLR buffer fail, sample buffer fail}``, both registered.
``mbist_start`` clears both results in the next cycle, and they stay cleared
until both collars have dropped their own done. An old result is therefore
never shown after a start, and you can read ``mbist_fail`` as soon as
``mbist_done`` is 1. The memory clocks stay on for three cycles after
``mbist_run`` falls, because the collars take three edges to hand the macros
back.

Clock gating
------------

Every gate is a ``clock_gate`` with ``scan_enable`` on its test enable. In
the table, BIST means the registered ``mbist_run`` and the three cycles after
it falls.

==========================  ======================  ==================================================
gate                        clocks                  enabled while
==========================  ======================  ==================================================
``u_loader_gate``           ``u_loader``            a beat or abort is in the input register, or a beat
                                                    or event is in the loader pipeline
``u_sample_buffer_gate``    ``u_sample_buffer``     a write, a core read or the cycle after it, or BIST
``u_llr_buffer_gate``       ``u_llr_buffer``        an access or the cycle after a read, or BIST
``u_output_gate``           ``u_packer``,           a triple or word is valid, the FIFO holds a word,
                            ``u_output``            or ``llr_valid`` is 1
==========================  ======================  ==================================================
