.. ======================================================================
.. s2_clean_rebuild.rst
.. Record of the first make signoff from a clean checkout
.. ======================================================================

=====================================
Run s2: Clean Rebuild and Sign-Off
=====================================

1 Run
=====

``make signoff THREADS=8 KEEP_GOING=1 RECORD=1`` was run on a fresh clone
of commit 6f60e56 with an empty ``build/``. It rebuilt the lane and the top
from RTL to GDS and views, ran the whole ``signoff run`` of the lane and
then of the top, whose levels item read the lane report of the same run,
and then the project's own scripts. Every step passed in 3,545 s (59
minutes). The clone lay outside the project's usual place, so the lock
check read N/A in both runs. The run's figures equal those recorded in
run s1, and ``runs/signoff.csv`` was written again unchanged.

The following lines are the run's summary.

::

    make signoff at 6f60e56, threads 8, flags '--record'
    PASS  lane_build                   43 s
    PASS  top_build                   157 s
    PASS  lane_signoff                619 s  SIGNOFF PASS bwdet_lane: 26 passed
    PASS  top_signoff                1784 s  SIGNOFF PASS bwdet_top: 28 passed
    PASS  lane_floorplan                2 s
    PASS  top_floorplan                 3 s
    PASS  lane_crossings               38 s
    PASS  top_crossings               306 s
    PASS  lane_flat_timing             57 s
    PASS  top_flat_timing             507 s
    PASS  lane_clocks                   3 s
    PASS  top_clocks                    5 s
    PASS  lane_scan_shift               6 s
    PASS  top_scan_shift               14 s
    PASS  four_state                    1 s
    make signoff: PASS, every step passed in 3545 s

2 Results
=========

The following table gives the main figures of both levels.

=================================  ====================  ====================
Item                               bwdet_lane            bwdet_top
=================================  ====================  ====================
Setup slack, worst                 +151.1 ps (func SS)   +17.0 ps (func SS)
Hold slack, worst                  +6.0 ps (FF)          +10.3 ps (FF)
Mutants, all and control           29 of 30, 20 of 20    28 of 30, 18 of 20
Synthesized cells (limit)          14,739 (29,400)       41,455 (82,200)
Die area                           6,541.6 um2           78,428.7 um2
Static drop (estimate at the top)  0.096%                1.43%
Power at TT (estimate at the top)  2.997 mW              136.1 mW
DRC windows checked                36 of 78              166 of 828
Crossing report, SS / FF           23.2 / 12.0 ps        45.3 / 18.2 ps
Root insertion, SS                 208.6 to 209.7 ps     529.9 to 548.8 ps
Worst skew in a domain, SS         9.6 ps (clk_half)     61.0 ps (clk_qtr)
SLVT share                         0.0%                  10.9%
Scan chains shifted                6 of 6                55 of 55
=================================  ====================  ====================

Flat timing of the top passed setup at SS and hold at FF in both modes,
with the worst hold at FF of 5.3 ps on ``clk_half`` inside the lanes.

3 Open Points
=============

The top's mutant run left four survivors: LAST_SEARCH bit 4, a lane 3
history bit (drawn in place of an SRAM enable held on, which the sign-off
command now sets aside by rule), DROPS bit 9 and the search start's
hold-slot term. The prover that would try the survivors for equivalence
was stopped by the kernel for lack of memory. It needs about 19 GB for each
of its two runs, and a mutant run of the testbench ran beside it.

The design rule check ran on 166 of the top's 828 windows and on 36 of the
lane's 78, by the sign-off command's own sampling rule.
