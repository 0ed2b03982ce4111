.. ======================================================================
.. s11_release_1_4.rst
.. Record of the release 1.4 sign-off and hand-off at one commit
.. ======================================================================

================================================
Run s11: Release 1.4 Signed Off and Handed Off
================================================

1 Run
=====

Release 1.4 is the metal-only ECO of runs e3 and e4 on release 1.3's
routed databases. ``make signoff-eco RELEASE=1 THREADS=8 KEEP_GOING=1``
and then ``make handoff ECO=1 THREADS=8`` were run once on a fresh clone
of commit 33a6414, with an empty ``build/``, beside the folder of the
locked limits. The first attempt at fa49acd stopped in 265 s, because
the patched copy's stamp took the layout pictures in ``doc/images`` as
inputs and made the release top's picture against the ECO lane's
abstract before the ECO existed. Commit 33a6414 leaves the pictures out
of the stamp and changes nothing else. The summaries follow.

::

    make signoff at 33a6414, threads 8, flags '--release', ECO '1'
    PASS  lane_build                   56 s
    PASS  top_build                   213 s
    PASS  eco_lane_build              216 s
    PASS  eco_top_build               132 s
    PASS  lane_signoff                887 s  SIGNOFF PASS bwdet_lane_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  top_signoff                1778 s  SIGNOFF PASS bwdet_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  lane_floorplan                3 s
    PASS  top_floorplan                 8 s
    PASS  lane_crossings               38 s
    PASS  top_crossings               356 s
    PASS  lane_flat_timing             70 s
    PASS  top_flat_timing             573 s
    PASS  lane_clocks                   3 s
    PASS  top_clocks                    5 s
    PASS  lane_scan_shift               5 s
    PASS  top_scan_shift               14 s
    PASS  four_state                    1 s
    PASS  lane_spare_map                1 s
    PASS  lane_masks                  113 s
    PASS  top_masks                   505 s
    PASS  top_layout                    2 s
    PASS  lane_spares                   1 s
    PASS  top_spares                    1 s
    PASS  top_survivors              3042 s  SIGNOFF PARTIAL bwdet_top_eco (not signed off): 5 passed; not run: ...
    make signoff: PASS, every step passed in 6324 s

    PASS  flat SS setup reading, 3 of 3 port paths span 4 root periods, no exception, ...
    PASS  model SS setup reading with bwdet_top.model_context.sdc, 3 of 3 port paths span 4 root periods
    PASS  flat FF hold reading, 3 of 3 port paths held at their launch edge, no exception, ...
    PASS  model FF hold reading with bwdet_top.model_context.sdc, 3 of 3 port paths held at their launch edge
    crossings: PASS SS, 15672 pairs, worst 34.9 ps, 0 over 80 ps
    crossings: PASS FF, 15672 pairs, worst 24.1 ps, 0 over 80 ps
    handoff: PASS, views in build/eco/handoff

Both levels passed their whole sign-off in release mode on the
metal-only configurations, with the lock compared and the recorded
figures within 2%. The lane's mutants were caught 29 of 30 and 20 of 20
(survivor 25, a bit of the L-STF correlation's reset write, which is
release 1.3's survivor 24), and the top's 30 of 30 (mutant 26 set aside
by the command's rule for a RAM's idle pins) and 19 of 20. The top's
one-thread survivor run tried survivor 104 (DROPS bit 9), and its spread
proof ran for about 47 s and ended undecided, as in run s10. The goals
held: cells added, removed and resized 0 at both levels, cells moved 0
and 29 nets rerouted in the lane, ``four_antenna_detected`` 31 and
``four_antenna_6db_detected`` 94. The hand-off took 210 s.

2 Layouts
=========

The release stages rebuilt release 1.3's routed DEF files of both levels
byte for byte as run s10 built them, and the lane's netlist that the
hand-written patch names, so the patch applied as in run e4. The ECO's
routed DEF, abstract and views of the lane and the top's routed DEF are
byte-identical to those of run e4. The ECO stage took 11 spares for the
10 cells of the patch, moved 4 pins and routed 29 nets again, with no
cell added, removed, moved or resized (run e4, section 2). The top's
patch from the two syntheses is empty, and ``make top-eco-layout`` found
the top's routed DEF equal to release 1.3's.

``make ECO=1 lane-mask-compare`` and ``top-mask-compare`` compared each
level's GDS with release 1.3's as this run rebuilt it, layer by layer.
Both passed, with the same eight masks changed at both levels (M2, V1,
V2, M3, V3, M4, V4 and M5) and every other layer of the 32 in the lane
and the 42 in the top unchanged, the base layers, M1, V0 and the top's
M6 and M7 among them. The top's changed layers were::

    20/0    M2 drawing              14419.654      14420.121       7.4519  CHANGED
    21/0    V1 drawing               2818.998       2819.021       0.2359  CHANGED
    25/0    V2 drawing                360.731        360.809       0.6584  CHANGED
    30/0    M3 drawing               5798.366       5802.674      15.9888  CHANGED
    35/0    V3 drawing                164.619        164.706       0.4804  CHANGED
    40/0    M4 drawing               8438.090       8443.610      19.5252  CHANGED
    45/0    V4 drawing                109.426        109.568       0.1705  CHANGED
    50/0    M5 drawing               7098.519       7116.015      17.4958  CHANGED

The spare reports give 11 of the lane's 250 spare gates and flops used
(2 ``flop``, 2 ``inv_small``, 2 ``nand2``, and one each of ``nor2``,
``or2``, ``oai21``, ``aoi21`` and ``ao22``) and 239 left, and none of
the top's 1,100 used. ``make ECO=1 PATCH_NETLIST=same lane-spare-check``
on release 1.3's routed lane passed with every cell mapped within 11.3
um, as in run e4.

3 Against Run s10
=================

``scripts/release_compare.py`` compared run s11's sign-off reports and
the flow's own reports of the ECO levels with run s10's. Every figure of
the top is that of release 1.3, because its layout and the lane's
abstract are, and the lane's figures moved by 0.3 ps at most. No figure
lost more than a tenth of its margin, so no path is traced here.

==========================  ==========  ==========  ==========  =============
Item                        Level       s10         s11         Margin lost
==========================  ==========  ==========  ==========  =============
Setup, func SS              lane        140.4       140.4       -0%
Setup, func TT              lane        258.5       258.2       0%
Setup, func FF              lane        313.7       313.4       0%
Setup, shift SS             lane        5188.3      5188.3      0%
Setup, shift TT             lane        5405.4      5405.4      0%
Setup, shift FF             lane        5529.7      5529.7      0%
Hold, func SS               lane        24.6        24.6        0%
Hold, func TT               lane        14.4        14.4        0%
Hold, func FF               lane        7.1         7.1         -1%
Hold, shift SS              lane        24.6        24.6        0%
Hold, shift TT              lane        14.4        14.4        0%
Hold, shift FF              lane        8.8         8.8         0%
Flat setup, func SS         lane        137.5       137.5       0%
Flat hold, func FF          lane        7.0         7.0         0%
Flat setup, shift SS        lane        5176.9      5176.9      0%
Flat hold, shift FF         lane        8.7         8.7         0%
Crossings, SS               lane        19.4        19.2        -0%
Crossings, FF               lane        8.6         8.6         0%
Skew clk_half, SS           lane        10.7        10.7        0%
Insertion clk_half, SS      lane        199.7       199.7       0%
Skew clk_qtr, SS            lane        2.2         2.2         0%
Insertion clk_qtr, SS       lane        207.3       207.3       0%
Skew clk_root, SS           lane        2.0         2.0         0%
Insertion clk_root, SS      lane        211.6       211.7       0%
IR drop, TT                 lane        0.104       0.104       0%
Power, TT                   lane        3.04        3.04        +0.0% power
Setup, func SS              top         37.9        37.9        0%
Setup, func TT              top         253.8       253.8       0%
Setup, func FF              top         315.0       315.0       0%
Setup, shift SS             top         4925.3      4925.3      0%
Setup, shift TT             top         5221.9      5221.9      0%
Setup, shift FF             top         5391.2      5391.2      0%
Hold, func SS               top         49.9        49.9        0%
Hold, func TT               top         30.4        30.4        0%
Hold, func FF               top         15.4        15.4        0%
Hold, shift SS              top         22.4        22.4        0%
Hold, shift TT              top         19.3        19.3        0%
Hold, shift FF              top         14.4        14.4        0%
Flat setup, func SS         top         30.6        30.6        0%
Flat hold, func FF          top         8.7         8.7         0%
Flat setup, shift SS        top         4671.1      4670.6      0%
Flat hold, shift FF         top         8.7         8.7         0%
Crossings, SS               top         34.9        34.9        0%
Crossings, FF               top         24.1        24.1        0%
Skew clk_half, SS           top         2.4         2.4         0%
Insertion clk_half, SS      top         555.1       555.1       0%
Skew clk_qtr, SS            top         44.2        44.2        0%
Insertion clk_qtr, SS       top         561.0       561.0       0%
Skew clk_root, SS           top         20.5        20.5        0%
Insertion clk_root, SS      top         566.6       566.6       0%
Skew hclk, SS               top         5.0         5.0         0%
Insertion hclk, SS          top         104.8       104.8       0%
IR drop, TT                 top         1.429       1.429       0%
Power, TT                   top         136.39      136.39      +0.0% power
==========================  ==========  ==========  ==========  =============

4 Hand-off
==========

``make handoff ECO=1`` built every view of the ECO levels in
``build/eco/handoff``. Each of the 12 standalone SDC files read back at
its own corner with every object matched, the lane's 204 east pins stood
in the documented order, and the chip wrapper's four readings passed as
in run s10. The top's and the lane's abstracts in the hand-off are
byte-identical to run s10's, and so release 1.2's, and so are the top's
netlist and SS parasitics. The lane's netlists, SPEF and Liberty views,
the top's timing models and both GDS files are new.

5 Not Checked
=============

The lane's package comment in ``eco/rtl.patch`` gives the reload's
reach as 64 samples after the last load, while the specification, after
the second review, gives 65 (the timer before the update is at least
256 for 65 samples); the RTL compares with 256 as specified, and the
comment was left as released. The sweep of run e3 and the reviews'
figures come from models, and the chip wrapper check of the hand-off
reads one port path of each kind, as in run s10. The DRC deck ran on the
sign-off command's sample of windows (36 of 78 in the lane, 166 of 828
in the top).
