.. ======================================================================
.. s6_release_1_2.rst
.. Record of the single-pass release 1.2 sign-off
.. ======================================================================

======================================
Run s6: Release 1.2 in One Clean Pass
======================================

1 Run
=====

``make signoff-eco RELEASE=1 THREADS=8 KEEP_GOING=1`` was run once on a
fresh clone of commit f36540e, with an empty ``build/``, beside the
folder of the locked limits, so that the lock item of both runs was
applicable. Commit f36540e has the RTL, patches, constraints and flow of
commit 4c05150, at which run s5 signed off release 1.2 in two passes. The
target rebuilt release 1.1, applied the ECO, ran the whole
``signoff run --release`` of the lane and then of the top on the ECO's
configurations, and ran every own script on the ECO's layouts. Its
summary follows.

::

    make signoff at f36540e, threads 8, flags '--release', ECO '1'
    PASS  lane_build                   49 s
    PASS  top_build                   190 s
    PASS  eco_lane_build              178 s
    PASS  eco_top_build               110 s
    PASS  lane_signoff                831 s  SIGNOFF PASS bwdet_lane_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  top_signoff                1919 s  SIGNOFF PASS bwdet_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  lane_floorplan                4 s
    PASS  top_floorplan                 9 s
    PASS  lane_crossings               43 s
    PASS  top_crossings               378 s
    PASS  lane_flat_timing             75 s
    PASS  top_flat_timing             683 s
    PASS  lane_clocks                   3 s
    PASS  top_clocks                    5 s
    PASS  lane_scan_shift               5 s
    PASS  top_scan_shift               15 s
    PASS  four_state                    0 s
    make signoff: PASS, every step passed in 4497 s

``make handoff ECO=1 THREADS=8`` then built every view into
``build/eco/handoff/`` in 248 s and passed its own checks (SDC objects at
both levels and modes, pin edge and order, crossings at SS and FF). The
lock item passed at both levels (0 of 2 locked files missing or changed),
and the record item compared every figure with ``runs/signoff.csv`` and
passed.

2 Results
=========

Every layout figure equals run s5's, as the ECO databases were rebuilt
from the same inputs. The following table gives the figures of both
levels.

=================================  ====================  ====================
Item                               bwdet_lane            bwdet_top
=================================  ====================  ====================
Setup slack, worst (SS)            +151.1 ps             +17.0 ps
Hold slack, worst (FF)             +6.0 ps               +10.3 ps
Mutants, all                       28 of 30              30 of 30, 1 set aside
Mutants, control                   20 of 20              19 of 20, 1 equivalent
Coverage, lines and branches       100%, 99.1%           99.6%, 99.6%
Largest search, tag latency        --                    2,220 cycles, 4,554 ns
Four-antenna case                  --                    31 of 32 detected
Synthesized cells (limit)          14,696 (29,400)       41,290 (82,200)
ECO cells added, removed           40, 15                30, 14
Nets rerouted                      110                   105
Static drop (estimate at the top)  0.096%                1.43%
Power at TT (estimate at the top)  2.98 mW               136.0 mW
Crossing report, SS and FF         23.1, 12.0 ps         45.2, 18.2 ps
Clock skew, widest domain (SS)     9.6 ps clk_half       61.0 ps clk_qtr
Scan chains shifted                6 of 6                55 of 55
=================================  ====================  ====================

The lane's survivors are mutant 24 (a bit of the L-STF correlation's
reset write, release 1.1's known survivor) and mutant 16. Run s5 read
mutant 16 as the arm timer cleared to 1 instead of 0 after an event, and
took it to change no output. That reading was wrong. The mutated netlist
inverts one bit of the write mask of ``arm_timer[decide_sub] <= 9'd0``,
so an event on subchannel 1 clears bit 3 of subchannel 0's timer. A
decision of subchannel 0 after such an event then moves by 8 timer steps
and can cross an edge of the event window. The lane case
``lane_arm_cross``, added after this run in ``eco/tests.patch``, places
the second L-LTF peak of one subchannel at timer 155 and at 205 after the
other subchannel's event, in both roles. With it the lane's function
sign-off of release 1.2 (``signoff run --only
lock,design,bench,coverage,mutants``) catches mutant 16 in run 2 and
gives 29 of 30 and 20 of 20, with mutant 24 alone surviving.

At the top, mutant 26 (an SRAM's chip enable stuck at 1) was set aside by
the sign-off command's rule for changes of a RAM's idle pins and redrawn,
and mutant 99 (the channel matcher's shape position loaded in every
state) was proved to change no output. That agrees with the RTL, because
``shape_position`` is read only in the state after ``MATCH_SHAPE``, which
is always entered from ``MATCH_SHAPE``. Mutant 104 (DROPS bit 9 held at 0)
survives, because no sign-off run drops 512 triggers. The long run
``make top-drops`` (case ``drops_long``, 600 drops) passes on both
releases, and ``make top-drops-bad`` shows that it fails on a copy of the
RTL with that bit held at 0 (Top Testbench, section 8).

3 Not Checked
=============

The sign-off command's proof of the remaining survivors did not run: its
Yosys process was stopped by the kernel's out-of-memory handler at 18.7 GB
while a second proof ran beside it, so survivor 104 was not tried for
equivalence. In run s5 the other of the two proofs was stopped in the
same way, which is why mutants 26 and 99 were listed there as survivors.
