.. ======================================================================
.. integration.rst
.. Notes for the chip integrator
.. ======================================================================

==========================
Detector Integration Notes
==========================

1 Block
=======

``bwdet_top`` is a hard macro in ASAP7 that contains eight copies of the
hardened lane ``bwdet_lane``, sixteen ``fakeram7_256x32`` SRAMs and its
own logic. It is routed to GDS and signed off in function and shift mode
at the slow, typical and fast corners. The ports, resets, registers and
the tag are specified in the Detector Interface, and the floorplan, grid
and clock trees in the Detector Physical Implementation. This note gives
what the chip must provide and what it receives.

Every figure names the run that made it, as in the table of runs. Run s9
is the whole sign-off of release 1.3 in one clean build at commit
a1fe1a3, with the flow's own reports and checks of the same layouts,
where both levels passed their whole sign-off in release mode and every
own script passed. Run s8 had failed its electrical check at SS on 21
spare flop scan enable pins, which was fixed in the scan enable tree.
Release 1.3 is commit 9b06f98, which adds to a1fe1a3 only hand-off
steps, scripts and documents. Run s10 signed it off and built its
hand-off views at that commit, from a clean build whose routed layouts,
netlists and parasitics are byte-identical to those of s9 and whose
sign-off figures are equal to s9's, so the figures that this note
quotes from s9 hold for the views of s10.
Figures marked as estimates rest on the SRAM's typical-only timing view
or on its black-box layout and power (section 8).

Release 1.5 adds a metal-only ECO of the top to release 1.4 (runs e5 and
s12). ``hresetn`` no longer resets the status copy, so status reads from
the first ``hclk`` cycle after a bus reset return a snapshot of the
running radio side, and the primary tracker decides each entry with the
margin of the set that was in force when it took the result (Detector
Interface, sections 2.2 and 4.3, Detector Specification, section 4.8).
The top's patch is built from 36 of its 1,100 unused spare cells, so no
cell was added, removed, moved or resized at either level, and the base
layers of both GDS files are release 1.3's. The lane is release 1.4's.
The top's masks that changed are M2 to M7 and V1 to V6, and the lane's
M2 to M5 and V1 to V4 as in release 1.4. The top's pins, pin order,
outline and clock tree are unchanged. The top's GDS, netlists, SPEF and
Liberty views are new and replace release 1.4's together, and the lane's
views are release 1.4's. The minimum low time of ``rst_n`` now includes
3 ``hclk`` cycles (section 4.3), which every release needs.

Release 1.4 is a metal-only ECO of release 1.3's lane (run s11). It
changes the arming of the lane's event window (Detector Specification,
section 3.7) and is built from the spare cells that release 1.3 placed,
so no cell was added, removed, moved or resized at either level and the
base layers of both GDS files are those of release 1.3. The masks that
changed are M2, M3, M4 and M5 and the vias V1, V2, V3 and V4, in the
lane and so in every lane of the top; wells, fin, gate, active, the local
interconnect, V0, M1 and the top's M6 and up are unchanged (layer by
layer comparison, s11). The lane's and the top's abstracts are
byte-identical to release 1.3's, so the pins, pin order, outline and
blockages that the chip places did not change, and the top's own cells,
connections and wires are those of release 1.3. The GDS, the lane's
netlists and SPEF and the Liberty views of both levels are new and must
replace release 1.3's together. The lane uses 11 of its 250 spare gates
and flops (2 flops, 2 ``inv_small``, 2 ``nand2`` and one each of
``nor2``, ``or2``, ``oai21``, ``aoi21`` and ``ao22``), and 239 remain.
The top uses none of its spares. The port budgets, clocks, resets and
the scan chains are unchanged; the two used spare flops shift in their
chains as before and now capture logic. ``stf_ratio`` must now be 3 or
more (Detector Interface, section 4.1).

Release 1.3 replaces release 1.2 as a new base, built again from RTL
with release 1.2's function, so the function and the reset values of
every register are those of release 1.2. The top's ports, pin shapes,
pin order and outline were compared by the sign-off frozen item with a
start cut from release 1.2's routed top, and none had changed (s9). The
top's abstract of release 1.3 has the same 718 pins as release 1.2's,
the ``VDD`` and ``VSS`` pins included, each with the same layers and
rectangles (s9). The lane's abstract of release 1.3 is identical to
release 1.2's in every pin name, layer and rectangle (s9), so the lane's
pins did not move. The port budgets of section 5 are unchanged. The GDS,
the netlists, the SPEF and the Liberty views of both levels are new and
must replace release 1.2's together. Both levels contain spare cells, in
44 modules in the top's spine and strips and 10 in each lane, whose
instance names begin with ``spare_``. A later metal-only ECO can use
them, so such an ECO changes only the metal and via layers. The scan
chains are longer and some return their data with the other polarity
(section 6).

The following table gives the corners of the kit at which the block is
timed. Setup and hold are signed off at all three, and power, IR drop and
clock slew at the typical corner (s9).

=========  ========  ===========
Corner     Supply    Temperature
=========  ========  ===========
Slow (SS)  0.63 V    100 C
Typical    0.70 V    25 C
Fast (FF)  0.77 V    0 C
=========  ========  ===========

2 Outline and Pins
==================

2.1 Top
-------

The top is 354.240 x 221.400 um (78,428.7 um2), with its origin at the
lower left corner. The channelizer must sit to the west and the capture
engine to the east, because the sample ports are spread along those
edges at the heights of the lane rows. The samples of lanes r and r + 4
enter and leave at the height of lane row r. The following table gives
the 716 signal pins by edge, in order from north to south on the west and
east edges and from west to east on the north and south edges. The ports
of one lane follow in name order, the bits of a bus ascend in the same
direction, and the span is that of the pin centres.

======  =====  =================  ====  =======================================
Edge    Layer  Span um            Pins  Ports in order
======  =====  =================  ====  =======================================
West    M6     y 218.8 to 168.7   56    ``west_l0_*``, ``west_l4_*``
West    M6     y 163.4 to 113.5   56    ``west_l1_*``, ``west_l5_*``
West    M6     y 108.0 to 58.0    56    ``west_l2_*``, ``west_l6_*``
West    M6     y 52.7 to 2.7      56    ``west_l3_*``, ``west_l7_*``
East    M6     y 218.8 to 173.1   56    ``east_l0_*``, ``east_l4_*``
East    M6     y 170.1 to 124.4   56    ``east_l1_*``, ``east_l5_*``
East    M6     y 121.6 to 99.8    65    ``tag_valid``, ``tag_data``
East    M6     y 97.0 to 51.3     56    ``east_l2_*``, ``east_l6_*``
East    M6     y 48.7 to 2.6      56    ``east_l3_*``, ``east_l7_*``
North   M5     x 135.1 to 219.2   91    ``ahb_hsel``, ``ahb_htrans``,
                                        ``ahb_hwrite``, ``ahb_hsize``,
                                        ``ahb_haddr``, ``ahb_hready``,
                                        ``hresetn``, ``hclk``, ``clk_root``,
                                        ``div_sync``, ``rst_n``,
                                        ``ahb_hwdata``, ``ahb_hrdata``,
                                        ``ahb_hreadyout``, ``ahb_hresp``
South   M5     x 138.5 to 215.7   112   ``test_mode``, ``scan_en``,
                                        ``scan_in``, ``scan_out``
======  =====  =================  ====  =======================================

2.2 Lane
--------

The lane is 122.364 x 53.460 um (6,541.6 um2). Its 204 signal pins lie on
its east edge on M4, in the order of the Detector Physical Implementation,
section 2.2. The lanes stand in two columns of four inside the top, the
west column in R0 and the east column in MY, so that every lane faces
the spine with its pins. The chip never connects to a lane directly, and
the lane's views are handed off only because the top's GDS and netlist
contain it.

3 Power and Routing
===================

3.1 Supply pins
---------------

The block has one supply, ``VDD``, and its ground ``VSS``, with no power
domain or switch. The following table gives the supply pins. The straps
of one net run in pairs with those of the other, ``VSS`` first. The first
M7 pair starts at x = 4.588 um (``VSS``) and 5.388 um (``VDD``), and the
first M6 pair at y = 4.716 um and 5.100 um. Three short M6 pieces of each
net near the north edge are pins too.

=====  ==========  =====  ==============  ========  ========  ===============
Level  Nets        Layer  Straps per net  Width um  Pitch um  Direction
=====  ==========  =====  ==============  ========  ========  ===============
Top    VDD, VSS    M7     33              0.544     10.8      vertical, full
                                                              height
Top    VDD, VSS    M6     20              0.288     10.8      horizontal,
                                                              full width
Lane   VDD, VSS    M5     23              0.120     5.4       vertical, full
                                                              height
=====  ==========  =====  ==============  ========  ========  ===============

Below its pins the top has M5 straps (0.120 um at 5.4 um pitch) and the
M1 and M2 rails of its rows. Its M6 straps join the lanes' M5 pins, and
M5 straps at 2.16 um pitch over each SRAM take the SRAM's M4 supply pins.
The Detector Physical Implementation, section 4, gives the whole grid.

3.2 Routing layers
------------------

The following table gives the layers that each level routes on.

=====  ==========  ==========  ====================================
Level  Signals     Clocks      Highest layer with wire (s9)
=====  ==========  ==========  ====================================
Top    M2 to M7    M4 to M7    M7 (60.5 mm of the 678.1 mm total)
Lane   M2 to M5    M4 to M5    M5
=====  ==========  ==========  ====================================

The lane's abstract blocks M1 to M5 over its whole area, so the top
crosses the lanes on M6 and M7 alone. No wire of the block lies above M7
(s9), which leaves M8 and M9 to the chip.

3.3 Power and static IR drop
----------------------------

The following table gives the power at the typical corner on the
workload test of the top's testbench (s9). The SRAMs are counted at
about 6.0 mW each: 3.0 mW from their Liberty view on the workload and
the sign-off configuration's 3 mW per SRAM on top of it. Their share and
the total are estimates.

=================  ==========  ======================================
Part               Power mW    Note
=================  ==========  ======================================
Own cells          16.1        s9
8 lanes            24.3        3.042 mW each, from the lane's own s9
16 SRAMs           96.0        estimate
Total              136.4       estimate
=================  ==========  ======================================

The activity comes from a simulation without cell delays, so glitch power
is left out. The following table gives the static IR drop of each rail
(s9).

=====  ====  ================  =====  =================================
Level  Net   Drop              Limit  Worst point
=====  ====  ================  =====  =================================
Top    VDD   1.42% (9.97 mV)   2%     SRAM of subchannel 5
Top    VSS   1.43% (10.0 mV)   2%     SRAM of subchannel 12
Lane   VDD   0.104% (0.73 mV)  1%     the ``clk_root`` root buffer
Lane   VSS   0.103% (0.72 mV)  1%     a cell at the east edge
=====  ====  ================  =====  =================================

The drop is counted from the block's supply pins inward. Sign-off placed
an ideal source of 0.70 V (0 V for ``VSS``) on every M7 pin shape of the
top, which is each of the 33 straps along its whole length, and on the
69 M5 pin shapes of the lane (its 23 straps). The currents are those of
the power table above, with each lane instance drawing its 3.042 mW. The
worst points of the top lie on the SRAMs, so the top's figures are
estimates. The chip's own drop up to the M7 straps adds to them.

4 Clocks and Resets
===================

4.1 Clock insertion delay
-------------------------

``clk_root`` must be the PLL output at 1062.5 MHz and ``hclk`` a separate
clock at up to 250 MHz with no phase relation. Below about 100 MHz,
``hclk`` sets the minimum low time of ``rst_n`` (section 4.3). The block
builds its own trees from these two ports and makes ``clk_half`` and
``clk_qtr`` from ``clk_root`` in its divider. The following table gives
the mean clock arrival at the block's registers, counted from the clock
port, as sign-off measured it in function mode (s9). The port budgets of
section 5 count from these arrivals, so the chip's registers that exchange
data with the block should be clocked at the same times.

========  =========  ========  ========  ========
Clock     Port       SS ps     TT ps     FF ps
========  =========  ========  ========  ========
clk_root  clk_root   556.9     404.9     318.0
clk_half  clk_root   558.6     407.9     321.8
clk_qtr   clk_root   542.6     395.2     312.2
hclk      hclk       101.8     74.8      59.7
========  =========  ========  ========  ========

In shift mode, where ``clk_root`` clocks every radio register, its mean
arrival is 560.9, 407.7 and 320.1 ps at SS, TT and FF (s9). The
specification's limits on insertion delay are 595 ps for ``clk_root`` and
714 ps for the divided clocks. The following table gives the spread of
the arrivals. A port register's offset is its distance from the mean of
its clock, which sign-off limits to 5% of the period.

===================================  =================  =================  ====
Quantity                             SS                 FF                 Run
===================================  =================  =================  ====
clk_root registers                   546.1 to 566.6 ps  305.9 to 326.9 ps  s9
clk_half and clk_qtr registers       516.8 to 561.0 ps  293.5 to 330.3 ps  s9
hclk registers                       99.9 to 104.8 ps   57.8 to 61.9 ps    s9
Port register offset, clk_root       7.2 ps             4.9 ps             s9
Port register offset, clk_half       0.6 ps             1.0 ps             s9
Port register offset, clk_qtr        31.4 ps            29.4 ps            s9
Port register offset, hclk           2.7 ps             2.3 ps             s9
Port register offset, shift          73.7 ps            52.2 ps            s9
Crossing pairs, worst (limit 80 ps)  34.9 ps            24.1 ps            s9
===================================  =================  =================  ====

The skew within a domain is therefore 20.5 ps on ``clk_root`` and 44.2 ps
on the divided clocks at SS (s9), against the specification's 100 ps.

4.2 Divider strobe
------------------

The channelizer and the capture engine must run on divided clocks of the
same phase as the block's, which the chip sets with ``div_sync``, a pulse
of one ``clk_root`` cycle. A pulse that the block samples high on
``clk_root`` edge N makes the divider's count enter 2 on edge N + 1, which
is a rising edge of ``clk_qtr`` unless ``clk_qtr`` is already high, and the
divided clocks run in the new phase from then on (Detector Interface,
section 3). The chip must therefore drive ``div_sync`` so that it is
sampled high at the ``clk_root`` edge just before a rising edge of its
own ``clk_qtr``. The pulse must reach the port within 420 ps of the mean
``clk_root`` arrival of edge N - 1 and must not change before the mean
arrival of edge N (section 5).

The divider has no reset, so the divided clocks run at an unknown phase
from power-up until the first pulse. The block takes a pulse as a new
phase only while a two-stage synchronizer of ``rst_n`` on ``clk_root``
sees ``rst_n`` low, which begins about two ``clk_root`` cycles after
``rst_n`` falls and before the radio logic is in reset. Otherwise a pulse
that agrees with the running phase has no effect, and one that disagrees is
ignored and sets ``STATUS.sync_mismatch``, which only ``rst_n`` clears.
The chip may therefore keep pulsing ``div_sync`` in phase.

4.3 Start-up and resets
-----------------------

The block must be started in the following order (Detector Interface,
section 2.3).

1. ``clk_root`` and ``hclk`` run, with ``rst_n`` low.
2. ``div_sync`` is pulsed at least once, at least 4 ``clk_root`` cycles
   after ``rst_n`` falls and at least 4 ``clk_qtr`` cycles before
   ``rst_n`` rises. The radio logic is in reset up to about 6 ``clk_qtr``
   cycles after ``rst_n`` falls. A pulse that moves the phase before then
   changes the length of one ``clk_qtr`` cycle of running logic, and the
   east ports are undefined from that pulse until the radio logic is in
   reset.
3. ``rst_n`` and ``hresetn`` are released, in any order.

The following table gives the resets. Either reset may come alone.

=========  ======================================  ============================
Reset      Timing                                  Minimum low time
=========  ======================================  ============================
rst_n      asynchronous, synchronized inside the   8 ``clk_qtr`` cycles
           block, with no budget outside it        (30.1 ns) and at least 3
                                                   ``hclk`` cycles, both
                                                   clocks running
hresetn    synchronous to ``hclk``, timed as an    8 ``hclk`` cycles (32 ns)
           AHB input (section 5)
=========  ======================================  ============================

The radio logic leaves reset four ``clk_qtr`` edges after the block
first samples ``rst_n`` high. Inside the block ``rst_n`` is bounded by
941 ps from the port to its two synchronizers, with no hold check.

5 Port Budgets
==============

The chip must meet the budgets in the following table in function mode.
Each is the delay outside the block, counted from the mean arrival of
the named clock at the block's registers (section 4.1), with a
``BUFx4_ASAP7_75t_L`` driving every input and 5 fF on every output. The
minimum is 0 ps on every port, so an input must not change before the
mean arrival of its capturing edge, and an output changes no earlier than
the mean arrival of its launching edge. The figures are those of the
block's SDC, and sign-off checks that no budget of the SDC is smaller
than the figure of its own configuration.

========  ====  ======  ===================================================
Clock     Dir   Max ps  Ports
========  ====  ======  ===================================================
clk_qtr   in    1,700   ``west_l<k>_valid``, ``west_l<k>_stream``,
                        ``west_l<k>_iq``
clk_qtr   out   1,500   ``east_l<k>_valid``, ``east_l<k>_stream``,
                        ``east_l<k>_iq``, ``tag_valid``, ``tag_data``
hclk      in    1,800   ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``,
                        ``ahb_hwrite``, ``ahb_hsize``, ``ahb_hwdata``,
                        ``ahb_hready``, ``hresetn``
hclk      out   1,800   ``ahb_hrdata``, ``ahb_hreadyout``, ``ahb_hresp``
clk_root  in    420     ``div_sync``
clk_root  in    94      ``scan_in[53:0]``, static in this mode
clk_root  out   376     ``scan_out[53:0]``, static in this mode
hclk      both  1,600   ``scan_in[54]``, ``scan_out[54]``, static in this
                        mode
--        in    --      ``test_mode`` and ``scan_en``, held at 0
--        in    --      ``rst_n``, asynchronous (section 4.3)
========  ====  ======  ===================================================

In shift mode (``test_mode`` = 1, ``clk_root`` and ``hclk`` at 100 MHz)
every port takes 4,000 ps, with a minimum of 0 ps. The AHB ports,
``hresetn``, ``scan_in[54]`` and ``scan_out[54]`` count on ``hclk`` and
all others, ``scan_en`` included, on ``clk_root``. In s9 the worst output
path of function mode had +146.6 ps of setup at SS and the worst output
hold was +50.8 ps at FF, and the block's worst paths overall had
+37.9 ps of setup and +14.4 ps of hold.

6 Test
======

In the scan configuration ``test_mode`` is 1, the clock muxes replace
``clk_half`` and ``clk_qtr`` by ``clk_root``, and ``scan_en`` opens every
clock gate. ``scan_en`` is 1 to shift and 0 to capture, and both are
timed at 100 MHz. In function mode ``test_mode`` and ``scan_en`` must be
held at 0. The block has 55 chains with 74,356 scan flops, each chain
from ``scan_in[n]`` to ``scan_out[n]``. Chains 0 to 47 run through the
lanes, lane k on chains 6k to 6k + 5, and 48 to 54 are the top's own. The
following table gives the chains (s9).

============  ========  ========  ==========================  ========
Chains        Function  Shift     Flops                       Scan-out
              clock     clock                                 data
============  ========  ========  ==========================  ========
6k to 6k + 3  clk_half  clk_root  1,954 each                  direct
6k + 4        clk_qtr   clk_root  330                         direct
6k + 5        clk_root  clk_root  83                          inverted
48 to 51      clk_root  clk_root  1,893 each                  inverted
52            clk_half  clk_root  89                          inverted
53            clk_qtr   clk_root  616                         direct
54            hclk      hclk      247                         inverted
============  ========  ========  ==========================  ========

Every chain holds more flops than in release 1.2, the spare flops among
them, and chains 6k + 4, 6k + 5, 48 to 50 and 52
return their data with the opposite polarity to release 1.2's. The
pattern generator must be given the chains of release 1.3.

The kit's scan flop has only an inverted output, so the data inverts at
every flop, and a chain with an odd number of flops returns it inverted.
The pattern generator must be given these inversions. Every chain keeps
to one clock tree and needs no lockup latch. Paths between ``hclk`` and
``clk_root`` have no hold check in shift mode either, so captures across
them must be masked. The divider's two counter flops are left out of
scan. A shift through every chain at 100 MHz passed in simulation of the
routed netlist (s9).

7 Hand-off Views
================

``make handoff`` builds the views in the following table from the routed
databases of one build: release 1.5's with ``make handoff ECO=1`` into
``build/eco/handoff`` (release 1.4's at commit 33a6414), release 1.3's
(and release 1.1's at its commit)
with ``make handoff`` into ``build/handoff``, and release 1.2's with
``make handoff ECO=1`` at commit f36540e.

=======================================  ====================================
File                                     Purpose
=======================================  ====================================
``bwdet_top.gds``                        layout of the top, with the lane as
                                         an instance of its own cell and the
                                         SRAMs as empty ``fakeram7_256x32``
                                         cells
``bwdet_lane.gds``                       layout of the lane
``bwdet_top.lef``                        abstract of the top for chip
                                         floorplan and routing, with signal
                                         and supply pins and blockages
``bwdet_lane.lef``                       abstract of the lane, for reading
                                         the top's netlist by level
``bwdet_top_{slow,typical,fast}.lib``    timing model of the top at SS, TT
                                         and FF, with its port arcs against
                                         ``clk_root`` and ``hclk``
``bwdet_lane_{slow,typical,fast}.lib``   timing views of the lane, for timing
                                         the top's netlist by level
``bwdet_top.v``, ``bwdet_lane.v``        final netlists
``bwdet_top.pg.v``, ``bwdet_lane.pg.v``  final netlists with supply pins, for
                                         chip LVS and power analysis
``bwdet_{top,lane}.{ss,tt,ff}.spef``     extracted parasitics of each level
                                         at each corner, for flat timing of
                                         the block in the chip
``bwdet_*.{func,shift}.{ss,tt,ff}.sdc``  standalone constraints of both
                                         levels in both modes at each corner,
                                         with the port delays of section 5
                                         as numbers from that corner's clock
                                         arrivals
``sdc_check.txt``                        the timer's read of each standalone
                                         SDC at its own corner with the final
                                         netlist and that corner's
                                         parasitics, with no object left
                                         unmatched
``bwdet_top.context.sdc``                divided clocks of the top for a chip
                                         that reads the block flat
``bwdet_top.model_context.sdc``          multicycle paths of the divided
                                         clock ports for a chip that reads
                                         the top's timing models
``bwdet_top_context_check.txt``          the divided clock ports read for
                                         setup at SS in a chip wrapper, flat
                                         with the context and through the SS
                                         timing model
``bwdet_top_context_hold.txt``           the same for hold at FF, through
                                         the FF timing model
``bwdet_lane.pins.txt``                  lane pin order read from the routed
                                         lane
``bwdet_top_crossings.txt``              clock-arrival difference of every
                                         register pair of the flat top that
                                         crosses among the radio clocks, at
                                         SS and FF
``README.txt``                           what the timing models leave out
``MANIFEST.txt``                         size, checksum and commit of every
                                         file
=======================================  ====================================

A chip that reads the top's netlists and SPEF files flat sets the Tcl
variable ``bwdet_instance`` to the instance path of ``bwdet_top`` and
sources ``bwdet_top.context.sdc`` after its own clock definitions. The
file creates ``clk_half`` and ``clk_qtr`` as generated clocks on the
divider's driver pins, divided by 2 and 4 from the clock at the
instance's ``clk_root`` pin and named with the prefix ``bwdet_`` (or the
value of ``bwdet_clock_prefix``). The ports of ``clk_qtr`` are then timed
against the chip's own divide-by-4 clocks with no multicycle path or
other exception. The timer starts every divided clock on the same
``clk_root`` edge, which matches the block only when ``div_sync`` sets
the phase of section 4.2. The clocks carry no uncertainty, which the chip
sets as for its own clocks.

A chip that times the block by its timing models instead sets
``bwdet_instance`` in the same way and sources
``bwdet_top.model_context.sdc`` after its own clocks. The models relate
the ``west_*``, ``east_*`` and ``tag_*`` ports to ``clk_root``, and the
file gives them a multicycle of 4 for setup and 3 for hold: on the
inputs counted in periods of the capture clock (``-end``, the model's
``clk_root``), on the outputs in periods of the launch clock
(``-start``). Without the hold lines, the hold check would stand three
``clk_root`` periods after the launch edge and show hold misses of
nearly that size that are not there. The file names the inputs with ``-to``
and the outputs with ``-through``: with ``-through`` on both, the timer
of this flow merged the two setup multicycles into one with the first
one's ``-end``, which timed the outputs over 13 ``clk_root`` periods. A
chip that copies the exceptions into its own constraints keeps the two
forms apart in the same way. The file assumes that the chip's registers
on these ports run on a divide-by-4 clock, or on ``clk_root`` with an
enable, in the phase that ``div_sync`` marks.

``make handoff`` checks both readings in a small chip wrapper, which has
a divide-by-4 of its own. At SS it reads setup, and the check passes
only if the paths through a ``west_*``, an ``east_*`` and a ``tag_*``
port each span exactly four ``clk_root`` periods (3,764 ps) from launch
edge to capture edge: flat, from the final netlists and SS parasitics
with the chip's clocks, the context and no exception in force, and
through the SS timing model with the model context. At FF it reads hold
in the same two ways from the FF parasitics and the FF model, and the
check passes only if each path is checked at its launch edge (a span of
0). Hold slack in the wrapper is only reported, because the wrapper's
flops are not balanced with the block's clock tree. Each report also
gives the paths through the model with the chip's clocks alone, which
span one ``clk_root`` period for setup, for the record. ``make
handoff-context-bad`` must fail five times: with the generated clocks
left out of the context at SS and at FF, and through the models with
the model context's hold lines left out at FF, its setup lines left out
at SS, and its inputs named with ``-through`` at SS.

8 Estimates and Limits
======================

The following figures and checks are estimates or partial.

- The SRAM has a typical-only timing view, which is derated by 0.90 and
  1.10 at every corner. Every path into or out of an SRAM is therefore an
  estimate. No port path passes through an SRAM.
- The SRAMs' power, and with it the top's total power and IR drop, is an
  estimate (section 3.3).
- The SRAMs have no layout in the kit. The top's GDS holds them as empty
  cells, which the chip must replace, and the design rule and layout
  checks took them as their LEF pins.
- The design rule check covered 166 of the top's 828 windows and 36 of
  the lane's 78 (s9). The kit has no LVS deck, so the layout check traced
  the metal to the cells' pins and extracted no device, and it traced the
  lanes to their pins only.
- One set of RC rules serves every corner, so the wire parasitics do not
  change from SS to FF (s9).
- Each standalone SDC gives the port budgets as numbers against the
  clock at the port, with the routed clock arrivals of its own corner
  added. A file holds for setup and hold at that corner only, so the
  chip must read the file of the corner that it times.
- The top's timing models give the ports of the divided clocks (``west_*``,
  ``east_*``, ``tag_*``) against ``clk_root`` with the divider's delay
  counted in, and hold no divide ratio. The timer of this flow takes no
  ratio from a Liberty model either. A probe model with a
  ``generated_clock`` group dividing by 4 made no clock, and its arc
  related to the internal clock pin went untimed
  (``make handoff-liberty-probe``). A chip timed with the models must
  therefore give these ports a multicycle of 4 for setup and 3 for hold
  from the phase that ``div_sync`` marks (section 4.2), which
  ``bwdet_top.model_context.sdc`` holds (section 7), whereas a flat
  reading with the context of section 7 needs no exception. The models are written in
  function mode, so ``scan_en`` and ``test_mode`` have no arc.
- The sign-off configuration budgets every ``scan_in`` and ``scan_out``
  port on ``clk_root`` in function mode. Chain 54, whose flops run on
  ``hclk``, is constrained on ``hclk`` in the SDC, which meets that budget
  with room to spare.
- The routed top was proved equal to its RTL except for 680 of 26,950
  compare points in the pair units' multiplier products, which were
  compared over 64 random runs of 20,000 cycles instead (s9).
