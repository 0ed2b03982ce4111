.. ======================================================================
.. m1_peak_pairing.rst
.. Record of the L-LTF peak pairing decision
.. ======================================================================

=============================
Run m1: L-LTF Peak Pairing
=============================

1 Symptom
=========

With the first specified pairing rule and the reset threshold
``ltf_thresh`` = 128, the reference model detected no single-antenna PPDU
in any scene. The lane runs of the model gave the following detection
rates over 100 PPDUs a point.

==========================  =====  =====  =====  =====
Condition                   128    176    184    192
==========================  =====  =====  =====  =====
20 dB                       0 %    100 %  100 %  100 %
20 dB, +276 kHz             0 %    97 %   100 %  100 %
10 dB                       0 %    97 %   97 %   94 %
30 and 40 dB                0 %    100 %  100 %  100 %
==========================  =====  =====  =====  =====

No single threshold worked with cyclic shifts: two antennas peaked at 76%
(168) and four antennas fell to 3% at 184.

2 Cause
=======

Every tap of the sign-sample filter adds to only one of the real and
imaginary sums, so ``mf`` peaks at 64 and ``msum`` at 256, not at twice
those. The L-LTF's sidelobes reach about two thirds of the peak five
samples before each long symbol ends, just outside the peak test's window
of four. Pairing kept the last peak, so that sidelobe replaced the first
symbol's peak, and the second symbol's peak then stood 5 samples too far
from it.

3 Fix
=====

A stored peak is replaced only when the valid bit is clear or the new
peak is at least as high (Detector Specification, section 3.7, step 4).
Measured in 50 runs a point at ``ltf_thresh`` = 128, detection became 100%
at 20 and 40 dB and at +276 kHz, 96% at 10 dB, 94% with two antennas and
84% with four. With the rule in the model, every scene of the generated
cases is decided correctly (86 ok, 0 wrong), and the guard-interval case
(``lane_gi_peak``) now exercises the ratio test.

The same run scored the pair test. Pairs within one PPDU scored at least
14.4 of 16 on ``32 * S / (Pa + Pb)``, and pairs across PPDUs at most 7.1,
so the reset value of ``link_ratio`` moved from 8 to 11. ``cfo_tol`` = 2
held: within one PPDU the phase difference was at most 3.9 degrees against
the limit of 26.6, and the two networks of the overlap case were 175
degrees apart.

4 Not Covered
=============

The four-antenna detection rate of 84% is a weakness of the algorithm at
the reset values and stays open. The sweep was run on the model only; the
RTL matches the model bit for bit on the generated cases.
