Hand-off reports
================

These are excerpts of the release run's reports (engine-10 and top-15,
``release_1.0.rst``). ``make signoff`` writes the full reports again:
the sign-off command's under ``build/signoff/LEVEL``, the layout metrics
under ``build/metrics/LEVEL`` and the density steps under ``build/density``.

Static IR drop
--------------

The sign-off command solves each rail statically with the power of the
``workload`` run at the typical corner (1.20 V). The engine is fed at its
TopMetal1 supply pins. The top is fed only at its five taps per rail on
TopMetal2, three on the north edge and two on the south edge.

======  ====  =========  ==========================  ==================================
level   rail  drop       worst point (um)            sources
======  ====  =========  ==========================  ==================================
engine  VDD   0.055%,    ``delaybuf_46_clk``         33 TopMetal1 pin shapes
              0.66 mV    (1203.60, 578.85)
engine  VSS   0.061%,    ``delaybuf_41_clk``         34 TopMetal1 pin shapes
              0.73 mV    (1120.08, 582.51)
top     VDD   0.786%,    ``u_engine2``               (440.80, 3871.92), (1322.40,
              9.43 mV    (1326.72, 1389.84)          3871.92), (2204.00, 3871.92),
                                                     (661.20, 23.04), (1983.60, 23.04)
top     VSS   0.650%,    ``hold3621``                (440.80, 3928.53), (1322.40,
              7.81 mV    (437.96, 2249.31)           3928.53), (2204.00, 3928.53),
                                                     (661.20, 79.64), (1983.60, 79.64)
======  ====  =========  ==========================  ==================================

The engine used 25.82 mW and the whole top 122.0 mW, the four engines
included. Drop scales with current, so at 1.25 times this sustained load the
engine's worst rail drops 0.076% and the top's 0.982%, 1.06% in all against
the requirement's 2% per rail.

Density
-------

The kit's global densities, from the sign-off command's DRC run on each
final GDS, and the largest step of each metal between adjacent 100 um
windows outside the memories (``scripts/density_steps.py``). Steps matter
because the dielectric thickness after polish follows the density averaged
over a window ("Dummy fill effect on CMP planarity", section 3, and the
thesis on copper plating and CMP pattern dependencies, sections 5.4 and
6.3).

===========  ==============  ===============  ==============  ===============  =========
layer        engine density  engine step      top density     top step         kit range
===========  ==============  ===============  ==============  ===============  =========
Activ        36.44%          not measured     35.26%          not measured     35 to 55%
GatPoly      18.64%          not measured     23.45%          not measured     15% min
Metal1       41.51%          0.63             41.59%          1.26             35 to 60%
Metal2       39.28%          7.15             40.26%          10.03            35 to 60%
Metal3       40.03%          12.07            40.63%          12.80            35 to 60%
Metal4       41.68%          9.92             41.89%          12.49            35 to 60%
Metal5       41.89%          4.97             41.86%          11.03            35 to 60%
TopMetal1    38.49%          4.38             38.66%          7.19             25 to 70%
TopMetal2    32.25%          6.36             57.92%          10.05            25 to 70%
===========  ==============  ===============  ==============  ===============  =========

Every step lies within the 15-point limit. The top's Activ density is
0.26 points above the kit's minimum.

Spare gates
-----------

Each group holds one ``sg13g2_a21oi_2``, ``buf_4``, ``inv_4``, ``mux2_2``,
``nand2_2``, ``nor2_2`` and ``xor2_1``, each input tied by a ``tielo`` cell
of its own. The groups' names start with ``spare_N_``, and
``build/metrics/LEVEL/spares.txt`` lists every group with its centre and
gates for an ECO to find them.

======  ======  =====  ====================  =================================
level   groups  gates  share of cell area    worst flip-flop distance
======  ======  =====  ====================  =================================
engine  76      532    1.55% (1.01% gates)   81.3 um, ``u_core/u_metrics/``
                                             ``g_bank[1].metric[117]``
top     36      252    1.81% (1.18% gates)   129.8 um,
                                             ``u_east_stage0/word_data[0]``
======  ======  =====  ====================  =================================

Decap
-----

``build/metrics/LEVEL/decap.txt`` lists each 100 um tile from the core
origin with its cell and decap area.

======  =====  ========  ====================  ==========================
level   tiles  failing   decap, whole level    worst tile
======  =====  ========  ====================  ==========================
engine  140    0         5.61% of cell area    5.40%, (707.68, 607.56)
top     209    0         91.74% of cell area   7.08%, (2210.08, 3411.34)
======  =====  ========  ====================  ==========================

The top's share is high because its rows hold decap wherever the few top
cells leave them free, which also carries the Activ that its global density
needs.
