Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and who were given only the requirements and the plan. Each finding below
comes with the case that fails, and the plan was fixed before the RTL was
written. A second set of cases (S1 to S5) was found later by reading the plan
and the requirements. The change of the DFSE schedule, which runs two passes
side by side, was reviewed in the same way by a reviewer who had no part in
it, and its findings are A1 to A4. The last column names the testbench run (``+test=``)
or flow run that covers the case. Testbench runs are listed in the
verification document. At the trial-netlist stage the testbench runs and the
model report have been run. Sign-off timing has been run only on placed
databases with ideal clocks, and the flat timing across the hierarchy, the
scan shift simulation and the BIST simulation on final netlists are not
written or run yet.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 40 9 32 14

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The second half was to be equalized inward first, from the tail. At
       350 km/h and 1,800 MHz a dominant path turns about 55 degrees between
       the midamble and symbol 144, more than the 22.5 degree decision
       distance, so the pass starts on wrong decisions.
     - serious
     - Both halves run outward from the midamble first and then inward, each
       inward pass starting from its outward pass's final taps. The second
       half is merged in place and read out in burst order.
     - model report (rail profile, inward-first comparison), ``channels``
   * - R2
     - The DFSE as first written could not run backward in time. The
       backward pass needs samples and symbols that are not defined at the
       burst ends.
     - serious
     - Each direction's sample offset, trellis taps, feedback taps and LMS
       taps are defined, with two guard samples after the burst and known
       tail and midamble symbols as the start of every survivor.
     - model report (every pass, static and rail), ``channels``
   * - R3
     - Dispatch to any free half sent a burst to a busy engine's spare half,
       so its LLRs left after about 11,000 cycles and held every later burst.
     - serious
     - Burst ``n`` goes to engine ``n mod 4``, the first engine to finish, so
       bursts finish in arrival order.
     - ``one_busy``, ``latency``
   * - R4
     - A malformed burst under cut-through left an engine's half full for
       ever or equalized stale words, and level credits admitted one-beat
       bursts faster than they fell.
     - serious
     - ``sample_abort`` frees the half, the write address stops at the end of
       its half, credits are counted pulses, and a burst enters the
       collector's order only on a timely ``tlast``.
     - ``malformed``
   * - R5
     - The AXI4-Lite ports had neither their divided clock nor its phase, so
       a master on the other ``clk`` edge missed setup by about 1 ns.
     - serious
     - ``axil_clk`` is forwarded on ``axil_clk_out``, the ``s_axil_*`` ports
       are timed against it at the pin, and the divider starts on a fixed
       edge after reset.
     - sign-off timing of ``s_axil_*``, ``regs_tap``, ``resets``
   * - R6
     - TDO launched on the falling edge cannot meet a 50% output budget,
       since its required time equals its launch time.
     - serious
     - TDO is launched on the rising edge, and the integration notes give its
       minimum delay for the next device's hold check.
     - sign-off timing of ``tdo``, ``regs_tap``
   * - R7
     - A BIST start in mid-traffic corrupted bursts in the engines and
       buffers, and a held TAP level restarted BIST after each core reset.
     - serious
     - A start closes the input, lets every burst leave, and only then runs.
       The TAP start is a handshake, and a start during core reset is
       refused where the host can see it.
     - ``bist``
   * - R8
     - Choosing the lane count by cell count alone could pick three lanes,
       which give 34 carriers and 7,750 cycles of latency.
     - serious
     - Only lane counts that meet 40 carriers and 7,000 cycles are
       candidates.
     - ``workload`` (FIGURE carriers), ``latency``
   * - R9
     - EDGE's 3π/8 symbol rotation was handled nowhere.
     - moderate
     - The loader de-rotates each sample from a 16-entry table, and the fit
       uses the de-rotated training symbols.
     - model report (no de-rotation case), every testbench run
   * - R10
     - Settings could only change while an engine was idle, which never
       happens at full load, and a change between passes mixed two LLR
       scales.
     - moderate
     - ``cfg_`` is latched at each burst's fit.
     - ``cfgchange``
   * - R11
     - A core reset cleared the training sequence table while ``s_axis``
       accepted bursts at once.
     - moderate
     - ``ENABLE``, cleared by reset, holds ``s_axis_tready`` low until set.
     - ``resets``
   * - R12
     - The reset synchronizer's last stage is a scan flop driving
       asynchronous resets, so shifting reset the design.
     - moderate
     - In test mode the reset synchronizer passes ``rst_n`` straight
       through.
     - scan shift simulation on the final netlists
   * - R13
     - With ``scan_enable`` held at 1 in ``shift``, capture paths were timed
       in no mode.
     - moderate
     - ``shift`` holds only ``test_mode`` and leaves ``scan_enable`` free.
     - sign-off timing of mode ``shift``
   * - R14
     - The engine outline assumed 17 um2 a cell, but scan flops are 63.5 um2
       or more.
     - moderate
     - Outlines are sized from the first synthesis, starting from 21 um2 a
       cell.
     - first synthesis and floorplan run record
   * - R15
     - The engine's tree clocks its flops about 0.5 ns after the top's at the
       fast corner, so about 280 engine inputs miss hold.
     - moderate
     - The top's tree takes each engine's clock-pin latency from its timing
       view.
     - flat timing across the hierarchy at the fast corner
   * - R16
     - Clock gates opened only by engine activity stop an idle engine's BIST
       collars.
     - minor
     - Gates in front of memory wrappers are also opened while BIST runs.
     - ``bist``, BIST simulation on the final netlists
   * - R17
     - The latency and SRAM figures of the first plan were not derived
       consistently.
     - minor
     - Latency is derived from engine occupancy less the load, and the kit's
       access times are quoted.
     - budget table of the specification, ``latency``
   * - S1
     - A BIST start in the middle of an input burst closed the input at once,
       so the burst could never complete and the drain never ended.
     - serious
     - The input closes only at a burst boundary: the burst in progress is
       accepted to its ``tlast`` (or dropped) first.
     - ``bist`` (start in mid-burst)
   * - S2
     - With the backward passes deciding on fixed taps, a one-path channel
       leaves both trellis taps at zero, and no fixed offset suits both a
       one-path channel and two equal paths three symbols apart.
     - serious
     - Each burst's fitted taps set the sample offset of each direction: the
       earliest tap within 6 dB of the strongest for forward passes, the
       latest for backward ones. The choice costs a few cycles of the fit.
       This cures the cases above, but on the static profile, whose power
       falls 6 dB a tap, the backward passes still make about 21% symbol
       errors and the merged bit error rate is 1.5%, because the taps after
       the backward offset are left as interference. A prefilter that makes
       the backward channel minimum phase remains open.
     - model report (onepath, earlypeak, latepeak, equal paths, static),
       ``channels``
   * - S3
     - A core reset alone, after an odd number of TAP starts, let the core
       see a toggle and start BIST, and a TAP reset alone did the same.
     - serious
     - The TAP start is a four-phase request and acknowledge, idle at 0. The
       core starts only on a rising edge of the request seen after the
       request was low since its own reset.
     - ``bist`` (each reset alone after TAP starts)
   * - S4
     - An asynchronous clear of the divider by ``rst_n`` could cut a high
       phase of ``axil_clk_out`` to a few hundred picoseconds.
     - moderate
     - The divider is cleared synchronously by a copy of ``rst_n``
       synchronized to ``clk``, so every phase lasts a full ``clk`` period.
     - ``resets`` (phase-length assertion on ``axil_clk_out``)
   * - S5
     - With ``llr_ready`` registered on both sides and no agreed rule, a word
       on the bus when ready fell could be lost or taken twice.
     - moderate
     - ``llr_ready`` is a stop request: every word sent is taken once, the
       engine sends nothing two cycles after it sees ready low, and the
       collector keeps room for every word in flight.
     - ``backpressure``
   * - A1
     - The requirements give a symbol at most 24 cycles per pass at four
       lanes. With two passes side by side, one pass advances a symbol every
       40 cycles, and only the lanes take a symbol every 20.
     - moderate
     - None in this release, so the requirement is missed: one pass takes 40
       cycles per symbol against at most 24. The burst, carrier and latency
       budgets are met with margin, and the figure stands in
       ``signoff/pending``. The next release redesigns the per-symbol loop
       to meet 24 cycles per pass.
     - DFSE schedule document, ``latency``
   * - A2
     - At eight lanes the slot is 17 cycles, set by the 17-step work after
       each symbol, against ``ceil(64/8) + 8 = 16``.
     - minor
     - None. Eight lanes is not the chosen setting, and the bound holds from
       two to seven lanes.
     - DFSE schedule document, lane table
   * - A3
     - The core's unit test tolerated two ``llr_valid`` pulses after
       ``stall`` rose, while the shell's output queue allows one, and it did
       not check that pass 2 arrives in burst order after all of pass 1.
     - minor
     - The unit test now reports a second pulse and checks the order of
       the inward passes. Each new check failed on a deliberately wrong
       copy of the test, and the core passed at every lane count from 2 to
       8 with 30% stall.
     - ``tests/dfse/run`` at every lane count
   * - A4
     - Under the new schedule three lanes take 6,030 cycles a burst, which
       meets 40 carriers and 7,000 cycles, so three lanes became a candidate
       for the lane count.
     - minor
     - Four lanes remain the choice, because the core is larger at three
       lanes (27,839 cells) than at four (25,891) in the same synthesis.
     - DFSE schedule document, cells by lane count
