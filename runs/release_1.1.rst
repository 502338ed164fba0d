Release 1.1
===========

Release 1.1 is commit a9747e9, tagged ``v1.1``. Both levels read
SIGNOFF PASS from ``signoff run --release`` on a build of a clean checkout.
It replaces release 1.0, whose top was not signed off. The RTL is the same
as in release 1.0 and in signoff-2. The engine's layout is the same as
engine-11's. The top's layout was built again (top-21), because the engine's
timing views, which the top's flow reads, were corrected (below).

Release run
-----------

The release build (run signoff-3) ran in a clean clone with an empty build
folder on the 15-core build machine. The engine's flow (``make engine-gds THREADS=8``)
ran first from commit ed74e1f. The clone then moved to 96d6db4, which adds
the derated views, the bench's new steps and documents and changes no input
of the engine's flow, and ``make signoff THREADS=8`` ran there. It found the
engine's flow current by its content keys and built the rest. The bench and
documents moved on to 89cc80c before the release runs, and a9747e9 adds only
the top's record, documents and the layout picture to that. CI, mutant and
probe runs shared the machine for most of the time.

==========================================  ===========  ===================================
step                                        wall time    result
==========================================  ===========  ===================================
engine flow with its ECO (ed74e1f)          49 min 24 s  engine-11 again, same figures
``engine-abstract`` (96d6db4)               2 min 7 s    derated views written
``signoff-engine``                          40 min 2 s   SIGNOFF PASS, 30 checks
``marlstone-gds``                           1 h 29 min   top-21, five ECO rounds
``signoff-marlstone``                       37 min 1 s   30 passed, failed record only
``own-checks``                              1 h 10 min   every check and test PASS
``views``                                   2 min 54 s   15 views per level
``make signoff`` in all                     4 h 1 min    PASS but ``signoff-marlstone``
``signoff run --record``, top               30 min 17 s  figures written, SIGNOFF PASS
``signoff run --release``, engine           32 min 55 s  SIGNOFF PASS
``signoff run --release``, top              42 min 8 s   SIGNOFF PASS
==========================================  ===========  ===================================

The top's sign-off failed only the record: the exceptions covered 7,074
endpoints against top-20's recorded 7,064. ``--record`` wrote top-21's
figures into ``runs/signoff.csv``, which a9747e9 commits, and the release
runs read that record. Peak memory was 11.9 GB in ``make signoff`` and
11.3 GB in the top's release run.

Verdicts
--------

``signoff run signoff/LEVEL.toml -j 4 --release``, each with its own
``--out``, printed::

    SIGNOFF PASS engine: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS marlstone: 31 passed; not applicable: frozen, rebuilt, faults

The mutants check of the top's release run caught 26 of 30 over all modules
and 18 of 20 in control logic (``doc/verification.rst``).

Slack
-----

Slack in ns, setup / hold, from the sign-off runs of the release build
(engine and top) and ``make flat-timing`` (flat). Modes ``func`` and
``bist`` read the same figures.

=========  ======  =================  =================  =================
level      mode    slow               typ                fast
=========  ======  =================  =================  =================
engine     func    +0.222 / +0.258    +1.897 / +0.160    +2.421 / +0.071
engine     shift   +9.563 / +0.258    +11.989 / +0.160   +13.390 / +0.071
top        func    +0.125 / +0.178    +1.752 / +0.125    +2.690 / +0.086
top        shift   +16.108 / +0.178   +17.569 / +0.125   +18.250 / +0.086
flat       func    +0.125 / +0.178    not run            +2.690 / +0.086
flat       shift   +16.077 / +0.178   not run            +18.250 / +0.086
=========  ======  =================  =================  =================

Flat hold across the engines' edges is +0.382 ns at the slow corner and
+0.116 ns at the fast one into the engines, and +1.706 and +0.598 ns out of
them. The top's recovery is +4.819 ns and its removal +0.905 ns (slow) and
+0.242 ns (fast). The top's worst setup path runs from the input
``m_axis_tready`` to ``u_collector/u_output_queue/count[2]``.

The top's ECO read setup -0.429 ns before its first round, then -0.923,
-1.409, -1.214, -0.155 and +0.380 ns after rounds 1 to 5, with 0 slew and
capacitance pins left. The misses between were single-load nets in the
collector that detailed routing had detoured: after round 3 an
``sg13g2_o21ai_1`` drove 0.26 pF into one flip-flop 125 um away, with a slew
of 3.9 ns. Sign-off then read +0.125 ns, 0.255 ns below the ECO's last read,
which is the reference register's error described below.

Own checks
----------

Every own check and its failing-input test passed in ``make signoff``
(``build/logs/own-checks.log``).

==========================  =============================================================
check                       result
==========================  =============================================================
utilization                 engine 63.57% (51% to 67%), top 62.92% (60.95% to 62.95%)
decap per 100 um tile       engine 140 tiles, worst 5.38%; top 211 tiles, worst 7.03%
spares                      engine 1.55%, worst flip-flop 81.3 um; top 1.79%, worst 129.8 um
density steps               engine 11.92 points (Metal3), top 12.39 points (Metal3)
flat timing                 6 sessions, every slack met, parasitics annotated
gate-level scan             engine 8 chains of 620 to 621, top 8 chains of 2,737 to 2,741
gate-level reset            no control output unknown for 64 cycles at either level
gate-level BIST             engine done after 5,126 cycles, top 5,154 (register) and 5,159 (TAP)
pin grid                    pass
failing-input tests         metrics, gatesim, flat timing, density, fill, pin grid: all caught
==========================  =============================================================

The top's utilization is 0.03 points under its own limit, its Activ density
35.27% against the kit's 35%, and its ``clk`` port skew 0.470 ns against
0.5 ns.

Views
-----

``make views`` wrote 15 views per level into the clone's ``build/views``.
Their lists with checksums and the pin order reports are kept in
``runs/views``. The lists name the commit as ``89cc80c-dirty``, because
``--record`` had rewritten ``runs/signoff.csv`` in the clone by then.

=============================  ========  =================================
view (``build/views/LEVEL``)   engine    top
=============================  ========  =================================
filled GDS                     72.1 MB   183.8 MB
LEF abstract                   26.7 kB   47.9 kB
Liberty, each corner           95.8 kB   98.8 kB
SPEF, each corner              41.0 MB   23.2 MB
Verilog, without supplies      12.5 MB   12.2 MB
Verilog, with supplies         17.0 MB   19.1 MB
CDL                            10.8 MB   23.3 MB
SDC func, shift, bist          57 kB     80, 48 and 80 kB
pin order                      4.8 kB    8.7 kB
=============================  ========  =================================

``make check-arcs-test`` ran in the clone after the release build and caught
the moved value.

The engine's views read hold 43 ps better than flat
----------------------------------------------------

Top-20's sign-off, with the engine's views, read hold +0.055 ns at the fast
corner into the engines' inputs, and the flat run of signoff-2 read
+0.012 ns on the same paths. The path was taken apart in the engine's own
timing view session at the fast corner, for ``llr_ready`` and five other
inputs, against the view's ``hold_rising`` values.

=====================================  ===========  ===========
part of ``llr_ready``'s hold (fall)    engine STA   fast view
=====================================  ===========  ===========
clock latency to ``u_input/ready``     1.0016 ns    0.9539 ns
data path from the pin                 0.1365 ns    0.1437 ns
library hold time                      -0.1219 ns   -0.1219 ns
hold value (latency + hold - data)     0.7432 ns    0.6883 ns
=====================================  ===========  ===========

The view's value, 0.68827 ns, equals the engine's own timing with every
derate at 1.0: its latency is the derated 1.0016 ns divided by 1.05 and its
data path the derated 0.1365 ns divided by 0.95. ``write_timing_model``
ignores ``set_timing_derate``, a known and intended behaviour of OpenROAD's
timing model writer. At the top, sign-off derates the view's delay arcs as it
does any cell's, which covers the engine's clock-to-output paths, but not its
setup and hold values. The engine's own 5% on its clock tree and its input
paths was therefore lost at every input: 55 ps on ``llr_ready``'s hold and
64 ps on ``sample_valid``'s, at zero input slew. The parasitics, the clock's
propagation and the corner's Liberty were the same in both sessions, and the
derates, 5% early and late on cells and nets, are the only difference.

The views now take each setup and hold value from the same session timed
again with the derates, from a zero input delay and without uncertainty
(``flow/common/check_arcs.tcl``). The same timing with the derates at 1.0
must also give back ``write_timing_model``'s values within 1 ps, and it
does so to 0.0 ps on all 266 values at every corner. ``make
check-arcs-test`` moves one value by 10 ps and sees the check fail
(FLW-0065). The values rose as below (engine-11's layout, release build).

======  =====================  ==========================
corner  setup and hold values  rise over the nominal value
======  =====================  ==========================
slow    266                    108.9 to 166.6 ps
typ     266                    69.1 to 103.9 ps
fast    266                    48.1 to 69.8 ps
======  =====================  ==========================

The views were written both ways from engine-11's database, and the hold
into the engines' inputs on top-21 was timed with each, in a session of the
top with sign-off's parasitics and the functional constraints.

======  ===========  ===========  ===========
corner  nominal      derated      flat
======  ===========  ===========  ===========
slow    +0.522 ns    +0.391 ns    +0.382 ns
fast    +0.162 ns    +0.101 ns    +0.116 ns
======  ===========  ===========  ===========

Before the fix the views read hold 140 ps better than flat at the slow
corner and 46 ps better at the fast one, as top-20's 43 ps. After it they
read 9 ps better at the slow corner and 15 ps worse at the fast one. The
integration notes ask for 20 ps of margin. Top-21 was built with the derated
views, so its layout differs from top-20's, whose sign-off with the derated
views was not run.

The flow's setup read 0.28 ns better than sign-off
--------------------------------------------------

Top-20's ECO read setup +0.411 ns, and sign-off +0.128 ns on the path from
``m_axis_tready``. Top-20's databases were not kept, so the same path was
timed on top-21, after its second ECO round and on its final database, in
three set-ups with the same extracted parasitics and engine views
(``signoff``'s own session is read with the slow corner alone).

===================================  ===================================  ==============  ==============
session                              reference register of the budget     round 2         final
===================================  ===================================  ==============  ==============
ECO's: two corners, constraints      ``u_bist_controller/busy``,          +0.462 ns       +0.407 ns
before the SPEF                      2.362 ns
two corners, constraints after       ``u_west_stage2/cfg_llr_scale[1]``,  +0.181 ns       not run
the SPEF                             2.642 ns
sign-off's: slow alone, constraints  ``u_west_stage2/cfg_llr_scale[1]``,  +0.181 ns       +0.125 ns
after the SPEF                       2.643 ns
===================================  ===================================  ==============  ==============

The last session reads exactly sign-off's +0.125 ns on the final database.

The port budgets count from the register whose clock arrival lies nearest
the mean (``at_mean_arrival``), and the sign-off command's SDC procedures pick that register
when the constraints are read. ``flow/common/eco.tcl`` reads them right
after the database, before any parasitics, so it picks a register by the
clock tree without wires, whose latency turns out 0.28 ns below the chosen
one once the SPEF is read. Every input budget then starts 0.28 ns early, and
the path from ``m_axis_tready`` reads 0.28 ns better: the whole gap, 0.281
ns after round 2 and 0.282 ns on the final database, against 0.283 ns on
top-20. The number of corners makes no difference here.

The fix is to read the constraints once the first extraction's SPEF is
read, in ``eco_report`` and in the repair phase, as sign-off does. It changes
the ECO's repairs and so the databases of both levels, and is therefore
left for the next layout change.

Not run
-------

* Top-20's sign-off with the derated views. The top was built again with
  them instead (top-21), because its flow reads the views.
* Flat timing at the typical corner, which the flat script does not read,
  and setup across the engines' edges through the views against flat.
* The derating of the top's own timing views (``marlstone_*.lib``), which
  still carry nominal setup and hold values.
* The ECO's fix for the reference register, left for the next layout change.
* A trace of the ten endpoints by which the exceptions' coverage grew
  (7,064 on top-20, 7,074 on top-21), against five more timed endpoints.
* The stricter antenna deck of the closing notes, last run on top-20.
