Ninth pass
==========

This record covers engine-12, top-26 and the sign-off build signoff-8. They
are the first layouts with antenna diodes at the macros' pins. The RTL and
the constraints are unchanged, and both levels were built on a new build
machine from an empty build folder.

Cause and fix
-------------

Top-25's merged GDS broke the antenna rule on 12 nets while
``check_antennas`` passed at both levels and the sign-off command's antenna
check passed. A copy of the kit's antenna deck that counts a driver or
diode only from the metal that joins it showed them:

=================================================  ==================================  =================
gate                                               net                                 ratio (limit 200)
=================================================  ==================================  =================
``u_west_stage2/mbist_fail[1]`` flip-flop, D       ``engine_mbist_fail[5]``            505 on Metal4
``u_west_stage1/mbist_fail[1]`` flip-flop, D       ``engine_mbist_fail[3]``            502 on Metal4
``u_west_stage1/mbist_fail[0]`` flip-flop, D       ``engine_mbist_fail[2]``            494 on Metal4
``u_west_stage3/mbist_fail[1]`` flip-flop, D       ``engine_mbist_fail[7]``            438 on Metal4
``u_west_stage3/mbist_fail[0]`` flip-flop, D       ``engine_mbist_fail[6]``            417 on Metal4
``u_west_stage0/mbist_fail[1]`` flip-flop, D       ``engine_mbist_fail[1]``            402 on Metal4
``u_west_stage0/mbist_fail[0]`` flip-flop, D       ``engine_mbist_fail[0]``            383 on Metal4
``u_west_stage2/mbist_fail[0]`` flip-flop, D       ``engine_mbist_fail[4]``            376 on Metal4
``u_west_stage1/mbist_done`` flip-flop, D          ``engine_mbist_done[1]``            250 on Metal4
``u_dispatcher/u_staging/u_macro/B_BIST_ADDR[1]``  ``u_dispatcher/u_staging/net2174``  236 on Metal3
``u_collector/u_reorder/u_macro/A_ADDR[4]``        ``u_collector/u_reorder/net1803``   232 on Metal3
``u_collector/u_reorder/u_macro/A_ADDR[1]``        ``u_collector/u_reorder/net1800``   226 on Metal4
=================================================  ==================================  =================

``check_antennas`` sees a macro only through its LEF. Nine of the nets run
from an engine output to a flip-flop at the top, and the engine's driver
joins its pin only on a higher metal than the top's wire, so the top's
Metal1 to Metal4 stood on the flip-flop's gate alone. The other three end on
a memory input, whose own wire inside the memory takes up to 41% of the
limit. The kit's own deck passes most of them, because it lets a diffusion
protect a gate whichever layer joins them.

From 585ebfd on, ``flow/common/pin_diodes.tcl`` puts an ``sg13g2_antennanp``
beside every input of a memory or engine and beside every gate that a
memory or engine output drives, in the nearest free sites, after the tree's
hold repair and before global routing. The ECO runs it again after its hold
repair, so a pin that a new buffer has taken to another net gets a diode of
its own there. ``make antenna-engine`` and ``make antenna-marlstone`` run
the stricter copy of the deck on each level's merged GDS, and ``make
antenna-test`` shows it passing a gate on 100 um of Metal1 with a diode on
that Metal1 and failing the same gate without a diode and with a diode that
only Metal2 joins. The kit's deck passes the last case.

With the diodes, the engine's ECO met its memories' slew and capacitance
limits only after two changes (de62bc7, 4d643cb). It now repairs slew and
capacitance as the top's does (20% margins), and drives a net that stays
overloaded through a buffer at the driver's pin, where the top's ECO placed
it at the driver's origin:

========================================  ============  ===========  ===========================
engine ECO                                setup (ns)    hold (ns)    slew and capacitance pins
========================================  ============  ===========  ===========================
before                                    -0.405        -0.004       3
setup and hold only                       +0.143        +0.075       8
with repair_design                        +0.121        +0.075       1 (``B_DOUT[11]``, 0.07 pF
                                                                     against 0.06)
with a buffer at that output (taken)      +0.107        +0.073       0
========================================  ============  ===========  ===========================

Seven of the eight were ``A_BIST_DIN`` pins of the sample buffer on two BIST
data nets, each with one diode per pin, at 0.73 ns of slew against 0.60 at
the slow corner. ``repair_design`` left the memory output ``B_DOUT[11]`` as
it was, and the overloaded-net step placed its buffer beside the pin.
