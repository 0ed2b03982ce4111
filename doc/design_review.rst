.. ======================================================================
.. design_review.rst
.. Findings of the plan reviews and their fixes
.. ======================================================================

==========================
Design Review of the Plan
==========================

1 Scope
=======

The plan was reviewed against the requirements by readers who had no part in
it. They worked concrete cases through it, recomputed its budgets and
reported only faults that they could show. A second review added six cases
(S1 to S6). Every finding below is fixed in the Detector Specification or the
Detector Interface unless its row says otherwise. The recomputation confirmed
the search, tag, ring-depth, pass-through, area and pin budgets, and that the
2,600-cycle search bound holds only with 8 pair units.

2 Findings
==========

The following table lists each finding with its failing case, severity, fix
and the test or run that covers it. Testbench runs are named as in the
testbench README.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - At 40 ppm (276 kHz) a 64-tap coherent L-LTF filter turns 0.88 cycles
       and loses 17.8 dB, so no trigger follows.
     - serious
     - Four 16-tap sections with magnitudes added (0.7 dB loss); 40 ppm is a
       design input (specification 1, 3.5).
     - top run ``cfo_csd`` (+276 and -276 kHz), lane run ``lane_cfo``
   * - R2
     - Cyclic shifts spread one PPDU's peaks over 4 samples while events
       merged within 2, so one PPDU started two searches.
     - serious
     - Merge events within 5 samples and widen the window (specification
       4.2, 4.3).
     - top run ``cfo_csd`` (two and four antennas, one tag each)
   * - R3
     - A neighbouring PPDU inside the window looked like the triggering one,
       so one PPDU could be tagged twice.
     - serious
     - The trigger keeps the mask of its events and only components that
       contain a masked subchannel are reported (specification 4.6).
     - top run ``overlap`` (PPDUs 40 samples apart, lone 20 MHz PPDU)
   * - R4
     - A tracker that intersects recent PPDUs goes empty when a second
       network uses part of the channel.
     - moderate
     - Presence count per subchannel over the last N tags with a margin
       (specification 4.8).
     - top run ``tracker`` (mixed networks)
   * - R5
     - With a plain up-counter ``clk_qtr`` rose on a falling ``clk_half``
       edge, so half-to-quarter paths were timed at 941 ps.
     - moderate
     - ``clk_half`` is the inverse of count bit 0 and ``clk_qtr`` is bit 1
       (interface 3).
     - assertion in ``clock_divider``, active in every run
   * - R6
     - A ``div_sync`` with a new phase while running cut a ``clk_qtr`` cycle
       to 1,882 ps.
     - serious
     - A phase change is taken only in reset; a disagreeing strobe sets a
       sticky status bit (interface 3).
     - top run ``div_sync``
   * - R7
     - After a short ``rst_n`` the history and SRAMs held stale samples, so a
       search scored them; at power-up ``tag_valid`` went unknown.
     - serious
     - Events are held off for 200 instants after reset and history taps are
       masked by the sample count (specification 3.3, 3.7); the SRAM model
       reads unknown for unwritten words.
     - top run ``reset_radio``, four-state test ``xcheck``
   * - R8
     - With one reset alone the radio's configuration and the register
       read-back disagreed.
     - serious
     - The set is sent after every write, after ``hresetn`` and on request
       after ``rst_n`` (interface 4.2, specification 4.7).
     - top runs ``reset_radio``, ``reset_bus``, ``reset_combo``
   * - R9
     - An access in the first cycle after ``hresetn`` was lost but completed
       OKAY.
     - serious
     - ``hresetn`` is used directly as a synchronous reset (interface 2.2).
     - top run ``ahb``
   * - R10
     - The top's west stage left reset two edges before the lanes, so samples
       were accepted and lost.
     - moderate
     - ``rst_n`` is pipelined at equal depth to every radio register
       (specification 2.2).
     - top run ``reset_radio`` (every sample checked at the east port)
   * - R11
     - The 80 ps crossing budget was spent inside the lane, leaving nothing
       for crossings over the lane boundary.
     - serious
     - No clock change crosses a partition boundary; the budget is split 30,
       30 and 20 ps (specification 2.1).
     - flat crossing report over 16,624 register pairs: 46.2 ps at SS and
       18.6 ps at FF against 80 ps; top crossing cluster 30.7 ps at SS,
       0.7 ps over its 30 ps share, lane pins 22.7 ps (run r3)
   * - R12
     - Taking the divider's clock early put it 119 ps ahead of every root
       register.
     - moderate
     - The divider's flops are kept out of the root skew group; the design
       decodes no phase enable, because every crossing uses a toggle
       (specification 2.1).
     - clock targets: the divider's flops on a buffer of their own outside
       the root group, root skew 21.8 ps at SS (run r3)
   * - R13
     - The SRAMs' 50 ps hold at FF failed on 512 write-data pins.
     - moderate
     - SRAM clock pins arrive about 70 ps ahead of the root leaves
       (specification 2.1).
     - SRAM clock pins 52.8 to 84.6 ps ahead at SS, 67.5 ps on average;
       fast-corner hold at the SRAM pins met (runs r3, s1)
   * - S1
     - Pair offsets of -2 to +2 cannot link two subchannels whose peaks are 4
       samples apart under a 200 ns cyclic shift, so a 40 MHz PPDU was seen
       as two 20 MHz ones.
     - serious
     - The five offsets are centred on the difference of the two event times
       (specification 4.4).
     - top run ``cfo_csd`` (two-antenna 40 MHz case with split dominance)
   * - S2
     - The search started before the last event of the same PPDU could
       arrive, so a late event formed a second trigger and a second tag.
     - serious
     - Merging closes when ``now`` reaches ``t0 + 9``, after every event for
       a peak up to ``t0 + 4`` has arrived; tag budget 5,242 cycles
       (specification 4.2, 5.2).
     - top runs ``cfo_csd`` and ``basic`` (one tag per PPDU)
   * - S3
     - Two PPDUs that start together share one trigger, and only one result
       was defined.
     - serious
     - Every component with a masked subchannel is reported, in ascending
       order of lowest subchannel (specification 4.6, interface 5).
     - top run ``overlap`` (two networks 2 samples apart)
   * - S4
     - Datapaths budgeted at 3.3 cycles per sample lose samples in a burst of
       consecutive valid cycles.
     - serious
     - Every ``clk_half`` datapath takes a sample every two cycles, so bursts
       of any length are legal (interface 1.2).
     - top run ``puncture`` and lane runs ``lane_burst``, ``lane_dense``
   * - S5
     - A reset released inside a sample instant offset odd and even
       subchannels by one sample for good.
     - serious
     - The stream order is fixed as 0 to 7, detection discards samples until
       stream 0, and one index per lane advances on stream 0 (specification
       3.1).
     - top run ``reset_radio`` and lane run ``lane_reset`` (release before
       stream 4 and stream 3)
   * - S6
     - The tracker's margin can keep a primary that is missing from some
       PPDUs while another subchannel is in all of them.
     - moderate
     - A subchannel with a full count takes over at once (specification 4.8,
       rule 2).
     - top run ``tracker``

3 Release 1.2 Review
====================

The ECO plan of release 1.2 (run e1) was reviewed by a reader who had no
part in it and who had only the requirements, the changed sections of the
specification and the plan. The reader worked single and four-antenna
PPDUs, back-to-back PPDUs with gaps of 0 and 16 samples, the
guard-interval and sidelobe peaks, overlapping PPDUs on other subchannels,
a radio reset inside an L-LTF, a change of ``ltf_thresh`` in traffic, the
8-bit index wrap, and the change's timing and scan through a model of the
specified rules. The following table lists the findings.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - An L-STF plateau that breaks up near its end gives an early last
       hit (10 dB with ``stf_ratio`` 7, or 6 dB at the reset values), so
       the timer is already below 200 at the first symbol's end and the
       guard-interval pair can fire.
     - moderate
     - Not fixed in this ECO: reloading the timer on a late plateau sample
       needs a new register per subchannel. The window's lower bound of 150
       (E2) keeps such an event from being raised late, and the limit is
       stated (specification 3.7).
     - run e1 (four antennas at 6 dB: 92.3%, 11 arming misses)
   * - E2
     - Events fall outside the cyclic shifts' spread: a sidelobe five
       samples early pairs at distance 61, and after a missed L-LTF peaks
       of the L-SIG and data pair 30 to 130 samples late, past the tag
       deadline.
     - moderate
     - The event window of the arm timer became 150 to 199 (no register),
       which rejects every later pair. The sidelobe case needs a fifth
       look-ahead entry, over the tag budget, so it is stated as a limit.
     - run e1 (event offsets, stray events 0) and top case
       ``reset_early_320``
   * - E3
     - With ``stf_ratio`` 0 or 1 the plateau does not end, the timer stays
       at 320 and release 1.2 detects nothing.
     - moderate
     - Stated in the register description (interface 4.1).
     - not tested
   * - E4
     - The arm timer's value after a lane reset was not stated, and a kept
       value would let the data after the reset raise events.
     - moderate
     - Stated: reset clears the timer, as the RTL and the model already
       did (specification 3.7).
     - lane runs with ``+midreset=1``, top run ``reset_radio``
   * - E5
     - The plan named no ECO patch, sign-off configuration, frozen table,
       equivalence proof, shift-mode timing or crossing report.
     - moderate
     - All are part of ``make signoff-eco`` (patches in ``eco/``, the ECO
       configurations with a frozen table, equivalence against the
       patched synthesis, the own scripts on the ECO's layouts).
     - run s6
   * - E6
     - The timer figures of the specification did not agree with the
       stated time of the last L-STF hit.
     - minor
     - Restated with the index at which the timer is read (``t + 4``) and
       the measured time of the last hit (specification 3.7).
     - run e1

4 Release 1.4 Review
====================

The arming rule of release 1.4's metal-only ECO (run e3) was reviewed
twice by a reader who had no part in it and who had only the
specification, the interface and the rule. The first review took the
first proposal, a reload of a running timer on any plateau sample, and
worked resets of each clock domain alone and in the middle of a plateau,
``cfg_enable``, ``stf_ratio`` and ``stf_min_len`` changes, back-to-back
PPDUs, noise and long data through a model of the specified rules. Its
row E7 led to the rule as released, a reload on a run of 24 within 65
samples of the last load, which the second review took through the same
cases and rows. The following table lists the findings and their state
in release 1.4.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E7
     - With a reload on any plateau sample, noise and data pass the
       plateau test often enough at ``stf_ratio`` 2 to 4 to keep
       reloading timers after the L-STF, and PPDUs are lost.
     - major
     - The reload needs a run of 24 and a load less than 66 samples
       before. ``stf_ratio`` must be 3 or more (specification 3.7,
       interface 4.1). At 2 the loss stays and is stated.
     - run e3 (ratio table), lane case ``lane_arm_reload``
   * - E8
     - A chain of reloads can keep a timer alive into the data after a
       missed L-LTF.
     - moderate
     - Bounded by the run of 24: the second review found no chain in
       noise or data from ``stf_ratio`` 6 up, 15 samples at most at 4.
       The timer's lifetime of 320 samples after its last load is
       stated (specification 3.7).
     - run e3 (armed share in noise 0.00%)
   * - E9
     - The place of the last load that arms the second symbol and not
       the first was not stated, and a late reload refuses the event.
     - moderate
     - Stated: 2 samples before to 43 after the end of the L-STF, with
       the measured range of run e3 (specification 3.7).
     - run e3 (last load -4 to +25)
   * - E10
     - A weak L-STF can be armed by a timer that an earlier PPDU left
       running.
     - minor
     - Stated: its runs of 24 reload only a timer loaded up to 65
       samples before (specification 3.7).
     - not tested
   * - E11
     - The interface said that detection is off while ``enable`` is 0,
       but the timers keep running.
     - minor
     - Stated: ``enable`` gates only the raising of events
       (interface 4.1).
     - not tested
   * - E12
     - The roles and useful ranges of ``stf_min_len`` and ``stf_ratio``
       were not stated for the reload.
     - minor
     - Stated: ``stf_min_len`` at 24 or less turns the reload off
       (interface 4.1). No upper limit of ``stf_ratio`` is stated.
     - not tested
   * - E13
     - The alignment and reset of the new registers and the moment a new
       ``stf_*`` setting applies were not stated.
     - minor
     - The long-run bit is a combiner term over the same chains and
       index as the hit, and needs no reset because chain 0 starts it
       and a zero timer masks it. The moment of a new setting is that
       of the configuration transfer (interface 4.2).
     - four-state start-up (``make xcheck``)
   * - E14
     - The reach of the reload was written as 64 samples, but a timer
       read before its update is at least 256 for 65 samples after a
       load.
     - moderate
     - Restated as 65 samples, with the timer read before the update
       (specification 3.7).
     - lane case ``lane_arm_reload`` (timer 256 and 255)
   * - E15
     - At ``stf_ratio`` 3, runs of 24 in noise and data are rare but can
       reload a timer after the L-STF, so about 1% of one-antenna PPDUs
       below 0 dB SNR can be lost (the reviewer's model).
     - minor
     - Stated as a limit (specification 3.7). The model of run e3 lost
       no PPDU at ratio 3 in run e1's conditions.
     - run e3 (ratio 3 row)
   * - E16
     - The timer follows the end of the plateau only through runs of 24
       that reach 24 within 65 samples of the last load. A last hit 40
       samples early followed by a final run of 21 still loses the event,
       and a last load 7 to 20 samples early arms neither symbol.
     - minor
     - Stated (specification 3.7). The four PPDUs of run e3 that never
       arm stay listed.
     - run e3 (4 arming misses at 6 dB)
