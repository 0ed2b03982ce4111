.. ======================================================================
.. s12_release_1_5.rst
.. Record of the release 1.5 sign-off and hand-off at one commit
.. ======================================================================

================================================
Run s12: Release 1.5 Signed Off and Handed Off
================================================

1 Run
=====

Release 1.5 is release 1.4 with the top's metal-only ECO of run e5, on
release 1.3's routed databases. ``make signoff-eco RELEASE=1 THREADS=8
KEEP_GOING=1`` and then ``make handoff ECO=1 THREADS=8`` were run once on
a fresh clone of commit 4ba04fa, with an empty ``build/``, beside the
folder of the locked limits. The summaries follow.

::

    make signoff at 4ba04fa, threads 8, flags '--release', ECO '1'
    PASS  lane_build                   55 s
    PASS  top_build                   199 s
    PASS  eco_lane_build              219 s
    PASS  eco_top_build               103 s
    PASS  lane_signoff                937 s  SIGNOFF PASS bwdet_lane_eco: 29 passed; not applicable: macros, antenna, rebuilt, levels, faults
    PASS  top_signoff                2340 s  SIGNOFF PASS bwdet_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  lane_floorplan                4 s
    PASS  top_floorplan                 7 s
    PASS  lane_crossings               49 s
    PASS  top_crossings               385 s
    PASS  lane_flat_timing             71 s
    PASS  top_flat_timing             678 s
    PASS  lane_clocks                   3 s
    PASS  top_clocks                    5 s
    PASS  lane_scan_shift               6 s
    PASS  top_scan_shift               15 s
    PASS  four_state                    0 s
    PASS  lane_spare_map                1 s
    PASS  top_spare_map                 2 s
    PASS  lane_masks                  133 s
    PASS  top_masks                   631 s
    PASS  lane_spares                   1 s
    PASS  top_spares                    1 s
    PASS  top_survivors              3433 s  SIGNOFF PARTIAL bwdet_top_eco (not signed off): 5 passed; not run: gat
    make signoff: PASS, every step passed in 7286 s

Both levels passed their whole sign-off in release mode on the
metal-only configurations, with the lock compared and the recorded
figures within 2% (the top's were recorded at a0994f1 on run e5's
layouts, which this run rebuilt). The lane's mutants were caught 29 of 30
and 20 of 20 (survivor 25, as in run s11), and the top's 30 of 30
(mutant 26 set aside by the command's rule for a RAM's idle pins) and 19
of 20 (survivor 104, DROPS bit 9). The top's one-thread survivor run
proved mutant 99 to change no output and tried survivor 104, whose
spread proof ran for about 40 s and ended undecided, as in run s11. The
goals held: cells
added, removed, resized and moved 0 at both levels, 29 nets rerouted in
the lane and 65 in the top, ``four_antenna_detected`` 31 and
``four_antenna_6db_detected`` 94. The top's bench runs took 59 s in all,
against the command's aim of 40 s, and its sign-off 2,340 s against run
s11's 1,778 s.

2 Layouts
=========

The release stages rebuilt release 1.3's routed DEF files of both levels
and release 1.4's ECO lane as runs s10 and s11 built them, and the top's
netlist that the written patch names, so the top's patch took the same
36 spares for its 27 cells as in run e5 (run e5, section 4), moved 22
pins and routed 64 nets again. ``make ECO=1 PATCH_NETLIST=same
lane-spare-check`` and ``top-spare-check`` passed, the top's cells
within 29.3 um of their anchors.

``make ECO=1 lane-mask-compare`` and ``top-mask-compare`` compared each
level's GDS with release 1.3's as this run rebuilt it, layer by layer.
Both passed. The lane changed M2 to M5 and V1 to V4 as in run s11, and
the top M2 to M7 and V1 to V6, with every other layer of its 42 (the
base layers, V0 and M1 among them) unchanged. The top's changed layers
were::

    20/0    M2 drawing              14419.654      14421.146      10.0481  CHANGED
    21/0    V1 drawing               2818.998       2819.031       0.3097  CHANGED
    25/0    V2 drawing                360.731        360.842       0.7902  CHANGED
    30/0    M3 drawing               5798.366       5804.142      19.5378  CHANGED
    35/0    V3 drawing                164.619        164.756       0.5784  CHANGED
    40/0    M4 drawing               8438.090       8450.168      29.1574  CHANGED
    45/0    V4 drawing                109.426        109.640       0.2673  CHANGED
    50/0    M5 drawing               7098.519       7122.197      26.0130  CHANGED
    55/0    V5 drawing                 55.827         55.885       0.0929  CHANGED
    60/0    M6 drawing              13578.317      13585.567      15.8862  CHANGED
    65/0    V6 drawing                 23.993         24.023       0.0440  CHANGED
    70/0    M7 drawing               9897.110       9900.356       3.6165  CHANGED

The spare reports give 11 of the lane's 250 spare gates and flops used,
as in run s11, and 36 of the top's 1,100.

3 Against Run s11
=================

The following table compares run s12's sign-off reports and the flow's
own reports with run s11's figures (``runs/s11_release_1_4.rst``,
section 3). The lane is release 1.4's and every one of its figures is
equal. Of the top's figures the hold of shift mode at FF moved by 0.6 ps
and the setup of function mode at FF by 0.4 ps, both for the better, and
its other timing, clock, IR and power figures are equal to 0.1 ps or
0.01 mW.

==========================  ==========  ==========  ==========
Item                        Level       s11         s12
==========================  ==========  ==========  ==========
Setup, func SS              lane        140.4       140.4
Hold, func FF               lane        7.1         7.1
Hold, shift FF              lane        8.8         8.8
Power, TT (mW)              lane        3.04        3.04
Setup, func SS              top         37.9        37.9
Setup, func TT              top         253.8       253.8
Setup, func FF              top         315.0       315.4
Hold, func SS               top         49.9        49.9
Hold, func TT               top         30.4        30.4
Hold, func FF               top         15.4        15.4
Hold, shift FF              top         14.4        15.0
Flat setup, func SS         top         30.6        30.6
Flat hold, func FF          top         8.7         8.7
Crossings, SS               top         34.9        34.9
Crossings, FF               top         24.1        24.1
Skew clk_root, SS           top         20.5        20.5
Skew clk_qtr, SS            top         44.2        44.2
Insertion clk_root, SS      top         566.6       566.6
Insertion clk_qtr, SS       top         561.0       561.0
IR drop, TT (%)             top         1.429       1.429
Power, TT (mW)              top         136.39      136.39
==========================  ==========  ==========  ==========

4 Hand-off
==========

``make handoff ECO=1 THREADS=8`` built every view of the ECO levels in
``build/eco/handoff`` in 318 s. It was started in the same clone while
the top's one-thread survivor run was still going, after every other
step had passed, and reads only the routed levels. Each of the 12
standalone SDC files read back at its own corner with every object
matched, the lane's 204 east pins stood in the documented order, and
the chip wrapper's four readings passed as in run s11::

    PASS  flat SS setup reading, 3 of 3 port paths span 4 root periods, no exception, ...
    PASS  model SS setup reading with bwdet_top.model_context.sdc, 3 of 3 port paths span 4 root periods
    PASS  flat FF hold reading, 3 of 3 port paths held at their launch edge, no exception, ...
    PASS  model FF hold reading with bwdet_top.model_context.sdc, 3 of 3 port paths held at their launch edge
    crossings: PASS SS, 15666 pairs, worst 34.9 ps, 0 over 80 ps
    crossings: PASS FF, 15666 pairs, worst 24.1 ps, 0 over 80 ps
    handoff: PASS, views in build/eco/handoff

The ECO lane's routed DEF and abstract are byte-identical to those that
the build of run e5 made for release 1.4 at commit f2fbb47, and the
top's routed DEF to run e5's. The top's pins, pin order and outline are
release 1.3's by the sign-off's frozen item. The top's GDS, netlists,
SPEF and timing models are new, and the lane's views are release
1.4's.

5 Not Checked
=============

The directed cases of run e5 do not try every ``clk_qtr`` edge of a
tracker entry, and on release 1.4 they failed on other entries than the
one of subchannel 12 (run e5, section 7). The chip wrapper check of the
hand-off reads one port path of each kind, as in run s10. The DRC deck
ran on the sign-off command's sample of windows (36 of 78 in the lane,
166 of 828 in the top). No ``scripts/release_compare.py`` table was made,
because run s11's report folders are not kept, so the table above
compares with the figures that run s11's record gives.
