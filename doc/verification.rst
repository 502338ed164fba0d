Verification
============

Marlstone-EQ is verified by one self-checking testbench, ``marlstone_tb``,
which drives the top level ``marlstone`` as ``dut`` through its ports alone.
The testbench was written from the Interface specification, and its expected
LLR beats are the reference model's output for each input case (see the Test
cases description beside the cases). The engine partition is tested where it
stands, as ``dut.u_engine0`` to ``dut.u_engine3``, by the same runs.

Testbench
---------

====================  ========================================================
file                  contents
====================  ========================================================
``bench_pkg.sv``      register map, case loader, scoreboard queues, messages
``axil_master.sv``    AXI4-Lite master on ``axil_clk_out``, transfer rules
``jtag_master.sv``    TAP driver, controller state, ``tdo`` collection
``stream_source.sv``  ``s_axis`` source, idle cycles, input open and closed
``stream_sink.sv``    ``m_axis`` sink, ``tready`` patterns, model comparison
``marlstone_tb.sv``   clocks, resets, reset and clock monitors, the runs
====================  ========================================================

The testbench drives every input 0.2 ns after a rising edge and samples
every output 0.2 ns before the next. Sampling on the edge itself is not safe,
because ``axil_clk_out`` and the block's internal clocks pass through cells,
and a process woken by the edge can see values that the edge has already
changed.

A run can stop ``clk`` by setting ``clk_stopped``. The clock then stays low
from its next falling edge and resumes on its own grid of edges when
``clk_stopped`` is cleared. Only ``test_mode_reset`` uses it.

A burst that the testbench sends is entered in the scoreboard when its last
beat is taken, provided that it is well-formed by the rules of the Sample
input section. Every ``m_axis`` beat is compared with the model's word for the
oldest burst entered (``tdata``, ``tuser`` and ``tlast``), and a burst with
any wrong word is reported with its first wrong word. A burst that a core
reset cuts short is reported too if a word taken before the reset was wrong.
The time of the last beat in and the last beat out gives each burst's
latency.

These checks are active in every run:

* No ``m_axis`` beat is changed or withdrawn before it is taken, and no beat
  arrives without a burst pending.
* The AXI4-Lite transfer rules of the register file hold. A write is taken
  with address and data together and within two cycles of both being valid,
  a read is taken whenever ``s_axil_rvalid`` is 0, each answer comes in the
  next cycle and is held until taken, and nothing is taken while an answer
  is pending.
* ``s_axis_tready``, ``m_axis_tvalid`` and every AXI4-Lite ready and valid
  output are 0 while ``rst_n`` is low and, outside test mode, for the first
  three ``clk`` edges after its release.
* Every high phase of ``axil_clk_out`` lasts one ``clk`` period, every low
  phase too unless a reset stopped it, it is low when ``rst_n`` is released,
  and it rises the same number of half periods after every release.
* ``tdo`` is 0 outside Shift-IR and Shift-DR, with the launch on the rising
  edge taken into account.
* A watchdog ends a run that exceeds its cycle limit with BENCH FAIL.

A run prints its progress with the ``clk`` cycle count, and its last line is
BENCH PASS or BENCH FAIL. It stops after ten errors.

Runs
----

The run is chosen with ``+test=NAME``, and ``+seed=N`` sets the random
choices of the runs that make any. ``+period_ns`` sets the ``clk`` period,
8.547 ns by default. ``tck`` runs at 50 ns, at a random phase to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 12 58 14 16

   * - run
     - what it checks
     - covers
     - figure
   * - ``workload``
     - The 24 bursts of the ``workload`` case at their own spacing (a burst
       every 1,687.5 cycles on average) with ``m_axis_tready`` at 1. Every
       beat matches the model, no input beat waits longer than one burst
       interval, and ``ACCEPTED``, ``DROPPED`` and ``STATUS`` read right at
       the end. This run also gives the activity for power.
     - R8
     - ``carriers``, 67,500 divided by the cycles between the first and the
       last burst's last beat out, over 23 bursts
   * - ``latency``
     - One burst with every engine free. Its latency must not exceed 7,000
       cycles.
     - R3, R17
     - ``latency_cycles``, from the last sample beat taken to the last LLR
       beat taken
   * - ``one_busy``
     - One burst, three more after 2,000 cycles while its engine is busy, and
       a fifth once that engine is free. Order, values, and every latency
       within 7,000 cycles.
     - R3
     -
   * - ``malformed``
     - The ``malformed`` case (early, late and missing ``tlast``, one-beat
       bursts, carrier 45) at its own spacing, so that bursts are cut through
       to free engines, then again behind eight good bursts, so that they
       pass through the staging buffer. Good bursts match the model, and
       ``DROPPED`` and ``ACCEPTED`` are checked after each pass.
     - R4
     -
   * - ``bist``
     - Register start with the block idle, a second start while busy (it
       must not lengthen the march), a third start with the block idle (it
       must be seen done after the first one's number of cycles, within two,
       because the sequence from an idle block has a fixed length), a
       register start in the middle of an
       input burst and a TAP start in mid-traffic. The burst under way
       finishes, no beat is taken until the march is seen to end, every
       burst held at the start leaves first, and traffic resumes with correct
       LLRs. Then ``rst_n`` alone and ``trst_n`` alone after a TAP start, with
       the request low and left high, a TAP request raised during core reset
       (refused, not acknowledged, and not started after the release), and a
       start after the refusal with ``trst_n`` pulsed during the march.
       ``STATUS``, ``BIST_RESULT`` and the BIST register show a pass.
     - R7, R16, S1, S3
     -
   * - ``cfgchange``
     - ``SETTINGS`` is changed from A to B when the first LLR beat of burst 1
       leaves, while that burst is still being equalized. Bursts 0 and 1 must
       match setting A and bursts 2 and 3 setting B.
     - R10
     -
   * - ``resets``
     - ``rst_n`` alone in random traffic with random ``m_axis_tready``,
       ``trst_n`` alone during an IDCODE scan while bursts flow, both together
       from a random state, and ``rst_n`` swept over ten ``clk`` cycles of a
       ``SETTINGS`` write and eight of an ``ACCEPTED`` read, each with random
       bursts in flight. Each reset has its minimum length (8 ``clk`` periods,
       one ``tck`` period). After each
       release a burst is offered in the first cycle and a register read in
       the first ``axil_clk_out`` cycle. The reset values must read back, no
       beat may be taken before ``ENABLE`` is written, the burst must then
       match the model, and IDCODE must read back in the first ``tck`` cycle
       after ``trst_n``.
     - R5, R11, S4
     -
   * - ``backpressure``
     - ``m_axis_tready`` held at 0 while 16 bursts are offered back to back,
       until the input has stopped for 8,000 cycles, which must not happen
       before 11 bursts are taken. Then random ``m_axis_tready`` with stalls
       of up to 3,000 cycles until every burst has left. The same again, with
       ``m_axis_tready`` falling after word 35 of burst 5, where engine 1's
       second burst starts its read-out, so that engine 1 holds both halves
       queued with the earlier burst in half 0. Last, ``ENABLE`` is
       cleared in the middle of a burst, which must finish, and the input
       must stay closed until ``ENABLE`` is set again.
     - S5
     -
   * - ``regs_tap``
     - Reset value, read-only behaviour and writable bits of every register,
       SLVERR on unmapped addresses, byte strobes, address bits [1:0]
       ignored, address before data and data before address, a read and a
       write of one register taken in the same cycle (the read returns the
       old value), and a write that completes behind a held B answer while a
       second write and then a second read wait. IDCODE after ``trst_n`` and after
       five ``tms`` cycles, IR capture 0001, BYPASS for its own and five
       unused codes, and the idle BIST register. Then test mode with
       ``scan_enable`` at 0: ``axil_clk_out`` follows ``clk``, the registers
       answer, and a burst matches the model. The run ends with the
       ``test_mode_reset`` steps.
     - R5, R6
     -
   * - ``channels``
     - The eight ``profiles`` bursts four times, each time one burst later in
       the stream, with a ``rail`` burst between the rounds, the rest of
       ``rail`` and then ``static`` at the end, all at the cases' own spacing
       (``static`` holds ``s_axis_tvalid`` low inside some bursts). Every
       profile is equalized by every engine. The eleven ``offsets`` bursts
       then follow four times back to back. Each has one tap alone, or tap 0
       with an equal partner, so the forward and backward offsets take every
       value from 0 to 5.
     - R1, R2, R9, S2
     -
   * - ``test_mode_reset``
     - Test mode is entered through a core reset, and four bursts are sent
       back to back. While burst ``e`` is read out, ``clk`` is held low and
       ``rst_n`` is pulsed for 8 ``clk`` periods with no ``clk`` edge inside
       the pulse. The first pulse follows the ``clk`` edge that takes word 52
       of the burst, and each further pulse comes one edge later, in a new
       set of four bursts, until the edge that takes word 55. Three words
       hold five LLR triples, so the pulses step through a whole packing
       period, whatever spacing the collector's stop requests give the
       words. This is done for ``e`` from 0 to 3, with 36 pulses in all.
       After each pulse the reset values must read back, and four more
       bursts, one for each engine, must match the model. Then four bursts
       are sent back to back eleven times, and ``rst_n`` is pulsed the same
       way 4 to 14 edges after the last beat of the fourth is taken, one edge
       later each time. A burst for an idle engine is started 9 cycles after
       its last beat, so the pulses step across the start of engine 3's
       burst. After each, four more bursts must match the model, each within
       the latency limit of 7,000 cycles with every engine free. The run
       returns to functional mode through a core reset.
     - R12
     -

Running the testbench
---------------------

The sign-off tool builds the testbench with Verilator and runs every entry of
``bench.plusargs`` in ``design.json`` from the repository root::

    signoff run signoff/marlstone.toml --only design,bench
    signoff run signoff/engine.toml --only design,bench

The second command judges the engine partition through the same runs. The
logs of each run are written to ``build/signoff/NAME/bench/``, and the
``.cmd`` file beside each log repeats that run. To run a single test by hand,
start the built program from the repository root, for example
``build/signoff/marlstone/bench/obj/bench +test=bist +seed=3``.

The ``resets`` and ``backpressure`` runs are listed twice, with seeds 1 and
2. Keep the whole list under 40 seconds, because gate-level simulation and
mutation testing repeat it many times.

The sign-off tool accepts at most twelve runs, and ``bench.plusargs`` lists
twelve. The ``test_mode_reset`` steps therefore run at the end of
``regs_tap``, and ``+test=test_mode_reset`` runs them alone.

Results
-------

The runs below were measured by the sign-off tool's bench check on the RTL,
built with Verilator 5.046 and run by continuous integration on a clean
checkout of a0a78f5, on a machine shared with a place-and-route job. The
total is 28.4 s of RTL simulation.

==========================  ======  =======  ============================
run                         time    result   figure
==========================  ======  =======  ============================
``workload``                0.9 s   pass     ``carriers`` 40.0
``latency``                 0.1 s   pass     ``latency_cycles`` 5438
``one_busy``                0.2 s   pass
``malformed``               0.7 s   pass
``bist``                    1.9 s   pass
``cfgchange``               0.5 s   pass
``resets +seed=1``          4.2 s   pass
``resets +seed=2``          3.6 s   pass
``backpressure +seed=1``    2.7 s   pass
``backpressure +seed=2``    1.4 s   pass
``regs_tap``                9.4 s   pass
``channels``                2.8 s   pass
total                       28.4 s
==========================  ======  =======  ============================

The ``regs_tap`` time includes the ``test_mode_reset`` steps, which take
most of its cycles: 11,900 for each of the 36 pulses in the read-out with
its eight bursts, and about 5,800 for each of the eleven pulses across a
start.

The ``carriers`` figure equals the offered rate of the ``workload`` case,
because the block keeps up with it. It shows that 40 carriers are carried,
not how many more could be.

Every check was seen to fail once on a bad input: a flipped bit in an
expected word, a wrong expected ``tuser``, a beat removed from a burst, the
settings-change case compared with the output for unchanged settings, and
hand-made faults in the RTL for ``tdo`` outside shift, a withdrawn or changed
``m_axis`` beat, a read taken over a pending answer, the refused bit, the
input ready after reset, the divider cleared asynchronously and the reset
path in test mode. The check of a burst cut short by a reset was seen to
fail on a flipped bit in an expected word of the burst that
``test_mode_reset`` cuts. The ``test_mode_reset`` steps fail on the sign-off
tool's mutant that leaves engine 1's one-cycle triple pulse in the merge
without a reset, because all 70 words of engine 1's next burst then differ
from the model.

Mutation testing
----------------

The sign-off tool's mutants check draws 30 mutants over all modules and 20
more in control logic, against bars of 26 and 14. The runs catch 26 of the 30
and 19 of the 20 (the mutants run of continuous integration on a clean
checkout of f24345f). You can repeat the check with::

    signoff run signoff/marlstone.toml -j 4 --only lock,design,bench,mutants,coverage --out DIR

A march fails in one run only. The SRAM model of the two-port 512 x 32
macros (``tb/sram_2p_512x32_model.sv``, named as the macro's model in
``signoff/marlstone.toml``) is the kit's behavioural core with bit 13 of
the read data held at 1 while ``bench_pkg::stuck_memory`` names its memory,
which it finds from its instance path. The ``bist`` run sets it to engine 2's
sample buffer for its last march, so that a failing result reaches
``STATUS``, ``BIST_RESULT`` and the TAP's fail bits through the ports.

The table gives each survivor of the earlier runs and what became of it. For
the five that still survive, the ports were traced in every cycle of all
twelve runs, with the mutant and without, on commit a248d77: ``m_axis``,
``s_axis_tready``, the AXI4-Lite read data and handshakes and ``tdo`` were
the same in every cycle. The register values that software reads come out
on the AXI4-Lite read data, so no readable register showed a mutant either.

.. list-table::
   :header-rows: 1
   :widths: 16 30 54

   * - mutant
     - change
     - outcome
   * - 6, the sequencer's decode of item 0, used only at the fit
     - The active flag of feedback position 1 in the start of pass 1 is
       inverted.
     - Survives. Item 0 starts pass 1 and issues no transitions (DFSE
       schedule, Normal operation), and neither does item 1. The feedback
       terms formed with the flag are replaced at the end of item 1's slot by
       those of item 2, the first symbol, before any branch metric uses them,
       so every LLR is unchanged.
   * - 19, the read register of engine 3's sample buffer
     - Bit 6 of the register's hold path is inverted, so the bit flips at
       every edge of the buffer's clock that brings no read data.
     - Survives. Every reader takes the register in the cycle after it is
       loaded. The fit uses byte 0, which holds bit 6, first of the four
       bytes of each beat, the DFSE loads the next symbol's sample in that
       cycle, and the BIST collar compares in it. The flipped bit is never
       read.
   * - 23, the TAP's fail bit
     - Bit 6 of the TAP's copy of the fail bits is left out of the fail bit
       that the BIST register shows.
     - Caught by ``bist``: its last march fails on engine 2's sample buffer
       (memory 6) alone, and the BIST register must show fail with it.
   * - 24, the capture gate of engine 3's feedback unit
     - The gate's test pin takes the inverse of ``scan_enable``.
     - Survives. With ``scan_enable`` at 0 the gate stays open, so the held
       first-antenna term is loaded in every cycle and not only in capture
       cycles. That term is read only by the load in the next cycle, and a
       capture always comes just before a load, so it holds the same value
       whenever it is used. With ``scan_enable`` at 1 the RTL has no scan
       chains (``scan_out`` is tied to 0), and the ports have no specified
       function.
   * - 30, the collector's write port (``u_collector.priority_engine``)
     - Bit 0 of the engine that comes first at the write port is stuck at
       0, so a turn starts only at engine 0 or engine 2.
     - Survives. The order matters only in a cycle in which two engines hold
       words for the reorder buffer. Each region is first in, first out and
       only the head engine's region is read, so the words on ``m_axis`` and
       their order are the same. The interface specification states that
       this order is free.
   * - 95, the march collar of engine 2's LLR buffer
     - The element register's next state is formed as in a march also while
       the collar is not marching.
     - Survives. Outside a march the element advances only at the last
       address of an element other than the last. After reset the collar
       stands at element 0 and address 0, and after a march at the last
       element, so it never advances there. The start of a march loads
       element 0, and between marches the element drives nothing, because
       the macro's test port is driven only while marching and the read
       data is compared only two cycles after a read.
   * - 97, the BIST controller's wait counter
     - The counter is not cleared when the controller leaves the closing
       state, so every march after the first starts 6 cycles late.
     - Caught by ``bist``: a march started from an idle block must be seen
       done after the first one's number of cycles, within two.
   * - 98, engine 1's choice of half when both halves are queued
     - Half 1 is started whenever both halves are queued.
     - Caught by ``backpressure`` (both seeds). The burst that completed
       first must be started first. Both halves are queued only while an
       engine's read-out is held until its next burst but one has loaded. A
       probe of the earlier runs found that state on engines 0, 2 and 3,
       always with the earlier burst in half 0, and never on engine 1. The
       run now holds ``m_axis_tready`` low a second time, from word 35 of
       burst 5, where engine 1's second burst starts its read-out, and with
       the mutant all 70 words of bursts 9 and 13 differ from the model.
   * - 100, engine 1's latch of the settings at a start
     - The settings are loaded in every cycle except the one that starts
       the core, so the core takes the value of one cycle earlier.
     - Caught by ``cfgchange``: a SETTINGS write that completes 5 cycles
       after the last beat of a burst to engine 1, with the block empty,
       must apply to that burst, and with the mutant all 70 words of the
       burst differ from the model. A write 6 cycles after must not apply.
   * - 111, engine 3's start pulse
     - The start register loses its reset.
     - Caught by ``regs_tap`` (``test_mode_reset``): with ``clk`` stopped,
       the reset pulse 9 edges after the last beat of engine 3's burst comes
       while the pulse is 1. The engine then starts a burst from the cleared
       halves, and all 70 words of the next burst from engine 3 differ from
       the model.

The ``test_mode_reset`` steps also catch mutant 14, which takes the reset
away from the merge's one-cycle triple pulse
(``u_engine1.u_merge.triple_valid``). In
functional use the engine's reset synchronizer holds the reset over at least
two ``clk`` edges. The first of them clears the pulse while the packer
behind it is still held in reset, so the mutant changes nothing there. It
shows only after a reset with no ``clk`` edge inside it, and only test mode
allows one, because there ``rst_n`` passes straight through. In ``regs_tap``
the pulses at edges 4 to 8 after word 52 of engine 1 catch it, and those at
edges 0 to 3 do not.

Not tested
----------

* ``DROPPED`` saturating at 65,535 and ``ACCEPTED`` wrapping, which need more
  bursts than a run can afford.
* Scan shift, because ``scan_enable`` is held at 0. It is covered by the
  gate-level simulations below.
* A BIST that finds a fault in a memory other than engine 2's sample buffer.
  ``make bist-fault`` (below) runs two more, on the LLR buffer of engine 2
  and the reorder buffer, outside the sign-off tool's bench, because there
  the fault is forced inside the design.
* ``tck`` faster or slower than 50 ns, and ``clk`` periods other than the one
  given by ``+period_ns``.

BIST with a faulty memory
-------------------------

``make bist-fault`` (``scripts/bist_fault.py``) builds the testbench on the
RTL with Verilator under a second top module, ``tb/bist_fault_tb.sv``, which
holds bit 13 of one memory's read data at 1 by ``force``. The design is not
changed. The bench's ``bist_fault`` run starts a BIST from ``BIST_START`` and
then one from the TAP. Each must end with done and fail set in ``STATUS``,
``BIST_RESULT`` must hold the faulty memory's bit alone, and the TAP's BIST
register must show the same bit in its fail field, with fail and done.

=====================================  ==============  ================
memory forced                          memory named    expected result
=====================================  ==============  ================
engine 2's LLR buffer (bit 7)          bit 7           pass
reorder buffer (bit 1)                 bit 1           pass
none                                   bit 7           fail
reorder buffer (bit 1)                 bit 7           fail
engine 2's LLR buffer (bit 7),         bit 7           pass
``bist_tap_race``
=====================================  ==============  ================

The third and fourth cases show the check failing on a wrong input. The
script passes only when every case gives the expected result, and CI runs it after
the benches.

The fifth case, ``bist_tap_race``, reads the TAP's BIST register around the
end of a march that fails on engine 2's LLR buffer. The stuck bit is applied
only after a first march with good memories has passed, and the TAP is reset
during each later march, so a stale copy of the fail bits would read 0. The
run polls the BIST register as software does (16 shifts a poll) and fails on
any capture that shows done without fail and the faulty memory's bit:

* a TAP start after the passing march, then four TAP starts with the first
  poll 0 to 3 ``tck`` cycles after the input reopens,
* 16 register starts whose first poll begins 24 ``clk`` cycles before the
  end of the march to 6 after it, 2 cycles apart, with the start moved 0 to
  5 ``clk`` cycles against ``tck``,
* 12 register starts, each followed by a second start 0 to 11 ``clk``
  cycles after the input reopens, while the TAP polls.

On the RTL of b4d53a8 the first four cases ran in 0.5 s each and the fifth
in 10.3 s, after a build of about eleven minutes on five threads beside
other runs.

Gate-level simulations
----------------------

Three simulations run on each level's final netlist with the kit's cell and
memory models in Icarus Verilog (``scripts/gatesim.py``, ``make gatesim``).
The runner gives every flip-flop and latch model a 0.05 ns output delay in
its own copy of the models, because without it Icarus loses bits behind the
zero-delay clock tree.

==========  ================================================================
check       what passes
==========  ================================================================
``scan``    Each chain is traced in the netlist from ``scan_in[i]`` to
            ``scan_out[i]`` through the scan flip-flops, lockup latches and
            buffers, and at the top through chain ``i`` of ``u_engine0`` to
            ``u_engine3`` in order. A random pattern shifted through all
            eight chains at once with ``test_mode`` and ``scan_enable`` at 1
            must come out after exactly the traced length, with no unknown
            bit. A branch, loop, dead end or a flip-flop on no chain fails.
``xreset``  Every flip-flop starts unknown, the clocks run, and ``rst_n`` and
            ``trst_n`` are held for their minimum lengths. From the release
            on, every control output (valids, readies, ``tlast``, the
            AXI4-Lite handshakes, ``axil_clk_out``, ``tdo``, and at the engine
            ``sample_credit``, ``llr_valid`` and ``mbist_done``) must be 0 or
            1 for 64 cycles. Data outputs are judged only while their valid
            is 1.
``bist``    With the engines idle, BIST is started from the ``BIST_START``
            register and then from the TAP. Each start must end with done,
            no fail bit and all ten memories passing, and the TAP's view
            must match the registers.
==========  ================================================================

``make gatesim-test`` shows each check failing on a broken copy: a chain that
skips a flip-flop, a scan enable tied to 0, two engines' chain inputs
swapped, an output forced to X, and an SRAM model with a read bit stuck at 0.
The simulations show logic and wiring, not timing, because they run without
delays from the layout.
