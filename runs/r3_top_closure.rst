.. ======================================================================
.. r3_top_closure.rst
.. Record of the top's timing and clock closure
.. ======================================================================

==============================
Run r3: Top Timing and Clocks
==============================

1 Run
=====

Run r2 left the top with a setup miss on the divider strobe, hold misses
in both modes, slow clock edges in the edge strips, a crossing cluster
73 ps apart and a 2.04% supply drop. Run r3 is the sequence of fixes that
took both levels from there to a clean set of sign-off checks, each step
judged on the whole flow from synthesis to GDS (about four minutes for
the top and one for the lane on 4 and 8 threads). The figures below are
from the flow at commit 7e6b7ba and from ``signoff run --only`` on that
build (all groups but drc, lvs, gatesim, mutants, coverage and power),
except for the last column of the first table, which is the layout of
commit c3ef5a5.

2 Cause and Fix
===============

The strobe ``div_sync`` went straight into the divider's counter flops,
which are clocked from the port about 530 ps ahead of the root leaves,
while its 420 ps budget counts from the mean root leaf. It is now
registered on a root leaf, the count enters 2 on the next edge, and a copy
of the counter on the root tree serves the agreement check, so no data
path leaves the early flops (RTL change, commit 9771739). The counter
flops left scan, since a chain through them put about 300 ps into the
next flop's scan hold.

The top's root flops had overflowed into two chains of other clocks. The
top now has seven own chains, one clock each (``scan_in[54:48]``).

Shift-mode hold was never repaired by the flow, which reads the function
constraints. A stage between repair and global routing now reads the
shift constraints and pads hold, and a last stage repairs what the
extracted routes still miss at FF by an ECO (425 buffers, 756 nets routed
again, no violation left). The function-mode setup repair had stripped
that padding from the lanes' scan inputs, whose function budget came
from a root-period share against a quarter-rate lane pin 280 ps early.
Those static inputs now take a tenth of the root period in function mode.

Leaf nets that crossed a lane to the edge strips drove the strip flops at
the end of about 130 um of wire (150 ps of slew at TT). Their strip sinks
now get a buffer in the strip. The scan enable tree groups the strip
sinks apart for the same reason.

The divider's counter flops hung on the port with no tree, which
sign-off's clock check fails. They now share one BUFx12, and they and the
inverters ahead of the drivers were made strong, which took about 50 ps
off the delay that matches the root tree to the divided trees.

Matching the three clocks' means over all lane pins left one lane 35.9 ps
apart. Each lane is now matched on its own (22.7 ps at SS after routing).
Flat timing then still missed hold inside the lanes by up to 21 ps on
their crossings, because the lane had been closed as if its three pins
arrived together, and because flat timing placed the pins up to 30 ps from
where the top saw them through the lane's timing view. Every hold check
between two radio clocks in the lane now carries 68 ps, and the lane's
scan outputs are timed on their own chains' clocks (commit cf81b1a).

3 Results
=========

The routed top at commit c3ef5a5 is shown below (signal wires, supply grid
left out), and the routed lane in ``doc/images/bwdet_lane_route.png``.

.. image:: ../doc/images/bwdet_top_route.png
   :width: 480px
   :alt: routed top, lanes in two columns, SRAM spine in the middle


Matched on the placement estimate, ``clk_root`` reached the routed
crossing registers 16 ps ahead of the divided clocks, so the cluster's
pairs spread to 30.7 ps. The root tree is now aimed 16 ps later than the
estimate's match (commit c3ef5a5).

The following table compares r2 with r3. Slack is sign-off's, the other
figures are the flow's and the project's own checks at SS unless marked.

=====================================  ==============  ==============  ==============
Quantity                               r2              r3, 7e6b7ba     r3, c3ef5a5
=====================================  ==============  ==============  ==============
Setup slack, function SS               -174.0 ps       +15.9 ps        +17.0 ps
Hold slack, worst mode FF              -15.9 ps        +2.2 ps         +10.3 ps
Clock slew at TT (limit 60 ps)         175.5 ps        32.1 ps         32.1 ps
Worst pin slew at SS (limit 320 ps)    322.6 ps        275.2 ps        285.7 ps
Crossing registers apart (target 30)   73.0 ps         30.7 ps         15.2 ps
Lane pins apart (target 30)            35.9 ps         22.7 ps         13.5 ps
SRAM clock pins ahead of root leaves   45 to 65 ps     52.8 to 84.6    51.4 to 83.8
Static drop on VDD (limit 2%)          2.04%           1.43%           1.43%
Chains mixing clocks                   2               0               0
=====================================  ==============  ==============  ==============

The own checks on the routed top give the following figures.

=========================================  ==============================  ==============================
Check                                      7e6b7ba                         c3ef5a5
=========================================  ==============================  ==============================
Crossing report, 16,624 pairs (80 ps)      46.2 ps SS, 18.6 ps FF          45.3 ps SS, 18.2 ps FF
Flat timing, lanes read with -path         pass, both modes                pass, both modes
Root insertion, skew (595, 100 ps)         509.0 to 530.8, 21.8 ps SS      529.9 to 548.8, 18.9 ps SS
Divided insertion, skew (714, 100 ps)      533.1 to 589.9, 54.9 ps SS      531.8 to 593.0, 61.0 ps SS
SLVT share (35%)                           11.2% of 59,619 cells           10.9% of 59,347 cells
Scan shift, 55 chains with the lanes'      all pass                        all pass
=========================================  ==============================  ==============================

A few lines of the sign-off report (``--only``, commit 7e6b7ba) follow.

::

    PASS  slack        36 of 36 items passed
    slack setup/func/SS pass 0.015855 ns, u_pair_engine.g_pair[1].u_pair_unit.delay_by_tag[4] to ...product[31]
    slack hold/shift/FF pass 0.002248 ns, u_east_stage7.port_iq[21] to u_east_stage3.port_iq[11]/SI
    clocks slew/func/TT pass 32.144 ps (at most 60); 0 of 8398 pins over
    ir drop/VDD pass 1.4251 % (at most 2), 9.98 mV at u_pair_engine.u_sram_bank.g_ram[5].u_sram.u_ram

4 Open Points
=============

Hold at FF is met by 10.3 ps in sign-off's extraction at commit c3ef5a5,
where the flow's own read 17.8 ps, so the two extractions differ by a few
picoseconds on the strip flops' scan paths. The SRAM clock pins are ahead
of the root leaves by 51.4 to 83.8 ps at SS, around the 70 ps aim.
