.. ======================================================================
.. s1_whole_signoff.rst
.. Record of the first passing whole sign-off of both levels
.. ======================================================================

===================================
Run s1: Whole Sign-Off, Both Levels
===================================

1 Run
=====

The whole ``signoff run`` was made on each level, both modes and all three
corners, the lane first: ``signoff run signoff/bwdet_lane.toml -j 6
--record`` on the lane built at commit cf81b1a, then ``signoff run
signoff/bwdet_top.toml -j 8 --record`` on the top built at commit e8f242e,
whose layout is that of 7e6b7ba. Both runs wrote their figures into
``runs/signoff.csv``, so the record check reads N/A in these runs and
compares in later ones. The lane run took 14 minutes, the top run 27, of
which the design rule check of the top took 26 on 166 of its 828 windows.
Both ended in SIGNOFF PASS.

The top was then run once more at commit 1667986, with the crossing
registers matched on the routed shift (layout of c3ef5a5) and the new
margin cases of the testbench; that run also ended in SIGNOFF PASS, and its
figures are the ones recorded now. A top run at c3ef5a5 in between also
passed, but the testbench's case lists changed in the working tree while
it ran, so its bench, gatesim and mutant results belong to no commit and
are not counted.

2 Results
=========

The following table gives the main items of both runs.

==================================  ==================  ==================  ==================
Item                                bwdet_lane cf81b1a  bwdet_top e8f242e   bwdet_top 1667986
==================================  ==================  ==================  ==================
Verdict                             PASS, 26 checks     PASS, 29 checks     PASS, 29 checks
Setup slack, worst mode and corner  +151.1 ps           +15.9 ps            +17.0 ps
Hold slack, worst mode and corner   +6.0 ps             +2.2 ps             +10.3 ps
Mutants, all and control            29 of 30, 20 of 20  26 of 30, 15 of 20  28 of 30, 17 of 20
Coverage, lines and branches        100%, 99.1%         99.6%, 98.8%        99.6%, 99.0%
Static drop VDD (limit)             0.096% (1%)         1.43% (2%)          1.43% (2%)
Power at TT on the workload         2.997 mW            136.1 mW            136.1 mW
Synthesized cells (limit)           14,733 (72,000)     41,298 (48,000)     41,298 (48,000)
DRC windows checked                 36 of 78            166 of 828          166 of 828
==================================  ==================  ==================  ==================

The verdict line and some items of the top's run at 1667986 follow.

::

    PASS  gatesim      24 of 24 items passed, 892 s
    PASS  mutants      2 of 2 items passed, 1108 s
    PASS  drc          3 of 3 items passed, 1203 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    slack setup/func/SS pass 0.017046 ns (at least 0)
    slack hold/shift/FF pass 0.010329 ns (at least 0)
    mutants all 93.333 % (at least 85), 28 of 30 caught
    mutants control 85 % (at least 70), 17 of 20 caught
    levels bwdet_lane build/signoff/bwdet_lane/report.json says PASS
    goals bench_max_search_cycles 2220 (at most 2600)
    goals bench_max_tag_latency_ns 3248.3 (at most 5000)
    SIGNOFF PASS bwdet_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3 Notes
=======

The design rule check samples windows, 36 of 78 on the lane and 166 of 828
on the top, so the rest of each die was not checked in these runs. The
SRAMs are black boxes with their LEF pins only, and their power comes
from Liberty and the configuration's macro figure. The rtl check proved
7,700 of the top's 8,398 register next states and left 698 (the pair
units' multiplier products) to 20,000 random cycles. In the run at
1667986 five top mutants survived: LAST_SEARCH bit 4, an SRAM enable held
on, the matcher's shape state, DROPS bit 9 and the search start's
hold-slot term. The testbench README gives the reason for each; the SRAM
enable and the shape state cannot change an output, but the sign-off's
equivalence proof of them was cut short in this run (its prover exited
with -9), so they were counted as survivors.
