diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/model/lane.py b/model/lane.py
--- a/model/lane.py
+++ b/model/lane.py
@@ -17,7 +17,8 @@
 MASK64         = (1 << 64) - 1
 SECTION_MASKS  = tuple(0xFFFF << (16 * section) for section in range(4))
 ARM_TIME       = 320
-PAIR_SPACINGS  = (63, 64, 65)
+ARM_EVENT      = (150, 199)
+PAIR_SPACINGS  = tuple(range(60, 69))
 EVENT_MIN_K    = 200
 STREAMS        = 8
 CHAINS         = 4
@@ -63,7 +64,7 @@
     stf_ratio:      int = 6
     stf_min_len:    int = 48
     stf_energy_min: int = 4
-    ltf_thresh:     int = 128
+    ltf_thresh:     int = 112
 
 
 # ----------------------------------------------------------------------
@@ -239,13 +240,14 @@
                     and all(value > older for older in state.peaks[5:9])
                     and all(value >= newer for newer in state.peaks[0:4]))
             spacing = (candidate - state.pair_index) & 0xFF
-            if state.pair_valid and spacing > 65:
+            if state.pair_valid and spacing > PAIR_SPACINGS[-1]:
                 state.pair_valid = False
             if peak:
                 larger = max(value, state.pair_value)
                 smaller = min(value, state.pair_value)
                 if (state.pair_valid and spacing in PAIR_SPACINGS
                         and 4 * smaller >= 3 * larger and armed
+                        and ARM_EVENT[0] <= state.arm <= ARM_EVENT[1]
                         and count >= EVENT_MIN_K and config.enable):
                     event = (sub, candidate)
                     state.pair_valid = False
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -172,6 +172,47 @@
     assert lane.streams[4].gain == 0
 
 
+def pairing_event(spacing, timer, value=150):
+    """Event of a lane whose stored peak lies spacing before a new peak."""
+    lane = Lane()
+    lane.index = 100
+    state = lane.subchannels[0]
+    state.peaks = [100, 100, 100, value, 100, 100, 100, 100, 100]
+    state.msum = 100
+    state.pair_valid = True
+    state.pair_index = (lane.index - 4 - spacing) & 0xFF
+    state.pair_value = value
+    state.arm = timer + 1
+    return lane._complete(0, 250)[1]
+
+
+@pytest.mark.parametrize("spacing, raised", [
+    (59, False), (60, True), (64, True), (68, True), (69, False),
+])
+def test_pair_distance_window(spacing, raised):
+    assert (pairing_event(spacing, 150) is not None) == raised
+
+
+@pytest.mark.parametrize("timer, raised", [
+    (0, False), (149, False), (150, True), (199, True), (200, False), (319, False),
+])
+def test_event_needs_timer_from_150_to_199(timer, raised):
+    assert (pairing_event(64, timer) is not None) == raised
+
+
+def test_four_antenna_ppdu_at_reset_values():
+    from .signals import pack, render
+    # Release 1.1 misses this PPDU: one long symbol peaks below 128
+    ppdu = Ppdu(210, (0,), antennas=4, seed=7014)
+    samples = pack(render([ppdu], 620, seed=8014))[:, 0, :].tolist()
+    lane = Lane()
+    events = []
+    for row in samples:
+        events += lane.instant(row)[1]
+    assert [sub for sub, _ in events] == [0]
+    assert ((ppdu.ltf_end - events[0][1]) & 0xFF) <= 4
+
+
 # ----------------------------------------------------------------------
 # Ground-truth check, with a deliberately wrong expectation
 # ----------------------------------------------------------------------
diff -ruN -x __pycache__ -x '*.pyc' -x .pytest_cache a/model/top.py b/model/top.py
--- a/model/top.py
+++ b/model/top.py
@@ -51,7 +51,7 @@
     stf_ratio:      int = 6
     stf_min_len:    int = 48
     stf_energy_min: int = 4
-    ltf_thresh:     int = 128
+    ltf_thresh:     int = 112
     link_ratio:     int = 11
     cfo_tol:        int = 2
     mf_floor:       int = 48
