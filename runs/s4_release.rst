.. ======================================================================
.. s4_release.rst
.. Record of the release 1.1 sign-off
.. ======================================================================

==============================
Run s4: Release 1.1 Sign-Off
==============================

1 Run
=====

``make signoff THREADS=8 RELEASE=1 KEEP_GOING=1`` was run on a fresh clone
of commit 7d10de8 with an empty ``build/``, and ``make handoff`` after it.
7d10de8 differs from release 1.0 (21d36e0) only in the top testbench's
cases and run lists and in documents; RTL, constraints and flow are the
same. Both levels were rebuilt from RTL to GDS, the whole ``signoff run``
of the lane and then of the top ran with ``--release``, and every own
script ran. Every step passed in 3,602 s (60 minutes), and no other job ran
beside the top's sign-off. The lock and the record checks compared in both
runs and passed. The following lines are the summary.

::

    make signoff at 7d10de8, threads 8, flags '--release'
    PASS  lane_build                   44 s
    PASS  top_build                   162 s
    PASS  lane_signoff                634 s  SIGNOFF PASS bwdet_lane: 28 passed
    PASS  top_signoff                1809 s  SIGNOFF PASS bwdet_top: 30 passed
    PASS  lane_floorplan                2 s
    PASS  top_floorplan                 3 s
    PASS  lane_crossings               36 s
    PASS  top_crossings               308 s
    PASS  lane_flat_timing             64 s
    PASS  top_flat_timing             516 s
    PASS  lane_clocks                   2 s
    PASS  top_clocks                    4 s
    PASS  lane_scan_shift               5 s
    PASS  top_scan_shift               13 s
    PASS  four_state                    0 s
    make signoff: PASS, every step passed in 3602 s

2 Results
=========

The layout is rebuilt from the same sources as runs s2 and s3, and every
layout figure came out the same. The testbench adds the ``stf_cfo``,
``ltf_window`` and ``stf_energy`` cases (Top Testbench, section 4); the
bench figures, which come from the workload run, did not change.

=================================  ====================  ====================
Item                               bwdet_lane            bwdet_top
=================================  ====================  ====================
Setup slack, worst                 +151.1 ps             +17.0 ps
Hold slack, worst                  +6.0 ps               +10.3 ps
Mutants, all and control           29 of 30, 20 of 20    30 of 30, 19 of 20
Coverage, lines and branches       100%, 99.1%           99.6%, 99.6%
Largest search, tag latency        --                    2,220 cycles, 4,554 ns
Synthesized cells (limit)          14,739 (29,400)       41,455 (82,200)
Static drop (estimate at the top)  0.096%                1.43%
Power at TT (estimate at the top)  2.997 mW              136.1 mW
DRC windows checked                36 of 78              166 of 828
Crossings, worst SS / FF           23.2 / 12.0 ps        45.3 / 18.2 ps
Scan chains shifted                6 of 6                55 of 55
=================================  ====================  ====================

With no job beside it, the survivor prover finished this time: in the
top's default draw it proved one control mutant equivalent and set one
aside by its rule (a change only of a RAM's idle pins, unused reads, word
order or scan mode), and both were redrawn. The only top
survivor is DROPS bit 9, which needs 512 drops. The top's clock targets
read a skew (latest less earliest arrival at the domain's register clock
pins) of 2.1 ps on ``clk_half`` and 43.8 ps on ``clk_qtr`` at FF. The SS
figures of the same layout, 61.0 ps on ``clk_qtr``, are those of run s2.
The SLVT share is 10.9% of 59,347 placed cells.

3 Hand-off
==========

``make handoff`` then built every view into ``build/handoff/`` and passed
(32 lines of manifest). The fast lane view gives ``east_valid`` a
clock-to-output of 165 ps against 300 ps in the slow view, so each corner's
view was written with its own delays. Excerpts follow.

::

    Hand-off views built from commit 7d10de821bd910076ba89b0b73ab336ade668b94
    PASS  bwdet_lane.func.sdc SS: every object matched, 43052 instances
    PASS  bwdet_top.func.sdc SS: every object matched, 457663 instances
    PASS  bwdet_top.shift.sdc SS: every object matched, 457663 instances
    PASS  pin order: 204 pins in the order of 8 table rows, from north, bits ascending
    crossings: PASS SS, 16624 pairs, worst 45.3 ps, 0 over 80 ps
    crossings: PASS FF, 16624 pairs, worst 18.2 ps, 0 over 80 ps
    handoff: PASS, views in build/handoff
