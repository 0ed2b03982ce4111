diff -ruN a/model/lane.py b/model/lane.py
--- a/model/lane.py
+++ b/model/lane.py
@@ -18,6 +18,8 @@
 SECTION_MASKS  = tuple(0xFFFF << (16 * section) for section in range(4))
 ARM_TIME       = 320
 ARM_EVENT      = (150, 199)
+ARM_RELOAD_RUN = 24
+ARM_RELOAD_MIN = 256
 PAIR_SPACINGS  = tuple(range(60, 69))
 EVENT_MIN_K    = 200
 STREAMS        = 8
@@ -128,7 +130,7 @@
 
 class SubchannelState:
     __slots__ = ("arm", "peaks", "pair_valid", "pair_index", "pair_value",
-                 "msum", "lsum", "esum", "hit")
+                 "msum", "lsum", "esum", "hit", "long_run")
 
     def __init__(self):
         self.arm = 0
@@ -140,6 +142,7 @@
         self.lsum = (0, 0)
         self.esum = 0
         self.hit = False
+        self.long_run = False
 
 
 @dataclass
@@ -222,7 +225,8 @@
                 | min(state.msum >> 1, 255) << 4
                 | state.esum.bit_length())
 
-        if state.hit:
+        # A long plateau run soon after a load reloads a running timer
+        if state.hit or (state.long_run and state.arm >= ARM_RELOAD_MIN):
             state.arm = ARM_TIME
         elif state.arm:
             state.arm -= 1
@@ -272,15 +276,18 @@
             self.index = (self.index + 1) & 0xFF
 
         count, mf, lag, power, hit = self._stream(stream, iq)
+        long_run = self.streams[stream].run >= ARM_RELOAD_RUN
         sub, chain = stream >> 2, stream & 3
         state = self.subchannels[sub]
         if chain == 0:
             state.msum, state.lsum, state.esum, state.hit = mf, lag, power, hit
+            state.long_run = long_run
         else:
             state.msum += mf
             state.lsum = (state.lsum[0] + lag[0], state.lsum[1] + lag[1])
             state.esum += power
             state.hit = state.hit or hit
+            state.long_run = state.long_run or long_run
         if chain != CHAINS - 1:
             return None, None
 
diff -ruN a/model/sweep.py b/model/sweep.py
--- a/model/sweep.py
+++ b/model/sweep.py
@@ -106,7 +106,8 @@
     def _complete(self, sub, count):
         state = self.subchannels[sub]
         before = (state.pair_valid, state.pair_index, state.pair_value)
-        timer = lane_model.ARM_TIME if state.hit else max(state.arm - 1, 0)
+        reload = state.hit or (state.long_run and state.arm >= lane_model.ARM_RELOAD_MIN)
+        timer = lane_model.ARM_TIME if reload else max(state.arm - 1, 0)
         result = super()._complete(sub, count)
         trace = self.trace[sub]
         self.records[sub].append({
