.. ======================================================================
.. r2_top_route.rst
.. Record of the top's first route to GDS and its sign-off
.. ======================================================================

==========================
Run r2: Top Route to GDS
==========================

1 Run
=====

The top ``bwdet_top`` was synthesized and placed again against the routed
lane's abstract and its slow, fast and typical views, then taken through
clock tree synthesis, repair at the slow and the fast corner, global and
detailed routing on M2 to M7, fill and decap, and streamed to GDS with each
lane as an instance of the lane's own GDS. Timing was read from the
extraction at SS and FF in functional mode and at FF in shift mode, and the
whole sign-off was run on the result. The run starts from commit 4e46faf
with the new top stages (``make top-cts`` to ``make top-signoff``). From
synthesis to GDS the flow takes about five minutes on 4 threads, of which
detailed routing takes 15 seconds.

2 Cause and Fix
===============

The top used to read only the slow view of the placed lane, so it could be
timed at one corner only. Each corner now reads the routed lane's view of
that corner, and repair works at SS and FF in one run as in the lane.

The tree builder put the SRAMs on a macro tree of their own and took the
divided clocks' registers into the ``clk_root`` tree through the scan
inputs of the clock muxes. The SRAM clock pins, the divider's four flops
and the muxes' scan inputs are therefore taken off ``clk_root`` before the
trees are built. The divider's flops then hang on the port net, ahead of
the root buffer, at 31 ps (SS). They are the sources of the divided trees,
and balancing them with the root leaves would put both divided clocks one
whole root tree late at the lanes, so they stay out of the ``clk_root``
skew group. Each SRAM clock pin is driven by a BUFx4 placed at a root tree
net about 150 ps ahead of the mean leaf, which puts the pin 45 to 65 ps
ahead of the root leaves at SS.

Matching takes two steps. BUFx2 buffers between each source and its tree
bring the mean latency at the top's crossing registers within half a buffer
(8 on ``clk_root`` after the port, 1 on ``clk_half`` after the divider).
The builder misjudges the root tree, whose leaves came out about 130 ps
later than its own estimate, so one BUFx2 in front of every lane's
``clk_root`` pin then matches the three clocks at the lane pins.

With the muxes' scan inputs on the port, the divided trees ran about
100 ps ahead of the root leaves in shift mode, and 723 scan inputs missed
hold at FF by up to 66.4 ps. Each scan input now joins the root tree net
nearest its mux whose driver is as late as the divided clock at the mux's
functional input (240 and 250 ps at SS), and shift hold passes.

The repair on the first global routes inserted 8,459 buffers in
``repair_design`` and 4,497 in setup repair, most of them on nets over the
lanes that broke no limit. Routed again, the spine overflowed by 930 tracks
on 911 edges and the router stopped improving. The top now repairs by
sizing alone at that point and adds only hold buffers, and global routing
ends with no overflow against the tracks.

The detailed router found no access to 2,320 pins of the lanes and SRAMs
(DRT-0073), because the macros stood off the M4 track grid. Both masters
have their pins a whole number of M4 tracks from their origin, so each
macro is now placed at the next multiple of 0.048 um below its planned
place, at most 0.036 um lower. The next route left 17 spacing faults where
M6 signal pins on the west and east edges touched the M6 supply straps,
which run to the die edge as supply pins. Such pins now move to the nearer
side of the strap pair.

The lane's GDS brings its own copies of the kit's cells, which the GDS
reader renames with a suffix. The stream step points their instances back
to the kit's cells. Its first version lost most of the lane's instances on
the way, which the sign-off's ``lvs`` check caught.

3 Results
=========

Global routing ended with no overflow. The final congestion report, in which
one edge on M6 is one track over the 25% held back for the detailed router:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              483603         74294           15.36%
   M3              685007        173740           25.36%
   M4              518943        151553           29.20%
   M5              609255        141814           23.28%
   M6             1333340        516292           38.72%
   M7             1253880        123896            9.88%
   Total          4884028       1181589           24.19%

Detailed routing reached no violation, with 658,766 um of wire and 531,928
vias, and no antenna violation. The following table gives the latency of
each tree at the top's own registers, from the extraction.

==========  ========  ================  ================  =========
Clock       Sinks     SS ps             FF ps             Skew SS
==========  ========  ================  ================  =========
clk_root    7,473     549.6 to 565.2    310.1 to 323.5    15.6
clk_half    88        547.8 to 551.5    307.9 to 311.3    3.7
clk_qtr     584       481.0 to 536.7    277.6 to 316.4    55.8
hclk        245       104.3 to 108.7    59.9 to 64.7      4.4
==========  ========  ================  ================  =========

The quarter tree reaches the registers of the edge strips over the lanes,
where it can place no buffer, which makes its skew. The clock arrival at
the lane pins at SS, from ``build/bwdet_top/reports/final_func_ss_lane_clocks.txt``:

.. code-block:: text

   lane      clk_root  clk_half   clk_qtr spread_ps
   u_lane0      359.4     344.3     327.9      31.5
   u_lane2      363.2     341.6     329.1      34.1
   u_lane4      362.7     352.2     339.1      23.6
   u_lane7      361.2     354.3     340.2      21.0

The following table compares the placed top (ideal clocks, wires estimated
from the placement) with the routed top (extracted wires). Setup is at SS
and hold at FF, with the derates and uncertainties of the Detector
Specification. Lane pins and crossings give the largest difference in
clock arrival among the three radio clocks.

==================================  ==============  ===================
Quantity                            Placed          Routed
==================================  ==============  ===================
Setup, ``clk_root``                 +18.8 ps        -172.9 ps (2 ends)
Setup, ``clk_root`` less div_sync   +18.8 ps        +7.3 ps
Setup, ``clk_half``                 +197.2 ps       +125.2 ps
Setup, ``clk_qtr``                  +179.9 ps       +145.1 ps
Setup, ``hclk``                     +740.1 ps       +736.8 ps
Hold, functional                    --              -15.9 ps (2 ends)
Hold, shift mode                    --              +7.3 ps
Lane pins apart, SS and FF          --              34.1, 29.1 ps
Crossing registers apart, SS, FF    --              73.0, 44.8 ps
SRAM clocks ahead of root leaves    --              44.6 to 64.7 ps (SS)
Global route overflow               --              0
Router violations                   --              0
Cells, without fill and taps        47,096          52,478
Design area, with lanes and SRAMs   65,494 um2      65,979 um2
==================================  ==============  ===================

The worst paths for the RTL are the following. ``div_sync`` reaches the
divider's count flops through two cells, but its input delay of 420 ps
counts from the mean root leaf at 555 ps while those flops are clocked at
31 ps, so the path misses by 172.9 ps. Registering ``div_sync`` on a root
leaf ahead of the divider removes the miss. The next are ``div_sync`` to
``u_status_transfer.mismatch_sticky`` (+7.3 ps, 10 cells), the tag
formatter's ``tag_ack`` to ``tag_count`` across ``clk_qtr`` to ``clk_root``
(+2.8 ps, 21 cells), and the pair unit's ``product`` to ``score_sum``
(+13.9 ps, 28 cells).

4 Sign-off
==========

The whole sign-off was started on the routed top and stopped after 34
minutes, when every check but ``drc`` and ``mutants`` had reported and
``drc`` had finished 30 of its 166 windows, so it gave no verdict. Its
``lvs`` check failed on the first GDS, whose lane cell had lost most of its
instances in the stream step. The GDS was streamed again with the fix of
section 2, and ``signoff run --only lvs`` then passed all 7 items. Lock,
placement, size, grid, design, equiv, coverage, macros, parasitics,
corners, power, rtl, bench, constrained, exceptions, sdc, routing and
gatesim passed. The following table lists the items that failed, each of
which stands in ``signoff/pending``.

==============================  =================================================
Item                            Figure and cause
==============================  =================================================
structure, constant_output      four outputs constant in the RTL, with no
                                ``[[allow]]`` entry
structure, unread_input         14 AHB inputs unread in the RTL, with no
                                ``[[allow]]`` entry
electrical, slew                17 scan enable pins at 322.6 ps against 320 ps
slack, setup/func/SS            -174.0 ps, ``div_sync`` into the divider
slack, hold/func                -20.6 ps (SS) to -11.5 ps (FF) on two scan
                                inputs behind ``u_east_stage4``
crossings, unlisted             135 crossings in func and 137 in shift with no
                                entry
clocks, tree and port_skew      the divider's flops on the port net, on purpose
clocks, slew                    175.5 ps against 60 ps at TT on 452 clock pins of
                                the quarter tree's strip branches
ir, drop/VDD                    2.04% against 2%
==============================  =================================================

5 Not Covered
=============

The crossings of the top miss the 30 ps of the Detector Specification
(section 2.1) by up to 43 ps at SS and 14.8 ps at FF, all of them between
``clk_qtr`` and ``clk_root``, whose quarter side takes the skew of the
quarter tree. The lane pins of the west lanes miss it by up to 4.1 ps at
SS and meet it at FF. The two functional hold misses are scan inputs
behind ``u_east_stage4`` that met hold by 5.7 ps at global routing and
lost it on the extracted wires. No ECO was made for them. The design rule
check and the mutants were not run to the end, and flat timing through the
lanes was not run.
