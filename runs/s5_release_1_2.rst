.. ======================================================================
.. s5_release_1_2.rst
.. Record of the release 1.2 sign-off
.. ======================================================================

==============================
Run s5: Release 1.2 Sign-Off
==============================

1 Run
=====

``make signoff-eco THREADS=8 RELEASE=1 KEEP_GOING=1`` was run with an
empty ``HOME`` on a fresh clone of commit 28a892c with an empty
``build/``. It rebuilt release 1.1, applied the ECO (run e2), and ran the
whole ``signoff run --release`` of the lane and then of the top on the
ECO's configurations. An earlier start at 82e9e13 had stopped at once,
because the calling make passed ``ECO=1`` on to the release builds. The
following lines are the summary of the first pass.

::

    make signoff at 28a892c, threads 8, flags '--release', ECO '1'
    PASS  lane_build                   43 s
    PASS  top_build                   165 s
    PASS  eco_lane_build              167 s
    PASS  eco_top_build               131 s
    PASS  lane_signoff                703 s  SIGNOFF PASS bwdet_lane_eco: 28 passed
    FAIL  top_signoff                1893 s  SIGNOFF FAIL bwdet_top_eco: 29 passed; failed: electrical
    PASS  lane_floorplan                3 s
    PASS  top_floorplan                 7 s
    PASS  lane_crossings               38 s
    PASS  top_crossings               298 s
    PASS  lane_flat_timing             59 s

The top's electrical check failed on its port buffers: the ECO had joined
new logic to ``hresetn`` and ``ahb_hwdata[7]`` ahead of their buffers. The
pass was stopped, the ECO stage was fixed (commit 4c05150), and in the
same clone the remaining steps ran as a second pass. The content stamps
rebuilt the lane's ECO database byte for byte (its views were not made
again) and the top's ECO on the fixed stage.

::

    second pass at 4c05150, threads 8, flags '--release', ECO '1'
    PASS  eco_top_build                78 s
    PASS  top_signoff                1756 s  SIGNOFF PASS bwdet_top_eco: 30 passed
    PASS  top_floorplan                 8 s
    PASS  top_crossings               358 s
    PASS  top_flat_timing             581 s
    PASS  lane_clocks                   3 s
    PASS  top_clocks                    4 s
    PASS  lane_scan_shift               5 s
    PASS  top_scan_shift               13 s
    PASS  four_state                    0 s

``make handoff ECO=1`` then built every view into ``build/eco/handoff/``.
The clone lay outside the folder of the locked limits, so the lock item
of both runs was not applicable; ``signoff lock`` in the working checkout
compared the same two limits files and passed. The record item compared
every figure with ``runs/signoff.csv`` and passed at both levels. One
clean single pass of ``make signoff-eco`` at 4c05150 was not run.

2 Results
=========

The following table gives the figures of both levels.

=================================  ====================  ====================
Item                               bwdet_lane            bwdet_top
=================================  ====================  ====================
Setup slack, worst (SS)            +151.1 ps             +17.0 ps
Hold slack, worst (FF)             +6.0 ps               +10.3 ps
Mutants, all and control           28 of 30, 20 of 20    29 of 30, 18 of 20
Coverage, lines and branches       100%, 99.1%           99.6%, 99.6%
Largest search, tag latency        --                    2,220 cycles, 4,554 ns
Four-antenna case                  --                    31 of 32 detected
Synthesized cells (limit)          14,696 (29,400)       41,290 (82,200)
Static drop (estimate at the top)  0.096%                1.43%
Power at TT (estimate at the top)  2.98 mW               136.0 mW
Crossing report, SS and FF         23.1, 12.0 ps         45.2, 18.2 ps
Scan chains shifted                6 of 6                55 of 55
=================================  ====================  ====================

The lane's survivors are mutant 24 (a bit of the L-STF correlation's
reset write, release 1.1's known survivor) and mutant 16: the arm timer
cleared to 1 instead of 0 after an event. With the event window at 150
to 199, a timer of 1 decrements to 0 at the next completion and raises
no event, so that mutant changes no output by reasoning. That reasoning
was wrong, and the case that catches the mutant is described in the
record of run s6, section 2. The top's
survivors are mutant 26 (an SRAM's chip enable stuck at 1, a change of
its idle pins only), mutant 99 (the channel matcher's shape state) and
DROPS bit 9, which needs 512 drops. The survivor prover did not finish:
its Yosys process was killed (exit -9) with no other job on the machine,
so mutants 99 and 26 are listed, not proved, and the effect of mutant 99
was not analysed.
