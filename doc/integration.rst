.. ======================================================================
.. integration.rst
.. Notes for the chip integrator
.. ======================================================================

=========================
Detector Integration Notes
=========================

1 Block
=======

``bwdet_top`` is a hard macro of about 354 x 221 um in ASAP7 that contains
eight copies of the hardened lane ``bwdet_lane`` and sixteen
``fakeram7_256x32`` SRAMs. It routes signals on M1 to M7 and takes its
supplies on M7 straps. The ports, resets, registers and the tag are
specified in the Detector Interface, and the floorplan, grid and clocks as
built in the Detector Physical Implementation. This note lists what the
chip must provide and what it receives.

2 Placement in the Chip
=======================

The channelizer must sit to the west and the capture engine to the east,
because the sample ports are spread along those edges at the heights of the
lane rows. The PLL clock, ``hclk``, the resets, the divider strobe and the
AHB-Lite port enter on the north edge, and the test ports on the south edge.
The following table gives the budgets that the chip must meet at the ports,
counted from the mean clock arrival at the block's port registers.

==========================  ========  ==========  ==========================
Ports                       Clock     Budget ps   Meaning
==========================  ========  ==========  ==========================
``west_l<k>_*``             clk_qtr   1,700       input delay, max
``east_l<k>_*``, ``tag_*``  clk_qtr   1,500       output delay, max
``ahb_*``, ``hresetn``      hclk      1,800       input and output delay
``div_sync``                clk_root  420         input delay
``scan_*``                  clk_root  4,000       shift mode at 100 MHz
==========================  ========  ==========  ==========================

Every port is driven and loaded as by a ``BUFx4_ASAP7_75t_L`` and 5 fF.
The west ports are sampled on ``clk_qtr``, which the block divides from
``clk_root`` in phase with the channelizer's and the capture engine's
divided clocks. The chip must therefore pulse ``div_sync`` from the same
divider phase while ``rst_n`` is low, in the start-up order of the
Detector Interface, section 2.3. The block registers the strobe before its
divider, so the pulse is sampled one ``clk_root`` cycle ahead of the
``clk_qtr`` rising edge that it marks (Detector Interface, section 3).

3 Clocks and Resets
===================

``clk_root`` must be the PLL output at 1062.5 MHz, and ``hclk`` a separate
clock at up to 250 MHz with no phase relation. The block builds its own
clock trees from these two ports. ``rst_n`` may be asynchronous and must
stay low for at least 8 ``clk_qtr`` cycles with ``clk_root`` running.
``hresetn`` must be synchronous to ``hclk`` and stay low for at least 8
``hclk`` cycles. Either reset may come alone.

4 Test
======

In shift mode ``test_mode`` is 1, ``clk_half`` and ``clk_qtr`` are replaced
by ``clk_root``, and every clock gate is opened by ``scan_en``. The block
has one scan input and one scan output per chain. Chains 0 to 47 run
through the lanes (six per lane, lane ``k`` on chains ``6k`` to ``6k + 5``)
and the rest are the top's own, each on one clock. No chain is longer than
2,000 flops. Every chain inverts at every flop, because the kit's scan flop
has only an inverted output, so the pattern generator must be given the
chains' polarity.

5 Hand-off Views
================

The following table lists the views that the make targets build.

==========================  ==================================================
View                        Contents
==========================  ==================================================
GDS                         ``bwdet_lane`` and ``bwdet_top``, with the lane
                            as an instance of its own GDS
LEF                         abstract of the lane (for the top) and of the top
Liberty                     the lane at the slow, typical and fast corners,
                            each written in a tool run of its own
Netlist                     final netlist of each level
SPEF                        extracted parasitics of each level
SDC                         ``constraints/bwdet_top.func.sdc`` and
                            ``constraints/bwdet_top.shift.sdc``
Lane pin order              section 2.2 of the implementation document
Crossing report             clock-arrival difference of every register pair
                            that crosses among the radio clocks
==========================  ==================================================

The GDS, routed netlist, SPEF and crossing report come with routing, which
the current release has not reached. The README states what is built and
signed off.
