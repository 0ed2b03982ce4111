.. ======================================================================
.. implementation.rst
.. Floorplan, power grid, clocks, placement and routing of both levels
.. ======================================================================

================================
Detector Physical Implementation
================================

1 Design
========

The detector is built in two levels on the ASAP7 kit. The lane partition
``bwdet_lane`` is placed once and used eight times as a block of the top
``bwdet_top``, which also holds sixteen ``fakeram7_256x32`` SRAMs and its
own logic. Both levels are synthesized from the RTL at the clocks of the
Detector Specification, floorplanned, given their power grid, swapped to
scan flops, placed and stitched into scan chains. Their clock trees are
then built, timing is repaired at the slow and fast corners, and the
levels are routed and written as GDS and views. The lane is finished
first, and the top is synthesized and placed against the routed lane's
abstract and timing views. The tools that run each step are listed in
the Tools notes of the ``tools/`` folder.

The following table gives the cell counts of the synthesized netlists. The
first synthesis is that of the first complete RTL of each level, the
second that of the clean rebuild at commit 6f60e56 (run s2), whose layout
is that of commit c3ef5a5. The top counts include its 8 lane and 16 SRAM
instances.

=========  ===========  =========  ==========  ==========  =========  ==========
Level      Synthesis    Cells      Registers   Area um2    Limit      Plan
=========  ===========  =========  ==========  ==========  =========  ==========
Lane       first        21,526     8,375       3,454       29,400     24,000
Lane       run s2       14,739     8,209       3,085       29,400     24,000
Top        first        42,317     8,027       41,631      82,200     16,000
Top        run s2       41,479     8,398       45,135      82,200     16,000
=========  ===========  =========  ==========  ==========  =========  ==========

Of the top's 45,135 um2, the lanes take 8 x 4,202 um2 by the routed lane's
timing view and the SRAMs 16 x 344 um2 by their Liberty areas, which
leaves 6,013 um2 of own cells, 2.6 times the planned 2,300 um2. The top's
own 41,455 cells are within its limit of 82,200, twice the corrected size
of 41,100 from the first full synthesis (the first limit, 32,000, followed
the plan and was replaced).

2 Lane Floorplan
================

2.1 Outline
-----------

The lane is sized from its cell area once the flops carry their scan mux,
at a starting utilization of 58% (cell area over core area, taps and fill
left out). Its height of 194 rows is chosen at the top (section 3.1), so
that four lanes with their channels and a spine wide enough for the top's
logic fill the top at its aspect and utilization. The following table
derives the outline, with the cell areas of run s2.

=========================================  ===================
Quantity                                   Value
=========================================  ===================
Cell area after the scan swap              3,683 um2
Core, 194 rows of 2,246 sites              121.284 x 52.380 um
Starting utilization                       58.0%
Margin from core to die                    0.54 um (two rows)
Die, the size of the abstract              122.364 x 53.460 um
Placed utilization                         59.4%
Routed utilization                         66.1%
=========================================  ===================

The two rows of margin keep the outer rails clear of the die edge, where
the grid would lose their vias.

2.2 Pins
--------

All 204 signal pins lie on the east edge on M4, between 2% and 98% of the
height, which gives 0.252 um (5.2 M4 tracks) a pin. A west lane stands R0
and an east lane MY, so the pins face the spine in both columns and one
abstract serves all eight. The pins follow each other from north to south
in the order of the following table, bits ascending within each bus. The
clock column gives the clock of each group.

====  ==========================================================  ======
No.   Ports                                                       Clock
====  ==========================================================  ======
1     ``lane_rst_n``, ``cfg_enable``, ``cfg_stf_ratio``,           qtr
      ``cfg_stf_min_len``, ``cfg_stf_energy_min``,
      ``cfg_ltf_thresh``
2     ``west_valid``, ``west_stream``, ``west_iq``                 qtr
3     ``east_valid``, ``east_stream``, ``east_iq``                 qtr
4     ``clk_qtr``, ``clk_half``, ``clk_root``                      --
5     ``det_seq``, ``det_sub``, ``det_index``, ``det_now``         half
6     ``sram_seq0``, ``sram_addr0``, ``sram_data0``                root
7     ``sram_seq1``, ``sram_addr1``, ``sram_data1``                root
8     ``scan_en``, ``scan_in``, ``scan_out``                       root
====  ==========================================================  ======

In functional mode ``scan_en`` is held at 0, and each scan output is timed
on the clock of its chain: ``scan_out[3:0]`` on ``clk_half``,
``scan_out[4]`` on ``clk_qtr`` and ``scan_out[5]`` on ``clk_root``.

2.3 Port budgets
----------------

Every lane port is registered inside the lane and launched or captured in
the top on the same clock. The top's part of a port path is the launching
register, up to 150 um of wire in the top, the arrival difference of 30 ps
between the three clocks at the lane pins, and the capturing register's
setup. At the slow corner these add up to about 210 ps, taken as 50 ps
clock-to-output, three stages of repeater and wire at 35 ps, 30 ps of
arrival difference and 25 ps of setup. The top is given 40% of each
period, which covers that sum on ``clk_root`` with 166 ps to spare and
leaves the lane more than half of each period for its own buffer, wire
and setup. The following table gives the budgets that the lane SDC sets
against the mean clock arrival at its registers.

==========  ==========  ===========  ============  ============  ============
Clock       Period ps   Top's share  Input max ps  Output max    Left to the
                                                   ps            lane ps
==========  ==========  ===========  ============  ============  ============
clk_root    941         40%          376           376           537
clk_half    1,882       40%          753           753           1,073
clk_qtr     3,764       40%          1,506         1,506         2,145
==========  ==========  ===========  ============  ============  ============

The last column is the period less the top's share and the setup
uncertainty. Minimum delays are 0 ps on every port. Each input is driven
by BUFx4_ASAP7_75t_L, which stands for the spine repeater, and each output
carries 5 fF. In shift mode every port takes 40% of the 10 ns period.

3 Top Floorplan
===============

3.1 Outline
-----------

The top is 1.6 times as wide as it is high. Its utilization is the cell
area of its own cells and the SRAMs over the core less the lane
footprints, and the die is the smallest of that aspect that gives 52% at
the start. The following table derives the main sizes, with the cell
areas of run s2.

==============================================  ========================
Quantity                                        Value
==============================================  ========================
Own cells after the scan swap                   6,625 um2
SRAMs, 16 x 8.36 x 42.00 um                     5,618 um2
Free area needed at 52%                         23,545 um2
Lane footprints, 8 x 122.364 x 53.460 um        52,333 um2
Die                                             354.240 x 221.400 um
Core, 2.16 um inside the die                    349.920 x 217.080 um
Starting utilization                            51.8%
Placed utilization                              54.5%
Routed utilization                              58.8%
==============================================  ========================

The free area also counts the edge strips and the channels between lane
rows, which take none of the spine's logic. The lane height therefore
sets how much of it the spine gets: the die height is four lane heights
and three channels, the width 1.6 times that, and the spine what the lanes
leave of the width. With 194 lane rows the channels shrink to four rows
(1.08 um, 1.068 um as built, section 3.2) and the spine is 90 um wide. Its
rows beside the SRAMs and their keep-outs hold 12,049 um2, which the own
cells placed in the spine fill to 56% after the first global placement and
58% once placed (run s2). The following table compares this with the first
floorplan, whose lanes had 180 rows. The 194-row column is run s2.

==================================  ===============  ===============
Quantity                            180 lane rows    194 lane rows
==================================  ===============  ===============
Lane die                            131.868 x 49.68  122.364 x 53.46
Channel between lane rows           6.21 um          1.068 um
Spine width                         71.5 um          90.1 um
Starting utilization                51.5%            51.8%
Placed utilization                  61.2%            54.5%
Worst slack on clk_root, placed     -217.9 ps        +21.4 ps
==================================  ===============  ===============

With 180 rows the spine could not hold the pair engine, and the placer
spread three pair units into the west strip, up to 130 um from the spine.

3.2 Partitions and spine
------------------------

The lanes stand in two columns of four, lanes 0 to 3 in the west column
and 4 to 7 in the east column, numbered from the north. The columns leave
a strip of 6.48 um and a gap of 1.08 um along each edge for the west and
east sample stages. The spine between the columns holds the SRAMs and
the pair engine. The following table gives the places of the partitions.

=================  =============  ============  ===========
Item               x um           Width um      Orientation
=================  =============  ============  ===========
West strip         2.160          6.480         --
Lanes 0 to 3       9.720          122.364       R0
Spine              132.084        90.072        --
Lanes 4 to 7       222.156        122.364       MY
East strip         345.600        6.480         --
=================  =============  ============  ===========

The floorplan spaces the lane rows by channels of four rows (1.08 um),
and each lane is then moved down to the M4 track pitch of 0.048 um, so
that its pins lie on the top's tracks. The lane rows therefore start at
y = 165.744, 111.216, 56.688 and 2.160 um, with channels of 1.068 um
between them, within the limit of 12 um. The channels are kept free of
cells, because only the spine and the strips carry repeaters for the
lanes.

Placement regions keep parts of the logic where the plan puts them. Each
region takes its cells, and other cells may use its free room. The
following table lists them.

=============  ==================================  ============================
Region         Box                                 Cells
=============  ==================================  ============================
West strip     the strip, full core height         ``u_west_stage*``
East strip     the strip, full core height         ``u_east_stage*``
Spine north    spine width, top 10.8 um            ``u_ahb_registers``
Spine centre   spine width, 16.2 um around the     divider, clock muxes, event
               core's middle (y = 110.7 um)        capture, reset control
=============  ==================================  ============================

The AHB port enters at the north end of the spine and the scan ports at
its south end (section 3.4).

3.3 SRAMs
---------

The spine has four SRAM columns. The two middle columns stand back to
back, and each outer column faces the middle one across a logic channel,
so the pin edge of every SRAM faces a channel. The SRAM of subchannel s
stands in the row of lane s/2, centred on it, in a west column for lanes
0 to 3 and an east column for lanes 4 to 7. The following table gives the
columns.

=============  ===========  ===========  ============  ==================
Column         x um         Orientation  Pins face     Subchannels
=============  ===========  ===========  ============  ==================
Outer west     134.244      MY           east          0, 2, 4, 6
Middle west    168.760      R0           west          1, 3, 5, 7
Middle east    177.120      MY           east          8, 10, 12, 14
Outer east     211.626      R0           west          9, 11, 13, 15
=============  ===========  ===========  ============  ==================

The two logic channels are 26.156 and 26.146 um wide. Each SRAM has a
placement keep-out of 1 um around it, and the rows keep the same halo.

3.4 Pins
--------

Pins on the west and east edges lie on M6, those on the north and south
edges on M5. The samples of lanes r and r + 4 enter and leave at the
height of lane row r. The following table gives the sides, in order from
north to south or from west to east.

======  ===========  ===========================================================
Edge    Stretch      Ports in order
======  ===========  ===========================================================
West    0.01-0.24    ``west_l0_*``, ``west_l4_*``
West    0.26-0.49    ``west_l1_*``, ``west_l5_*``
West    0.51-0.74    ``west_l2_*``, ``west_l6_*``
West    0.76-0.99    ``west_l3_*``, ``west_l7_*``
East    0.01-0.22    ``east_l0_*``, ``east_l4_*``
East    0.23-0.44    ``east_l1_*``, ``east_l5_*``
East    0.45-0.55    ``tag_valid``, ``tag_data``
East    0.56-0.77    ``east_l2_*``, ``east_l6_*``
East    0.78-0.99    ``east_l3_*``, ``east_l7_*``
North   0.38-0.62    AHB address phase, ``hresetn``, ``hclk``, ``clk_root``,
                     ``div_sync``, ``rst_n``, then ``ahb_hwdata``,
                     ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
South   0.39-0.61    ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
======  ===========  ===========================================================

4 Power Grid
============

Both levels run the M1 and M2 rails of the rows under vertical M5 straps.
The lane adds thin M4 straps between the rails and gives its M5 straps as
its supply pins. The top adds M6 and M7 straps over everything, joins the
lanes' M5 pins from M6, and lays M5 straps over each SRAM to take its M4
supply pins. The following table gives the straps.

=======  =====  ========  ==========  ========  ========  ============
Level    Layer  Width um  Spacing um  Pitch um  Offset    Joins
=======  =====  ========  ==========  ========  ========  ============
Lane     M1-M2  0.018     --          rows      --        M1-M2, M2-M5
Lane     M4     0.024     0.246       5.4       2.79      M4-M5
Lane     M5     0.120     0.072       5.4       1.35      pins
Top      M1-M2  0.018     --          rows      --        M1-M2, M2-M5
Top      M5     0.120     0.072       5.4       1.35      M5-M6
Top      M6     0.288     0.096       10.8      2.7       M6-M7
Top      M7     0.544     0.256       10.8      2.7       pins
SRAM     M5     0.120     0.072       2.16      0.6       M4-M5, M5-M6
=======  =====  ========  ==========  ========  ========  ============

The M4 straps of the lane sit between two rails, because a wider strap
over a rail blocks the stacked vias from M2 to M5. The vias between M6
and M7 are cut at a pitch of 0.34 by 0.08 um to keep the V6 spacing.

The following table gives the worst static drop of the routed levels in
the sign-off analysis (run s2), with the supplies ideal at the pins. The
top's worst drop lies at SRAMs of the middle columns, whose power is an
estimate.

=======  ======  ===========  ==============  ===========================
Level    Net     Drop mV      Drop of 0.7 V   Limit
=======  ======  ===========  ==============  ===========================
Lane     VDD     0.674        0.096%          1%
Lane     VSS     0.620        0.089%          1%
Top      VDD     9.98         1.43%           2%
Top      VSS     10.00        1.43%           2%
=======  ======  ===========  ==============  ===========================

5 Clocks
========

5.1 Functional mode
-------------------

``clk_root`` and ``hclk`` are ports. The divided clocks are generated
clocks on the output pins of the divider's driver cells, the inverter
``u_half_driver`` for ``clk_half`` and the buffer ``u_qtr_driver`` for
``clk_qtr``, divided by 2 and 4 from ``clk_root``. Every ``clk_qtr`` edge
is a ``clk_root`` edge, and every rising edge of ``clk_qtr`` is also a rising
edge of ``clk_half`` except the one that a ``div_sync`` load at count 0
makes (Detector Interface, section 3). The clock muxes pass them while ``test_mode`` is 0. The lane sees the
three radio clocks as port clocks in phase. The following table lists the
clocks.

==========  =========  ==========  ===========  ============================
Clock       Period ps  Setup unc.  Hold unc.    Source
==========  =========  ==========  ===========  ============================
clk_root    941        28          8            port
clk_half    1,882      56          8            ``u_half_driver`` output
clk_qtr     3,764      113         8            ``u_qtr_driver`` output
hclk        4,000      120         8            port, asynchronous
==========  =========  ==========  ===========  ============================

The three radio clocks are timed as synchronous, with no false path or
clock group among them. Every crossing between ``hclk`` and a radio clock
carries a ``set_max_delay -ignore_clock_latency`` of one period of the
faster clock and a ``set_false_path -hold``. ``rst_n`` is bounded the same
way into its two synchronizers. Cell and net delays carry derates of 0.95
early and 1.05 late, and the SRAM, whose view is typical only, 0.90 and
1.10. Ports count from the mean clock arrival at their registers.

5.2 Shift mode
--------------

``test_mode`` is 1, the clock muxes pass ``clk_root``, and ``clk_root``
and ``hclk`` run at 10 ns with 120 ps of setup uncertainty. The top
defines no divided clock in this mode. The lane defines its three clock
ports at 10 ns in phase. ``scan_en`` stays free with an input delay, so
its paths into the flops and the clock gates are timed. In functional mode
it is held at 0.

5.3 Clock trees
---------------

The lane's three trees are built from its clock pins with a skew bound of
40 ps, on the clock layers M4 and M5. ``clk_half`` clocks 7,798 registers
and ``clk_root`` and ``clk_qtr`` only 82 and 329, so the builder makes the
half tree 110 to 150 ps later than the others. The tree stage then puts
BUFx2 buffers between the pin and the root of each smaller tree until its
mean latency at the crossing registers is within half a buffer of the
latest tree (8 buffers on ``clk_root``, 6 on ``clk_qtr``), and keeps them
from repair. Once routed, the half tree reaches the crossing registers
about 21 ps ahead of the other two at SS and 9 ps at FF, and the crossing
registers lie at most 23.2 ps apart at SS and 12.0 ps at FF, against the
target of 30 ps (run s2). The trees of both levels are given in the last
table of this section.

Each hold check between two radio clocks in the lane carries 68 ps of
uncertainty: 8 ps of the clocks' own, the 30 ps within which the top
brings the three clocks to the lane's pins, and 30 ps by which flat timing
of the top placed those pins away from where the top found them through
the lane's timing view.

The top's trees are built in the following order, each step by the tree
stage's own script around the tree builder.

1. The SRAM clock pins, the divider's counter flops and the clock muxes'
   scan inputs are taken off ``clk_root``. The counter flops hang on one
   BUFx12 at the port, out of the root skew group, because balancing
   them with the root leaves would make every divided clock one root tree
   late at the lanes. They and the inverters ahead of the divider's
   drivers are made strong (DFFHQNx3, INVx4), since each picosecond there
   comes off the root insertion delay.
2. The builder makes the trees of ``clk_root``, ``clk_half``, ``clk_qtr``
   and ``hclk``.
3. Leaf nets that cross a lane to an edge strip get a BUFx8 in the strip
   for their strip sinks (33 buffers), because no buffer can stand over a
   lane.
4. Each SRAM clock pin gets a BUFx4 on the root tree net whose driver is
   about 70 ps plus the buffer's delay ahead of the mean root leaf.
5. BUFx2 buffers at the sources of the earlier trees match the three
   clocks' mean latencies at the crossing registers (8 on ``clk_root``,
   2 on ``clk_half``).
6. The muxes' scan inputs are tapped on root tree nets as late as the
   divided clocks at the muxes, so that shift mode keeps the same
   arrivals. Each tap is a BUFx4 at the tapped net's driver, which drives
   the wire to the mux. Such a net can be a trunk of the root tree about
   110 um from the mux, and the bare wire once delayed the root leaves
   below it by 112 ps after the trees had been matched.
7. Each lane's early clock pins get BUFx2 buffers until every pin is
   within half a buffer of that lane's latest.

The following table gives the routed top's trees at commit c3ef5a5 (run
r3), by the flow's final reports. Run s2 rebuilt the same layout and gave
the same figures.

===============================  ============  ============  =========
Quantity                         SS            FF            Target
===============================  ============  ============  =========
Mean root insertion delay        540.7 ps      309.3 ps      595
Crossing registers apart         15.2 ps       17.4 ps       30
Clocks apart at a lane's pins    13.5 ps       12.1 ps       30
SRAM clock pins ahead (mean)     66.1 ps       38.5 ps       about 70
===============================  ============  ============  =========

Matching on the placement estimate left ``clk_root`` 16 ps ahead of the
divided clocks at the crossing registers once routed, so the root tree is
aimed that much later than the estimate's match.

The following table gives every tree of both routed levels by the clock
target check of run s2. The limits are 100 ps of skew and an insertion
delay of 595 ps for ``clk_root`` and ``hclk`` and 714 ps for the divided
clocks.

=====  ==========  ======  ==============  =======  ==============  =======
Level  Clock       Sinks   SS ps           Skew SS  FF ps           Skew FF
=====  ==========  ======  ==============  =======  ==============  =======
Lane   clk_root    82      208.6 to 209.7  1.1      116.5 to 117.6  1.1
Lane   clk_half    7,798   184.0 to 193.6  9.6      105.7 to 114.3  8.6
Lane   clk_qtr     329     205.9 to 208.2  2.3      117.0 to 119.3  2.3
Top    clk_root    7,479   529.9 to 548.8  18.9     298.7 to 317.1  18.5
Top    clk_half    88      531.8 to 534.4  2.7      303.2 to 305.3  2.1
Top    clk_qtr     584     532.0 to 593.0  61.0     298.8 to 342.6  43.8
Top    hclk        245     104.7 to 108.2  3.5      60.8 to 64.3    3.5
=====  ==========  ======  ==============  =======  ==============  =======

Hold is repaired at SS and FF in function mode with a margin of 15 ps in
the top and 10 ps in the lane. The top's shift mode is repaired by a stage
of its own ahead of global routing with 25 ps (45 ps on the root scan
inputs, which lost up to 38 ps from placement to the extracted routes),
which inserted 5,663 hold buffers in run s2. What shift mode still misses
after detailed routing is repaired by an ECO on the routed database at FF
with a margin of 10 ps. In run s2 no end missed (worst +13.0 ps), and the
ECO added 272 hold buffers for margin and routed 536 nets again. Release
1.3 raises that margin to 16 ps, because the sign-off command's extraction
read the west sample ports' shift hold about 6 ps below the flow's, and
its top aims the repair on the first routes at +25 ps of setup instead of
zero (run s9, section 2).

6 Scan
======

Every flop is swapped for its SDFH twin after the floorplan and the chains
are stitched after the first global placement. A clock with several chains
is cut into bands across the die's longer side, and each chain runs row by
row within its band. No chain ends on the first stage of a synchronizer.
Because SDFH has only QN, each chain inverts at every flop. The following
table gives the chains of both levels (run s2).

=======  ======  ========================  ======
Level    Chain   Clocks                    Flops
=======  ======  ========================  ======
Lane     0 to 3  clk_half                  1,950, 1,950, 1,950, 1,948
Lane     4       clk_qtr                   329
Lane     5       clk_root                  82
Top      48-51   clk_root                  1,870, 1,870, 1,870, 1,869
Top      52      clk_half                  88
Top      53      clk_qtr                   584
Top      54      hclk                      245
=======  ======  ========================  ======

Every chain keeps to one clock tree, so no chain needs a lockup latch.
The top's ports ``scan_in[54:0]`` and ``scan_out[54:0]`` carry 55 chains.
Chains 0 to 47 run through the lanes, six in each, and 48 to 54 are the
top's own. The divider's two counter flops are left out of scan, because
they are clocked from the port ahead of the root tree, and a chain through
them would put the root insertion delay (about 300 ps at FF) into the hold
of the next scan input. In the scan
configuration the divided clocks are replaced by ``clk_root``, so the
counter drives no clock there. ``scan_en`` drives a buffer tree with at
most 24 sinks a net (547 buffers for 8,217 sinks in the lane, 579 for
8,405 in the top). In the top the first level groups the sinks in the edge
strips apart from the rest, so that their buffers stand in the strips. A
sink belongs to a strip by its name or by the strip's region group, which
the spare modules there join, and each strip buffer joins that group, so
that legalization keeps it in the strip. A
shift through the 6 lane chains and the 55 top chains passed in
simulation of the routed netlists (run s2).

7 Placed Timing
===============

Timing is read after placement, repair and legalization with the slow
libraries, the derates and uncertainties of section 5 and wires estimated
from the placement. The following table gives the worst setup slack of
each clock against the target of -5% of its period (run s2). Every clock
of both levels meets it.

=====  ==========  =========  ==========  ============  ========
Level  Clock       Target ps  Worst ps    Failing ends  Ends
=====  ==========  =========  ==========  ============  ========
Lane   clk_root    -47        +388.7      0             247
Lane   clk_half    -94        +381.7      0             15,626
Lane   clk_qtr     -188       +370.1      0             687
Top    clk_root    -47        +21.4       0             15,695
Top    clk_half    -94        +300.0      0             208
Top    clk_qtr     -188       +282.4      0             2,004
Top    hclk        -200       +741.9      0             585
=====  ==========  =========  ==========  ============  ========

The worst paths of the lane and of the top's divided clocks end at scan
inputs or ports. The following table gives the worst functional
paths of each clock, with the number of cells between the launching and
the capturing register.

=====  ========  ========  =====  ==========================================
Level  Clock     Slack ps  Depth  From, to
=====  ========  ========  =====  ==========================================
Lane   clk_root  +393.2    2      ``sram_addr0`` register to its port
Lane   clk_half  +640.2    21     combiner ``sum_sub`` to ``decide_ratio``
Lane   clk_half  +640.9    27     STF ``delta_stream`` to ``energy``
Lane   clk_qtr   +1,659.6  36     pass-through ``west_stream_q`` to the
                                  quantizer's ``gain``
Top    clk_root  +21.4     23     pair unit ``y_tag`` to ``product``
Top    clk_root  +26.4     24     pair unit ``delay_by_tag`` to ``product``
Top    clk_root  +26.5     28     pair unit ``power_sum`` to ``power_sum``
Top    clk_root  +27.7     24     pair unit ``score_sum`` to ``score_sum``
Top    clk_half  +1,116.4  10     ``radio_rst_n`` to the event capture
Top    clk_qtr   +350.3    9      tag formatter ``tag_request`` to
                                  ``tag_field``
Top    hclk      +741.9    3      status snapshot to
                                  ``status_sync_mismatch``
=====  ========  ========  =====  ==========================================

The pair units hold the top's tightest paths, with 21 to 28 ps to spare
before any clock tree. The synthesis reported them up to 153 ps short,
with ideal clocks and wires by fan-out, and the placement repair
recovered that with SLVT and larger cells. The configuration path from
``cfg_link_ratio`` into each pair unit's ``threshold`` was the worst path
of the first floorplan and is the synthesis's worst in run s2. It is
a product of the ratio and the power sums, formed in one root cycle from a
register that fans out to all eight units, and a register stage or a local
copy of the ratio in each unit would keep it clear of later wire growth.

The following table gives the threshold flavours of the placed and the
routed cells (run s2), without taps, fill, decaps, lanes and SRAMs.

=====  ======  ========  ======  ======  ======
Level  Stage   Cells     LVT     RVT     SLVT
=====  ======  ========  ======  ======  ======
Lane   placed  15,998    51.8%   48.2%   0.0%
Lane   routed  21,226    41.3%   58.7%   0.0%
Top    placed  47,223    39.3%   48.9%   11.8%
Top    routed  59,347    31.2%   57.9%   10.9%
=====  ======  ========  ======  ======  ======

8 Routed Timing
===============

The routed levels are timed in sign-off on their extracted parasitics at
three corners in both modes, the top with the lanes' timing views. The
following table gives the worst slack of each mode and corner (run s2).

=====  ======  ==========  =========  ==========  =========
Level  Corner  Setup ps    Hold ps    Setup ps    Hold ps
               func        func       shift       shift
=====  ======  ==========  =========  ==========  =========
Lane   SS      +151.1      +23.8      +5,258.9    +23.8
Lane   TT      +254.2      +12.6      +5,456.0    +12.6
Lane   FF      +310.8      +6.0       +5,564.9    +6.0
Top    SS      +17.0       +41.7      +4,949.7    +41.7
Top    TT      +260.7      +20.5      +5,229.5    +20.5
Top    FF      +307.1      +10.3      +5,391.4    +10.3
=====  ======  ==========  =========  ==========  =========

The top's worst setup path at SS runs in a pair unit from ``delay_by_tag``
to ``product``, and its worst hold at FF is a scan input in an east
strip. Flat timing of the top with the lanes' netlists and parasitics
gives +11.6 ps of setup at SS on ``clk_root`` and +5.3 ps of hold at FF on
``clk_half`` inside the lanes, and the lane alone +149.5 ps of setup at SS
and +5.3 ps of hold at FF (run s2). Paths into and out of the SRAMs are
estimates, because their timing view is typical only.

9 Running the Flow
==================

Each stage reads the saved database of the one before and writes its own
database and DEF under ``build/<level>/``. A stage runs again when the
content of one of its inputs changes, and never on a new date alone. A
stage stops when its constraints read with a warning, such as a name that
matches nothing, when the timer finds an unconstrained endpoint or a port
without a delay, when a macro leaves the core or overlaps another, and
when a supply pin is open or a supply net falls apart. The following
table lists the make targets.

===========================  =================================================
Target                       Result
===========================  =================================================
``lane-synth``               ``build/bwdet_lane/synth/bwdet_lane.v``
``lane-floorplan``           ``1_floorplan``: outline, tracks, pins, taps
``lane-power``               ``2_power``: supply nets and grid
``lane-scan``                ``3_scan``: scan flops
``lane-global``              ``4_global``: first global placement
``lane-stitch``              ``5_stitch``: chains and scan enable tree
``lane-place``               ``6_place``: repair, legalization, timing
``lane-views``               abstract, and slow, fast and typical timing views
``top-synth`` to             the same stages for the top, which reads the
``top-place``                routed lane's views
``pictures``                 ``doc/images/bwdet_lane_place.png`` and
                             ``bwdet_top_place.png``
``lane-floorplan-check``     the floorplan and scan targets of the lane
``top-floorplan-check``      the same for the top
``floorplan-check-bad``      a settings case with a wrong pin side, which
                             the check must fail
``lane-equivalence``         the lane's placed netlist proved equal to its RTL
``lane-cts`` to              ``7_cts`` to ``10_route``: trees, repair at both
``lane-route``               corners, global and detailed routing
``lane-final``               timing, trees and crossings of the routed lane
``lane-gds``                 ``build/bwdet_lane/final/bwdet_lane.gds``
``lane-final-views``         abstract and timing views of the routed lane
``lane-signoff``             the lane's whole sign-off
``top-cts`` to               ``7_cts``, ``8_repair``, ``8_shift`` (shift-mode
``top-route``                hold), ``9_groute``, ``10_detail`` and
                             ``10_route`` (hold ECO) of the top
``top-final``, ``top-gds``,  timing and trees, GDS and whole sign-off of the
``top-signoff``              routed top
``signoff``                  both levels rebuilt to GDS, the whole sign-off
                             of the lane and then of the top, and the
                             project's own checks
``handoff``                  the hand-off views in ``build/handoff/``
===========================  =================================================

``THREADS`` sets the threads of every tool (8 by default). The timing
reports of a level are in ``build/<level>/reports/place_timing.txt``. The
floorplan check (``scripts/check_floorplan.py``) holds the starting
utilization to 1.5 points of its target and the placed one under 70%, and
checks the pin sides, the keep-outs, the macro places and orientations,
the regions, the chain lengths and ends, the scan enable tree and the
routing layers against the settings in ``flow/settings/``. Signals are
routed on M2 to M5 in the lane and M2 to M7 in the top, and clocks on M4
and above, down to M2 and M3 at the leaves.

``make handoff`` writes the views of the routed levels from the databases
of one build: GDS, abstracts with supply pins, Liberty at SS, TT and FF,
netlists with and without supplies, the SPEF of each corner, standalone
SDC of both modes at each corner, the top's clock context for flat chip
timing and its multicycle paths for chip timing by the models, the
lane's pin list and a crossing report of the flat top, with a manifest.
It checks each SDC by a read of the timer at its own corner with nothing
left unmatched, the context and the multicycle paths by readings of the
top in a chip wrapper, for setup at SS and hold at FF, and the lane's
pins against the table of section 2.2.
The Detector Integration Notes, section 7, list the files.

The placed levels look as follows.

.. image:: images/bwdet_lane_place.png

.. image:: images/bwdet_top_place.png

10 Functional ECO
=================

A functional ECO changes the logic of the routed databases of a release,
whose RTL, constraints and flow stay as they are. Release 1.2 was made so
on release 1.1's databases (run e2): its patch added 40 cells to the lane
and 30 to the top, each legalized into a free site beside its pins, and
the ECO repaired hold at FF and setup at SS. Its patches became the
mainline sources at release 1.3, and its cell-adding stages stand at
commit f36540e. Release 1.3 placed spare modules (section 11), so later
ECOs are made in the metal layers alone (section 13).

11 Spare Cells
==============

Both levels carry spare modules, so that a later fix can be made in the
metal layers alone. A module is a cluster of unused gates and flops with
its inputs tied low and its outputs open. The following table gives one
module. The gate types follow the cells that release 1.2's functional ECO
added (run e2: AO32, INV, AND2, OR2, AO21, OA21 and AOI22 most) and the
usual ECO functions. The kit has no multiplexer, so AO22 with an inverter
on its select stands in for one.

============  =====================  =====  ==================================
Role          Cell                   Count  Use
============  =====================  =====  ==================================
inv_small     INVx1                  3      inversion, small loads
inv_large     INVx3                  1      inversion, long wires
buf_small     BUFx2                  1      buffering, hold delay
buf_large     BUFx4                  1      buffering, long wires
nand2         NAND2x1                2      general logic
nor2          NOR2x1                 2      general logic
and2, or2     AND2x2, OR2x2          1, 1   enables, gating terms
aoi21, oai21  AOI21x1, OAI21x1       1, 1   compound terms
aoi22, oai22  AOI22x1, OAI22x1       1, 1   compound terms
ao21, oa21    AO21x1, OA21x2         1, 1   compound terms
ao22          AO22x1                 1      multiplexer
ao32          AO32x1                 2      compare and select terms
xor2, xnor2   XOR2x1, XNOR2x1        1, 1   parity, compare
flop          SDFHx1                 2      state
tie           TIELOx1                4      one a 12 inputs
============  =====================  =====  ==================================

All cells are LVT, like the flops and the bulk of the logic. The 23 gates,
2 flops and 4 ties of a module take 3.24 um2.

11.1 Placement
--------------

``flow/spares.tcl`` inserts the modules after global placement (stage
``4_spares``), so that they take their place among placed logic and are
legalized with it. The module points form a regular grid over the core
whose pitch is the largest that divides the core evenly within 30 x 27 um
in the lane and 30 x 30 um in the top. A point that falls on a macro or
its halo moves to the nearest free spot just outside it, by half a pitch
at most, and a point is kept only where a register lies within 25 um. In
the top the lanes and SRAMs cover most of the grid, so the modules stand
in the spine, the edge strips and the channels, which hold the top's own
logic. A register still farther than 25 um from every module would get a
module of its own at the free spot nearest to it, and the stage stops if
one stays out of reach.

Spare gates and ties are marked dont_touch when they are created, so no
repair resizes, buffers or removes them. Spare flops stay free until the
clock trees stand, because the tree builder stops at a held sink, and are
marked dont_touch at the end of the clock tree stage.

11.2 Spare Flops
----------------

Each spare flop is clocked by the free clock net of the registers around
it. The first flop of a module takes the clock that most registers within
25 um use, and the second takes the next most common clock where that one
holds at least a fifth of those registers. A clock gate's output counts
as the net ahead of the gate, so a spare flop never depends on an enable.
A clock that no module took would replace the second flop of the module
with most of its registers in reach.

The spare flops leave their clock nets while the trees are built, and
afterwards each joins the leaf net of the nearest register on the same
clock net, so that it shares that register's arrival and using it changes
no tree. Left to the tree builder as sinks, the spare flops near the
register file got short branches of their own and arrived up to 30 ps
ahead of every functional register of ``clk_qtr``, which widened that
clock's skew from 61.0 to 96.7 ps.

Spare flops are scan flops on the scan enable, and the stitch stage puts
them in the chain of their clock like any other register. A used spare
then needs no new scan wiring, because its SI, SE and scan output are
already in place, and the chain tests each spare flop as it shifts.
Capture loads the tied D, so a spare flop adds no fault that the chain
leaves untested. Each chain grows by the spare flops of its clock in its
band, and the shift takes that many more cycles.

12 Spare Sufficiency Check
==========================

``flow/spare_check.tcl`` reads a routed database and a functional patch
in the form that the ECO stage applies, and decides whether the unused
spare cells near the patch can build every cell that it adds. Release
1.2's patches are checked on the new base in this way, and the patch of
the metal-only ECO (section 13) comes in the same form.

A spare is unused while each of its inputs sits on a spare tie-low net
(``spare_NNN_low_K``) and its output drives nothing. A spare flop counts
by its D pin alone, and its output may feed the scan chain, directly or
through the hold buffers on the chain.

12.1 Recipes
------------

Every added cell is mapped onto spare roles by a table of recipes in the
script. A cell whose function a role has maps onto that role, and any
other cell onto a small netlist of roles that computes its function (AND4
as three ``and2``, a full adder as ``xor2``, ``xnor2``, ``ao21`` and
``oai21``). A cell type may have several recipes. Inverters and buffers
above x2 take the large role. A small inverter that is short in reach may
take a large inverter, or a ``nand2`` or ``nor2`` with its inputs joined,
and a small buffer may take a large buffer. A tie-high net of the patch
takes an inverter whose input stays on the spare tie net. A cell type
without a recipe fails the check.

Before each check, every recipe is evaluated against the Liberty function
of each LVT kit cell that it stands for, on all input values, and any
difference stops the check. Flops (DFFHQN onto the spare scan flop) are
compared by their pins, because Liberty gives their output as an
internal state.

The cells are served one at a time, each with the recipe that adds least
to the shortfall and, among those, the one whose roles are least
contended. A role left short weighs more in the next of up to 40 rounds,
the best round is kept, and single cells then move to another recipe
while that lowers the shortfall. The search is heuristic, so a FAIL can
in rare cases hide a cover that it did not find.

12.2 Anchors and Reach
----------------------

The pins of the existing design that the patch joins (its ``old`` pins
and its ports) anchor the check. A register is found by its name without
the mapping suffix after ``$`` (such as ``$_SDFFE_PP0P_``), which can
change from one synthesis to the next, and a port by its name. Release
1.2's patches were made against release 1.1's netlists, whose gates have
no counterpart in a new synthesis, so they are read with
``PATCH_NETLIST=earlier`` and their gates are counted as not found. A
patch made against the database's own netlist is read with
``PATCH_NETLIST=same``, which also finds gates by name and maps each
added cell onto spare instances as the ECO stage does (section 13.3). A
check without any anchor fails.

A spare is in reach when its cell centre lies within 30 um of an anchor
pin. The spare placement keeps every register within 25 um of a module's
point, and the cells of a lane module lie within 3.3 um of its centre as
routed, so every register of the lane has a whole module in reach. In the
routed top the legalizer spreads a module's cells by up to 10.6 um, so a
register may reach only part of its nearest module.

12.3 Verdict and Results
------------------------

The check passes when the unused spares in reach cover the demand of
every role. A PASS means that enough cells of each role stand near the
patch. It does not place or route the connections and does not time
them, and it pools the spares of all anchors, so a cell may be counted
near one anchor while its other pins lie far away. The report gives the
added cells by type with their recipes, the anchors found and asked, and
for each role the unused spares of the level, those in reach, the demand
and the shortfall. The check exits with status 1 on FAIL and on any
error, such as a missing file, a database without spares or a patch line
outside the expected form.

The following table lists the targets, whose reports are written to
``build/spare_check/``.

=======================  ======================================================
Target                   Result
=======================  ======================================================
``lane-spare-check``     release 1.2's lane patch on the routed lane, or with
                         ``PATCH_NETLIST=same`` the ECO's lane patch on the
                         release's routed lane
``top-spare-check``      release 1.2's top patch on the routed top, which is
                         read with the routed lane's views
``spare-check-bad``      the lane patch with every added cell four times,
                         which must fail on a shortfall
``spare-recipes-bad``    the self test with a wrong AO32 recipe, which must
                         stop the check
=======================  ======================================================

The following table gives the results of release 1.2's patches on the
first routed databases with spares, which hold 10 modules in the lane and
48 in the top.

=====  ===========  =============  ===============  ======  =====  =======
Level  Cells added  Anchors found  Spares in reach  Demand  Short  Verdict
=====  ===========  =============  ===============  ======  =====  =======
Lane   40           12 of 40       100              69      0      PASS
Top    30           18 of 27       76               40      0      PASS
=====  ===========  =============  ===============  ======  =====  =======

Every register and port of both patches is found, and none of their
gates. Both patches pass with little margin. In the lane, ten of the 19
roles are used up in reach, and each of the two OA331 cells is built from
seven gates. The lane patch with every cell four times is short by 152
cells in ten roles.

13 Metal-Only ECO
=================

Release 1.5 changes the lane's arming (run e3) and the top's status copy
and tracker margin (run e5) in the metal and via layers alone, on release
1.3's routed databases. Every cell of the release
keeps its master, place and orientation, fill included, so the base
masks stay. ``make signoff-eco`` rebuilds release 1.3 in ``build/LEVEL``
and takes each level through the following steps in ``build/eco/LEVEL``.

1. The patches in ``eco/`` are applied in order to a copy of the sources
   in ``build/eco/src``, and every case is generated again from the
   patched model.
2. The patched RTL is synthesized with the release's script, for the
   sign-off's equivalence check and for the top's patch.
3. A level's netlist patch is taken from ``eco/LEVEL.netlist.tcl`` where
   there is one, and is otherwise found from both syntheses by
   ``flow/eco_patch.py``. Both levels have a written patch.
4. ``flow/eco_spare.tcl`` builds each added cell from unused spares,
   moves the patch's pins and routes the changed nets (section 13.3).
5. ``flow/eco_timing.tcl`` reads hold at FF and setup at SS on the wires
   extracted at the corner, with the slews and loads of the changed
   nets. A metal-only repair would need spare buffers or new wiring, so a
   failing path stops the flow rather than being repaired.
6. The final timing, views, GDS and own checks are those of the release
   flow, run with ``ECO=1``. The top reads the ECO lane's views and GDS,
   each corner's view written in a run of its own.
7. Each level's GDS is compared with the release's layer by layer
   (section 13.5).

13.1 Lane Patch
---------------

The patch that ``flow/eco_patch.py`` finds from the two syntheses adds 51
cells and removes 19, because synthesis builds the whole timer anew, and
12 of its cells find no spare in reach. The lane's patch is therefore
written by hand against release 1.3's gate names, which the release
rebuild reproduces, and the equivalence check proves the patched lane
equal to the synthesized patched RTL. The following table lists its
cells.

====================  ==========  ==============================================
Cell                  Type        Function
====================  ==========  ==============================================
``eco_run_short``     NOR3        bits 5 to 7 of the next plateau run all low
``eco_run_low``       NAND2       not both of bits 3 and 4
``eco_run_long``      NAND2       next run of at least 24
``eco_stf_long``      flop        long-run bit, beside the hit bit
``eco_sum_long``      flop        long-run bit summed over the chains
``eco_sum_long_inv``  INV         sum, true polarity
``eco_long_or``       OAI21       sum of the earlier chains or the new bit
``eco_long_hold``     AO22        hold or load of the sum, low in reset
``eco_reload_n``      AOI21       not (hit, or long run and timer bit 8)
``eco_reload``        INV         reload
====================  ==========  ==============================================

The reload replaces the hit at the four pins of the timer's next-state
logic that read it, and the hit's own sum keeps its nets. Bit 8 of the
selected timer is set from 256 up, so it stands for the rule's bound.

13.2 Top Patch
--------------

The top's patch is written by hand against release 1.3's gate names as
well (``eco/bwdet_top.netlist.tcl``), and the equivalence check proves
it equal to the synthesized patched RTL. The status copy's next-state
logic and its handshake read ``hresetn`` at 16 gate pins, which move to
a spare buffer of the configuration transfer's synchronized request
level. Each of the six margin bits is held in a spare flop on
``clk_root``, loaded through an AOI22 (or an AO22 and an inverter) when
the tracker takes a result, and the flop's inverted output replaces the
register's at the full adder that forms the bound. The following table
lists the cells by function.

=========================  ==========  =========================================
Cell                       Type        Function
=========================  ==========  =========================================
``eco_radio_running``      BUF         request level to the status copy's pins
``eco_take``               BUF         the tracker's take, for the margin muxes
``eco_take_n``             INV         its inverse
``eco_margin_mux_N``       AOI22       load or hold of margin bit N, six cells
``eco_margin_N``           flop        held margin bit N, six flops
``eco_margin_delay_Nx``    AND2, OR2   three gates before the mux of bits 0, 2,
                                       3 and 5, for hold
=========================  ==========  =========================================

The take ends the top's worst setup path (30.3 ps at SS, through the
count registers), so the muxes read it through a buffer and an inverter
of their own, which leaves that path as it was. The held flops' clock
leaves lie about 60 ps after the configuration registers' ``clk_qtr``
leaves, and the direct path of four bits missed hold at FF by up to
16 ps or kept less than 15 ps, so those bits pass three gates first.

13.3 Spare Mapping
------------------

``flow/spare_map.tcl`` holds the recipes (section 12.1) and the mapping,
which the ECO stage and the sufficiency check share. Each added cell is
anchored at the mean place of the database pins that it joins, clock
pins aside, and a cell on patch nets alone at the mean anchor of its
neighbours. In patch order a cell takes the first of its recipes for
which every gate finds an unused spare within 30 um of the anchor, the
nearest of its own role first and of a substitute role next. A flop
takes only a spare flop whose clock pin is reached from the clock port
of the patch's flop.

The ECO stage then moves each spare's inputs from the tie-low net to the
patch's nets and drives the patch net from its output. A used spare
flop keeps its clock, scan enable and scan input, and its output net
keeps the chain's next scan input, so the chains and trees stay as
routed. A cell that the patch drops stays placed with its inputs on the
nearest module's tie-low net. Spares and tie nets carry a do-not-touch
mark against repairs, which the stage lifts for each moved pin. Only the
nets whose pins changed are routed again, by incremental global routing
and detailed routing. The stage stops if a patch net has other than one
driver or if any cell's master, place or orientation changed.

13.4 Sign-off Configurations
----------------------------

``signoff/bwdet_lane_eco.toml`` and ``signoff/bwdet_top_eco.toml``
freeze each level's ports, pins, pin order, outline, clock tree and base
layers against release 1.3's routed DEF, and bound the cells added,
removed, resized and moved at 0. The lane bounds the nets rerouted at 60
and the top at 100. The top reads the ECO lane's views and GDS, and its
goals hold ``four_antenna_detected`` at 31 or more and
``four_antenna_6db_detected`` at the patched model's count.

13.5 Masks
----------

``scripts/mask_compare.py`` flattens each layer of both GDS files,
hierarchically, and measures the XOR of the release's and the ECO's
shapes. ``make lane-mask-compare`` and ``make top-mask-compare`` allow
changes on metal and via layers only (M1 and V0 up), and fail on any
other layer. The top's GDS holds the lanes, so its changed layers are
those of both patches.

