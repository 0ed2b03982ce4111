diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -232,7 +232,11 @@
 
 ``track_depth`` values 0 and above 64 are taken as 1 and 64. No PPDU is
 detected with ``stf_ratio`` below 2, because every event needs the end of
-the L-STF plateau (Detector Specification, section 3.7). Release 1.1 reset
+the L-STF plateau, and ``stf_ratio`` must be 3 or more, because at 2 the
+arm timer's reload on plateau runs of 24 costs detections (Detector
+Specification, section 3.7). The reload's run of 24 is fixed, so
+``stf_min_len`` at 24 or less turns the reload off. ``enable`` gates only
+the raising of events, and the arm timers keep running while it is 0. Release 1.1 reset
 ``ltf_thresh`` to 128. The counters in DROPS, TAGS and SEARCHES wrap and
 are cleared only by ``rst_n``. LAST_SEARCH counts ``clk_root`` cycles from
 the start of a search to the cycle in which its last result leaves the
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -260,7 +260,8 @@
 - ``msum`` = sum of ``mf`` (0 to 256),
 - ``lsum`` = sum of ``lag`` (15 bits for each part),
 - ``esum`` = sum of ``xI^2 + xQ^2`` (0 to 8192),
-- ``hit`` = OR of the chains' L-STF hits.
+- ``hit`` = OR of the chains' L-STF hits,
+- ``long`` = OR over the chains of an updated run of at least 24.
 
 On completion the combiner forms the SRAM word of the subchannel at address
 ``i``:
@@ -276,10 +277,12 @@
 
 Then, in this order, for the subchannel:
 
-1. Arming. If ``hit``, the 9-bit arm timer is set to 320. Otherwise a
-   non-zero timer decrements. The subchannel is armed while the updated
-   timer is 150 to 199 (the event window), which is 121 to 170 samples
-   after the last L-STF hit. Reset clears the timer.
+1. Arming. If ``hit``, or if ``long`` and the timer before this update is
+   at least 256, the 9-bit arm timer is set to 320 (a load). Otherwise a
+   non-zero timer decrements. The timer before the update is at least 256
+   up to 65 samples after a load. The subchannel is armed while the
+   updated timer is 150 to 199 (the event window), which is 121 to 170
+   samples after the last load. Reset clears the timer.
 2. Peak history. When ``k >= 64`` (``k`` of the chain 3 sample), ``msum`` is
    shifted into a nine-entry history ``h[0..8]`` (``h[0]`` newest).
 3. Peak test. When ``k >= 72``, the candidate is ``t = i - 4`` (mod 256) with
@@ -321,16 +324,42 @@
 the last L-STF sample, so the updated timer at the decision on a peak
 (index ``t + 4``) read 220 to 241 for the first symbol and 156 to 177 for
 the second. The event window therefore takes the second symbol and rejects
-the guard-interval pair and every later pair.
+the guard-interval pair, and every later pair unless a run of 24 reloads
+the timer after the L-STF.
 
-``stf_ratio`` must be 2 or more, because with 0 or 1 the plateau does not
-end, the timer stays at 320 and no event is raised. An L-STF whose plateau
-breaks up near its end (below 10 dB SNR, or with a high ``stf_ratio``)
-gives an earlier last hit, and its event can then fall outside the event
-window (Design Review of the Plan, section 3, rows E1 and E2). In the same
-conditions a filter sidelobe five samples before the second symbol's end
-can pair with the first symbol's peak, so that ``t`` lies five samples
-early.
+Below 10 dB SNR the plateau of an L-STF can break up near its end. The
+last run that reaches ``stf_min_len`` then ends up to 60 samples early
+while shorter runs continue to the end of the L-STF, and the timer would
+be below the event window at the second symbol. A run of 24 samples on
+any chain therefore reloads a timer whose last load lies up to 65 samples
+before the run's 24th sample, so a chain of such runs carries the load
+towards the end of the plateau. A final run shorter than 24, or one that
+reaches 24 more than 65 samples after the last load, does not reload the
+timer. A timer at zero is started by a hit only, and a timer runs out 320
+samples after its last load. With ``stf_min_len`` at 24 or less every
+such run is already a hit, and the reload changes nothing.
+
+The second symbol's decision is armed when the last load lies from 2
+samples before to 43 samples after the last L-STF sample, and the first
+symbol's when it lies from 70 to 21 samples before it (both ranges move
+later by the cyclic shifts' spread of up to four samples). A last load
+from 20 to 7 samples before the end of the L-STF arms neither. In run e3
+of the run records the last load of every detected PPDU came 4 samples
+before to 25 samples after the last L-STF sample. An L-STF whose runs
+never reach ``stf_min_len`` does not start a timer, and its runs of 24
+can only reload a timer that another PPDU loaded up to 65 samples before.
+
+``stf_ratio`` must be 3 or more. With 0 or 1 the plateau does not end,
+the timer stays at 320 and no event is raised. At 2, noise passes the
+plateau test so often that runs of 24 reload timers after the L-STF, and
+fewer PPDUs are detected than without the reload (run e3 of the run
+records). At 3, runs of 24 in noise and data are rare but not absent, so
+a timer can be reloaded after the L-STF in a few PPDUs below 0 dB SNR
+(Design Review of the Plan, section 4, row E15). From 4 up no such run
+was seen. In the same conditions as above a filter sidelobe five samples
+before the second symbol's end can pair with the first symbol's peak, so
+that ``t`` lies five samples early (Design Review of the Plan, section
+3, rows E1 and E2).
 
 The events of one lane leave on ``det_*`` in the order they are raised.
 ``det_now`` is the index ``i`` after the chain 3 sample of the lane's
