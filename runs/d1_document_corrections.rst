.. ======================================================================
.. d1_document_corrections.rst
.. Record of corrections to the detector documents
.. ======================================================================

============================
Run d1: Document Corrections
============================

1 Scope
=======

The Detector Interface, the Detector Specification and the Detector
Integration Notes held statements that are false of the design, and places
where a reader had to guess a cycle, an edge or a value. The design meets
the requirements in every case, so only the documents changed. Each new
statement was checked against the mainline RTL of release 1.3. None of
them concerns the lane's arm timer, which release 1.4 changes.

2 False Statements
==================

Channelizer bursts. The Detector Interface, section 1.2, allowed bursts of
any length and bounded only the average load, so a channelizer could fall
behind 20 Msps without limit. A lag at ``now = t0 + 9`` delays the close
and the tag past 5.0 us, and a lag that is made up during a held search
lets a later L-LTF overwrite words of its window. Every instant must now
arrive within one ``clk_qtr`` cycle after its time on a steady 20 Msps
schedule, and the Detector Specification, sections 5.2 and 5.3, derives
that bound (section 4).

Radio reset against ``hclk``. The configuration request of the radio side
is a level that is low while the radio logic is in reset, and the register
file answers its rise. It is not a toggle. A reset of 8 ``clk_qtr`` cycles
(30.1 ns) can fall between two edges of an ``hclk`` of 20 to 25 MHz, and
then no set is sent and ``cfg_loaded`` stays 0. The minimum low time of
``rst_n`` is now 8 ``clk_qtr`` cycles and at least 3 ``hclk`` cycles, and
the Detector Specification, section 4.7, describes the request as built.

Divider strobe. A pulse loads the count with 2, which is a rising edge of
``clk_qtr`` only when ``clk_qtr`` is low, because a load at a count of 2
or 3 keeps it high. The divider's own ``clk_root`` synchronizer sees
``rst_n`` low about two root cycles after it falls, before the radio logic
is in reset. A pulse in that time that moves the phase changes the length
of one ``clk_qtr`` cycle of running logic, and the documents now say so,
with the east ports undefined from that pulse until the reset is in force.

3 Gaps
======

The following places now give what the RTL does.

- Search start (Detector Specification, section 5.1, step 1). No step is
  launched in a cycle whose write-slot count is 14, so a held search that
  starts at count 4 cannot read in cycle 10. The first read is launched in
  the first cycle from cycle 10 on whose count is not 14.
- Matcher and formatter cycles (Detector Specification, section 5.1, steps
  4 and 5). The matcher seeds the next component in the cycle after the
  tracker takes a result. The formatter takes an entry in the cycle after
  the tracker's third cycle, or in the root cycle that begins with the
  ``clk_qtr`` edge that acknowledges the entry before, whichever is later.
- Tag cycle (Detector Specification, section 4.9). The acknowledge,
  ``tag_valid`` and ``tag_data`` are loaded on one edge, so a tag is
  driven in the ``clk_qtr`` cycle that begins with the edge that
  acknowledges it.
- Tracker clear (Detector Specification, section 4.8). The tracker
  compares the raw ``track_depth`` field with the last one it saw, so a
  change between 0 and 1, or 65 and 127, clears it too.
- ``STATUS.primary`` (Detector Interface, section 4.1). The tracker clears
  ``primary`` together with ``primary_valid``, so it reads 0 while
  ``primary_valid`` is 0.
- Reset entry (Detector Interface, section 2.1). If the synchronizer first
  samples ``rst_n`` low on edge E1, the ``clk_qtr`` registers take their
  reset values on E5 and the east ports are low from then on. The
  ``clk_root`` and ``clk_half`` registers read the same ``clk_qtr`` reset
  register and take their reset values on their first edges after E4, up
  to three root cycles earlier, which the Detector Specification, section
  2.2, now states too.
- Set after ``rst_n`` (Detector Interface, section 4.2). ``rst_n`` loads
  the reset values into the radio side's set, which is used until the
  first set from the register file arrives. That set is not always the
  requested one, because the radio side takes the shadow at once when the
  handshake toggles differ after the reset.
- Read data at ``hresetn`` (Detector Interface, section 2.2). The read
  data register is loaded at the end of the address phase and reset
  synchronously, so ``ahb_hrdata`` is low from the first edge that samples
  ``hresetn`` low, and a read whose data phase ends at that edge returns
  its data.
- New ``mf_floor`` and ``cfo_tol`` (Detector Specification, sections 4.4
  and 4.5). Both are read from the ``clk_qtr`` configuration registers in
  the cycle of use, so every operand and every CFO test from the first
  ``clk_root`` cycle after the radio side takes a set uses the new values,
  and a search during which a set arrives can use both.

4 Channelizer Bound
===================

N is the largest lag of an instant behind its time on the steady schedule,
in ``clk_qtr`` cycles of 4 root cycles. A lag of N at the close of a held
trigger adds 4N root cycles to the tag latency and up to 4N / 53.1
instants to what the ring must hold. The following table gives the bound
that each limit sets.

==================================================  =============  =========
Limit                                               Margin         N at most
==================================================  =============  =========
Tag deadline (Detector Specification, section 5.2)  6 root cycles  1
Ring depth (Detector Specification, section 5.3)    29 instants    385
Bound in the Detector Interface, section 1.2        --             1
==================================================  =============  =========

The following table compares the tag budget of the Detector
Specification, section 5.2.

=================================  ==========  ==========
Item                               Before      After
=================================  ==========  ==========
Channelizer's lag at the close     --          4 cycles
Total                              5,306       5,310
Margin to 5,312 root cycles        6           2
=================================  ==========  ==========

5 Not Covered
=============

No simulation was run and no testbench case was added. Both sample
patterns of the top's testbench keep stream 7 of every instant within
31/32 of a ``clk_qtr`` cycle of a steady schedule, so they meet the bound,
but no case drives a lagging channelizer. The rows of section 5.2 were
taken as they stand. Its crossing row of 20 cycles is shorter than the 8
``clk_qtr`` cycles (32 root cycles) from stream 7 of instant ``t0 + 9``
to the close that section 5.1 gives, and its row of 16 tags partly
repeats the tag pacing that the count of a 16-component search already
holds. Neither row was derived again.

Two further findings stay open. The Detector Interface, section 3,
still says that every rising edge of ``clk_qtr`` is also a rising edge
of ``clk_half``, which is false for a ``div_sync`` load while the count
is 0, where ``clk_half`` stays high (the same claim was taken out of the
Integration Notes, section 4.2). In RTL simulation a ``clk_qtr``
register takes a ``clk_root`` toggle, such as the tag request, on the
edge on which it changes, as the model's comment says, while in silicon
that path is captured one ``clk_qtr`` edge later, so the exact search
counts of the Detector Specification, section 5.1, for searches of three
or more results may describe the simulation and not the silicon. Neither
was checked by a run.
