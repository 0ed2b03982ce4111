.. ======================================================================
.. e1_four_antenna_cause.rst
.. Record of the four-antenna detection cause and fix
.. ======================================================================

==========================================
Run e1: Four-Antenna Detection at Reset
==========================================

1 Symptom
=========

Release 1.1 detects 84% of the PPDUs sent from four antennas with the legacy
cyclic shifts at the reset values (run m1, 50 PPDUs). Access points commonly
send the legacy preamble from four antennas, so the rate is treated as a
functional bug and fixed by ECO in release 1.2.

2 Method
========

``model/sweep.py`` runs the bit-accurate model of the top over scenes of 16
lone 20 MHz PPDUs, one on each subchannel in random order, with L-LTF ends
330 instants apart so that each PPDU has a search of its own and no other
PPDU reaches its window. Each condition has 13 scenes (208 PPDUs). The
gains are Rayleigh per antenna, subchannel and chain, the offset is drawn
within 20 kHz unless stated, and the noise is 12 LSB rms as in every case.
For a missed PPDU the lane's decisions around both long symbols are traced,
and the first test that rejects it is counted, in the order of the
specification, section 3.7:

===============  ===============================================================
Step             Meaning
===============  ===============================================================
threshold        no ``msum`` of one long symbol reaches ``ltf_thresh``
peak window      a value reaches it, but no candidate passes the peak test
stored peak      the stored peak is not the first symbol's (a higher earlier
                 peak, or one that replaced it)
distance         the stored peak is the first symbol's, but the second
                 symbol's peak lies outside the distance window, or the stale
                 rule dropped the first one
ratio            the two peaks fail ``4 * min >= 3 * max``
arming           the arm timer is outside the event window
event time       an event is raised, but not within the cyclic shifts' spread
                 of the last L-LTF sample (offsets -4 to 0)
top search       the lane event is raised, but no tag holds the subchannel
                 alone
===============  ===============================================================

A stray event is one that lies near no L-LTF end. The noise condition
counts events on noise alone over the same number of subchannel instants.
The commands, from a copy of the sources (the release's, or the patched
one in ``build/eco/src``), are::

    python3 -m model.sweep one_10db one_20db one_30db one_40db one_276khz \
        two_20db two_10db four_20db four_10db four_6db four_spread \
        four_276khz noise --scenes 13 --jobs 6 --json e1.json

3 Cause
=======

The following table gives release 1.1's detections and the rejecting steps
of its misses.

=================================  ========  =========  ======  ========  ======  ======
Condition                          Detected  Threshold  Stored  Distance  Arming  Stray
=================================  ========  =========  ======  ========  ======  ======
One antenna, 10 dB                 99.5%     0          1       0         0       1
One antenna, 20, 30 and 40 dB      100%      0          0       0         0       0
One antenna, 20 dB, +276 kHz       99.5%     0          1       0         0       1
Two antennas, 20 dB                91.3%     0          2       16        0       1
Two antennas, 10 dB                89.9%     0          8       13        0       5
Four antennas, 20 dB               83.7%     18         2       14        0       2
Four antennas, 10 dB               72.1%     47         1       10        0       1
Four antennas, 6 dB                54.3%     84         1       8         2       1
Four antennas, shifts 0 to -4      77.9%     21         8       17        0       7
Four antennas, 20 dB, +276 kHz     73.1%     39         0       17        0       0
Noise only                         --        --         --      --        --      0
=================================  ========  =========  ======  ========  ======  ======

Two causes dominate. With four antennas each long symbol arrives as four
copies up to three samples apart, and the sign filter's peak is lower and
wider than with one, so one symbol's peak often stays below 128
(threshold). The strongest copy can also differ between the two symbols,
so their peaks stand 60 to 62 or 66 to 68 samples apart (distance). With
two antennas the copies are four samples apart and the distance misses are
at 60 and 68. Three traced examples of four antennas at 20 dB:

- Scene 1, subchannel 13: the first symbol's largest ``msum`` is below 128,
  so no first peak is stored and the second symbol's peak has no partner.
- Scene 2, subchannel 7: the first symbol's peak (158) is stored at index
  208, the second symbol's (140) comes at index 14, 62 samples later, and
  the distance test rejects it.
- Scene 5, subchannel 14: the guard-interval peak (132) is stored 128
  samples before the second symbol's end, the first symbol's peak is lower
  and does not replace it, and the stored peak goes stale before the second
  symbol's peak (174) arrives.

4 Attempts
==========

Lowering the threshold alone made the rate worse. On release 1.1's model
with ``ltf_thresh`` programmed (``--set ltf_thresh=N``), four antennas at
20 dB gave 77.4% at 112, 69.2% at 104 and 65.9% at 96, and one antenna at
+276 kHz fell to 92.3% at 96. At a lower threshold the guard-interval peak
is stored, it is often more than three quarters of the first symbol's
peak, and that pair raises an event 64 samples early, which clears the arm
timer so the real pair is lost. The timer at the decision on a peak
(index ``t + 4``) read 220 to 241 for the first symbol and 156 to 177 for
the second over the scenes traced, which gives a window that tells them
apart.

The three parts were then measured together and apart on copies of the
lane model with the rules edited (those copies are not kept): the distance
window 60 to 68 with the timer window at a threshold of 128 gave 91.3% for
four antennas at 20 dB, the threshold 112 with the distance window but no
timer window gave 80.8% (and 86.5% for one antenna at +276 kHz), and all
three gave 100%. A threshold of 120 gave 99.0% at 20
dB and 94.7% at 10 dB, and 104 gave the same as 112. The timer window was
first 1 to 199. The design review (Design Review of the Plan, section 3)
showed events from L-SIG and data peaks after a missed L-LTF, and the
generated top case ``reset_early_320`` raised a false 320 MHz tag from such
a pair after a radio reset, so the window became 150 to 199.

5 Fix
=====

Release 1.2 takes the distance window 60 to 68 (stale beyond 68), raises an
event only with the updated arm timer at 150 to 199, and resets
``ltf_thresh`` to 112 (Detector Specification, section 3.7, and Detector
Interface, section 4.1). The following table compares both releases on the
same PPDUs.

=================================  ===========  ===========  ==============================
Condition                          Release 1.1  Release 1.2  Release 1.2 misses
=================================  ===========  ===========  ==============================
One antenna, 10 dB                 99.5%        100%         --
One antenna, 20, 30 and 40 dB      100%         100%         --
One antenna, 20 dB, +276 kHz       99.5%        100%         --
Two antennas, 20 dB                91.3%        99.5%        1 stored peak
Two antennas, 10 dB                89.9%        98.6%        3 stored peak
Four antennas, 20 dB               83.7%        100%         --
Four antennas, 10 dB               72.1%        100%         --
Four antennas, 6 dB                54.3%        92.3%        5 threshold, 11 arming
Four antennas, shifts 0 to -4      77.9%        98.6%        3 stored peak
Four antennas, 20 dB, +276 kHz     73.1%        100%         --
Stray events, all conditions       19           0            --
Noise only, 1,223,040 instants     0 events     0 events     --
=================================  ===========  ===========  ==============================

Every release 1.2 event lies within the cyclic shifts' spread: offset 0
for one antenna, 0 or -4 for two, and -3 to 0 for four. The ECO's target
of 95% for four antennas at the condition of run m1 is met with 100%, and
no other condition of run m1 loses a point.

6 Not Covered
=============

Below 10 dB the L-STF plateau can break up near its end, the last hit
then comes early, and the second symbol's event falls below the timer
window (the 11 arming misses at 6 dB). A sidelobe five samples before the
second symbol's end can pair with the first symbol's peak at low SNR and
give ``t`` five samples early; none occurred in these sweeps. Both stay as
listed limits (specification, section 3.7). The sweep runs on the model
only. The RTL matches the model on every generated case, among them the
top case ``four_antenna`` of 32 four-antenna PPDUs.
