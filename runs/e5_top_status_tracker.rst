.. ======================================================================
.. e5_top_status_tracker.rst
.. Record of the top's status copy and tracker margin ECO
.. ======================================================================

==================================================
Run e5: Status Copy and Tracker Margin of the Top
==================================================

1 Run
=====

Run e5 mended two faults of release 1.4's top RTL and built the mend
from the top's spare cells on release 1.3's routed databases, beside
release 1.4's lane patch. The databases came from one build of release
1.3 and 1.4 at commit f2fbb47 (``make THREADS=8 ECO=0 ...`` and ``ECO=1
...`` for both levels). The patch then went through ``make THREADS=8
ECO=1 top-final top-gds`` four times at the commits aa24a08 to f8f5e0e,
``PATCH_NETLIST=same top-spare-check`` and ``top-mask-compare``. The
top's frozen, equivalence, RTL, structure, crossing, slack, electrical,
routing and clock items were run alone with ``signoff run --only``. Run
s12 repeats it on a clean clone and signs it off.

2 Faults and Cause
==================

Status reads after ``hresetn``. The register file's copy of the status
registers and the handshake that renews it were reset by ``hresetn``, and
the copy was filled again only when the first snapshot after the release
arrived, three to four ``hclk`` cycles later. Reads in those cycles
returned 0 for TAGS, STATUS, DROPS, SEARCHES and LAST_SEARCH, although
the radio side ran on and only ``rst_n`` clears its counters (Detector
Interface, sections 2.2, 4.1 and 4.3). The copy and its handshake are now
cleared by the configuration transfer's synchronized request level,
which is low only while the radio logic is in reset and its status holds
the reset values of 0, and ``hresetn`` leaves them running. The copy
still loads only on a synchronized acknowledge, so it never takes a
snapshot word while it changes, and after power-up it holds the reset
values from the radio reset on.

Tracker margin during a depth change. The tracker read ``track_margin``
in its decision cycle, three ``clk_root`` cycles after it took a result,
while a new ``track_depth`` clears it only between entries. A set that
arrived between the take and the decision lent its margin to an entry of
the old history, which no order of events allows (Detector
Specification, sections 4.7 and 4.8). The tracker now takes the margin
with each result, so every entry is decided wholly under the set that
was in force when it was taken, and a new set acts after it.

The other ``hclk`` copies of radio-side state were read for the same
cause. The configuration transfer's request edge detector is set by
``hresetn``, so a request during the bus reset is not seen as an edge,
but the bus reset itself leaves a send pending, so the set is sent after
the release. The acknowledge synchronizers are not reset. No other
``hclk`` register copies radio-side state. Of the top's other uses of
configuration fields, the pair units' ``link_ratio`` copy has its timing
in the Detector Specification, section 4.4, and ``mf_floor`` and
``cfo_tol``, which act from the cycle after the radio side takes a set,
in sections 4.4 and 4.5 (run d1). The tracker's other steps read no
configuration field, and a new ``track_depth`` acts only when the
tracker is idle.

3 Failing Tests
===============

Three top cases were added to the sign-off runs ``reset_bus``,
``tracker`` and ``overlap`` (Top Testbench, sections 2.3 and 3).
``status_after_hresetn`` pulses ``hresetn`` for its minimum of 8
``hclk`` cycles after tags and reads the status registers back to back
from the first cycle after each release. ``track_cfg_during_entry``
(depth 14 margin 0 to depth 10 margin 1) and ``track_cfg_shallow``
(depth 3 margin 0 to depth 1 margin 1) write TRACK_CFG twice in
consecutive ``hclk`` cycles while a search hands eight results to the
tracker, and replay the search with the writes moved on by 7.2 ns, so
that the set lands from before the first entry to after the last. Each
tag of such a search must be that of a legal order, in which the first k
results are entered under the old set and the rest after the clear.

The cases ran in the simulator with release 1.4's RTL (the patched copy
of commit 33a6414) and with the mended RTL, the same testbench and the
same generated cases. The following table gives the result.

============================  ===================  ==============================
Case                          Release 1.4          Mended RTL
============================  ===================  ==============================
``status_after_hresetn``      24 errors, FAIL      0 errors, PASS
``track_cfg_during_entry``    2 errors, FAIL       0 errors, PASS (orders 0 to 8)
``track_cfg_shallow``         1 error, FAIL        0 errors, PASS
============================  ===================  ==============================

The first lines of the release 1.4 runs were::

    ERROR 30208.229 ns: read 1 after hresetn at instant 600: 028 returned 00000000, the case expects 00000001
    ERROR 106383.814 ns: cycle 28256 tag 18 12dd00010000d014 is no legal order of the reconfigured search, ...
    ERROR 166445.962 ns: cycle 44213 tag 7 0743004000002614 is no legal order of the reconfigured search, ...

On release 1.4 the sweep met the entries of subchannels 0 and 6 of the
deeper case and of one result of the shallow case. No ``clk_qtr`` edge
falls between the take and the decision of subchannel 12's entry at
this search's timing, so the replays never give primary 5 on that
entry, and the failing tags are other entries of the same kind.

4 Patch and Spares
==================

The patch is written against release 1.3's gate names
(``eco/bwdet_top.netlist.tcl``). The status copy's and handshake's
next-state logic reads ``hresetn`` at 16 gate pins, found as every
``hresetn`` load whose fan-out reaches only the status transfer's
registers, and these move to a spare buffer of the request level. Each
margin bit is held in a spare flop on ``clk_root``, loaded through an
AOI22 on the tracker's take, and the flop's inverted output replaces the
register's at input B of the bound's full adder. Four rounds of the ECO
stage settled the form.

=====  =============================================  ==========================
Round  Patch                                          Result of the ECO stage
=====  =============================================  ==========================
1      muxes on the take and its inverse directly     FF hold -16.0 ps (bits 0
                                                      and 2)
2      three gates of delay on bits 0 and 2           SS setup -41.9 ps,
                                                      ``cfg_track_depth`` to the
                                                      tracker's counts
3      take buffered for the muxes                    bit 5's flop out of reach
4      bit 2 mapped last, delay on bits 0, 2, 3, 5    FF hold +20.0 ps, SS setup
                                                      +30.3 ps
=====  =============================================  ==========================

In round 2 the twelve mux inputs loaded the take and its inverter, which
end the top's worst path (release 1.3: 30.3 ps at SS), so round 3 gave
the muxes a buffer and an inverter of their own. That moved the muxes'
anchors to the adders, and one spare flop on ``clk_root`` was left at
30.3 um, so round 4 maps bit 2, whose adder lies nearest to it, last.
In round 3 bits 3 and 5 kept 1.3 ps and 13.0 ps of hold on new flops,
so round 4 gave them the delay too. The patch takes 36 of the top's
1,100 unused spares for 27 patch cells, all within 29.3 um. By the role
that they serve, in the ECO stage's report, they are 10 ``inv_small``
(one of them a ``nor2`` spare), 6 ``flop``, 5 ``nand2``, 3 each of
``aoi22``, ``ao22``, ``and2`` and ``or2``, and one each of ``nor2``,
``buf_small`` and ``buf_large``. The stage moved 22 pins and routed 64
nets again.

5 Timing and Sign-off Items
===========================

The following table compares the ECO's timing with release 1.4's.

=====================================  ==================  ==================
Item                                   Release 1.4 (s11)   Run e5
=====================================  ==================  ==================
Worst hold, FF (flow)                  20.0 ps             20.0 ps
Worst setup, SS (flow)                 30.3 ps             30.3 ps
Held margin flops, hold at FF (flow)   --                  24.1 to 94.4 ps
Held margin flops, setup at SS (flow)  --                  78.2 to 194.7 ps
Setup / hold (sign-off)                +37.9 / +14.4 ps    +37.9 / +15.0 ps
Nets rerouted (sign-off)               --                  65
=====================================  ==================  ==================

Run alone, the top's sign-off items frozen (ports, pins, pin order,
outline, clock tree and base layers against release 1.3's routed DEF),
equivalence with the synthesized patched RTL, RTL, structure, crossings,
slack, electrical, routing and clocks passed, with no cell added,
removed, resized or moved. The RTL item rests 699 of 26,964 compare
points, all in the pair units' multipliers, on 20,000 random cycles, as
in earlier releases.

6 Masks
=======

``make top-mask-compare`` compared the top's GDS with release 1.3's. The
changed layers are M2 to M7 and V1 to V6, the lane's patch on M2 to M5
and V1 to V4 and the top's on its own layers, and the base layers, V0
and M1 are unchanged::

    layers compared 42, changed 12: M2 drawing, V1 drawing, V2 drawing, M3 drawing, V3 drawing, M4 drawing, V4 drawing, M5 drawing, V5 drawing, M6 drawing, V6 drawing, M7 drawing
    verdict  PASS  changed layers match '(M[1-9]|V[0-9]) .*'

7 Not Covered
=============

The sweep of ``track_cfg_during_entry`` hits the entries whose take and
decision a ``clk_qtr`` edge separates, and its 7.2 ns step can move the
landing point by one to three edges, so it does not try every edge. In
a reconfigured search LAST_SEARCH may read one cycle more than the
model's count, because a new depth clears the tracker in a cycle of its
own, and the primary fields of the STATUS read after the search are not
compared while more than one order remains. The sign-off command's bench
runs took 65 s together with the new cases, over its aim of 40 s, which
lengthens the mutant and gate-level runs. The sign-off command still
refuses a frozen start whose content equals the final layout (tried
again with a copy of release 1.3's top DEF), which no longer concerns
release 1.5, whose top takes a patch.
