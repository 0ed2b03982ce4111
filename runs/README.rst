.. ======================================================================
.. README.rst
.. Table of runs and their records
.. ======================================================================

====
Runs
====

Each row is a run that decided something. Timing is at the slow corner
with 5% derates and the specification's uncertainties. Before clock tree
synthesis the clocks are ideal, and before global routing no overflow or
DRC count exists (shown as --). Area is the standard-cell area of the
level's own cells, from the placement log.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS ps
     - TNS ps
     - Hold ps
     - Overflow
     - DRC
     - Area um2
   * - p1
     - 1dd986c
     - top
     - placement, lanes of 180 rows
     - -217.9 (clk_root)
     - --
     - --
     - --
     - --
     - --
   * - p2
     - 1dd986c
     - lane
     - placement
     - +347.5 (clk_root)
     - 0
     - --
     - --
     - --
     - 3,794
   * - p2
     - 1dd986c
     - top
     - placement, lanes of 194 rows
     - +22.5 (clk_root)
     - 0
     - --
     - --
     - --
     - 65,488 with lanes and SRAMs
   * - m1
     - ccc59fa
     - model
     - detection sweep of ``ltf_thresh``
     - --
     - --
     - --
     - --
     - --
     - --
   * - r1
     - 5a1433c
     - lane
     - global route, trees built
     - +301.8 (clk_qtr)
     - 0
     - +6.4 (FF)
     - 0
     - --
     - 4,159
   * - r1
     - 5a1433c
     - lane
     - detailed route, extracted
     - +307.3 (clk_qtr)
     - 0
     - +5.1 (FF)
     - 0
     - 0
     - 4,159

   * - t1
     - 7acd803
     - top
     - synthesis, pipelined pair engine (not kept)
     - -74.1 (clk_root)
     - -14,984
     - --
     - --
     - --
     - 43,197 with lanes and SRAMs
   * - r2
     - 4e46faf
     - top
     - global route, trees built
     - -199.9 (clk_root)
     - -379.2
     - +5.7 (FF)
     - 0
     - --
     - 65,979 with lanes and SRAMs
   * - r2
     - 4e46faf
     - top
     - detailed route, extracted
     - -172.9 (clk_root)
     - -324.7
     - -15.9 (FF)
     - 0
     - 0
     - 65,979 with lanes and SRAMs
   * - r3
     - cf81b1a
     - lane
     - detailed route, sign-off's extraction
     - +151.1 (clk_qtr)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 4,202
   * - r3
     - 7e6b7ba
     - top
     - detailed route and hold ECO, sign-off's extraction
     - +15.9 (clk_root)
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 8,287 own cells
   * - s1
     - cf81b1a
     - lane
     - whole sign-off, SIGNOFF PASS
     - +151.1 (clk_qtr)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 4,202
   * - s1
     - e8f242e
     - top
     - whole sign-off, SIGNOFF PASS
     - +15.9 (clk_root)
     - 0
     - +2.2 (FF)
     - 0
     - 0
     - 8,287 own cells
   * - s1
     - 1667986
     - top
     - whole sign-off, layout of c3ef5a5, SIGNOFF PASS
     - +17.0 (clk_root)
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 8,264 own cells
   * - s2
     - 6f60e56
     - lane
     - make signoff from a clean checkout, SIGNOFF PASS
     - +151.1 (clk_qtr)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 4,202
   * - s2
     - 6f60e56
     - top
     - make signoff from a clean checkout, SIGNOFF PASS
     - +17.0 (clk_root)
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 8,264 own cells
   * - s3
     - 21d36e0
     - lane
     - release 1.0, make signoff --release, SIGNOFF PASS
     - +151.1 (clk_qtr)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 4,202
   * - s3
     - 21d36e0
     - top
     - release 1.0, make signoff --release, SIGNOFF PASS
     - +17.0 (clk_root)
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 8,264 own cells
   * - s4
     - 7d10de8
     - lane
     - release 1.1, make signoff --release, SIGNOFF PASS
     - +151.1 (clk_qtr)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 4,202
   * - s4
     - 7d10de8
     - top
     - release 1.1, make signoff --release, SIGNOFF PASS
     - +17.0 (clk_root)
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 8,264 own cells
   * - e1
     - d57e177
     - model
     - four-antenna misses by step; release 1.2 rules at 100%
     - --
     - --
     - --
     - --
     - --
     - --
   * - e2
     - 4c05150
     - lane
     - ECO on the routed lane: 40 cells added, 15 removed, 110 nets routed
     - +151.1 (SS)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 4,205
   * - e2
     - 4c05150
     - top
     - ECO on the routed top: 30 cells added, 14 removed, 105 nets routed
     - +17.0 (SS)
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 8,265 own cells
   * - s5
     - 28a892c, 4c05150
     - lane
     - release 1.2, make signoff-eco --release, SIGNOFF PASS
     - +151.1 (SS)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 4,205
   * - s5
     - 4c05150
     - top
     - release 1.2, second pass, SIGNOFF PASS
     - +17.0 (SS)
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 8,265 own cells
   * - s6
     - f36540e
     - lane
     - release 1.2, one clean pass of make signoff-eco --release, SIGNOFF PASS
     - +151.1 (SS)
     - 0
     - +6.0 (FF)
     - 0
     - 0
     - 4,205
   * - s6
     - f36540e
     - top
     - release 1.2, one clean pass of make signoff-eco --release, SIGNOFF PASS
     - +17.0 (SS)
     - 0
     - +10.3 (FF)
     - 0
     - 0
     - 8,265 own cells
   * - c1
     - 110c2ad
     - lane
     - release 1.3 layout with 10 spare modules, routed (flow's reports)
     - +137.5 (SS)
     - 0
     - +7.0 (FF)
     - 0
     - 0
     - 4,271
   * - c1
     - 110c2ad
     - top
     - release 1.3 layout with 44 spare modules, build g of seven, routed (flow's reports)
     - +27.7 (SS)
     - 0
     - +10.4 (FF)
     - 0
     - 0
     - 8,410 own cells
   * - s7
     - 110c2ad
     - lane
     - release 1.3, whole signoff run --record, SIGNOFF PASS
     - +140.4 (SS)
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 4,271
   * - s7
     - 110c2ad
     - top
     - release 1.3, signoff run --record of the figure checks only, SIGNOFF PARTIAL
     - +35.1 (SS)
     - 0
     - +9.9 (FF)
     - 0
     - --
     - 8,410 own cells

   * - s8
     - 8a1ef46
     - lane
     - release 1.3, first make signoff --release, SIGNOFF PASS
     - +140.4 (SS)
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 4,271
   * - s8
     - 8a1ef46
     - top
     - release 1.3, first make signoff --release, SIGNOFF FAIL (electrical, spare flop SE slew)
     - +35.1 (SS)
     - 0
     - +9.9 (FF)
     - 0
     - 0
     - 8,410 own cells
   * - s9
     - a1fe1a3
     - lane
     - release 1.3, one clean pass of make signoff --release, SIGNOFF PASS
     - +140.4 (SS)
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 4,271
   * - s9
     - a1fe1a3
     - top
     - release 1.3, one clean pass of make signoff --release, SIGNOFF PASS
     - +37.9 (SS)
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 8,488 own cells

   * - s10
     - 9b06f98
     - lane
     - release 1.3 at one commit, make signoff --release and make handoff, SIGNOFF PASS, layouts as s9
     - +140.4 (SS)
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 4,271
   * - s10
     - 9b06f98
     - top
     - release 1.3 at one commit, make signoff --release and make handoff, SIGNOFF PASS, layouts as s9
     - +37.9 (SS)
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 8,488 own cells

   * - e3
     - 59c3ba0
     - lane model
     - low-SNR arming misses, 13 candidate rules, reload on a run of 24 chosen (6 dB: 199 of 208)
     - --
     - --
     - --
     - --
     - --
     - --
   * - e4
     - 6d50516
     - lane
     - metal-only ECO on s10's databases, 10 cells on 11 spares, 29 nets rerouted, masks M2 to M5 and V1 to V4
     - +140.4 (SS)
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 4,271
   * - s11
     - 33a6414
     - lane
     - release 1.4, make signoff-eco --release and make handoff ECO=1, SIGNOFF PASS
     - +140.4 (SS)
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 4,271
   * - s11
     - 33a6414
     - top
     - release 1.4, make signoff-eco --release and make handoff ECO=1, SIGNOFF PASS, top layout as s10
     - +37.9 (SS)
     - 0
     - +14.4 (FF)
     - 0
     - 0
     - 8,488 own cells
   * - e5
     - f8f5e0e
     - top
     - metal-only ECO of the status copy and tracker margin, 27 cells on 36 spares, 65 nets rerouted, masks M2 to M7 and V1 to V6
     - +37.9 (SS)
     - 0
     - +15.0 (FF)
     - 0
     - 0
     - 8,488 own cells
   * - s12
     - 4ba04fa
     - lane
     - release 1.5, make signoff-eco --release and make handoff ECO=1, SIGNOFF PASS, lane as s11
     - +140.4 (SS)
     - 0
     - +7.1 (FF)
     - 0
     - 0
     - 4,271
   * - s12
     - 4ba04fa
     - top
     - release 1.5, make signoff-eco --release and make handoff ECO=1, SIGNOFF PASS
     - +37.9 (SS)
     - 0
     - +15.0 (FF)
     - 0
     - 0
     - 8,488 own cells

Records: ``p1_p2_first_placement.rst``, ``m1_peak_pairing.rst``,
``r1_lane_route.rst``, ``t1_pair_engine_pipeline.rst``,
``r2_top_route.rst``, ``r3_top_closure.rst``, ``s1_whole_signoff.rst``,
``s2_clean_rebuild.rst``, ``s3_release.rst``, ``s4_release.rst``,
``e1_four_antenna_cause.rst``, ``e2_functional_eco.rst``,
``s5_release_1_2.rst``, ``s6_release_1_2.rst``, ``c1_spare_closure.rst``,
``s9_release_1_3.rst`` (with run s8), ``s10_release_1_3.rst``,
``e3_low_snr_arming.rst``, ``e4_metal_eco.rst``, ``s11_release_1_4.rst``,
``d1_document_corrections.rst`` (corrections to the documents, no run),
``e5_top_status_tracker.rst``, ``s12_release_1_5.rst``,
``d2_divider_edge_wording.rst`` (divided-clock edge rule, no run).
The figures that
the sign-off command compares with its own are in ``signoff.csv``, written
by ``signoff run --record``.
