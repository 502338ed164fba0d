Release 1.0
===========

Release 1.0 is commit ad4fe24, tagged ``v1.0``. The engine is signed off.
The top is not: the sign-off command reads SIGNOFF FAIL at the top, and the
hand-off goes out from the release run's routed top (top-15) with the open
items below.

Release run
-----------

The release run was one ``make signoff THREADS=8`` in a clean clone with an
empty build folder, on the 15-core build machine. It started at commit
f5ebf11. The engine's steps (``engine-gds``, ``engine-abstract`` and
``signoff-engine``) ran from that commit. While the top's synthesis had just
begun, the run was stopped and the clone moved to ad4fe24, which repairs the
top's ECO with the global routes' parasitics (``third_pass.rst``), and the
remaining steps (``marlstone-gds``, ``signoff-marlstone``, ``own-checks``
and ``views``) ran there in the same build folder. The commits between them
change no input of the engine's build except ``flow/common/eco.tcl``, whose
change is off for the engine, so ad4fe24 builds the same engine.

======================  ================  ================================
part                    wall time         result
======================  ================  ================================
engine steps            1 h 7 min         engine SIGNOFF PASS
top steps               2 h 3 min         top SIGNOFF FAIL, own checks all
                                          pass but flat timing, views
                                          written
whole run               3 h 10 min        the two parts, without the 3
                                          minutes between them
======================  ================  ================================

Then ``signoff run --release`` ran on each level, each with its own output
folder. At the top it ran after ``signoff run --record`` on the checks that
hold the recorded figures, because the cell area, cell count, endpoints and
wire length had moved by more than 2% from top-13's record.

======  ===================================================================
level   ``--release`` verdict
======  ===================================================================
engine  SIGNOFF PASS, 29 passed; lock, frozen, rebuilt, levels and faults
        not applicable (18 min 14 s at six jobs)
top     SIGNOFF FAIL, 26 passed; failed antenna, slack, clocks, electrical;
        lock, frozen, rebuilt and faults not applicable
======  ===================================================================

The hand-off views are in the clone's ``build/views``. Their lists with
checksums and the pin order reports of both levels, as the release run wrote
them, are kept in ``runs/views``. The lists name the commit as
``ad4fe24-dirty``, because ``--record`` had rewritten ``runs/signoff.csv`` in
the clone by then, which is the only file that differed.

=============================  ========  =================================
view (``build/views/LEVEL``)   engine    top
=============================  ========  =================================
filled GDS                     72.1 MB   183.6 MB
LEF abstract                   22.9 kB   41.3 kB
Liberty, each corner           95.8 kB   98.8 kB
SPEF, each corner              41.0 MB   22.8 MB
Verilog, without supplies      12.5 MB   12.2 MB
Verilog, with supplies         17.0 MB   19.1 MB
CDL                            10.8 MB   23.3 MB
SDC func, shift, bist          54 kB     79, 48 and 79 kB
pin order                      4.8 kB    8.7 kB
=============================  ========  =================================

The lock check was not applicable in the clone, which has no locked limits
beside it. The same limits files passed the lock check in the working
checkout, and ``signoff/`` holds them unchanged.

Signed off
----------

The engine passes every check of the sign-off command: setup +0.012 ns at
the slow corner, hold +0.034 ns at the fast one, in every mode; IR drop
0.061%; DRC, LVS and antennas clean; 26 of 30 mutants caught; coverage
99.7% of lines and branches. Its own checks pass: utilization 63.52%, decap
in all 140 tiles (worst 5.40%), spares 1.55% (worst flip-flop 81.3 um),
largest density step 12.07 points.

At the top these pass: DRC, LVS, the levels check (the engine's passing run
on the same GDS), IR drop (0.786%), power, placement, routing, crossings,
equivalence, gate-level simulation, mutants, coverage, recovery, hold at the
slow and typical corners, port skew, and the own checks of utilization
(62.90%), decap (all 209 tiles, worst 7.08%), spares (1.81%, 129.8 um),
density steps (largest 12.80 points), scan, reset and BIST on the final
netlists, and the pin grid.

Open
----

======================  ===================================================================
item                    figure and cause
======================  ===================================================================
top setup               -0.418 ns at the slow corner on 2 endpoints, from an east stage's
                        ``word_valid`` through ``sg13g2_buf_1`` fanout buffers to the
                        collector's tag store (top-16 reads -0.011 ns on 1)
top hold                -0.033 ns at the fast corner on one scan data pin of the
                        collector's output register (top-16 passes)
top clock slew          402.7 ps against 150 ps at the typical corner on one west stage
                        flip-flop left on an upper tree net (top-16 passes)
top antenna             2 nets, ratios 245.75 and 225.43 against 200 (top-16 passes)
top electrical          37 slew and 6 capacitance pins at the slow corner (top-16: 22 and 7)
flat timing             the top's own setup and hold misses above; every other path of the
                        flat design meets, hold across the engines' edges +0.014 ns fast
symbol time per pass    one pass advances every 40 cycles against 24, with two passes
                        interleaved; burst, carrier and latency budgets are met
======================  ===================================================================

The static channel profile of the backward passes (design review case S2)
stays a known weakness. The top's figures in the README come from this run.
