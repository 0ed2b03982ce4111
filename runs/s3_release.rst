.. ======================================================================
.. s3_release.rst
.. Record of the release 1.0 sign-off
.. ======================================================================

==============================
Run s3: Release 1.0 Sign-Off
==============================

1 Run
=====

``make signoff THREADS=8 RELEASE=1 KEEP_GOING=1`` was run on a fresh clone
of commit 21d36e0 with an empty ``build/``, and ``make handoff`` after it.
Both levels were rebuilt from RTL to GDS, the whole ``signoff run`` of the
lane and then of the top ran with ``--release``, and every own script ran.
Every step passed in 3,351 s (56 minutes). The lock and the record checks
compared in both runs and passed. The following lines are the summary.

::

    make signoff at 21d36e0, threads 8, flags '--release'
    PASS  lane_build                   50 s
    PASS  top_build                   188 s
    PASS  lane_signoff                697 s  SIGNOFF PASS bwdet_lane: 28 passed
    PASS  top_signoff                1528 s  SIGNOFF PASS bwdet_top: 30 passed
    PASS  lane_floorplan                1 s
    PASS  top_floorplan                 3 s
    PASS  lane_crossings               34 s
    PASS  top_crossings               276 s
    PASS  lane_flat_timing             60 s
    PASS  top_flat_timing             490 s
    PASS  lane_clocks                   2 s
    PASS  top_clocks                    4 s
    PASS  lane_scan_shift               5 s
    PASS  top_scan_shift               12 s
    PASS  four_state                    1 s
    make signoff: PASS, every step passed in 3351 s

2 Results
=========

The layout is that of run s2, so its timing, IR, power, clock and crossing
figures are the same. The testbench now compares the search cycle count
exactly and plays the hold-slot, full-range and CFO chain cases, which
raised the mutant figures and the largest tag latency.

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
=================================  ====================  ====================

The only top survivor is DROPS bit 9, which needs 512 drops. The prover
that would try survivors for equivalence was stopped by the kernel for
lack of memory (about 19 GB for each of its two runs), because a mutant
draw of the testbench ran beside the release run. That draw was stopped,
so the top's draws 2 and 3 on the final testbench were not completed.

3 Hand-off
==========

``make handoff`` then built every view into ``build/handoff/`` and passed
(32 lines of manifest). Excerpts follow.

::

    Hand-off views built from commit 21d36e0a5aa3a5de6f27b3ed7d022a9b2ccf749a
    PASS  bwdet_lane.func.sdc SS: every object matched, 43052 instances
    PASS  bwdet_top.func.sdc SS: every object matched, 457663 instances
    PASS  bwdet_top.shift.sdc SS: every object matched, 457663 instances
    PASS  pin order: 204 pins in the order of 8 table rows, from north, bits ascending
    crossings: PASS SS, 16624 pairs, worst 45.3 ps, 0 over 80 ps
    crossings: PASS FF, 16624 pairs, worst 18.2 ps, 0 over 80 ps
    handoff: PASS, views in build/handoff
