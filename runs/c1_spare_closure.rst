.. ======================================================================
.. c1_spare_closure.rst
.. Record of the layouts that brought in the spare cells
.. ======================================================================

=========================================
Run c1: Spare Cells in the Layout of 1.3
=========================================

1 Run
=====

Run c1 is the series of layouts that took the spare modules (Detector
Implementation, section 11) and the pair units' ratio copy into both
levels, on the mainline RTL with release 1.2's function. Each build ran
the whole flow from synthesis to GDS with the flow's final reports, the
clock targets and the spare check. The figures below are the flow's own
(setup at SS and hold at FF, routed and extracted), not the sign-off
command's. The layout tools gave the same databases at 4, 6 and 8
threads, which was checked on the lane's and the top's routed DEF.

2 Builds
========

The following table gives each build of the top, what it changed and
what it gave. Skews and latencies are the clock targets' at SS.

=====  ==================================  ========  ============  ==========================
Build  Change                              Setup ps  Spare check   Finding
=====  ==================================  ========  ============  ==========================
a      48 modules at 29.2 x 27.1 um        +11.4     --            ``cfg_link_ratio`` to
                                                                   ``threshold`` third worst
                                                                   at +18.0 ps
b      ratio copy in each pair unit        -5.1      --            lane ``scan_out[0]`` at
                                                                   460 ps, top ``scan_out``
                                                                   path short
c      chain ends at its scan output pin,  +20.1     FAIL          a strip module carried
       36 modules at 35.0 x 31.0 um                                130 um into the spine,
                                                                   ``clk_qtr`` skew 98.2 ps
d      modules join their region, 38 at    +20.1     PASS, 75/40   spare flops the earliest
       35.0 x 27.1 um, scan tap buffer                             ``clk_qtr`` sinks (487.7
                                                                   ps), skew 96.7 ps
e      spare flops on their neighbour's    +11.0     FAIL, 50/37   two modules in reach of
       leaf net after the trees                                    the register file
f      44 modules at 31.8 x 27.1 um        +13.3     PASS, 75/40   a spare flop on a clock
                                                                   gate's leaf, ``clk_root``
                                                                   skew 122.7 ps
g      clock gates are no neighbour        +27.7     PASS, 75/40   every target met
=====  ==================================  ========  ============  ==========================

Build g is the layout of release 1.3.

3 Causes and Fixes
==================

The cells of a module are put at its grid point and legalized with the
rest. A point in an edge strip lies inside the strip's region, and the
legalizer keeps other cells out of a region, so the cells of one strip
module landed in the spine up to 130 um away (spread 91.5 um in build
c). A module inside a region now joins the region's group, and the
widest module spreads by 12.1 um in build g.

Between builds c and d the root tree came out 112 ps later at the
crossing registers than the matching step had left it. The scan inputs
of the two clock muxes are tapped on a root tree net about 110 um away,
and that net was a trunk. The bare wire loaded it after the matching,
which is the order the trees must be built in, so each tap now has a
BUFx4 at the tapped net's driver. The root tree then stayed within 14 ps
of its aim.

The tree builder gave the spare flops near the register file short
branches of their own, 30 ps ahead of every functional register of
``clk_qtr`` (build d). The spare flops now leave the clock nets while the
trees are built and join the leaf net of their nearest register on the
same clock net afterwards, which took the ``clk_qtr`` skew from 96.7 to
24.5 ps. In build f one spare flop joined the leaf of a clock gate, which
is early by its gated branch (430.6 ps against 528 ps for the root
leaves), and clock gates are no longer taken as neighbours.

Release 1.2's top patch joins the register file and the configuration
transfer at the core's north edge, where half of the 30 um reach lies
outside the core. With 36 to 38 modules only two stood in reach, and the
check was short by up to five AO32 cells (builds c and e). The grid of
31.8 x 27.1 um puts four modules in reach, at 2.2% of the top's cells.

4 Not Checked
=============

The sign-off command did not run on builds a to f. Build g was signed off
in runs s7 and s8.
