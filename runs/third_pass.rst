Third pass
==========

This record covers engine-10, top-14 and top-15. The build machine was
replaced after top-13, so every level was built again from the sources, at
eight threads, on the new machine. Engine-10 and top-14 were built one stage
at a time while the changes below went in. Top-15 is the top of the release
run, a single ``make signoff`` from a clean checkout (``release_1.0.rst``).

Engine-10
---------

Engine-10 was built from the same engine sources as engine-9 and repeated it
exactly: the ECO read +0.036 and +0.009 ns before and +0.476 and +0.061 ns
after, on the same 231 nets, and the sign-off command read SIGNOFF PASS with
30 checks passed, setup +0.012 ns at the slow corner and hold +0.034 ns at
the fast one. The flow took 27 minutes and the sign-off 29 minutes at four
jobs.

The engine's timing views changed. ``write_views.tcl`` ran
``extract_parasitics`` and then ``write_timing_model``, but extraction alone
leaves the timer without wire load, which a test on a small block showed::

    A: before extraction   Found 435 unannotated drivers.
    B: after extract_parasitics   Found 435 unannotated drivers.
    C: after read_spef   Found 56 unannotated drivers.

The views therefore carried pin loads only, and the top balanced its clock
tree to an engine latency below the routed one. Each view now writes the
extraction to a SPEF, scales its capacitance as sign-off does at that corner
(1.12 slow, 1.0 typical, 0.88 fast) and reads it back. (The fourth pass
found that this scaling changed only the nets' totals, which the timer does
not read: every view of engine-10 carries the nominal extraction at all
three corners. See ``fourth_pass.rst``.) The 1,041 drivers
left unannotated are the spare gates' open outputs and the sample buffer's
unused read port. The engine's clock-pin latency in the views is now
1.83 ns slow, 1.22 ns typical and 0.85 ns fast.

Top-14
------

Top-14 carries four changes against top-13:

* a register between the collector's bypass selection and its output queue
  (the specification's RTL freeze section), one cycle more on bypassed
  words, latency 5,438 cycles;
* flops moved off the upper nets of the clock tree to a leaf buffer, and a
  buffer of its own beside each engine's ``clk`` pin;
* decap rows placed by 50 um of row in each tile rather than at fixed
  quarters;
* the top's TopMetal2 fill outside the engines raised to 56%.

The flow took 3 minutes to the clock tree, 17 minutes to a clean detailed
route and 12.5 minutes for the ECO, the merged GDS and fill. Setup read
+0.10 ns after the clock tree, where top-13 had read -0.05 ns, since the
collector's output queue path was now split. Global routing then read
-2.20 ns, on the core reset::

    fanout2217/X (sg13g2_buf_2)   0.33 pF  slew 1.05 ns
    fanout2216/X (sg13g2_buf_1)   0.07 pF  slew 0.42 ns
    fanout2185/X (sg13g2_buf_1)   0.12 pF  slew 0.75 ns
    fanout2156/X (sg13g2_buf_1)   0.42 pF  slew 2.64 ns

The repairs had built the reset's fanout from single buffers up to 1 mm
apart, and the sizing rule of top-13 did not reach them. The ECO read
-0.917 ns before and -1.369 ns after. Its repair found no setup violation in
its own global-route estimate of the same database, so it repaired only
hold (25 buffers) and six slew and six capacitance misses.

=================================  ========================  ========================
sign-off, slow corner unless       top-13                    top-14
named
=================================  ========================  ========================
verdict                            FAIL, 24 passed           FAIL, 27 passed
setup, func and bist (ns)          -2.342, 96 ends           -2.245, 23 ends,
                                                             TNS -14.2
worst setup path                   ``head`` to the output    lane queue read pointer
                                   queue's entries           to the bypass register
recovery (ns)                      +0.355                    -0.201, 6 ends
hold slow / typical / fast (ns)    +0.216 / +0.127 / +0.063  +0.152 / +0.101 / +0.049
shift setup (ns)                   +15.962                   +16.162
slew / capacitance pins            59 / 17                   52 / 10
clock-pin slew, typical            225.2 ps, 3 pins          89.0 ps, passes
port skew (ns)                     0.382                     0.342
IR drop                            0.637% / 0.783%           0.786% (worst rail)
power (mW)                         121.58                    122.26
DRC, LVS, antenna, levels          pass                      pass
mutants over all modules           26 of 30                  26 of 30
=================================  ========================  ========================

The clocks check passed, and failed only on the pending row that still
listed the clock slew. The record check failed because the cell area, cell
count, endpoints and wire length moved by more than 2% from top-13's
recorded figures.

Flat timing of top-14, with the port budgets now counted from the top's own
registers, passes hold at every mode and corner (+0.152 ns slow, +0.009 ns
fast, +0.009 ns into the engines' edges at the fast corner) and reads the
top's own setup miss, -2.245 ns on 29 endpoints. The engines' registers see
4.11 ns of clock latency at the slow corner against 2.41 ns for the top's,
which no longer moves the port budgets.

=====================  ======  =============================================
own check of top-14    result  figure
=====================  ======  =============================================
metrics-marlstone      pass    utilization 62.70%, decap in every one of 193
                               tiles (worst 7.44%), spares 1.95%, 126.8 um
density-marlstone      pass    largest step 12.80 points (Metal3),
                               TopMetal2 10.05 (was 19.41)
flat-timing            fail    setup -2.245 ns, as the top's own run
=====================  ======  =============================================

Both remaining misses come from the repairs' buffering. The collector's
worst path runs from a lane queue's read pointer through three
``sg13g2_buf_1`` fanout buffers, each with 0.7 to 0.9 ns of slew, to the
head selection, and the recovery path through the reset's chain above.

ECO parasitics
--------------

The ECO's repair on top-14 reported no setup violation while the extraction
it had just read showed -0.917 ns. A session on top-14's database showed
why: the slack read from the SPEF stayed at -0.917 ns through
``global_route -start_incremental``, and the first resizer command,
``repair_design``, estimated every net again from placement::

    T1 after read_spef: -0.917
    T2 after start_incremental: -0.917
    T3 after repair_design: +0.348
    [INFO RSZ-0098] No setup violations found

With ``estimate_parasitics -global_routing`` after the incremental start,
which reads -2.20 ns on the same database, the repair found 63 endpoints and
ended at +0.278 ns by its own estimate. Repeated on top-14's routed database
with this one change, the ECO rerouted 590 nets to no violation, and its
extraction read:

========================  ===============  ===============
ECO of top-14             placement        global routes
                          estimate         (this change)
========================  ===============  ===============
setup before (ns)         -0.917           -0.917
setup after (ns)          -1.369           +0.567
hold after (ns)           +0.078           +0.032
nets routed again         462              590
========================  ===============  ===============

The top's ECO now repairs with the global routes
(``ECO_REPAIR_PARASITICS = global_routing``). The engine's ECO is unchanged.
This trial was not signed off; top-15 carries the change.

Top-15, the release run
-----------------------

Top-15 adds to top-14 the buffer trees by place for every net of more than
32 loads (60 nets, 1,119 buffers) and the ECO's repair with the global
routes. It was built at commit ad4fe24 by the release run
(``release_1.0.rst``).

The trees took recovery out of the misses, and the extraction before the ECO
read +0.366 ns of setup where top-14 had read -0.917 ns. The ECO's global
routes read -1.669 ns, it rerouted 870 nets, and its own extraction read
+0.238 ns setup and -0.034 ns hold after it.

Sign-off read SIGNOFF FAIL with 25 checks passed:

* setup -0.418 ns on 2 endpoints (TNS -0.599 ns), from ``u_east_stage2``'s
  ``word_valid`` through two ``sg13g2_buf_1`` fanout buffers, one of them
  driving 427 fF with a 2.2 ns slew, to the collector's tag store;
* hold -0.033 ns at the fast corner on one scan data pin,
  ``u_collector/m_axis_tdata[29]``'s SCD, from ``u_east_stage0``;
* 402.7 ps of clock slew at the typical corner on ``u_west_stage3``'s
  ``sample_abort`` flip-flop, which the clock sink step left on its upper
  net because every buffer there was full;
* two nets over the antenna ratio, ``u_collector/_0129_`` on Metal5 (245.75)
  and ``net4128`` on Metal3 (225.43), against 200;
* 37 slew and 6 capacitance pins at the slow corner;
* the record check, since the figures moved from top-13's record.

Hold at the slow and typical corners (+0.118 and +0.067 ns), shift setup
(+17.472 ns), recovery, port skew (0.400 ns), IR drop (0.786%), DRC, LVS,
levels, mutants (26 of 30) and every own check but flat timing passed.

Top-16
------

Top-16 moves a flip-flop off an upper clock net to the nearest buffer even
where every buffer is full, and leaves the split of that buffer's loads to
the fanout step. It was built after the release, at the same thread count,
in the working build.

The ECO read -2.117 ns before, -2.735 ns from the global routes, rerouted
1,022 nets and read +0.600 ns setup and +0.035 ns hold after its own
extraction.

==========================  ===================  ===================  ===================
sign-off, slow corner       top-14               top-15 (release)     top-16
unless named
==========================  ===================  ===================  ===================
setup (ns)                  -2.245, 23 ends      -0.418, 2 ends       -0.011, 1 end
recovery (ns)               -0.201, 6 ends       met                  met
hold fast (ns)              +0.049               -0.033, 1 end        met
clock-pin slew, typical     89.0 ps              402.7 ps, 1 pin      passes
antenna                     clean                2 nets               clean
slew / capacitance pins     52 / 10              37 / 6               22 / 7
==========================  ===================  ===================  ===================
