diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -171,7 +171,8 @@
 2.2 Register port reset hresetn
 -------------------------------
 
-``hresetn`` is a synchronous reset of every ``hclk`` register. It is timed as
+``hresetn`` is a synchronous reset of every ``hclk`` register except the
+status copy and its handshake (section 4.3), which keep running. It is timed as
 an AHB input and is used without a synchronizer, so a transfer in the first
 cycle after its release is served. Its minimum low time is 8 ``hclk`` cycles
 (32 ns).
@@ -183,7 +184,8 @@
 configuration register returns to its reset value, and during the reset the
 radio side takes the reset values as its configuration. After the release the
 register file sends its set again (section 4.2). Detection goes on during and
-after ``hresetn`` without a gap, with the configuration that reads back.
+after ``hresetn`` without a gap, with the configuration that reads back, and
+status reads from the first cycle after the release return a snapshot of it.
 
 2.3 Start-up order
 ------------------
@@ -248,7 +250,11 @@
 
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
@@ -280,7 +286,10 @@
 
 The status registers are copied from the radio side to ``hclk`` registers by
 a repeated handshake, so a read returns a consistent snapshot of all status
-registers taken at most 16 ``hclk`` cycles before the read.
+registers taken at most 16 ``hclk`` cycles before the read. ``hresetn`` does
+not reset the copy or the handshake. The copy is cleared while the radio
+side's configuration request (section 4.2) is seen low on ``hclk``, that is
+while the radio logic is in reset and its status holds the reset values.
 
 5 Tag Format
 ============
diff -ruN a/doc/specification.rst b/doc/specification.rst
--- a/doc/specification.rst
+++ b/doc/specification.rst
@@ -144,8 +144,8 @@
 radio registers use synchronous reset or none. The sample history and the
 SRAMs are not reset, which section 3.3 makes harmless.
 
-``hresetn`` resets the ``hclk`` registers synchronously and is used without
-a synchronizer. The clock divider has no reset. A second ``sync_cell`` of
+``hresetn`` resets the ``hclk`` registers synchronously, except the status
+copy and its handshake (section 4.7), and is used without a synchronizer. The clock divider has no reset. A second ``sync_cell`` of
 ``rst_n`` on ``clk_root`` lets the divider take ``div_sync`` as a new phase
 while ``rst_n`` is low. It sees ``rst_n`` fall after about two ``clk_root``
 cycles, before the radio logic is in reset, so a pulse in that time that
@@ -268,7 +268,8 @@
 - ``msum`` = sum of ``mf`` (0 to 256),
 - ``lsum`` = sum of ``lag`` (15 bits for each part),
 - ``esum`` = sum of ``xI^2 + xQ^2`` (0 to 8192),
-- ``hit`` = OR of the chains' L-STF hits.
+- ``hit`` = OR of the chains' L-STF hits,
+- ``long`` = OR over the chains of an updated run of at least 24.
 
 On completion the combiner forms the SRAM word of the subchannel at address
 ``i``:
@@ -284,10 +285,12 @@
 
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
@@ -329,16 +332,42 @@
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
@@ -515,7 +544,12 @@
 The status snapshot works the same way in the other direction: the register
 file flips a request, the radio side copies its status registers on
 ``clk_root`` into a snapshot and acknowledges, and the register file copies
-the snapshot and requests again.
+the snapshot and requests again. The snapshot side is not reset. The
+register file's copy and request are cleared by the synchronized
+configuration request while it is low, and not by ``hresetn``, so a bus
+reset leaves the copy a snapshot of the running radio side and the first
+read after it is served from one. The request is low only while the radio
+logic is in reset, when every status register holds its reset value of 0.
 
 4.8 Primary tracker
 -------------------
@@ -536,7 +570,10 @@
 which the margin alone could hold off. The tracker is cleared by ``rst_n`` and
 whenever a new set changes the ``track_depth`` field as written, also between
 values taken as the same depth (0 and 1, or 65 and 127). Each tag carries the
-primary after its own entry.
+primary after its own entry. The tracker takes ``track_margin`` with each
+result, so every entry is decided with the margin of the set in force when
+it was taken. A set that arrives during an entry acts after it, with the
+clear that a new ``track_depth`` causes.
 
 4.9 Tag formatter
 -----------------
