.. ======================================================================
.. t1_pair_engine_pipeline.rst
.. Record of the pair engine pipelining trial
.. ======================================================================

=====================================
Run t1: Pair Engine Pipelining Trial
=====================================

1 Aim
=====

Run p2 placed the top with only +22.5 ps on ``clk_root``, on paths that
synthesis had reported up to 186.5 ps short. The trial added pipeline
stages to the pair engine to give every listed path 100 ps of margin in
synthesis before the clock tree and routing take their share.

2 Changes Tried
===============

- A register stage for the five-way window select in front of each
  multiplier, and each 8 x 8 product split into two 8 x 4 halves.
- Score and power sums split into three 8-bit parts with registered
  carries.
- A local copy of ``link_ratio`` in each unit and the threshold multiply in
  its own stages.
- Registered factors in the CFO test and a three-stage reduction.
- Eight copies of the top's radio reset register, one for each block group,
  all at the same depth.

3 Result
========

Every result of the pair-engine comparison against the reference model
(43 scenarios, 649 results) and all twelve runs of the top testbench
passed on the changed RTL. The following table gives synthesis slack at the
slow corner.

==========================================  ==========  =========
Path group                                  Before ps   After ps
==========================================  ==========  =========
score accumulators                          -60.6       +252.1
power accumulators                          -44.8       +112.9
window select to product                    -186.5      +134.2
``cfg_link_ratio`` to threshold             -10.0       +778.5
whole top, worst                            -186.5      -74.1
==========================================  ==========  =========

The cost was 4,509 more registers (12,903 against 8,394) and 48,968 own
cells against 41,153, which is at the sign-off limit of 1.5 times the
planned 32,000. The top's root-clock flops also outgrew the scan chains
that the top's ports allow, and scan stitching stopped.

4 Decision
==========

The change was not kept: the RTL stays as in run p2, which meets the
placement target. The next attempt must buy the margin with fewer
registers, for example by keeping the full products and splitting only the
accumulators, and must leave room in the scan chains. The remaining
synthesis misses outside the engine (primary tracker depth to count, -74
ps; trigger batch to mask, -67.5 ps; matcher legality, -49 ps) stay open
for the same step.
