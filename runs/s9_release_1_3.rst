.. ======================================================================
.. s9_release_1_3.rst
.. Record of the release 1.3 sign-off and its first attempt
.. ======================================================================

==================================
Run s9: Release 1.3 in One Pass
==================================

1 Run
=====

Release 1.3 is a new base of the hard macro. It holds release 1.2's
function in the mainline RTL, a ``clk_root`` copy of ``link_ratio`` in
each pair unit, and spare modules at both levels (Detector
Implementation, sections 11 and 12). Its first release run, s8 at commit
8a1ef46, signed off the lane but not the top. Section 2 gives the cause
and the three fixes. Run s9 is the release run of the fixed flow.

``make signoff RELEASE=1 THREADS=8 KEEP_GOING=1`` was run once on a
fresh clone of commit a1fe1a3, with an empty ``build/``, beside the
folder of the locked limits, so that the lock item of both runs was
applicable. Its summary follows.

::

    make signoff at a1fe1a3, threads 8, flags '--release', ECO '0'
    PASS  lane_build                   63 s
    PASS  top_build                   242 s
    PASS  lane_signoff                895 s  SIGNOFF PASS bwdet_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    PASS  top_signoff                2169 s  SIGNOFF PASS bwdet_top: 31 passed; not applicable: antenna, rebuilt, faults
    PASS  lane_floorplan                1 s
    PASS  top_floorplan                 4 s
    PASS  lane_crossings               43 s
    PASS  top_crossings               327 s
    PASS  lane_flat_timing             71 s
    PASS  top_flat_timing             626 s
    PASS  lane_clocks                   4 s
    PASS  top_clocks                    7 s
    PASS  lane_scan_shift               7 s
    PASS  top_scan_shift               16 s
    PASS  four_state                    0 s
    PASS  top_survivors              3070 s  SIGNOFF PARTIAL bwdet_top (not signed off): 5 passed; not run: ...
    make signoff: PASS, every step passed in 6439 s

``make handoff THREADS=8`` was then run in the same clone at commit
6b2626a, which adds only the hand-off's per-corner constraints, the
clock context and its check, scripts and documents to a1fe1a3, so that
no layout stage ran again. It passed in 230 s. Every one of the 12
standalone SDC files read back at its own corner with every object
matched, the lane's pins stood in the documented order, the flat top's
crossings passed at SS and FF (34.9 and 24.1 ps), and the clock context
check passed, as its report shows.

::

    PASS  flat SS reading, 3 of 3 port paths span 4 root periods, no exception, clocks bwdet_clk_half, bwdet_clk_qtr, chip_qtr, clk_root
          port           launch clock      edge ps capture clock     edge ps   span ps  slack ps
          west_l0_valid  chip_qtr            0.000 bwdet_clk_qtr    3764.000  3764.000  3947.405
          east_l0_valid  bwdet_clk_qtr       0.000 chip_qtr         3764.000  3764.000  3050.349
          tag_valid      bwdet_clk_qtr       0.000 chip_qtr         3764.000  3764.000  2931.960

Read through the SS timing model instead, the same three paths span one
root period (941 ps), because the model relates the ports to
``clk_root``. The top's abstract ``bwdet_top.lef`` and the lane's
``bwdet_lane.lef`` are byte-identical to release 1.2's hand-off (run
s6), so the chip's floorplan and routing see no change, and the
sign-off command's frozen item found no change in the top's ports, pins,
pin order or outline.


2 Run s8 and the Fixes
======================

Run s8 (``make signoff RELEASE=1 THREADS=8 KEEP_GOING=1`` on a clean
clone of 8a1ef46, 6,111 s) gave SIGNOFF PASS for the lane, passed every
own script and the top's survivor run, and failed the top's electrical
item at SS in both modes. The top's other 30 checks passed.

::

    Pin                                        Limit        Slew       Slack
    spare_024_flop_0/SE                     0.320000    0.360037   -0.040037 (VIOLATED)
    spare_019_flop_0/SE                     0.320000    0.358744   -0.038744 (VIOLATED)
    ...
    u_lane7/scan_en                         0.288406    0.292937   -0.004531 (VIOLATED)

The scan stitch stage groups the scan enable sinks in the edge strips
apart from the rest, so that their buffers stand in the strips, and it
knew a strip's sinks by their names (``u_west_stage*``, ``u_east_stage*``).
The spare modules in the strips joined the strips' region groups at the
spare stage but carry names of their own, so their flops were grouped
with the spine. In s8 nine spare flops of the east strip (x = 346 to 350
um) shared ``scan_enable_buffer_0_415_net`` with the scan enable pins of
lanes 6 and 7 and five pair engine registers, from a BUFx4 at (217.5,
54.5) um in the spine, so the net ran 132 um across a lane and 108 um
along the strip.

The flow was changed in three steps, each judged on the routed top with
the flow's reports and ``signoff run --only`` on the checks concerned.

=====  ==========================================  ========================  =========================
Build  Change                                      Result                    Finding
=====  ==========================================  ========================  =========================
a      a sink belongs to a strip by its name or    electrical PASS, worst    the strip buffers stood in
       by the region group that it joined          0.290 ns (a D pin)        the strip after the stitch
                                                                             but legalization carried
                                                                             them to x = 220 um
b      each strip buffer joins the strip's group   electrical PASS, worst    setup +7.2 ps routed
                                                   0.306 ns (a buffer's A)   (flow, SS)
c      the repair on the first routes aims at      setup +30.4 ps (flow),    shift hold +6.3 ps FF at
       +25 ps (``route_setup_margin``)             +37.9 ps (sign-off)       sign-off, west sample
                                                                             ports
d      the routed hold ECO aims at 16 ps in shift  shift hold +14.4 ps FF    none
       mode (``eco_hold_margin``)                  (sign-off)
=====  ==========================================  ========================  =========================

In build b the spare flops of the east strip hang on strip buffers at x
= 345.7 to 348.8 um, and the slowest enable slew at SS is 0.306 ns at a
strip buffer's input. Every stage after the stitch changed with it. The
repair on the first routes aimed at zero setup slack, took the top from
+7.0 ps only to +9.7 ps and left it at +7.2 ps routed, on the pair
units' multiplier paths (``u_pair_engine.g_pair[3].u_pair_unit.delay_by_tag[3]``
to ``product[15]``). With an aim of +25 ps its sizing pass resized 9,135
cells, and the repair reached +32.7 ps on the first routes, +16.0 ps after the hold repair
and the final routes, and +30.4 ps routed. Sign-off then read the shift
hold from ``west_l1_stream[0]`` to ``u_west_stage1.lane_stream[0]`` at
+6.3 ps FF, where the flow's own extraction read +12.5 ps, below release
1.2's +10.3 ps. The routed hold ECO now aims at 16 ps, which sign-off
reads as +14.4 ps. The lane's layout did not change in any of these
builds (its routed DEF is byte-identical to s8's).

3 Results Against Release 1.2
=============================

The following table compares run s9 with release 1.2's run s6 at both
levels, in each mode and corner. It was printed by
``scripts/release_compare.py`` from the two runs' sign-off reports and
the flow's final reports. Margin is the slack itself, or the limit less
the figure (80 ps for crossings, 100 ps for skew, 595 and 714 ps for
insertion delay, 1% and 2% for IR drop), and the last column gives the
share of s6's margin that s9 lost. A star marks a loss of more than a
tenth, and a negative share is a gain.

==========================  ==========  ==========  ==========  =============
Item                        Level       s6          s9          Margin lost
==========================  ==========  ==========  ==========  =============
Setup, func SS              lane        151.1       140.4       7%
Setup, func TT              lane        254.2       258.5       -2%
Setup, func FF              lane        310.8       313.7       -1%
Setup, shift SS             lane        5259.0      5188.3      1%
Setup, shift TT             lane        5456.1      5405.4      1%
Setup, shift FF             lane        5565.0      5529.7      1%
Hold, func SS               lane        23.9        24.6        -3%
Hold, func TT               lane        12.6        14.4        -14%
Hold, func FF               lane        6.0         7.1         -18%
Hold, shift SS              lane        23.9        24.6        -3%
Hold, shift TT              lane        12.6        14.4        -14%
Hold, shift FF              lane        6.0         8.8         -46%
Flat setup, func SS         lane        149.5       137.5       8%
Flat hold, func FF          lane        5.3         7.0         -32%
Flat setup, shift SS        lane        5248.0      5176.9      1%
Flat hold, shift FF         lane        5.3         8.7         -64%
Crossings, SS               lane        23.1        19.4        -7%
Crossings, FF               lane        12.0        8.6         -5%
Skew clk_half, SS           lane        9.6         10.7        1%
Insertion clk_half, SS      lane        193.7       199.7       1%
Skew clk_qtr, SS            lane        2.3         2.2         -0%
Insertion clk_qtr, SS       lane        208.2       207.3       -0%
Skew clk_root, SS           lane        1.1         2.0         1%
Insertion clk_root, SS      lane        209.7       211.6       0%
IR drop, TT                 lane        0.096       0.104       1%
Power, TT                   lane        2.98        3.04        +2.0% power
Setup, func SS              top         17.0        37.9        -122%
Setup, func TT              top         260.6       253.8       3%
Setup, func FF              top         307.1       315.0       -3%
Setup, shift SS             top         4949.5      4925.3      0%
Setup, shift TT             top         5230.2      5221.9      0%
Setup, shift FF             top         5391.2      5391.2      0%
Hold, func SS               top         41.7        49.9        -20%
Hold, func TT               top         20.5        30.4        -48%
Hold, func FF               top         10.3        15.4        -49%
Hold, shift SS              top         41.7        22.4        46% *
Hold, shift TT              top         20.5        19.3        6%
Hold, shift FF              top         10.3        14.4        -39%
Flat setup, func SS         top         11.6        30.6        -164%
Flat hold, func FF          top         5.3         8.7         -64%
Flat setup, shift SS        top         4778.3      4671.1      2%
Flat hold, shift FF         top         5.3         8.7         -64%
Crossings, SS               top         45.2        34.9        -30%
Crossings, FF               top         18.2        24.1        10%
Skew clk_half, SS           top         2.7         2.4         -0%
Insertion clk_half, SS      top         534.4       555.1       12% *
Skew clk_qtr, SS            top         61.0        44.2        -43%
Insertion clk_qtr, SS       top         593.0       561.0       -26%
Skew clk_root, SS           top         18.9        20.5        2%
Insertion clk_root, SS      top         548.8       566.6       39% *
Skew hclk, SS               top         3.5         5.0         2%
Insertion hclk, SS          top         108.2       104.8       -1%
IR drop, TT                 top         1.429       1.429       0%
Power, TT                   top         135.95      136.39      +0.3% power
==========================  ==========  ==========  ==========  =============

Three figures lost more than a tenth of their margin, and the FF crossing
report lost 9.5%.

- Top hold in shift mode at SS, +41.7 to +22.4 ps. The worst path moved
  to the west sample ports (``west_l4_iq[5]`` to
  ``u_west_stage4.lane_iq[5]``), whose hold in shift mode the routed hold
  ECO repairs at FF, the binding corner, where the same ports stand at
  +14.4 ps (``west_l2_iq[18]`` to ``u_west_stage2.lane_iq[18]``). Release
  1.2's worst at SS was a shift path inside an east stage.
- Top insertion delay of ``clk_root``, 548.8 to 566.6 ps at SS (limit
  595 ps), and of ``clk_half``, 534.4 to 555.1 ps (limit 714 ps). The
  root and half trees are matched to ``clk_qtr`` at the crossing
  registers, and the ``clk_qtr`` tree came out later there on the
  placement that follows the new scan stitch (mean 565.4 ps against
  551.7 ps at the tree stage), so the other two trees followed it.
  ``clk_qtr``'s own latest register came 32 ps earlier (561.0 against
  593.0 ps) and its skew fell from 61.0 to 44.2 ps.
- Top crossing report at FF, 18.2 to 24.1 ps (limit 80 ps). The worst
  pair is ``u_config_transfer.cfg_mf_floor[4]`` (``clk_qtr``) to
  ``u_pair_engine.g_pair[4].u_pair_unit.y_data[5]`` (``clk_root``). At SS
  the report gained, from 45.2 to 34.9 ps.

The matching step left ``clk_root`` 2.6 ps from ``clk_qtr`` at the
crossing registers, but the steps after it (the scan clock taps, the lane
pin buffers and the 88 spare flops that join their neighbours' leaf nets)
moved the root leaves there about 21 ps later, and the tree stage warned
that the crossings differ by 32.7 ps against its aim of 30 ps. Routed,
the three clocks' mean arrivals at the crossing registers stand 22.9 ps
apart at SS and 18.3 ps at FF (7.6 and 7.0 ps in s6, limit 30 ps), and
the widest spread of the three clocks at a lane's pins is 24.4 ps at SS
(13.6 ps in s6). Both pass, with less room than release 1.2 had. The top's
worst setup path is such a crossing, from
``u_config_transfer.cfg_mf_floor[0]`` to
``u_pair_engine.g_pair[5].u_pair_unit.x_data[5]`` at +37.9 ps, and the
later root leaves give it time.

The lane lost 7% of its setup margin at SS (+151.1 to +140.4 ps, on the
scan input path ``scan_in[3]`` to ``u_history.g_stream[5].samples[7][11]``),
within a tenth. Its hold gained at every corner.

4 Other Results
===============

The following table gives the figures of both levels that the table of
section 3 does not hold.

=================================  ====================  ====================
Item                               bwdet_lane            bwdet_top
=================================  ====================  ====================
Verdict, ``--release``             PASS, 28 checks       PASS, 31 checks
Mutants, all                       29 of 30              30 of 30, 1 set aside
Mutants, control                   20 of 20              19 of 20, 1 equivalent
Coverage, lines and branches       100%, 99.1%           99.6%, 99.6%
Largest search, tag latency        --                    2,220 cycles, 4,554 ns
Four-antenna case                  --                    31 of 32 detected
Synthesized cells (limit)          14,696 (29,400)       41,299 (82,200)
Placed cells                       21,961                61,476
Wire length                        83,242 um             678,108 um
DRC windows checked                36 of 78              166 of 828
Scan chains shifted                6 of 6                55 of 55
Frozen item                        --                    0 changes of 4 items
=================================  ====================  ====================

The lane's survivor is mutant 24, release 1.1's known survivor. At the
top, mutant 26 was set aside by the sign-off command's rule for a RAM's
idle pins, mutant 99 was proved to change no output, and mutant 104
(DROPS bit 9) survives the sign-off bench, as in s6.

The top's one-thread function run (``--only
lock,design,bench,coverage,mutants -j 1``) built the proof model alone
(19.0 GB at its peak, 398 s) and tried each survivor, as in s8. Its
spread proof of mutant 104 ran for 42 s and ended undecided within the
prover's limit, so mutant 104 stays a survivor. The long run ``make
top-drops`` (case ``drops_long``, 600 drops) passes, and ``make
top-drops-bad`` fails on a copy of the RTL with that bit held at 0 (Top
Testbench, section 8); both run in CI.

5 Spare Cells
=============

Each spare module holds 23 gates, 2 scan flops and 5 tie cells (Detector
Implementation, section 11). The following table gives the spare report
(``make lane-spare-report top-spare-report``) and the sufficiency check
(``make lane-spare-check top-spare-check``) on the routed layouts of
commit a1fe1a3, whose DEF files are byte-identical to s9's, with release
1.2's figures from s6 where it has them.

==================================  =====================  =====================
Item                                bwdet_lane             bwdet_top
==================================  =====================  =====================
Modules                             10                     44
Spare cells, share of placed cells  300 of 21,961, 1.37%   1,320 of 61,476, 2.15%
INVx1, INVx3                        30, 10                 132, 44
BUFx2, BUFx4                        10, 10                 44, 44
NAND2x1, NOR2x1                     20, 20                 88, 88
AND2x2, OR2x2                       10, 10                 44, 44
AOI21x1, OAI21x1, AO21x1, OA21x2    10 each                44 each
AOI22x1, OAI22x1, AO22x1            10 each                44 each
AO32x1                              20                     88
XOR2x1, XNOR2x1                     10, 10                 44, 44
SDFHx1 (scan flops)                 20                     88
TIELOx1                             50                     220
Spare flops by clock                clk_half 18, clk_root  clk_root 53, clk_qtr
                                    1, clk_qtr 1           32, hclk 2, clk_half 1
Farthest register from a module     17.97 um               23.22 um
Utilization with spares             67.23% (66.19% in s6)  47.13% (45.89% in s6)
Utilization without spares          66.72%                 46.33%
Clock sinks at SS (s6)              root 83 (82), half     root 7,572 (7,479),
                                    7,816 (7,798), qtr     qtr 616 (584), half 89
                                    330 (329)              (88), hclk 247 (245)
Power at TT (s6)                    3.04 mW (2.98)         136.4 mW (135.9)
Sufficiency check, release 1.2's    PASS, 69 of 100 in     PASS, 40 of 75 in
patch, demand of spares in reach    reach                  reach
==================================  =====================  =====================

The clock sinks count the spare flops and, at the top, the pair units'
ratio copies. Skew and insertion delay are in the table of section 3.
The spare flops are scan flops in the chains of their clock, so each
chain grew by the spare flops of its clock, and scan shift passed through
every chain (6 of 6 and 55 of 55).

6 Not Checked
=============

- The chip wrapper check reads setup at SS only, with one instance of
  the top, and tolerates 1,406 parasitic warnings on the block ports
  that the wrapper leaves open.
- Mutant 104 of the top was not decided by the sign-off command's proof
  (section 4), and stays a listed survivor.
- The design rule check covered 36 of the lane's 78 windows and 166 of
  the top's 828, by the sign-off command's rule.
- The SRAMs have a typical-only timing view and no layout in the kit, so
  every path through an SRAM, the top's power and its IR drop are
  estimates.
- ``make handoff ECO=1`` was not run, as release 1.3 has no ECO.
