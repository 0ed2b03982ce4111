.. ======================================================================
.. e4_metal_eco.rst
.. Record of the metal-only ECO on release 1.3's databases
.. ======================================================================

=====================================
Run e4: Metal-Only ECO of Release 1.4
=====================================

1 Run
=====

Run e4 applied the rule of run e3 to the routed databases of release 1.3
as run s10 built them (a copy of that run's ``build/``), with
``make ECO=1 lane-final lane-gds lane-final-views``, ``top-final top-gds``,
``PATCH_NETLIST=same lane-spare-check``, ``lane-mask-compare``,
``top-mask-compare`` and ``top-eco-layout``, at the commits of the
metal-only flow (fcb00d2 to 6d50516) with the source patches of 98c7967.
The lane's equivalence, frozen, slack, electrical, clock, routing and goal
items were then run alone with ``signoff run --only``. Run s11 repeats it
on a clean clone and signs it off.

2 Sufficiency and Patch
=======================

Before the ECO stage, ``make lane-spare-check PATCH_NETLIST=same`` read
the lane's netlist patch on release 1.3's routed lane. Its report gives
the following spares of each added cell, all within reach, and the
verdict PASS.

====================  ==========  ===========================================  ========
Cell                  Type        Spares                                       Farthest
====================  ==========  ===========================================  ========
``eco_run_short``     NOR3        ``spare_009_or2_0``, ``spare_009_nor2_0``    9.3 um
``eco_run_low``       NAND2       ``spare_009_nand2_0``                        7.8 um
``eco_run_long``      NAND2       ``spare_009_nand2_1``                        7.9 um
``eco_stf_long``      flop        ``spare_009_flop_0``                         8.3 um
``eco_sum_long``      flop        ``spare_004_flop_0``                         11.3 um
``eco_sum_long_inv``  INV         ``spare_004_inv_small_0``                    9.3 um
``eco_long_or``       OAI21       ``spare_004_oai21_0``                        10.1 um
``eco_long_hold``     AO22        ``spare_004_ao22_0``                         7.9 um
``eco_reload_n``      AOI21       ``spare_004_aoi21_0``                        9.0 um
``eco_reload``        INV         ``spare_004_inv_small_1``                    9.5 um
====================  ==========  ===========================================  ========

By role the patch takes 2 ``flop``, 2 ``inv_small``, 2 ``nand2`` and one
each of ``nor2``, ``or2``, ``oai21``, ``aoi21`` and ``ao22``: 11 of the
lane's 250 spares, in modules 004 and 009, with 239 left. Both flops are
on ``clk_half`` leaves, as the mapping requires, and keep their places in
the scan chains. The ECO stage reported the following lines::

    release cells      44405
    cells added        0
    cells removed      0
    spares used        11
    patch cells        10
    pins moved         4
    nets rerouted      29
    antenna violations 0

The top's patch from the two syntheses is empty (0 cells added, 0
removed, 0 register inputs), so its database passed on unrouted and its
routed DEF equals release 1.3's byte for byte (``make top-eco-layout``).

3 Timing and Abstract
=====================

The ECO's timing stages read hold at FF and setup at SS on extracted
wires. The following table compares them with release 1.3's.

=====  ==========================  =================  =================
Level  Item                        Release 1.3        Run e4
=====  ==========================  =================  =================
Lane   worst hold, FF (flow)       7.1 ps             7.0 ps
Lane   worst setup, SS (flow)      137.5 ps           137.5 ps
Lane   setup / hold (sign-off)     +140.4 / +7.1 ps   +140.4 / +7.1 ps
Top    worst hold, FF (flow)       20.0 ps            20.0 ps
Top    worst setup, SS (flow)      30.3 ps            30.3 ps
=====  ==========================  =================  =================

The lane's abstract is byte-identical to release 1.3's, so the top and
the chip place the same pins. The lane's sign-off items frozen (ports,
pins, pin order, outline, clock tree, base layers), equivalence with the
synthesized patched RTL, structure, routing, electrical, slack, clocks
and goals (cells added, removed, resized and moved at 0, 29 nets
rerouted against 60) passed when run alone.

4 Masks
=======

``scripts/mask_compare.py`` compared each level's GDS with release 1.3's
layer by layer. At both levels the same eight masks changed, M2, V1, V2,
M3, V3, M4, V4 and M5, and every other layer (wells, fin, gate, active,
the local interconnect, V0, M1, implants and M6 up) is unchanged. The
lane's lines were::

    20/0    M2 drawing               1449.580       1449.505       0.5201  CHANGED
    21/0    V1 drawing                275.422        275.424       0.0185  CHANGED
    25/0    V2 drawing                 34.282         34.287       0.0454  CHANGED
    30/0    M3 drawing                502.399        502.944       1.2101  CHANGED
    35/0    V3 drawing                 15.379         15.389       0.0341  CHANGED
    40/0    M4 drawing                788.888        789.478       1.1245  CHANGED
    45/0    V4 drawing                  8.852          8.864       0.0121  CHANGED
    50/0    M5 drawing                456.186        457.722       1.5363  CHANGED
    layers compared 32, changed 8: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing

The comparison was seen to fail on a bad input: release 1.2's lane
against release 1.3's changed 18 layers, the base layers among them, and
the allowed-layer test failed.

5 Not Covered
=============

The project's own equivalence script (``tools/equivalence.sh``, as
``make lane-equivalence`` uses it) did not decide the patched lane
against the patched RTL: with registers unpaired, the 18 unused spare
flops left it without a relation between the registers, and it ended
INCONCLUSIVE, so it is not used for the ECO. The sign-off command's
equivalence item proved the same netlist equal to the patched synthesis.
The function of the patched RTL is judged by the sign-off benches of run
s11.
