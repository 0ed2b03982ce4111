.. ======================================================================
.. e3_low_snr_arming.rst
.. Record of the low-SNR arming misses and the reload rule
.. ======================================================================

=========================================
Run e3: Low-SNR Arming Misses and Reload
=========================================

1 Symptom
=========

Release 1.3 detects 192 of the 208 four-antenna PPDUs of run e1 at 6 dB
(92.3%). Five are threshold misses and 11 arming misses, in which the
second long symbol's pair is found but the arm timer lies outside the
event window of 150 to 199 (Design Review of the Plan, row E1). Release
1.4 is to recover them by a metal-only ECO of the lane.

2 Method
========

Every figure below comes from the model on the PPDUs, seeds and noise of
run e1 (``model/sweep.py``, 13 scenes of 16 PPDUs a condition).
``model/arm_trace.py`` prints for each PPDU the lane's last hit, its last
plateau sample on any chain and the updated timer at the decisions on
both long symbols. ``model/arm_candidates.py`` edits the lane model's
arming in its own process and runs the sweep's conditions with it, or
counts the subchannel instants with a running timer (``--armed``). The
commands were::

    python3 -m model.arm_trace four_6db
    python3 -m model.arm_candidates CANDIDATE[+ratio_N] [--conditions ...] [--armed]

3 Cause
=======

The following table gives the trace of the 11 arming misses of release
1.3. Offsets count instants from the last L-STF sample, and a timer of 0
means that no hit armed the subchannel.

=====  ===  =========  ====  ========  ============  =========  =========  ============
Scene  Sub  L-LTF end  Hits  Last hit  Last plateau  Timer 1st  Timer 2nd  Longest run
=====  ===  =========  ====  ========  ============  =========  =========  ============
0      10   2839       9     -11       14            209        145        53
1      8    859        0     --        -16           0          0          46
2      14   1519       47    -24       2             196        132        94
2      15   3169       52    -22       17            198        134        99
2      2    4159       23    -52       2             168        104        70
3      2    859        14    -60       0             160        96         61
4      2    5149       14    -9        4             211        147        56
6      3    3499       0     --        8             0          0          45
6      5    3829       0     --        2             0          0          42
7      13   859        0     --        7             0          0          23
10     13   5479       33    -41       10            179        115        80
=====  ===  =========  ====  ========  ============  =========  =========  ============

Two causes stand out. In seven PPDUs the plateau breaks up near the end
of the L-STF, so the last run that reaches ``stf_min_len`` ends 9 to 60
samples early, while shorter runs go on to the end of the L-STF (last
plateau sample at -16 to +17). The timer then reads 96 to 147 at the
second symbol and the event is refused. In four PPDUs no chain's run ever
reaches 48 (longest runs 46, 45, 42 and 23), so the timer never starts.

4 Candidates
============

The following table gives the candidates tried at the reset values
(``stf_ratio`` 6). Four antennas at 6 dB is the target condition, and the
share of armed instants in the noise-only condition shows how often a
timer runs without a PPDU.

===========================  ========================================  =========  ===========
Candidate                    Rule                                      6 dB, 4    Noise armed
                                                                       antennas
===========================  ========================================  =========  ===========
``base``                     release 1.3                               192        0.00%
``reload``                   any plateau sample reloads a running      199        0.00%
                             timer
``reload_any``               any plateau sample loads the timer        202        2.22%
``decay_1``                  a failing sample halves the run           193        --
``decay_1+reload``           both                                      199        --
``decay_0+reload``           a failing sample keeps the run            0          --
``len_40``                   ``stf_min_len`` reset 40                  196        --
``reload+len_40``            both                                      201        --
``reload_run_N``             a run of N on any chain reloads a         199 (N 8   --
                             running timer                             to 24),
                                                                       197 (32),
                                                                       195 (40)
``reload_run_24+within_64``  a run of 24 reloads a timer that reads    199        0.00%
                             at least 256, up to 65 samples after its
                             load
===========================  ========================================  =========  ===========

``reload_any`` reaches 202 but starts timers on noise (2.22% of noise
instants, and 10.1% of the instants of one antenna at 20 dB against 4.1%)
and leaves ``stf_min_len`` without effect on arming. ``len_40`` changes a
reset value in the top's register file, which a lane ECO cannot reach.
The review of ``reload`` (Design Review of the Plan, section 4, row E7)
showed that at ``stf_ratio`` 2 to 4 noise and data pass the plateau test
often enough to keep reloading timers after the L-STF. The model confirms
it: at ratio 3 ``reload`` detected 191 of 208 one-antenna PPDUs at 20 dB,
116 four-antenna PPDUs at 10 dB and 50 at 6 dB, where release 1.3 detects
208, 208 and 203. A reload was then asked of a long run only, and of a
timer loaded shortly before.

The following table compares release 1.3 with the chosen rule over
``stf_ratio``, each figure out of 208 PPDUs. No condition raised an event
on noise alone.

=====  ===================  ===================  ===================  ===================
Ratio  One antenna, 10 dB   One antenna, 20 dB   Four, 10 dB          Four, 6 dB
       (1.3 / 1.4)          (1.3 / 1.4)          (1.3 / 1.4)          (1.3 / 1.4)
=====  ===================  ===================  ===================  ===================
2      204 / 196            208 / 205            204 / 203            191 / 180
3      208 / 208            208 / 208            208 / 208            203 / 203
4      208 / 208            208 / 208            208 / 208            202 / 203
5      208 / 208            208 / 208            208 / 208            202 / 202
6      208 / 208            208 / 208            208 / 208            192 / 199
8      19 / 29              154 / 174            10 / 19              0 / 0
=====  ===================  ===================  ===================  ===================

With runs of 8 or 16 the loss at ratio 3 remained (184 and 197 at 6 dB
with the 64-sample bound), and with runs of 32 or 40 fewer misses were
recovered at ratio 6. At ratio 2 every candidate loses PPDUs, because
release 1.3 itself keeps timers running on 22.8% of the noise instants,
so the specification now asks for ``stf_ratio`` 3 or more.

5 Rule
======

Release 1.4 takes ``reload_run_24+within_64`` (Detector Specification,
section 3.7): a plateau run of 24 on any chain of the subchannel reloads
the arm timer to 320 when the timer before the update is at least 256,
that is up to 65 samples after its last load. The following table compares both
releases on every condition of run e1.

=================================  ===========  ===========  ================================
Condition                          Release 1.3  Release 1.4  Release 1.4 misses
=================================  ===========  ===========  ================================
One antenna, 10 to 40 dB           100%         100%         --
One antenna, 20 dB, +276 kHz       100%         100%         --
Two antennas, 20 dB                99.5%        99.5%        1 stored peak
Two antennas, 10 dB                98.6%        98.6%        3 stored peak
Four antennas, 20 dB               100%         100%         --
Four antennas, 10 dB               100%         100%         --
Four antennas, 6 dB                92.3%        95.7%        5 threshold, 4 arming
Four antennas, shifts 0 to -4      98.6%        98.6%        3 stored peak
Four antennas, 20 dB, +276 kHz     100%         100%         --
Stray events, all conditions       0            0            --
Noise only, 1,223,040 instants     0 events     0 events     --
=================================  ===========  ===========  ================================

No condition loses a PPDU, and every event lies within the cyclic
shifts' spread as in run e1 (offset 0 for one antenna, 0 or -4 for two,
-3 to 0 for four). The seven PPDUs with an early last hit are detected,
with the timer loaded 0 to 2 samples after the last L-STF sample and
reading 220 to 222 at the first symbol. Over the detected PPDUs of four
antennas at 6 and 10 dB, one antenna at 10 and 20 dB and two antennas at
10 dB, the last load came 4 samples before to 25 samples after the last
L-STF sample (``arm_trace --all`` on the patched copy).

The target of 97.0% (202 of 208) at 6 dB is missed by three PPDUs. The
four PPDUs whose runs never reach ``stf_min_len`` are still missed,
because a rule that starts a timer without a full run either lets noise
start timers (``reload_any``) or needs a lower ``stf_min_len`` reset in
the top's register file. Either is a change of a new base, not of this
metal-only ECO. The five threshold misses are unchanged.

6 Spares
========

The rule needs a register for the long-run bit beside the hit bit, a
register for its sum over the chains, and the gates of the compare with
24, the sum and the reload. The hand-written netlist patch
(``eco/bwdet_lane.netlist.tcl``) adds 10 cells, which take 11 spares in
two modules (2 flops, 2 ``inv_small``, 2 ``nand2``, ``nor2``, ``or2``,
``oai21``, ``aoi21`` and ``ao22``). ``make lane-spare-check
PATCH_NETLIST=same`` on release 1.3's routed lane passes with every cell
mapped within 11.3 um. The patch that ``flow/eco_patch.py`` finds from
the two syntheses adds 51 cells and removes 19, because synthesis
restructures the whole timer. The same check fails on it, short by one
``and2`` and 11 ``ao32``, with 12 cells finding no spare in reach, so it
was not used.

7 Failing Case
==============

The top case ``four_antenna_6db`` sends 96 lone 20 MHz PPDUs from four
antennas at 6 dB at the reset values, drawn with fixed seeds (1311 and
1312 for the scene, 13110 + n for PPDU n). Its size was first set to 48
PPDUs from the expected rate of run e1 (2.5 arming misses expected), and
release 1.3 missed none of them by arming. It was then set to 96 (5.1
expected) before any further run, with the first 48 PPDUs kept and the
next 48 drawn by the same rule, and the case says so. The noise of the
scene is drawn for the whole case, so it differs under the first 48
PPDUs from the smaller draw. The top testbench prints
``FIGURE four_antenna_6db_detected``. On release 1.3's RTL the case
gives 89 tags, with the following five arming misses that the patched
RTL detects (the model's trace of release 1.3).

=====  ==========  ===================  ==================
PPDU   Subchannel  Last hit to L-STF    Timer at 2nd symbol
                   end
=====  ==========  ===================  ==================
3      1           -15                  141
44     15          -36                  120
73     9           -9                   147
75     14          -17                  139
80     5           -29                  127
=====  ==========  ===================  ==================

PPDUs 8 and 84 are threshold misses under both rules, so the patched RTL
gives 94 tags, which the top's ECO configuration takes as its goal. The
lane case ``lane_arm_reload`` fails on release 1.3's RTL (8 of 10
events) and on copies of the patched RTL with a run of 23 or a timer
floor of 255, and the patched RTL passes every lane and top run.

8 Not Covered
=============

The figures come from the model only. The sweep sends one data symbol a
PPDU, so long data after a missed L-LTF was worked by the design review
and the lane cases, not by the sweep. The four never-armed PPDUs and the
loss at ``stf_ratio`` 2 stay as listed limits.
