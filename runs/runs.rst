Runs
====

Every run that decided something, in order. Slack is setup at the slow
corner (``slow_1p08V_125C``) in mode ``func``, with 5% OCV, 250 ps of setup
uncertainty, scan flip-flops and clock gates in place, and ideal clocks.
Before the clock tree, hold is read with ideal clocks and is left for repair
after the tree. Wiring is estimated from placement, so there is no overflow
or DRC count yet. Area is the placed design area (cells and memories).

==========  ========  =========================  ========  =========  ========  ========  =====  ============  ===========================
run         level     stage reached              WNS (ns)  TNS (ns)   hold      overflow  DRC    area (um2)    record
                                                                      WNS (ns)
==========  ========  =========================  ========  =========  ========  ========  =====  ============  ===========================
engine-1    engine    detailed placement         -8.37     -1,353.2   -0.622    not run   not    not recorded  ``trial_netlist.rst``
                                                                                          run
engine-3    engine    detailed placement         -9.44     -1,642.0   -0.629    not run   not    791,410       ``trial_netlist.rst``
                                                                                          run
engine-4    engine    detailed placement and     -0.427    -12.43     -0.623    not run   not    814,309       ``trial_netlist.rst``
                      setup repair                                                        run
top-2       top       detailed placement,        -0.023    -0.06      -0.57     not run   not    not recorded  ``trial_netlist.rst``
                      outline-only engine                                                 run
top-5       top       detailed placement and     +0.133    0.00       -0.603    not run   not    6,421,793     ``trial_netlist.rst``
                      setup repair, views of                                              run
                      engine-4
==========  ========  =========================  ========  =========  ========  ========  =====  ============  ===========================

Modes ``bist`` read the same slack as ``func`` at both levels, and ``shift``
(40 ns) had +12.13 ns at the engine and +13.79 ns at the top in runs
engine-4 and top-5.

Testbench
---------

============================  ====================  ===========================
run                           result                figures
============================  ====================  ===========================
``signoff --only bench``,     12 of 12 runs pass    ``bench_carriers`` 40,
both levels                                         ``bench_latency_cycles``
                                                    5,437, 70 s in all
``signoff --only mutants``,   25 of 30 over all     open, listed in
top                           modules (26 needed);  ``signoff/pending``
                              control bar passed
============================  ====================  ===========================
