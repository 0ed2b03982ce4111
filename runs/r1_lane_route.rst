.. ======================================================================
.. r1_lane_route.rst
.. Record of the lane's first route to GDS and its sign-off
.. ======================================================================

==========================
Run r1: Lane Route to GDS
==========================

1 Run
=====

The lane partition was taken from its placement (p2) through clock tree
synthesis, repair at the slow and the fast corner, global and detailed
routing, fill and decap, and streamed to GDS. Its abstract and its slow,
fast and typical timing views were written from the routed database, one
corner a run, and the whole sign-off was run on the result. The run starts
from commit 5a1433c with the new stages of the flow (``make lane-route``
to ``make lane-signoff``). From synthesis to GDS the flow takes under a
minute on 8 threads.

2 Cause and Fix
===============

The three trees come out of the tree builder at very different
latencies, because ``clk_half`` clocks 7,798 registers and ``clk_qtr`` and
``clk_root`` only 329 and 82. Their latencies were 220, 105 and 67 ps, so
the registers of a crossing would have been clocked up to 150 ps apart
against the 30 ps that the Detector Specification allows inside a lane
(section 2.1). The clock tree stage now measures the mean latency of each
tree at the registers of its crossings and puts BUFx2 buffers between the
port and the root of each smaller tree until it is within half a buffer of
the latest one. This took 8 buffers on ``clk_root`` and 6 on ``clk_qtr``.
The buffers are kept from repair.

Hold at FF is padded to 5 ps. Most ends under that margin are scan inputs
that the flop ahead drives directly, about 2,600 of them, and the repair's
own limit of 20% new buffers stopped it before the port inputs that missed
hold outright (``lane_rst_n``, ``cfg_*``, ``west_*`` and ``scan_in``, by up to
16.5 ps). The limit was raised to 40%. About 4,000 hold buffers went in,
which raised the design area by about 10%.

The extraction reaches the timer only once it is written and read back as
SPEF. The first timing of the routed lane was made without wires and read
a hold miss of 13.2 ps on ``clk_root`` and crossings 37 ps apart. With the
SPEF read back, the figures below agree with sign-off's within 2 ps.

Fill in the LVT flavour alone left gaps between RVT cells unfilled, so
fill and decap now come in all three flavours. They are placed before
detailed routing, so that the router sees them.

3 Results
=========

Global routing ended without overflow. The first routes overflowed by
233 tracks on 205 edges, and two rounds cleared them. The final congestion
report:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)
   M2              113077         22134           19.57%
   M3              224056         41545           18.54%
   M4              162483         65584           40.36%
   M5              158148         12468            7.88%
   Total           657764        141731           21.55%

Detailed routing reached no violation after five rounds, with 79,957 um of
wire and 180,714 vias, none above M5. The trees at the slow corner, from
``build/bwdet_lane/reports/final_func_ss_trees.txt``:

.. code-block:: text

   clock        sinks    min_ps   mean_ps    max_ps   skew_ps
   clk_root        82     209.7     210.3     210.8       1.1
   clk_half      7798     190.7     197.8     204.9      14.2
   clk_qtr        329     205.7     206.9     208.1       2.4

   launch     capture      pairs    min_ps    max_ps  worst_ps
   clk_half   clk_root       162      14.2      17.8      17.8
   clk_qtr    clk_root        82       3.1       4.2       4.2
   clk_qtr    clk_half       948     -16.4     -10.5      16.4

The following table compares the placed lane of p2 with the routed lane.
Setup is at SS and hold at FF, both with 5% derates and the
specification's uncertainties. The placed figures have ideal clocks and
wires estimated from the placement, the routed ones extracted wires.

==============================  ==============  ==============
Quantity                        Placed (p2)     Routed (r1)
==============================  ==============  ==============
Setup, ``clk_root``             +339.7 ps       +338.3 ps
Setup, ``clk_half``             +381.7 ps       +312.9 ps
Setup, ``clk_qtr``              +380.7 ps       +307.3 ps
Hold, ``clk_root``              --              +10.4 ps
Hold, ``clk_half``              --              +5.9 ps
Hold, ``clk_qtr``               --              +5.1 ps
Hold in shift mode              --              +5.4 ps
Latency at SS                   --              191 to 211 ps
Latency at FF                   --              107 to 123 ps
Skew in a tree, SS and FF       --              14.2, 15.8 ps
Crossings apart, SS and FF      --              17.8, 10.9 ps
Global route overflow           --              0
Router violations               --              0
Cells, without fill and taps    15,945          20,413
Design area, cells and taps     3,793 um2       4,159 um2
Utilization                     59.7%           65.5%
==============================  ==============  ==============

4 Sign-off
==========

The first whole sign-off ended in SIGNOFF FAIL on gatesim, crossings,
power, ir and record. A second run with ``--record`` wrote the figures to
``runs/signoff.csv``, and the third, with the misses below listed in
``signoff/pending``, ended in SIGNOFF OPEN with 23 checks passed. Timing,
clocks, electrical, placement, grid, routing, drc, lvs, equivalence, the
RTL bench, coverage and mutants pass. Sign-off reads +309.2 ps of setup
and +4.9 ps of hold, 15.8 ps of clock skew, 9.0 ps of port skew and a
clock slew of 32.5 ps. The deck found no violation besides 14,483 markers
in rules that stock blocks break too. The following table lists the items
that stay open.

==============================  =================================================
Item                            Figure and cause
==============================  =================================================
gatesim, final netlist          all 11 runs fail from every start, one
                                ``clk_qtr`` cycle off from cycle 20
power, ir                       no activity, as the workload fails on the final
                                netlist
crossings, unlisted             1,205 crossings in func and 1,311 in shift with
                                no entry in the configuration
==============================  =================================================

The final netlist fails gate simulation because its ``reset_n`` flop takes
``lane_rst_n`` at the very ``clk_qtr`` edge on which the bench changes it,
one cycle early, in the simulator's zero-delay order. The placed netlist
of p2 fails the same way, while the netlist of synthesis passes. An
event-driven simulator passes the placed netlist with the same bench, and
the equivalence checks prove the final netlist equal to the RTL. The
bench drives its inputs by nonblocking assignment on the capturing edge,
and driving them away from that edge would remove the race. The
crossings between the three radio clocks need entries in the sign-off
configuration.

5 Own Checks
============

The project's own checks were run on the routed lane after ``lane-final``,
from the final netlist, the routed database and the SPEF of each corner.
They build nothing, so a missing file fails them. The following table
gives their results against the targets of the requirements.

=========================  ======================  ==========================  ========  ======
Check                      Target                  Figure                      Limit     Result
=========================  ======================  ==========================  ========  ======
Crossings, SS              ``lane-crossings``      1,200 pairs, worst 17.7 ps  80 ps     pass
Crossings, FF              ``lane-crossings``      1,200 pairs, worst 11.0 ps  80 ps     pass
Flat setup, func, SS       ``lane-flat-timing``    +307.3 ps (``clk_qtr``)     0         pass
Flat hold, func, FF        ``lane-flat-timing``    +5.1 ps (``clk_qtr``)       0         pass
Flat setup, shift, SS      ``lane-flat-timing``    +5,130.3 ps (``clk_half``)  0         pass
Flat hold, shift, FF       ``lane-flat-timing``    +5.4 ps (``clk_qtr``)       0         pass
Skew in a tree, SS and FF  ``lane-clock-targets``  14.2, 15.8 ps               100 ps    pass
Insertion delay, SS        ``lane-clock-targets``  210.8 root, 208.1 divided   595, 714  pass
Insertion delay, FF        ``lane-clock-targets``  119.2 root, 123.2 divided   595, 714  pass
SLVT share                 ``lane-clock-targets``  5 of 20,413 cells           35%       pass
Scan shift                 ``lane-scan-shift``     6 chains, 0 errors          --        pass
=========================  ======================  ==========================  ========  ======

The crossing report is handed off as ``final/bwdet_lane_crossings.txt``. It
finds the register pairs from the fan-in of every register's data inputs,
because enumerating paths stops at a number of paths per end. The trees
report of the flow, which enumerates paths, finds 1,192 pairs.
The worst pairs at SS are ``u_combiner.word_data`` into
``u_sram_writer.sram_data0`` and ``sram_data1``, and at FF ``reset_n`` into
``u_stf.correlation_i``:

.. code-block:: text

   launch     capture      pairs    min_ps    max_ps  worst_ps    over
   clk_half   clk_root       162      14.1      17.7      17.7       0
   clk_qtr    clk_root        82       3.1       4.2       4.2       0
   clk_qtr    clk_half       956     -16.3     -10.4      16.3       0

Flat timing and the crossing report run in OpenSTA, because the layout
tool leaves a block's port nets out of a SPEF that is read under an
instance, and the top needs exactly that. The following table gives the
worst slack of each clock. The register paths agree with the flow's final
timing within 0.1 ps. OpenSTA takes the late arrival of the reference
register for an output delay, so its ``clk_root`` setup is 29.5 ps better
than the flow's +338.3 ps on ``scan_out[2]``. The flat check therefore
leaves port budgets to the sign-off slack check and judges the paths
between registers.

==========  ==============  ==============  ==============  ==============
Clock       Setup func SS   Hold func FF    Setup shift SS  Hold shift FF
==========  ==============  ==============  ==============  ==============
clk_root    +367.8 ps       +10.4 ps        +5,223.9 ps     +10.4 ps
clk_half    +313.0 ps       +5.9 ps         +5,130.3 ps     +5.9 ps
clk_qtr     +307.3 ps       +5.1 ps         +5,220.1 ps     +5.4 ps
==========  ==============  ==============  ==============  ==============

The scan shift simulation drives all three clock pins from one 100 MHz
clock with ``scan_en`` high and shifts a random pattern for 2,150 cycles.
Every chain returned it after exactly its length (1,950, 1,950, 1,950,
1,948, 329 and 82 flops), inverted for the chain of odd length. The cell
models are derived from the kit's Liberty views when the check runs, with
a model of the clock gate written by the script. Their flops switch 10 ps
after the clock edge, so that data never races the clock through the
zero-delay buffers of the trees.

Each check was seen to fail on a small bad case (``make own-checks-bad``),
as the following table shows. A missing SPEF fails the crossing report as
a file that was not read.

==========================  ================================  ==============================
Check                       Case in ``tests/cases/``          Result
==========================  ================================  ==============================
Crossings                   ``late_clock``, capture clock     409.7 ps apart at SS, exit 1
                            behind 12 buffers
Flat timing                 ``late_clock`` at FF              hold -181.3 ps, exit 1
Clock targets               ``slvt_heavy``, RVT swapped to    SLVT 57.4%, exit 1
                            SLVT in memory
Scan shift                  ``scan_skip``, a chain that       chain 1 measured 3 flops of 4,
                            skips a flop                      exit 1
==========================  ================================  ==============================

The same targets exist for the top (``top-crossings``, ``top-flat-timing``,
``top-clock-targets``, ``top-scan-shift``). They read
``build/bwdet_top/10_route.v``, ``10_route.odb``, ``bwdet_top.ss.spef`` and
``bwdet_top.ff.spef`` with the lane's final netlist and SPEFs under
``u_lane0`` to ``u_lane7``, and have not run on a routed top. A trial on the
placed top linked the eight lanes and shifted all 54 chains correctly, but
its figures have ideal top clocks and no top parasitics and are no result.

6 Not Covered
=============

Power and the static drop were not computed, because their workload is the
failing gate simulation. The top still reads the lane's placed views, so
the routed views in ``build/bwdet_lane/final/`` are untried there, as is
the lane's GDS inside the top.
