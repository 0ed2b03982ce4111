.. ======================================================================
.. specification.rst
.. Detector specification with clocking and floorplan
.. ======================================================================

==========================================================
Blind Bandwidth and Primary-Channel Detector Specification
==========================================================

1 Design
========

The detector watches one 320 MHz channel as sixteen 20 MHz subchannels on
four receive chains. For every PPDU it finds the bandwidth, the channel
position and the EHT puncturing from the legacy preamble, tracks the primary
subchannel, and sends one tag east to the capture engine. Every input sample
is passed east unchanged after a constant delay of four ``clk_qtr`` cycles.
The ports, registers and the tag are specified in the Detector Interface.

The design has two levels. The partition ``bwdet_lane`` is hardened once and
placed eight times. Lane ``k`` takes subchannels ``2k`` and ``2k+1`` on all
four chains, and turns each sample instant into one 32-bit SRAM word per
subchannel and, at the end of an L-LTF, a detection event. The top
``bwdet_top`` holds the lanes, sixteen 256x32 SRAMs (one per subchannel), the
pair search, the primary tracker, the tag formatter and the register port.
The kit is ASAP7 and the RTL is SystemVerilog.

The following table gives the sizes. The plan's estimates are corrected
by the first synthesis of the full RTL (run p2 of the run records). The
lane holds fewer gates than estimated, because each of its datapaths
serves eight streams in turn. The top holds about 2.6 times its estimate, because each of
the eight pair units needs seven 8 x 8 multipliers with their 24-bit
accumulators and the search control, CFO accumulator, matcher and tracker
hold about 3,000 registers. ``PAIR_UNITS`` stays at 8, the only value that
meets the search bound (section 5.1), and no function is cut.

===================  =========  ==========  ==========  =====================
Level                Instances  Estimate    Synthesis   Contents
===================  =========  ==========  ==========  =====================
``bwdet_lane``       8          24,000      14,700      quantizer, history,
                                                        L-STF and L-LTF
                                                        detectors, lag-64
                                                        correlator, chain
                                                        combiner, pass-through
``bwdet_top`` own    1          16,000      41,100      8 pair units,
                                                        crossbar, search
                                                        control, matcher,
                                                        tracker, tag,
                                                        registers
``fakeram7_256x32``  16         macro       macro       one per subchannel
===================  =========  ==========  ==========  =====================

The whole block therefore holds about 159,000 cells as synthesized, against
the plan's 208,000. The sign-off limit on each level's synthesized cells
is twice its corrected size from the first full synthesis: 29,400 for the
lane and 82,200 for the top's own logic. The clean rebuild at commit
6f60e56 (run s2) synthesized 14,739 and 41,455 cells.
The outline below is a sign-off goal on the die area of each level: 6,541
to 6,542 um2 for the lane and 78,428 to 78,429.5 um2 for the top.

The outline of each level is fixed at RTL freeze. The lane is sized at 58%
starting utilization (cell area after the scan swap over the core, taps and
fill left out), and the top at 1.6:1 and 52% (its own cells and the SRAMs
over the core less the lane footprints). The Detector Physical
Implementation, sections 2.1 and 3.1, derives both. The following table gives the outlines,
with the starting utilization of run s2.

===================  =========  ==========  ==========  ============
Level                Width um   Height um   Area um2    Utilization
===================  =========  ==========  ==========  ============
``bwdet_lane``       122.364    53.460      6,541.6     58.0%
``bwdet_top``        354.240    221.400     78,428.7    51.8%
===================  =========  ==========  ==========  ============

RTL freeze was declared at commit 9771739, after the divider strobe was
registered and the top's scan ports were widened to seven own chains. A
later RTL change needs a reason from a report, a review or a failing test,
and is listed in the run records.

The design inputs are the channelizer's format (Detector Interface, section
1.2), legacy preambles of IEEE Std 802.11-2020 clause 17 with the legacy
cyclic shifts of up to four transmit antennas (0, -50, -100 and -150 ns, and
-200 ns for two antennas), and a carrier frequency offset of up to 40 ppm
(276 kHz at 6.9 GHz).

2 Clocks, Resets and Modes
==========================

2.1 Clocks
----------

The following table lists the clocks. The three radio clocks come from one
PLL output and are timed as synchronous, with no false path among them.

==========  =========================  ==========  =======  ===========
Clock       Source                     Frequency   Period   Setup unc.
==========  =========================  ==========  =======  ===========
clk_root    port                       1062.5 MHz  941 ps   28 ps
clk_half    divider, inverse of bit 0  531.25 MHz  1882 ps  56 ps
clk_qtr     divider, bit 1             265.63 MHz  3764 ps  113 ps
hclk        port, asynchronous         250 MHz     4000 ps  120 ps
==========  =========================  ==========  =======  ===========

Hold uncertainty is 8 ps on every clock. The divider (wrapper
``clock_divider``) sits at the centre of the die and is the source of the
``clk_half`` and ``clk_qtr`` trees. The ``clk_root`` and ``hclk`` trees
start at their ports on the north edge. The divider's phase is set by
``div_sync`` as the Detector Interface states in section 3.

Every transfer between radio clocks is a single-cycle path of the faster
clock, so no multicycle path is needed. The sending domain changes its data
register and a toggle bit in the same cycle and holds both until the receiving
domain has taken them. The receiving domain compares the toggle with its own
copy on each of its edges and takes the data once. This serves the lane's
quantizer to history, combiner to SRAM writer and event ports, and the top's
event capture, tag handover and reset. Because the receiver never depends on
which root cycle the sender used, no phase enable is decoded from the divider.

No clock change crosses a partition boundary. Every lane port is launched
and captured on one clock, and the top captures ``det_*`` on ``clk_half`` in
its crossing cluster beside the divider. The 80 ps target for the clock
arrival difference at root, half and quarter crossings is split as follows:
30 ps among the three clocks at each lane's pins and at the top's crossing
cluster, 30 ps among the three trees inside a lane, and 20 ps at the leaves.
The divider's flops are the sources of the divided clocks and are kept out of
the ``clk_root`` skew group. The SRAM clock pins are placed about 70 ps ahead
of the root leaves, which covers the SRAMs' 50 ps hold at FF and adds the same
to the read path. In the routed top they are 51 to 84 ps ahead of the mean
root leaf at SS and 29 to 46 ps at FF, and every hold check is met (runs r3
and s2). The arrival differences of the routed design are given in the
Detector Physical Implementation, section 5.3.

2.2 Resets
----------

``rst_n`` resets the radio side. It is sampled by a two-stage synchronizer
(wrapper ``sync_cell``) on ``clk_qtr`` in the top, then passes one more
``clk_qtr`` register in the top. That register drives ``lane_rst_n`` of every
lane, which each lane registers once, and a fourth register in the top that
resets the top's radio logic. Every ``clk_qtr`` register therefore enters
and leaves reset on the same edge, four edges after ``rst_n`` is sampled low
or high, and the ``clk_root`` and ``clk_half`` registers up to three root
cycles earlier (Detector Interface, section 2.1). All
radio registers use synchronous reset or none. The sample history and the
SRAMs are not reset, which section 3.3 makes harmless.

``hresetn`` resets the ``hclk`` registers synchronously and is used without
a synchronizer. The clock divider has no reset. A second ``sync_cell`` of
``rst_n`` on ``clk_root`` lets the divider take ``div_sync`` as a new phase
while ``rst_n`` is low. It sees ``rst_n`` fall after about two ``clk_root``
cycles, before the radio logic is in reset, so a pulse in that time that
moves the phase changes the length of one ``clk_qtr`` cycle of running
logic (Detector Interface, section 2.1).

The minimum low time of ``rst_n`` is 8 ``clk_qtr`` cycles and at least 3
``hclk`` cycles, and that of ``hresetn`` is 8 ``hclk`` cycles. The first
covers the synchronizer, the two pipeline stages, the four-stage
pass-through, the divider's ``clk_root`` synchronizer and the radio side's
configuration request, which is low for as long as the radio logic is in
reset and must be sampled low on ``hclk`` (section 4.7). The second lets
the radio side see the register file's handshake toggle at its reset value
(section 4.7) before the release.

2.3 Modes
---------

The modes are ``func`` and ``shift``. In ``shift``, ``test_mode`` is 1, the
clock mux wrapper ``clock_mux`` replaces ``clk_half`` and ``clk_qtr`` by
``clk_root``, ``clk_root`` and ``hclk`` run at 100 MHz, and ``scan_en``
opens every clock gate (wrapper ``clock_gate``).

3 Lane Processing
=================

This section fixes every value that a lane computes. The Python reference
model implements it bit for bit. ``sat(v, n)`` clamps ``v`` to the n-bit two's
complement range, ``bitlen(v)`` of ``v >= 0`` is the number of bits of ``v``
(0 for 0), ``>>>`` is an arithmetic shift that rounds toward minus infinity,
and every complex product ``a * conj(b)`` is ``(aI*bI + aQ*bQ, aQ*bI -
aI*bQ)``.

3.1 Framing and sample index
----------------------------

After ``lane_rst_n`` the lane discards samples for detection until the first
valid sample of stream 0. From then on every valid sample is processed. The
lane keeps one sample index ``i`` (8 bits, wrapping) for both subchannels: the
first stream 0 sample gets index 0 and every later stream 0 sample increments
it. A sample of stream ``s`` takes the index of the last stream 0 sample. The
lane also counts, per stream, the number ``k`` of processed samples of that
stream before the current one, saturating at 255. The pass-through is not
affected by framing. A lane assumes the stream order 0 to 7 and does not check
it.

3.2 Input quantizer (clk_qtr)
-----------------------------

Each stream ``s`` has a 17-bit gain register ``A[s]``, reset to 0. For a
sample with ``I = iq[23:12]`` and ``Q = iq[11:0]``:

- ``shift = min(max(bitlen(A[s] >> 4) - 5, 0), 6)``, from ``A[s]`` before the
  update,
- ``qI = sat(I >>> shift, 6)`` and ``qQ = sat(Q >>> shift, 6)``,
- ``A[s] <= A[s] - (A[s] >> 4) + |I| + |Q|``.

The quantized sample ``x = (qI, qQ)`` is handed to ``clk_half`` with its
stream, index and count ``k``.

3.3 Sample history (clk_half)
-----------------------------

Each stream keeps its last 64 quantized samples in a shift register that is
clock-gated per stream. ``tap(L)`` is the sample ``L`` samples before the
current one of the same stream if ``k >= L``, and ``(0, 0)`` otherwise. The
history is not reset, and this masking keeps samples from before a reset, and
unknown values at power-up, out of every running sum.

3.4 L-STF delay-and-correlate (clk_half)
----------------------------------------

Each stream has an 18-bit complex running correlation ``C`` and a 17-bit
running energy ``E``, both reset to 0:

- ``C <= C + x * conj(tap(16)) - tap(32) * conj(tap(48))``
- ``E <= E + (xI^2 + xQ^2) - (tap(32)I^2 + tap(32)Q^2)``

so ``C`` and ``E`` sum the last 32 samples. After the update, ``plateau`` is
true when ``8 * (|CI| + |CQ|) >= stf_ratio * E`` and ``E >= 16 *
stf_energy_min``. A per-stream 8-bit run counter becomes ``min(run + 1,
255)`` on a plateau sample and 0 otherwise. The stream has an L-STF hit when
``plateau`` holds and the updated run is at least ``stf_min_len``.

3.5 L-LTF matched filter (clk_half)
-----------------------------------

The filter correlates the signs of the last 64 samples with the signs of the
L-LTF long training symbol of IEEE Std 802.11-2020, 17.3.3 (the 64-sample
inverse DFT of the sequence L(-26..26), at 20 Msps). The window is ``w[j] =
tap(63 - j)`` for ``j`` = 0 to 62 and ``w[63] = x``, oldest first, and
``a[j]``, ``b[j]`` are the sign bits of ``w[j]`` I and Q (1 when negative).
The reference bits ``c[j]``, ``d[j]`` are 1 where sample ``j`` of the symbol
has a negative real or imaginary part:

- ``c`` = ``64'h862467d937cc48c2`` (bit ``j`` is ``c[j]``)
- ``d`` = ``64'h3084fc1e0f81bde6``

Each tap contributes ``re[j]`` = +1 if ``a = c`` and ``b = d``, -1 if ``a !=
c`` and ``b != d``, else 0; and ``im[j]`` = +1 if ``b = c`` and ``a != d``,
-1 if ``b != c`` and ``a = d``, else 0. The taps form four sections of 16
(``j`` = 16m to 16m+15). With section sums ``R[m]`` and ``I[m]``, the
magnitude is ``mf = sum over m of (|R[m]| + |I[m]|)``. Every tap adds to
only one of ``re`` and ``im``, so ``mf`` lies from 0 to 64. ``mf`` is 0 while
``k < 63``. Four sections are used because a 40 ppm offset turns
the phase by 0.88 cycles over 64 taps and removes a coherent peak, while a
16-tap section loses 0.7 dB.

3.6 Lag-64 product (clk_half)
-----------------------------

``lag = x * conj(tap(64))``, 13 bits for each part.

3.7 Chain combiner and detection events (clk_half)
--------------------------------------------------

The combiner sums the four chains of a subchannel over one index. Chain 0
starts the sums and chain 3 completes them:

- ``msum`` = sum of ``mf`` (0 to 256),
- ``lsum`` = sum of ``lag`` (15 bits for each part),
- ``esum`` = sum of ``xI^2 + xQ^2`` (0 to 8192),
- ``hit`` = OR of the chains' L-STF hits.

On completion the combiner forms the SRAM word of the subchannel at address
``i``:

===========  ============================================
Bits         Field
===========  ============================================
31:22        ``sat(lsum.I >>> 3, 10)``
21:12        ``sat(lsum.Q >>> 3, 10)``
11:4         ``mf8 = min(msum >> 1, 255)``
3:0          ``bitlen(esum)``
===========  ============================================

Then, in this order, for the subchannel:

1. Arming. If ``hit``, the 9-bit arm timer is set to 320. Otherwise a
   non-zero timer decrements. The subchannel is armed while the updated
   timer is 150 to 199 (the event window), which is 121 to 170 samples
   after the last L-STF hit. Reset clears the timer.
2. Peak history. When ``k >= 64`` (``k`` of the chain 3 sample), ``msum`` is
   shifted into a nine-entry history ``h[0..8]`` (``h[0]`` newest).
3. Peak test. When ``k >= 72``, the candidate is ``t = i - 4`` (mod 256) with
   value ``v = h[4]``. It is a peak when ``v >= ltf_thresh``, ``v > h[5],
   h[6], h[7], h[8]`` and ``v >= h[0], h[1], h[2], h[3]``.
4. Pairing. Each subchannel keeps the last unpaired peak ``(p, pv)`` with a
   valid bit, cleared by reset. When ``k >= 72`` and the valid bit is set and
   ``(t - p) mod 256 > D1``, the valid bit is cleared. Then, on a peak: if the
   valid bit is set, ``D0 <= (t - p) mod 256 <= D1``, ``4 * min(v, pv) >=
   3 * max(v, pv)``, the subchannel is armed, ``k >= 200`` and
   ``cfg_enable`` is 1, a detection event ``(subchannel, t)`` is raised, the
   valid bit is cleared and the arm timer is cleared. Otherwise, if the
   valid bit is clear or ``v >= pv``, ``(p, pv)`` becomes ``(t, v)`` with the
   valid bit set.

The distance window ``D0`` to ``D1`` is 60 to 68.

The ratio test rejects the half-height peak that the L-LTF guard interval
makes 64 samples before the first long symbol ends, so the event marks the
end of the second long symbol. A stored peak is replaced only by a higher
one, because the filter's sidelobes reach about two thirds of the peak five
samples before each long symbol ends and would else displace the first
symbol's peak. ``t`` is the sample index of the last L-LTF
sample (within the spread of the cyclic shifts).

The distance window, the event window and the reset value of
``ltf_thresh`` are set for PPDUs sent from several antennas. With the
legacy cyclic shifts each long symbol arrives as up to four copies, the
latest up to four samples after the earliest, and either symbol's peak can
sit on a different copy, so the two peaks of one L-LTF can stand up to four
samples closer or further apart than 64. The copies also lower and widen
the filter's peak, so the reset value of ``ltf_thresh`` is 112 (Detector
Interface, section 4.1). At that threshold the guard-interval peak is often
more than three quarters of the first symbol's peak, and the pair would
raise an event 64 samples early. Peaks of the L-SIG and data symbols can
also pass the threshold and pair after a missed L-LTF. The first long
symbol ends 96 samples after the last L-STF sample and the second 160. In
run e1 of the run records the last L-STF hit came 0 to 21 samples after
the last L-STF sample, so the updated timer at the decision on a peak
(index ``t + 4``) read 220 to 241 for the first symbol and 156 to 177 for
the second. The event window therefore takes the second symbol and rejects
the guard-interval pair and every later pair.

``stf_ratio`` must be 2 or more, because with 0 or 1 the plateau does not
end, the timer stays at 320 and no event is raised. An L-STF whose plateau
breaks up near its end (below 10 dB SNR, or with a high ``stf_ratio``)
gives an earlier last hit, and its event can then fall outside the event
window (Design Review of the Plan, section 3, rows E1 and E2). In the same
conditions a filter sidelobe five samples before the second symbol's end
can pair with the first symbol's peak, so that ``t`` lies five samples
early.

The events of one lane leave on ``det_*`` in the order they are raised.
``det_now`` is the index ``i`` after the chain 3 sample of the lane's
second subchannel is completed.

3.7.1 History
~~~~~~~~~~~~~

Release 1.1 used a distance window of 63 to 65, raised an event at any
non-zero arm timer and reset ``ltf_thresh`` to 128. It detected 83.7% of
the PPDUs sent from four antennas at 20 dB (run e1 of the run records),
because one long symbol's peak often stayed below that threshold and the
two peaks often stood 60 to 62 or 66 to 68 samples apart. A lower
threshold alone made the rate worse, since the guard-interval pair then
cleared the arm timer, so the three rules above were adopted together and
detect 100% of the same PPDUs.

3.8 Lane outputs
----------------

The SRAM writer (clk_root) holds the last word of each subchannel on
``sram_data0/1`` with its address and toggles ``sram_seq0/1`` once for each
word. The pass-through has two ``clk_qtr`` register stages and is reset to
zero.

4 Top Processing
================

4.1 SRAM bank and write slots
-----------------------------

Subchannel ``s`` has one ``fakeram7_256x32`` behind ``sram_256x32``, written by
lane ``s / 2``. The top captures every lane's ``sram_*`` in ``clk_root``
registers. A free-running 4-bit counter marks every sixteenth ``clk_root``
cycle as a write slot. In a write slot every SRAM whose captured ``seq``
differs from the last one written writes its captured word, and no SRAM
reads. In every other cycle of a search all sixteen SRAMs read one common
address. A word is held by its lane for at least 32 ``clk_root`` cycles, so
one slot always falls inside it. The project's SRAM model returns unknown
data for a word never written and after any cycle that was not a read, so a
four-state simulation shows any use of such data.

4.2 Triggers
------------

The top takes each lane's events in ``clk_half`` registers of the crossing
cluster and passes them to ``clk_root`` by their toggle. An event is ``(s,
t)`` for subchannel ``s``. ``now`` is ``det_now`` of lane 0.

A trigger opens on an event when none is open, with ``t0 = t``, mask ``{s}``,
``time[s] = t`` and ``tlast = t``. An event with ``(t - t0) mod 256 <= 4``
joins the open trigger: its bit is set in the mask, ``time[s] = t``, and
``tlast`` becomes ``t`` if ``(t - t0) mod 256`` is larger than that of
``tlast``. A later event of a subchannel already in the mask replaces its
time. An event outside that range closes the open trigger and opens a new one.
The open trigger closes when ``now`` becomes ``t0 + 9`` (mod 256), which is
when every subchannel's event for a peak up to ``t0 + 4`` has arrived. Events
are taken in the order of arrival, and events of several lanes in one cycle
in ascending order of subchannel.

A closed trigger starts a search at once if none runs. Otherwise it waits in
a single hold slot, and starts as soon as the running search ends. A trigger
that closes while the hold slot is full is dropped and counted in DROPS.

4.3 Search window and rounds
----------------------------

A search reads addresses ``ws = t0 - 129`` to ``we = tlast + 2`` (mod 256), so
``L = (tlast - t0) mod 256 + 132`` words, from 132 to 136. They hold the
L-LTF with room for the cyclic shifts and the offsets.

The search has 15 rounds. In round ``r`` (0 to 14) pair unit ``u`` (0 to 7)
scores subchannels ``a < b`` given by the circle schedule: unit 0 takes 15
and ``r``, and unit ``u`` = 1 to 7 takes ``(r + u) mod 15`` and ``(r - u) mod
15``. Every round reads the window once in ascending address order, skipping
the write slots, and each SRAM output goes through the crossbar to the unit
that owns it in that round. The crossbar's output is registered in the same
root cycle as the read.

4.4 Pair score
--------------

The unit's operand is ``v = max(mf8 - mf_floor, 0)``. For the pair ``(a, b)``
with ``d = time[b] - time[a]`` as a signed number in -4 to 4 if both are in
the mask and 0 otherwise, the unit computes for each offset ``o`` = ``d - 2``
to ``d + 2``:

- ``S(o)`` = sum of ``va[n] * vb[n + o]`` over every ``n`` with both ``n`` and
  ``n + o`` in the window,

and ``Pa`` = sum of ``va[n]^2``, ``Pb`` = sum of ``vb[n]^2`` over the window.
``S*`` is the largest ``S(o)`` (the first in increasing ``o`` on a tie). The
pair passes the score test when ``S* > 0`` and ``32 * S* >= link_ratio * (Pa
+ Pb)``.

Each unit forms the threshold with a ``clk_root`` copy of ``link_ratio``
that is loaded in every cycle, so a threshold uses the ratio of the
previous ``clk_root`` cycle. A new set therefore applies to thresholds from
the second ``clk_root`` cycle after the radio side takes it, well before
its acknowledge (section 4.7) reaches the register file. The floor is
applied as a word enters the unit, so every operand from the first
``clk_root`` cycle after the radio side takes a set uses the new ``mf_floor``,
and a search during which a new set arrives can use both values.

4.5 CFO test
------------

During round 0 the CFO accumulator sums, for every subchannel ``s``, the
lag-64 fields of the words at ``n`` = ``e - 63`` to ``e``, where ``e =
time[s]`` if ``s`` is in the mask and ``t0`` otherwise. This is the second
long symbol multiplied by the first, whose angle is the offset's phase over
64 samples. Each 17-bit sum ``(XI, XQ)`` is reduced to ``sh = max(bitlen(max(|XI|,
|XQ|)) - 7, 0)`` and ``(XI >>> sh, XQ >>> sh)``. For a pair of reduced sums
``A`` and ``B``, ``P = A * conj(B)``, and the CFO test passes when ``PI > 0``
and ``4 * |PQ| <= cfo_tol * PI``. Every CFO test from the first ``clk_root``
cycle after the radio side takes a set uses the new ``cfo_tol``, so a search
during which a new set arrives can use both values.

4.6 Channel matcher
-------------------

A pair is linked when it passes both tests. The matcher forms the connected
components of the link graph over the sixteen subchannels. It reports every
component that contains a subchannel of the trigger's mask, in ascending order
of its lowest subchannel, so a lone 20 MHz PPDU is reported from the mask
alone and a neighbouring PPDU without an event in the trigger is not. For a
reported component ``G``:

- the channel is the smallest aligned block of 1, 2, 4, 8 or 16 subchannels
  that contains ``G`` (20 to 320 MHz), with its lowest subchannel as the
  position,
- ``punctured`` is the block less ``G``,
- ``legal`` is set when the puncturing is one of the following patterns.

The legal patterns follow the non-OFDMA puncturing of IEEE Std 802.11be-2024,
36.3.12.11. The following table lists them, with ``x`` for a punctured unit,
in order from the lowest subchannel.

==========  ======  ==========================================================
Bandwidth   Unit    Legal puncturing
==========  ======  ==========================================================
20, 40      20 MHz  none
80          20 MHz  none, or any one unit
160         20 MHz  none, any one unit, or one aligned pair (xx111111,
                    11xx1111, 1111xx11, 111111xx)
320         40 MHz  none, any one unit, one aligned pair, or xx at either
                    end with one more unit anywhere in the other six
==========  ======  ==========================================================

At 320 MHz a 40 MHz unit that is only half punctured is illegal.

4.7 Configuration and status transfers
--------------------------------------

The register file holds the set and a shadow copy in ``hclk`` registers, both
reset by ``hresetn``. To send, it copies the set into the shadow and flips a
toggle. The radio side synchronizes the toggle on ``clk_qtr`` and, on each
change, copies the shadow into its configuration registers, sets
``cfg_loaded`` and returns the toggle's value as an acknowledge, which the
register file synchronizes on ``hclk``. The shadow is stable from the flip to
the acknowledge. The radio side's request is a level that is low while
the radio logic is in reset and high from its first cycle out of reset. The
register file synchronizes it on ``hclk`` and answers its rise with a
transfer. The request is low for about as long as ``rst_n``, so a reset
of 8 ``clk_qtr`` cycles alone can fall between two edges of a slow
``hclk`` and go unanswered. The minimum of 3 ``hclk`` cycles (section 2.2)
prevents that.
The toggle alone does not show a register port reset when it was already
at its reset value, so the register file also sends a bus-reset level,
registered on ``hclk`` and synchronized on ``clk_qtr``. While it is high the
radio side loads the reset values and keeps ``cfg_loaded`` set. ``hresetn``
lasts at least 8 ``hclk`` cycles, long enough for the level to arrive.

The status snapshot works the same way in the other direction: the register
file flips a request, the radio side copies its status registers on
``clk_root`` into a snapshot and acknowledges, and the register file copies
the snapshot and requests again.

4.8 Primary tracker
-------------------

The tracker keeps the occupied bitmaps of the last ``N = track_depth`` tags
and a count per subchannel of the entries that contain it. ``n`` is the
number of entries, at most ``N``. After each tag is entered:

1. With no primary, the primary becomes the subchannel with the highest count
   (lowest index on a tie).
2. Otherwise, if the primary's count is below ``n`` and another subchannel has
   count ``n``, the primary becomes the lowest such subchannel at once.
3. Otherwise, if some subchannel's count exceeds the primary's by more than
   ``track_margin``, the primary becomes the subchannel with the highest count
   (lowest index on a tie).

Rule 2 keeps the tracker on the subchannel that is present in every PPDU,
which the margin alone could hold off. The tracker is cleared by ``rst_n`` and
whenever a new set changes the ``track_depth`` field as written, also between
values taken as the same depth (0 and 1, or 65 and 127). Each tag carries the
primary after its own entry.

4.9 Tag formatter
-----------------

The matcher hands each result to the formatter on ``clk_qtr`` by a toggle and
waits for its acknowledge. The formatter drives ``tag_valid`` and
``tag_data`` for one ``clk_qtr`` cycle per tag. A tag is driven in the
``clk_qtr`` cycle that begins with the edge that acknowledges it.

5 Search Time and Latency
=========================

5.1 Search time
---------------

The following table derives the search time, from the start of a search to
its last result.

==============================================  ======
Item                                            Cycles
==============================================  ======
reads per round (128 + 4 + 4)                   136
with one write slot in 16                       146
15 rounds                                       2,190
pipeline drain and match                        135
search                                          2,325
==============================================  ======

The limit is 2,600 root cycles. It holds only with 8 pair units: with 7,
ceil(120 / 7) = 18 rounds take 2,628 cycles before the drain, so the sizing
parameter ``PAIR_UNITS`` is 8.

The schedule of a search is fixed to the root cycle, so its count is exact.
It is the value of LAST_SEARCH and depends on the write-slot count in the
start cycle, on the window length and on the link graph. Cycle 0 is the
root cycle in which the search starts, which is the cycle in which its
trigger closes or, for a held trigger, the cycle in which the search before
it ends. A search that ends in the cycle in which a trigger closes frees
the hold slot in that cycle, so the held trigger starts and the closing one
takes the hold slot instead of being dropped. The write-slot counter is 4
in the root cycle that begins with ``clk_qtr`` edge E5 of a radio reset,
the first edge of normal operation (Detector Interface, section 2.1), and
counts every root cycle modulo 16, so every ``clk_qtr`` edge ends a cycle
whose count is 3 mod 4. A trigger that closes on ``now`` does so in the
last root cycle of the eighth ``clk_qtr`` cycle after the one in which the
west ports present stream 7 of the instant with index ``t0 + 9``. Its count
is therefore 3, 7, 11 or 15. A trigger closed by an event outside its range
closes when that event is taken, whose cycle is not fixed here.

From a start with write-slot count ``s``, the count follows from these
steps.

1. The pair offsets of round 0 are written in cycles 1 to 8, and the first
   read is launched in the first cycle from cycle 10 on whose write-slot
   count is not 14.
2. The rounds launch 15 * (132 + tlast - t0) reads, then the flush runs to
   its ninth step. One read or step is launched in every cycle whose
   write-slot count, (s + cycle) mod 16, is not 14. F is the cycle of the
   ninth flush step.
3. The end of round 14 is signalled in cycle F + 7, and the channel matcher
   seeds its first component in cycle F + 9.
4. The matcher takes the connected components of the link graph in
   ascending order of their lowest subchannel, up to the last one that
   holds a subchannel of the trigger's mask. Each takes 2 + e cycles, where
   ``e`` is the largest number of links from its lowest subchannel to any
   member. A reported component then takes 2 more cycles and offers its
   result until the primary tracker is idle. After the tracker takes a
   result, the matcher seeds the next component in the next cycle.
5. The tracker is busy for 3 cycles after it takes a result, and in the
   third until the tag formatter has taken its previous entry. The
   formatter takes an entry in the cycle after the tracker's third cycle
   or, if the ``clk_qtr`` side has not acknowledged the one before by
   then, in the root cycle that begins with the acknowledging ``clk_qtr``
   edge. The ``clk_qtr`` side acknowledges on the edge that ends the cycle
   of the request, or a later one, when no tag was sent in the cycle
   before. With one or two results no result waits.

The count is the cycle in which the last result is taken. The CFO tests of
all pairs end about 1,050 cycles after the start and never delay the
matcher. A new ``track_depth`` holds the tracker for one cycle and can
lengthen a search that ends in that cycle. The following table gives
examples over the four write-slot counts of a close, as the reference model
computes them.

======  ===========================================  ===========
Span    Components taken by the matcher              Count
======  ===========================================  ===========
0       one, at subchannel 0                         2,143-2,144
0       15 single subchannels, then one reported     2,173-2,174
0       16 single subchannels, all reported          2,246
4       one, at subchannel 0                         2,207-2,208
4       16 single subchannels, all reported          2,310
======  ===========================================  ===========

The last row is the longest count that the matcher can reach, 15 cycles
inside the budget of the first table.

5.2 Tag latency
---------------

A tag must leave within 5.0 us (5,312 root cycles) of the last L-LTF sample
at the west port. The worst case is a trigger that waits behind a running
search and then reports 16 components, with both searches at the 2,325-cycle
budget. One sample instant is 53.1 root cycles at 20 Msps. The channelizer
can deliver instant ``t0 + 9`` up to N ``clk_qtr`` cycles late while the
last L-LTF sample is on time (Detector Interface, section 1.2), which
delays the close by 4N root cycles. The other rows leave 6 of the 5,312
cycles, which 4N must fit, so N is 1 and the margin is 2 cycles. The
margin is small, so the search time is measured in every testbench run and
its budget is held in the RTL, which reaches about 2,300 cycles. In run s2
the testbench's longest search took 2,220 cycles and its longest tag
latency was 3,248 ns.

=================================================  ======
Item                                               Cycles
=================================================  ======
merging closes at ``now = t0 + 9`` (9 instants)    478
channelizer's lag at the close (N = 1)             4
crossing and trigger logic                         20
wait for the running search                        2,325
own search                                         2,325
16 tags at one per two ``clk_qtr`` cycles          128
tag to the east port                               30
total                                              5,310
=================================================  ======

5.3 Ring depth
--------------

An SRAM must still hold the window when its search ends. The oldest word is
129 instants before ``t0``, and the worst case above ends about 98 instants
after ``t0``, so 227 of the 256 words are needed. A channelizer that is N
``clk_qtr`` cycles late at the close and then catches up writes up to
4N / 53.1 more instants before the search ends. The 29 spare words allow N
up to 385 (29 * 53.1 / 4), so section 5.2 sets N.

5.4 Pass-through
----------------

The pass-through is four ``clk_qtr`` cycles in every case: the top's west
stage, two lane stages and the top's east stage. The limit is 5.
