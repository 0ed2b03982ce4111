diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -232,7 +232,9 @@
 
 ``track_depth`` values 0 and above 64 are taken as 1 and 64. No PPDU is
 detected with ``stf_ratio`` below 2, because every event needs the end of
-the L-STF plateau (Detector Specification, section 3.7). Release 1.1 reset
+the L-STF plateau, and ``stf_ratio`` must be 3 or more, because at 2 the
+arm timer's reload on long plateau runs costs detections (Detector
+Specification, section 3.7). Release 1.1 reset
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
@@ -276,10 +277,11 @@
 
 Then, in this order, for the subchannel:
 
-1. Arming. If ``hit``, the 9-bit arm timer is set to 320. Otherwise a
-   non-zero timer decrements. The subchannel is armed while the updated
-   timer is 150 to 199 (the event window), which is 121 to 170 samples
-   after the last L-STF hit. Reset clears the timer.
+1. Arming. If ``hit``, or if ``long`` and the timer is at least 256, the
+   9-bit arm timer is set to 320. Otherwise a non-zero timer decrements.
+   The subchannel is armed while the updated timer is 150 to 199 (the
+   event window), which is 121 to 170 samples after the last load of the
+   timer. Reset clears the timer.
 2. Peak history. When ``k >= 64`` (``k`` of the chain 3 sample), ``msum`` is
    shifted into a nine-entry history ``h[0..8]`` (``h[0]`` newest).
 3. Peak test. When ``k >= 72``, the candidate is ``t = i - 4`` (mod 256) with
@@ -323,14 +325,25 @@
 the second. The event window therefore takes the second symbol and rejects
 the guard-interval pair and every later pair.
 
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
+any chain therefore reloads a timer that was loaded in the last 64
+samples, so that the timer follows the end of the plateau. A timer at
+zero is started by a hit only, and a reload needs a load less than 64
+samples before it, so plateau runs in noise or data cannot keep a timer
+alive once it has fallen below 256. An L-STF whose runs never reach
+``stf_min_len`` on any chain does not arm the subchannel.
+
+``stf_ratio`` must be 3 or more. With 0 or 1 the plateau does not end,
+the timer stays at 320 and no event is raised. At 2, noise passes the
+plateau test so often that runs of 24 reload timers after the L-STF, and
+fewer PPDUs are detected than without the reload (run e3 of the run
+records). In the same conditions as above a filter sidelobe five samples
+before the second symbol's end can pair with the first symbol's peak, so
+that ``t`` lies five samples early (Design Review of the Plan, section
+3, rows E1 and E2).
 
 The events of one lane leave on ``det_*`` in the order they are raised.
 ``det_now`` is the index ``i`` after the chain 3 sample of the lane's
