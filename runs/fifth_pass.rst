Fifth pass
==========

This record covers top-22 and the sign-off build signoff-4. The pass changes
the TAP's BIST register, the shift constraints of ``scan_enable``, the
testbench and the timing ECO. The engine's layout is engine-11's. Top-22 is
not signed off: its sign-off failed on one antenna and on two checks that
could not run, and release 1.1 stays the signed-off version.

Build
-----

Run signoff-4 used a clean clone of main with an empty build folder on the
15-core build machine, pulled forward as the fixes below landed. Each step
names the commit it ran at. CI, mutant and probe builds shared the machine
throughout.

===============================================  ============  ==========================================
step                                             wall time     result
===============================================  ============  ==========================================
engine flow and views (8060aaf)                  64 min 52 s   engine-11 again
engine sign-off (1958a09)                        about 1 h 40  SIGNOFF PASS, then superseded
top flow (1958a09)                               56 min 30 s   stopped in ECO round 2, RSZ-3006
top ECO (d334f0b)                                about 19 min  stopped in round 2, FLW-0023
top ECO to the filled GDS (9bae488)              41 min 47 s   top-22
engine sign-off (f24345f)                        69 min 11 s   SIGNOFF PASS, 30 checks
own checks (7139fbe)                             1 h 6 min     every check and test PASS
top sign-off (7139fbe)                           stopped at    see Sign-off
                                                 36 min
top sign-off (d21c0d5, ``-j 8``)                 40 min 9 s    FAIL on the record, antenna and clocks open
flat timing and its test (d873d23 for the test)  about 30 min  PASS
===============================================  ============  ==========================================

The TAP's BIST register
-----------------------

The TAP copied the fail bits into ``result_held`` on the ``tck`` edge after
the synchronized done rose, but showed ``done_sync`` as the done bit in the
same cycle. A Capture-DR on that edge read done with the previous copy, the
last march's bits or 0 after a TAP reset. A register start just after done
also cleared ``result`` before the TAP had copied it.

The controller now keeps ``fail_held`` out of the core reset and no longer
clears it on a start, so it changes only when a march ends, nine ``clk``
cycles before done rises. The TAP copies it on the edge after ``done_sync``
rises and shows done only from that copy on (b4d53a8). The crossing entry
gives that reason. The netlist names the register after the controller's
output, ``last_result``, so the entry names ``u_bist_controller.last_result``
(the first top-22 sign-off listed it as an unlisted crossing).

``make bist-fault`` has a fifth case, ``bist_tap_race``, which polls the
BIST register around the end of a failing march (``doc/verification.rst``).
On the RTL before b4d53a8 it failed with 10 errors, all of them done read
with fail bits 0x000 against 0x080::

    register start: BIST register 0x0010 shows done with fail bits 0x000, expected 0x080
    register start, poll begun -8 clk cycles from the end: ... (also -6, -4, -2)
    register start 0 cycles after the end: ... (also 1, 2, 4 and 5)

On b4d53a8 and later it passes (10.3 s, and 18.5 s in CI beside other runs).

``scan_enable`` in shift
------------------------

In shift, ``scan_enable`` was bounded by a one-period ``set_max_delay`` with
its hold check cut. It now has the scan data's budget, 0 to 50% of 40 ns
against ``clk``, with its hold check (99a57b7), and the top's sign-off
configuration lists that port budget (7139fbe). Flat timing reports setup
and hold from the port, to every endpoint and through each engine's
``scan_enable`` pin, and fails when either has no path. Its broken input
``scan-enable-untimed`` adds the old false path and must fail with "no hold
paths from scan_enable". On top-22's placed netlists (development run, ideal
clocks) the check passed hold at +0.250 ns to the top's clock gates and
+0.560 ns into the engines, and the broken input failed as it must.

The testbench
-------------

The TAP's fail bit is now the OR of its copy, and the mutant draw, which
follows the RTL's text, took bit 6 of that OR (mutant 23). No march failed in
any run, so the top's mutants check read 25 of 30 against 26 on 1958a09. An
extra bench that forces a memory from outside could not serve, because the
mutants build flattens the design and ``bench.dut.u_collector`` does not
resolve there. The two-port 512 x 32 SRAM now has a model of the project's
(``tb/sram_2p_512x32_model.sv``): the kit's behavioural core with bit 13 of
the read data held at 1 while ``bench_pkg::stuck_memory`` names its memory.
The ``bist`` run's last march fails on engine 2's sample buffer through it
(818fb54, with the engine's configuration in f24345f). The interface now
states the SETTINGS window at the ports, and the ``cfgchange`` run checks
both sides of it on engine 1 (f22d7f2), which catches control mutant 100.

=====================================  ======================  =====================
mutants run                            over all modules        control logic
=====================================  ======================  =====================
1958a09, before the SRAM model         25 of 30                18 of 20
scratch copy with the ``bist`` step    26 of 30                18 of 20
CI, clean checkout of f24345f          26 of 30                19 of 20
=====================================  ======================  =====================

Top-22
------

Top-22 was built in the signoff-4 clone from 9bae488 on engine-11's views.
The flow and the tree were as for top-21. The timing ECO needed two fixes,
each found when the build stopped in round 2:

* 1958a09: ``RSZ-3006 Failed to insert buffer before loads for net
  u_collector/u_output_queue/_0321_``. A net held for an unreadable global
  route makes its cells ``dont_touch``, and a buffer in front of the loads of
  a net that feeds one of them cannot be placed. Such a net is now held too
  (d334f0b).
* d334f0b: ``FLW-0023 repair_design stopped on unreadable global routes ten
  times``. Round 2 met ten unreadable collector nets and one RSZ-3006 net.
  The limit is now a hundred (9bae488).

===========  ===========  ===========  ========================
ECO step     setup (ns)   hold (ns)    slew and capacitance
===========  ===========  ===========  ========================
before       -1.863       +0.016       9
round 1      -0.699       +0.031       15
after        +0.320       +0.030       0
===========  ===========  ===========  ========================

These are the ECO's own readings. Top-21 started its ECO at -0.429 ns, and
the cause of top-22's worse start was not traced. The ECO's one antenna pass
after round 2 inserted 5 diodes and left one net, which ``check_antennas``
reported and the flow did not stop on.

Both ECO fixes change ``flow/common/eco.tcl``, a key input of the engine's
ECO. The engine's layout used here was built at 8060aaf, before them. The
engine's flow was therefore run again from synthesis at 9bae488 in a second
clone, at eight threads and at low priority (1 h 24 min). Its ``synth.v``,
``final.odb``, ``final.v``, ``final.sdc``, LEF and the three Liberty views
are byte-identical to those used here. The two ``final.gds`` files differ in
2,034 bytes, the first at byte 18, in the GDS header's dates, which were not
compared further.

Sign-off
--------

The engine's sign-off ran twice. The first run, at 1958a09, read SIGNOFF
PASS with engine-11's figures, but the ``bist`` run then gained its failing
march, which needs the SRAM model in the engine's configuration too (the
engine's bench failed without it: BIST register 0x0010 for 0x1030). The
second run is at f24345f:

::

    SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, levels, faults

It took 69 min 11 s beside the top's flow and sign-off, and its figures
equal engine-11's record (setup +0.2221 ns, hold +0.0715 ns, 733,223 um2,
25.826 mW).

The top's first sign-off ran at 7139fbe, beside the engine's second run. It
was stopped after 36 minutes, once these results were in:

* ``antenna``: ``sample_data[21]`` on Metal2 at
  ``u_dispatcher/drain_tag[9]$_DFFE_PN0P_/SCD``, ratio 240.18 against 200.
  A second antenna pass on the filled database, tried outside the flow,
  could not place its diode (DPL-0036), so the repair must come before the
  fill.
* ``clocks``: the clock pin of ``u_west_stage3/sample_abort`` sees 290.1 ps
  at the typical corner against 150. Its leaf net,
  ``clknet_leaf_25_clock_trunk_west_7_net_regs``, drives that flip-flop and
  two of ``u_west_stage1``'s, far apart, through 275 fF of wire.
* ``clocks``: in shift, the port skew of ``clk`` is 2.08 ns at the slow
  corner (1.34 ns typical) against 1.2, at the clock divider's register.
  ``scan_enable``'s new input budget makes every scan flip-flop a port
  register, and the divider's register sits at the root of the tree, 0.41 ns
  against a mean of 2.49 ns.
* ``crossings``: the entry named ``fail_held``, which the netlist calls
  ``last_result``. The entry is mended, and ``signoff run --only crossings``
  then passed on top-22 (7403fce).
* ``drc``, ``lvs``, ``power`` and ``ir`` could not run, because the top reads
  the engine's ``report.json``, which the engine's second run had emptied.
  This was an error of the run order, not a result.

Slack (60 of 60 items), electrical, parasitics, corners, sdc, constrained,
exceptions, gatesim, rtl, equiv, bench, coverage and the others that had
finished passed. The three misses are listed in ``signoff/pending``, and the
second sign-off ran at d21c0d5 with ``-j 8`` after the engine's run:

::

    SIGNOFF FAIL marlstone (not signed off): 28 passed; failed: record; open: antenna, clocks; not applicable: frozen, rebuilt, faults

DRC, LVS, power (122.27 mW), IR drop (0.786% of VDD), the mutants (26 of 30
and 19 of 20) and levels passed with the engine's report in place. The
record failed because ``runs/signoff.csv`` still holds release 1.1's top-21
figures, which is kept until a layout is signed off:

=====================  ==========  ==========
figure                 top-21      top-22
=====================  ==========  ==========
setup slack, slow      +0.125 ns   +0.143 ns
hold slack, fast       +0.086 ns   +0.068 ns
cell area              301,633     302,240
excepted endpoints     7,074       2,938
exceptions             23          21
wire length (um)       2,020,920   1,973,100
power                  122.07 mW   122.27 mW
=====================  ==========  ==========

The excepted endpoints fell because ``scan_enable`` lost its false path on
hold in shift. Setup in shift is +13.134 ns at the slow corner, from
``scan_enable`` to the test pin of the divider's register, where top-21 read
+16.108 ns. The worst setup path is again from ``m_axis_tready`` into the
collector, and the worst hold at the fast corner is from ``u_west_stage0``
into engine 0's ``sample_data``.

Own checks and flat timing
--------------------------

The project's own checks ran in the signoff-4 clone on top-22 and engine-11
(``make`` of each check and test, as ``make own-checks`` runs them):

* metrics: top utilization 62.93% against its own limit of 62.95%, decap
  worst tile 7.07%, spares 1.84% with the farthest flip-flop 121.7 um from a
  spare; engine as engine-11 (63.57%, 5.38%, 1.55%). PASS, and
  ``metrics-test`` PASS.
* density steps: largest top step 12.39 points (Metal3), engine 11.92. PASS,
  and ``density-test`` PASS.
* gatesim: 8 chains of 2,737 to 2,741 flip-flops shift at the top, no
  control output unknown 64 cycles after reset, and the BIST done 5,154
  cycles after a register start and 5,159 after a TAP start. PASS.
* pin grid PASS, and ``pin-grid-test``, ``fill-test-top`` and ``gatesim-test``
  PASS.
* flat timing PASS (below), and ``flat-timing-test`` PASS on all eight
  broken inputs, ``scan-enable-untimed`` with "no hold paths from
  scan_enable". Its first attempt stopped at ``stopped-clock``, because the
  new check for a path to ``tdo`` ended the session before ``check_setup``
  could report the unclocked TAP. That check now fails in the judgement
  instead (d873d23), and the test was run again with it.

Flat timing of top-22 with engine-11, on the first top sign-off's netlist
and parasitics (``make flat-timing`` with those paths):

=====  ======  ==========  =========  ============  =============  ========================  ============
mode   corner  setup (ns)  hold (ns)  edge hold in  edge hold out  scan_enable setup / hold  tdo earliest
=====  ======  ==========  =========  ============  =============  ========================  ============
func   slow    +0.143      +0.239     +0.486        +1.871                                   0.991 ns
func   fast    +2.790      +0.083     +0.086        +0.645                                   0.409 ns
shift  slow    +9.850      +0.239     +0.486        +1.871         +9.850 / +3.168
shift  fast    +15.598     +0.082     +0.086        +0.645         +15.598 / +1.321
bist   slow    +0.143      +0.239     +0.486        +1.871
bist   fast    +2.790      +0.083     +0.086        +0.645
=====  ======  ==========  =========  ============  =============  ========================  ============

Hold from ``scan_enable`` through the engines' pins reads +3.973 ns slow and
+1.685 ns fast. In shift the worst setup path now starts at ``scan_enable``
and ends at the clock gate of engine 3's core. Top-21's flat hold into the
engines was +0.382 ns slow and +0.116 ns fast. Through the derated engine
views the top reads that hold +0.453 ns slow and +0.068 ns fast.

Not run
-------

* The views of top-22 (``make views``). The derated engine views' hold
  figures above come from a session of the top, not from ``make views``.
* The cause of the ECO's start at -1.863 ns.
