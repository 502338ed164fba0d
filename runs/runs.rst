Runs
====

Every run that decided something, in order. Slack is setup at the slow
corner (``slow_1p08V_125C``) in mode ``func``, with 5% OCV, 250 ps of setup
uncertainty, scan flip-flops and clock gates in place. Up to placement the
clocks are ideal, hold is read with ideal clocks and left for repair after
the tree, and wiring is estimated, so there is no overflow or DRC count.
From the routed runs on, slack and hold are the sign-off command's, with
extracted parasitics, hold at the fast corner, and DRC is the router's own
count. Area is the placed design area (cells and memories) up to placement,
and the sign-off command's cell area after it.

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
engine-5    engine    routed, final              -0.606    -3.07      -0.029    0         0      702,106       ``first_pass.rst``
                      (sign-off, no fill)                  (10 ends)
engine-6    engine    routed, filled GDS,        -0.196    -0.61      -0.003    0         0      not recorded  ``first_pass.rst``
                      full sign-off                        (5 ends)
engine-7    engine    timing ECO of engine-6,    +0.072    0.00       +0.071    0         0      729,920       ``first_pass.rst``
                      full sign-off
engine-8    engine    ECO that keeps the         +0.076    0.00       +0.063    0         0      729,926       ``first_pass.rst``
                      decap, full sign-off
top-6       top       clock tree across the      -10.65    -1,336.7   -5.62     not run   not    not recorded  ``first_pass.rst``
                      die (flow's report)                             (both               run
                                                                      corners)
top-7       top       global route, trunk        -0.128    -0.2       -0.707    10,871    not    not recorded  ``first_pass.rst``
                      tree (flow's report                             (both               run
                      after the tree)                                 corners)
top-8       top       global route, collector    as top-7  as top-7   as top-7  10        not    not recorded  ``first_pass.rst``
                      region at 50%                                                       run
top-9       top       global route, 100          as top-7  as top-7   -1.07     0         not    not recorded  ``first_pass.rst``
                      rounds (stalled in                              (both               run
                      hold repair)                                    corners)
top-10      top       routed, merged, filled,    -6.322    -212.5     -0.076    1 (0 at   0      not recorded  ``first_pass.rst``
                      sign-off in part (setup              (206       (-0.159   detailed
                      slow, hold fast)                     ends)      slow)     route)
signoff-1   engine    make signoff on a clean    +0.076    0.00       +0.063    0         0      729,926       ``second_pass.rst``
                      checkout, full sign-off
signoff-1   top       make signoff on a clean    -6.337    not        -0.071    0         0      not recorded  ``second_pass.rst``
                      checkout, top-10's flow,             recorded   (-0.150
                      full sign-off                                   slow)
top-11      top       detailed route with        -0.348    not        not read  0         15     not recorded  ``second_pass.rst``
                      repair after global                  recorded
                      route (flow's report);
                      stopped
top-12      top       routed, merged, filled,    -5.868    -315.7     -0.156    0         0      273,090       ``second_pass.rst``
                      full sign-off, ECO                   (205       (-0.231
                      stopped and off                      ends)      slow)
engine-9    engine    routed, ECO, TopMetal2     +0.012    0.00       +0.034    0         0      732,420       ``closure.rst``
                      fill, full sign-off:
                      SIGNOFF PASS
top-13      top       fitted wire RC, ECO on,    -2.342    -65.3      met       0         0      see           ``closure.rst``
                      full sign-off                        (96 ends)                             report
engine-10   engine    rebuilt on a new machine,  +0.012    0.00       +0.034    0         0      732,420       ``third_pass.rst``
                      views with extracted
                      parasitics: SIGNOFF PASS
top-14      top       collector register, clock  -2.245    -14.2      +0.049    0         0      277,701       ``third_pass.rst``
                      sinks, ECO on, full                  (23 ends)
                      sign-off
top-15      top       release run: fanout        -0.418    -0.60      -0.033    0         0      298,904       ``release_1.0.rst``,
                      trees, ECO with global               (2 ends)   (1 end)                                  ``third_pass.rst``
                      routes, full sign-off
top-16      top       clock sinks to a full      -0.011    -0.01      +0.025    0         0      298,810       ``third_pass.rst``
                      buffer, full sign-off                (1 end)
engine-11   engine    ECO with the corner        +0.222    0.00       +0.071    0         0      733,223       ``fourth_pass.rst``
                      scaling fixed, views
                      rewritten: SIGNOFF PASS
top-17      top       views of engine-11, ECO    +0.101    0.00       +0.063    0         0      300,169       ``fourth_pass.rst``
                      on extraction, three
                      rounds; port buffer miss
top-18      top       port buffer after the      +0.355    0.00       +0.057    0         0      299,846       ``fourth_pass.rst``
                      tree; 10 electrical pins,
                      buffer supplies open
top-19      top       ECO without buf_1, up to   +0.346    0.00       +0.066    0         0      300,503       ``fourth_pass.rst``
                      five rounds, port buffer
                      supplies joined: SIGNOFF
                      PASS
top-20      top       engine abstract with pin   +0.128    0.00       +0.055    0         0      299,432       ``fourth_pass.rst``
                      antenna areas, two ECO
                      rounds: SIGNOFF PASS
signoff-2   both      make signoff on a clean    +0.222,   0.00       +0.071,   0         0      733,223,      ``fourth_pass.rst``
                      checkout of a299991:       +0.128               +0.055                     299,432
                      both levels SIGNOFF PASS,
                      netlists as engine-11
                      and top-20
top-21      top       derated engine views,      +0.125    0.00       +0.086    0         0      301,633       ``release_1.1.rst``
                      five ECO rounds; sign-off
                      failed only the record
                      (excepted endpoints
                      7,074 against 7,064)
signoff-3   both      make signoff on a clean    +0.222,   0.00       +0.071,   0         0      733,223,      ``release_1.1.rst``
                      checkout, then signoff     +0.125               +0.086                     301,633
                      run --release: both
                      levels SIGNOFF PASS
top-22      top       TAP BIST register mended,  +0.143    0.00       +0.068    0         0      302,240       ``fifth_pass.rst``
                      scan_enable timed in
                      shift; sign-off open on
                      one antenna, one clock
                      pin's slew and shift
                      port skew; record not
                      renewed
signoff-4   both      clean clone: engine        +0.222,   0.00       +0.071,   0         0      733,223,      ``fifth_pass.rst``
                      SIGNOFF PASS on main's     +0.143               +0.068                     302,240
                      bench; top-22 not
                      signed off
top-23      top       clock-sink leaf, antenna   +0.345    0.00       +0.061    0         4      303,326       ``sixth_pass.rst``
                      repair until clean, five
                      ECO rounds; sign-off
                      failed on 3 slew pins,
                      4 Metal5 shorts and LVS
                      at engine 0's edge
signoff-5   both      signoff-4 clone: engine    +0.222,   0.00       +0.071,   0         0,     733,223,      ``sixth_pass.rst``
                      SIGNOFF PASS at 5f8014b;   +0.345               +0.061              4      303,326
                      top-23 not signed off
top-24      top       ECO holds last one         +0.257    0.00       +0.065    0         4      303,614       ``seventh_pass.rst``
                      session, violation nets
                      routed again; sign-off
                      open on 4 Metal5 shorts
                      and LVS at engine 0's
                      north-east corner
signoff-6   both      clean clone of 25c9ae0:    +0.222,   0.00       +0.071,   0         0,     733,223,      ``seventh_pass.rst``
                      engine SIGNOFF PASS;       +0.257               +0.065              4      303,614
                      top-24 not signed off
top-25      top       ECO routes changed nets    +0.142    0.00       +0.058    0         0      301,947       ``eighth_pass.rst``
                      again around every routed
                      net; two rounds, no guide
                      inside an engine
signoff-7   both      clean clone of 8da5524:    +0.222,   0.00       +0.071,   0         0,     733,223,      ``eighth_pass.rst``
                      SIGNOFF PASS at both       +0.142               +0.058              0      301,947
                      levels, top recorded
engine-12   engine    antenna diodes at the      +0.107    0.00       +0.066    0         0      736,773       ``ninth_pass.rst``
                      memories' pins; ECO with
                      slew repair; 3 decap
                      tiles short
top-26      top       antenna diodes at macro    +0.380    0.00       +0.033    0         0      309,250       ``ninth_pass.rst``
                      pins; one net over the
                      antenna ratio
top-27      top       ECO again with a diode     not       not        not       not run   not    not recorded  ``ninth_pass.rst``
                      beside the last antenna    read      read       read                run
                      pin; stopped on DPL-0033
engine-13   engine    diodes leave room for      +0.194    not        +0.078    not       not    not recorded  ``ninth_pass.rst``
                      decap; ECO's reading,      read                 read      read
                      not signed off
signoff-8   both      empty build folder, new    +0.107,   0.00       +0.066,   0         0,     736,773,      ``ninth_pass.rst``
                      machine: engine SIGNOFF    +0.380               +0.033              0      309,250
                      PASS; top-26 not signed
                      off
top-28      top       on engine-13; ECO in       +0.297    0.00       +0.047    0         0      308,958       ``tenth_pass.rst``
                      three rounds, no net over
                      an antenna ratio
signoff-9   both      clean clone of 32756ea,    +0.194,   0.00       +0.078,   0         0,     736,831,      ``tenth_pass.rst``
                      stages kept by key:        +0.297               +0.047              0      308,958
                      SIGNOFF PASS at both
                      levels, both recorded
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
``signoff --only mutants``,   26 of 30 over all     passes (run mutants-dev
top                           modules (26 needed);  and top-13's sign-off)
                              control bar passed
============================  ====================  ===========================
