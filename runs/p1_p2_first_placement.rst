.. ======================================================================
.. p1_p2_first_placement.rst
.. Record of the first placements of both levels
.. ======================================================================

===================================
Runs p1 and p2: First Placements
===================================

1 Run p1
========

The first top floorplan gave the lanes 180 rows (131.9 x 49.7 um), which
left a spine of 71.5 um between the lane columns and channels of 6.21 um
between lane rows. The spine could not hold the pair engine, and the
placer spread three pair units into the west edge strip, up to 130 um from
the spine. The worst placed path on ``clk_root`` then missed by 217.9 ps.

2 Cause and Fix
===============

The top's own logic came out at 41,127 cells and 5,982 um2 against the
planned 2,300 um2, so the spine needed more width than the plan's 54 um.
The lane's height was raised to 194 rows (122.4 x 53.5 um), which narrows
the lane and widens the spine to 90.1 um at the same die aspect of 1.6:1.
The channels between lane rows shrink to 1.08 um. Placement regions keep
the sample stages in the edge strips, the register block at the spine's
north end and the divider with the crossing cluster at its centre.

3 Run p2
========

The following table gives the worst placed setup slack of each clock,
with ideal clocks, against the target of -5% of its period.

=====  ==========  =========  =========  ========
Level  Clock       Target ps  p1 ps      p2 ps
=====  ==========  =========  =========  ========
Lane   clk_root    -47        --         +347.5
Lane   clk_half    -94        --         +382.8
Lane   clk_qtr     -188       --         +385.2
Top    clk_root    -47        -217.9     +22.5
Top    clk_half    -94        --         +216.2
Top    clk_qtr     -188       --         +211.8
Top    hclk        -200       --         +705.2
=====  ==========  =========  =========  ========

The worst top paths of p2, all in the pair engine:

.. code-block:: text

   slack_ps  depth  from -> to
       22.5     28  pair unit score_sum -> score_sum
       28.7     27  pair unit power_sum -> power_sum
       32.1     21  search control config_round -> config_delay
       33.2     21  pair unit delay_by_tag -> product

Synthesis reported these up to 182 ps short before placement repair,
which recovered them with SLVT and larger cells (SLVT 11.3% of the top's
cells, 0% of the lane's).

4 Not Covered
=============

Clock trees, hold, global routing (overflow) and DRC were not run. The
margin of 22.5 ps on ``clk_root`` will not survive the clock tree and
routing, so the pair engine's accumulators and multipliers are to be
pipelined further before routing. The top's own cell count is recorded in
the specification as the corrected planned size.
