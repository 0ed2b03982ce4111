diff -ruN -x __pycache__ -x .pytest_cache -x cases a/designs/bwdet_lane.json b/designs/bwdet_lane.json
--- a/designs/bwdet_lane.json
+++ b/designs/bwdet_lane.json
@@ -28,8 +28,8 @@
     "seconds": 3,
     "timescale": "1ns/1ps",
     "plusargs": [
-      "+cases=lane_basic,lane_burst,lane_dense,lane_cfo,lane_reset,lane_stf_only,lane_gi_peak,basic_lane0,basic_lane3",
-      "+cases=lane_ltf_only,lane_early_ltf,lane_stale_sums,lane_one_chain,lane_disabled,lane_arm_timer,lane_stf_len_at,lane_stf_len_over",
+      "+cases=lane_basic,lane_burst,lane_dense,lane_cfo,lane_reset,lane_stf_only,lane_gi_peak,basic_lane0,basic_lane3,lane_pair_near_at,lane_pair_near_over,lane_pair_far_at,lane_pair_far_over",
+      "+cases=lane_ltf_only,lane_early_ltf,lane_stale_sums,lane_one_chain,lane_disabled,lane_arm_timer,lane_arm_bound,lane_arm_cross,lane_stf_len_at,lane_stf_len_over",
       "+cases=lane_stf_ratio_at,lane_stf_ratio_over,lane_stf_energy_at,lane_stf_energy_over,lane_ltf_thresh_at,lane_ltf_thresh_over +pattern=burst",
       "+cases=lane_basic +pattern=random +midreset=1 +seed=1",
       "+cases=lane_reset +pattern=random +midreset=1 +unarmed=1 +seed=2",
@@ -39,7 +39,7 @@
       "+cases=lane_ltf_only,lane_stale_sums,lane_arm_timer,lane_early_ltf,lane_one_chain +pattern=random +midreset=1 +seed=5",
       "+cases=lane_cfo,lane_ltf_only,lane_stale_sums +pattern=random +midreset=1 +unarmed=1 +seed=6",
       "+cases=lane_ltf_thresh_weak_at,lane_ltf_thresh_weak_over,lane_one_chain +pattern=dense",
-      "+cases=full_range_lane3 +pattern=random +seed=7"
+      "+cases=full_range_lane3,lane_pair_near_at,lane_pair_near_over,lane_pair_far_at,lane_pair_far_over,lane_arm_bound +pattern=random +seed=7"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN -x __pycache__ -x .pytest_cache -x cases a/designs/bwdet_top.json b/designs/bwdet_top.json
--- a/designs/bwdet_top.json
+++ b/designs/bwdet_top.json
@@ -85,7 +85,7 @@
       "+test=div_sync +seed=3",
       "+test=ahb +seed=4 +hclk_ns=4.003",
       "+test=reset_combo +seed=5",
-      "+test=puncture_320 +cases=puncture_320,lone_sweep,link_ratio_9_12_at,link_ratio_9_12_over,link_ratio_4_5_at,link_ratio_4_5_over,link_ratio_8_9_at,link_ratio_8_9_over,link_ratio_12_13_at,link_ratio_12_13_over +pattern=burst"
+      "+test=puncture_320 +cases=puncture_320,lone_sweep,four_antenna,link_ratio_9_12_at,link_ratio_9_12_over,link_ratio_4_5_at,link_ratio_4_5_over,link_ratio_8_9_at,link_ratio_8_9_over,link_ratio_12_13_at,link_ratio_12_13_over +pattern=burst"
     ]
   },
   "spec": "doc/specification.rst",
diff -ruN -x __pycache__ -x .pytest_cache -x cases a/model/cases.py b/model/cases.py
--- a/model/cases.py
+++ b/model/cases.py
@@ -8,8 +8,8 @@
 
 import numpy as np
 
-from .lane import Lane, LaneConfig
-from .signals import CHAINS, STF_LENGTH, Ppdu, pack, render
+from .lane import ARM_EVENT, ARM_TIME, Lane, LaneConfig
+from .signals import CHAINS, STF_LENGTH, SYMBOL_LENGTH, Ppdu, pack, render
 from .top import (ACTION_BUS_RESET, ACTION_RADIO_RESET, ACTION_READ,
                   ACTION_WRITE, CLOSE_DELAY, ID_VALUE, REG_CTRL, REG_DROPS,
                   REG_ID, REG_LINK_CFG, REG_LTF_CFG, REG_SEARCHES,
@@ -873,8 +873,11 @@
                 seed=10711, expect="none", label="L-STF alone on 12")
     case = lane_scene("lane_arm_timer", 6, [opening], "", noise_seed=1072,
                       instants=1460, lane_config=lane_settings())
+    # The timer is below the event window at the end of the arm time, so
+    # none of these L-LTFs may raise an event
     timed = timed_ltf(case, 0, 4, 10712,
                       "L-LTF without L-STF on 12, timer at 4")
+    timed = replace(timed, expect="none")
     other = Ppdu(timed.ltf_end - 8 - 319, (13,), cfo_hz=small_cfo(rng),
                  seed=10713, label="20 MHz on 13, L-LTF end 8 earlier")
     pair = Ppdu(after(timed), (12, 13), stf_only=True, cfo_hz=small_cfo(rng),
@@ -883,6 +886,7 @@
 
     armed = timed_ltf(case, 0, 1, 10715,
                       "L-LTF without L-STF on 12, timer at 1")
+    armed = replace(armed, expect="none")
     expired = timed_ltf(case, 1, 1, 10716,
                         "L-LTF without L-STF on 13, timer run out")
     expired = replace(expired, start=expired.start + 1, expect="none")
@@ -893,7 +897,266 @@
                         "arm time of 320 completions after an L-STF: decided "
                         "with the timer at 4 just after an event on the other "
                         "subchannel, at 1, and one completion after it ran "
-                        "out.")
+                        "out. The timer lies below the event window of 150 "
+                        "to 199 each time, so none raises an event.")
+    return case
+
+
+# ----------------------------------------------------------------------
+# Lane cases at the margins of the pairing window and the event bound
+# ----------------------------------------------------------------------
+
+@dataclass
+class SpacedLtfPpdu(Ppdu):
+    """PPDU whose long training symbols stand `spacings` samples apart.
+
+    A spacing above 64 sends the first samples of the symbol once more
+    after the earlier symbol. A spacing below 64 drops the last samples of
+    the earlier symbol, whose peak is then a partial match. The symbols in
+    `weak` have `weakened` samples negated, which lowers their peak by about
+    8 a chain. `paired` counts from 1 the symbol whose end the event marks."""
+    spacings: tuple = (64,)
+    weak: tuple = ()
+    weakened: int = 4
+    paired: int = 2
+
+    @property
+    def ltf_end(self):
+        return (self.start + STF_LENGTH + 95
+                + sum(self.spacings[:self.paired - 1]))
+
+    @property
+    def length(self):
+        return (STF_LENGTH + 96 + sum(self.spacings)
+                + SYMBOL_LENGTH * (1 + self.data_symbols))
+
+    def waveforms(self):
+        base = replace(self, spacings=(64,), weak=(), paired=2)
+        waves = Ppdu.waveforms(base)
+        guard = waves[:, :, STF_LENGTH:STF_LENGTH + 32]
+        symbol = waves[:, :, STF_LENGTH + 32:STF_LENGTH + 96]
+        pieces = [waves[:, :, :STF_LENGTH], guard]
+        for number in range(len(self.spacings) + 1):
+            sent = symbol.copy()
+            if number in self.weak:
+                sent[:, :, 24:24 + self.weakened] *= -1
+            spacing = (self.spacings[number] if number < len(self.spacings)
+                       else 64)
+            pieces.append(sent[:, :, :min(spacing, 64)])
+            pieces.append(symbol[:, :, :max(spacing - 64, 0)])
+        pieces.append(waves[:, :, STF_LENGTH + 160:])
+        return np.concatenate(pieces, axis=2)
+
+
+# Lane, spacing at the edge, spacing beyond it and seed number
+PAIR_SCENES = {"near": (2, 60, 59, 11), "far": (4, 68, 69, 12)}
+
+
+def case_lane_pair(kind, offset):
+    """Pairing window edge at D0 = 60 (near) or D1 = 68 (far)."""
+    lane, edge, beyond, number = PAIR_SCENES[kind]
+    spacing = beyond if offset else edge
+    rng = np.random.default_rng(1400 + number)
+    ppdus = []
+    start = FIRST_START
+    for sub in (2 * lane, 2 * lane + 1):
+        gains = np.exp(2j * np.pi * rng.random((1, 1, CHAINS)))
+        if kind == "near":
+            shape = {"spacings": (spacing, 60), "weak": (0,)}
+        else:
+            shape = {"spacings": (spacing, 68), "weak": (1,)}
+        ppdus.append(SpacedLtfPpdu(
+            start, (sub,), gains=gains, snr_db=30, cfo_hz=small_cfo(rng),
+            seed=14000 + 100 * number + sub, paired=2,
+            expect="none" if offset else "tag",
+            label=f"20 MHz on {sub}, long-symbol spacings {shape['spacings'][0]} "
+                  f"and {shape['spacings'][1]}", **shape))
+        start = after(ppdus[-1])
+    name = f"lane_pair_{kind}_{'at' if offset == 0 else 'over'}"
+    case = lane_scene(name, lane, ppdus, "", noise_seed=1400 + number + 50,
+                      lane_config=lane_settings())
+    if kind == "near":
+        case.description = (
+            f"Lane {lane} with three long symbols on each subchannel, the first "
+            f"weakened and {spacing} samples before the second, which is 60 "
+            "before the third. The event marks the "
+            + ("second symbol at distance 60." if offset == 0 else
+               "no symbol: 59 is outside the window, the second peak "
+               "replaces the first, and its pair with the third comes "
+               "after the arm timer's event window."))
+    else:
+        case.description = (
+            f"Lane {lane} with three long symbols on each subchannel, the second "
+            f"weakened and {spacing} samples after the first, and the third 68 "
+            "after the second. The event marks the "
+            + ("second symbol at distance 68." if offset == 0 else
+               "no symbol: the first peak goes stale at 69, the lower second "
+               "peak takes its place, and its pair with the third comes "
+               "after the arm timer's event window."))
+    raised = [instant - 4 for sub in (0, 1) for instant in event_instants(case, sub)]
+    if sorted(raised) != [ppdu.ltf_end for ppdu in ppdus if ppdu.expect == "tag"]:
+        raise RuntimeError(f"{name}: events at {sorted(raised)}, not at the "
+                           "marked long symbols")
+    return case
+
+
+def arm_timers(case, sub):
+    """Updated arm timer and peak flag of a subchannel at every instant."""
+    samples = top_stimulus(case)[:, case.lane, :]
+    lane = Lane(LaneConfig(**case.lane_config))
+    timers = []
+    for row in samples.tolist():
+        before = lane.subchannels[sub].arm
+        lane.instant(row)
+        trace = lane.trace[sub]
+        timers.append((ARM_TIME if trace.hit else max(before - 1, 0), trace.peak))
+    return timers
+
+
+@dataclass
+class SplitPpdu(Ppdu):
+    """PPDU whose L-STF reaches receive chains 0 and 1 alone, and whose L-LTF
+    and later fields reach chains 2 and 3 alone, `ltf_delay` samples later
+    than in a plain PPDU."""
+    ltf_delay: int = 0
+
+    @property
+    def ltf_end(self):
+        return super().ltf_end + self.ltf_delay
+
+    @property
+    def length(self):
+        return super().length + self.ltf_delay
+
+    def waveforms(self):
+        waves = Ppdu.waveforms(replace(self, ltf_delay=0))
+        result = np.zeros((len(self.occupied), CHAINS, self.length), complex)
+        result[:, :2, :STF_LENGTH] = waves[:, :2, :STF_LENGTH]
+        result[:, 2:, STF_LENGTH + self.ltf_delay:] = waves[:, 2:, STF_LENGTH:]
+        return result
+
+
+# The L-STF and the L-LTF take separate chains. An L-LTF on the chains of
+# the L-STF cuts its plateau short, and the second peak is then decided
+# near timer 180 wherever it is placed.
+def bound_ppdu(case, sub, start, timer, seed):
+    """PPDU whose second L-LTF peak is decided with the arm timer at `timer`."""
+    subchannel = 2 * case.lane + sub
+    ppdu = SplitPpdu(start, (subchannel,), gains=np.ones((1, 1, CHAINS)),
+                     snr_db=30, cfo_hz=3e3, seed=seed, data_symbols=0,
+                     expect="tag" if ARM_EVENT[0] <= timer <= ARM_EVENT[1] else "none",
+                     label=f"20 MHz on {subchannel}, L-STF on chains 0-1, "
+                           f"L-LTF on chains 2-3, timer at {timer}")
+    stf = TrimmedPpdu(start, (subchannel,), gains=ppdu.gains, snr_db=30,
+                      cfo_hz=3e3, seed=seed, stf_only=True, stf_chains=(0, 1))
+    hit = last_hit(replace(case, ppdus=case.ppdus + [stf]), sub)
+    return replace(ppdu, ltf_delay=hit + ARM_TIME - 4 - timer - ppdu.ltf_end)
+
+
+def case_lane_arm_bound():
+    lane = 7
+    case = Case("lane_arm_bound", "lane", 2200, [], "", lane=lane,
+                noise_seed=1472, lane_config=lane_settings())
+    planned = []
+    start = FIRST_START
+    for number, timers in enumerate(((199, 200), (200, 199), (150, 149), (149, 150))):
+        for sub, timer in enumerate(timers):
+            ppdu = bound_ppdu(case, sub, start, timer, 14710 + 10 * number + sub)
+            case.ppdus.append(ppdu)
+            planned.append((sub, ppdu.ltf_end, timer))
+        start = max(after(ppdu) for ppdu in case.ppdus)
+    if start + TAIL > case.instants:
+        raise RuntimeError("lane_arm_bound: the scene is too short")
+
+    for sub, ltf_end, timer in planned:
+        decided = arm_timers(case, sub)[ltf_end + 4]
+        if decided != (timer, True):
+            raise RuntimeError(f"lane_arm_bound: second peak at {ltf_end} "
+                               f"decided with {decided}, not timer {timer}")
+    raised = sorted((sub, instant - 4) for sub in (0, 1)
+                    for instant in event_instants(case, sub))
+    wanted = sorted((sub, ltf_end) for sub, ltf_end, timer in planned
+                    if ARM_EVENT[0] <= timer <= ARM_EVENT[1])
+    if raised != wanted:
+        raise RuntimeError(f"lane_arm_bound: events {raised}, not {wanted}")
+    case.description = (
+        f"Lane {lane} with PPDUs whose L-STF reaches chains 0 and 1 and whose "
+        "L-LTF reaches chains 2 and 3, placed so that the second L-LTF peak "
+        "is decided with the arm timer at 199 and 150 (event) and at 200 and "
+        "149 (no event), on each subchannel.")
+    return case
+
+
+# Rounds of lane_arm_cross: the subchannel decided at an edge of the event
+# window, its timer at the decision, and its timer when the other
+# subchannel raises its event. The timer there has bit 3 set, so a clear
+# that reached this bit would move the decision 8 completions across the
+# edge, from 155 to 147 or from 205 to 197.
+ARM_CROSS_ROUNDS = ((0, 155, 187), (0, 205, 219), (1, 155, 187), (1, 205, 219))
+ARM_CROSS_RAISED = 175
+
+
+def case_lane_arm_cross():
+    lane = 1
+    case = Case("lane_arm_cross", "lane", 2100, [], "", lane=lane,
+                noise_seed=1482, lane_config=lane_settings())
+    planned = []
+    start = FIRST_START
+    for number, (edge, timer, crossing) in enumerate(ARM_CROSS_ROUNDS):
+        other = 1 - edge
+        seed = 14810 + 10 * number
+        decided = bound_ppdu(case, edge, start + crossing - ARM_CROSS_RAISED,
+                             timer, seed + edge)
+        # Subchannel 1 completes after subchannel 0 within an instant, so an
+        # event of subchannel 0 finds the timer of subchannel 1 from the
+        # instant before.
+        event = decided.ltf_end + 4 + timer - crossing + edge
+
+        # Other subchannel's event moved onto that instant
+        probe = bound_ppdu(case, other, start, ARM_CROSS_RAISED, seed + other)
+        fired = probe.ltf_end + 4 + ARM_CROSS_RAISED - event
+        raiser = bound_ppdu(case, other, start, fired, seed + other)
+        case.ppdus += [raiser, decided]
+        planned.append((edge, decided.ltf_end, timer, crossing,
+                        raiser.ltf_end, fired))
+        start = max(after(ppdu) for ppdu in case.ppdus)
+    if start + TAIL > case.instants:
+        raise RuntimeError("lane_arm_cross: the scene is too short")
+
+    # Timers, order and events
+    timers = [arm_timers(case, sub) for sub in (0, 1)]
+    raised = sorted((sub, instant - 4) for sub in (0, 1)
+                    for instant in event_instants(case, sub))
+    for edge, ltf_end, timer, crossing, other_end, fired in planned:
+        decision, event = ltf_end + 4, other_end + 4
+        if timers[edge][decision] != (timer, True):
+            raise RuntimeError(f"lane_arm_cross: second peak at {ltf_end} "
+                               f"decided with {timers[edge][decision]}, not "
+                               f"timer {timer}")
+        if timers[1 - edge][event] != (fired, True):
+            raise RuntimeError(f"lane_arm_cross: second peak at {other_end} "
+                               f"decided with {timers[1 - edge][event]}, not "
+                               f"timer {fired}")
+        hit = max(instant for instant in range(decision)
+                  if timers[edge][instant][0] == ARM_TIME)
+        held = timers[edge][event - edge][0]
+        if ((1 - edge, other_end) not in raised or not hit < event < decision
+                or held != crossing or not held & 8):
+            raise RuntimeError(f"lane_arm_cross: event at {other_end} on "
+                               f"subchannel {1 - edge} finds timer {held}, not "
+                               f"{crossing} with bit 3 set between the hit at "
+                               f"{hit} and the decision at {decision}")
+    wanted = sorted([(1 - edge, other_end) for edge, *_, other_end, _ in planned]
+                    + [(edge, ltf_end) for edge, ltf_end, timer, *_ in planned
+                       if ARM_EVENT[0] <= timer <= ARM_EVENT[1]])
+    if raised != wanted:
+        raise RuntimeError(f"lane_arm_cross: events {raised}, not {wanted}")
+    case.description = (
+        f"Lane {lane} with the PPDUs of lane_arm_bound. In each round one "
+        "subchannel raises an event while the arm timer of the other holds "
+        "187 or 219, with bit 3 set, and the second L-LTF peak of the other "
+        "is then decided with the timer at 155 (event) or 205 (no event). "
+        "Each subchannel takes both roles.")
     return case
 
 
@@ -1286,6 +1549,26 @@
                      "ends 60 instants apart.", noise_seed=1172)
 
 
+# Lone 20 MHz PPDUs from four antennas with the legacy cyclic shifts, in
+# two rounds over the subchannels, each found by a search of its own
+FOUR_ANTENNA_ROUNDS = 2
+
+
+def case_four_antenna():
+    rng = np.random.default_rng(1301)
+    order = [int(sub) for _ in range(FOUR_ANTENNA_ROUNDS)
+             for sub in rng.permutation(16)]
+    ppdus = [Ppdu(FIRST_START + 72 * index, (sub,), antennas=4,
+                  cfo_hz=small_cfo(rng), seed=13010 + index,
+                  label=f"20 MHz on {sub}, four antennas ({index + 1})")
+             for index, sub in enumerate(order)]
+    return top_scene("four_antenna", ppdus,
+                     f"{len(ppdus)} lone 20 MHz PPDUs sent from four antennas "
+                     "with the legacy cyclic shifts, two on each subchannel, "
+                     "with L-LTF ends 72 instants apart, at the reset values.",
+                     noise_seed=1302)
+
+
 FULL_RANGE_KEPT = 100
 FULL_RANGE_NOISE = 0.001
 # PPDU amplitude of about 16 LSB, which the quantizer takes without a shift
diff -ruN -x __pycache__ -x .pytest_cache -x cases a/model/generate.py b/model/generate.py
--- a/model/generate.py
+++ b/model/generate.py
@@ -67,6 +67,7 @@
            (lambda offset=offset, sub=sub: scenes.case_stf_edge(offset, sub))
            for sub in (0, 6) for offset in (0, 1)},
         "lone_sweep":                scenes.case_lone_sweep,
+        "four_antenna":              scenes.case_four_antenna,
         "hold_edge":                 scenes.case_hold_edge,
         "full_range":                scenes.case_full_range,
         "cfo_chain":                 scenes.case_cfo_chain,
@@ -128,6 +129,11 @@
         "lane_one_chain":            scenes.case_lane_one_chain,
         "lane_disabled":             scenes.case_lane_disabled,
         "lane_arm_timer":            scenes.case_lane_arm_timer,
+        "lane_arm_bound":            scenes.case_lane_arm_bound,
+        "lane_arm_cross":            scenes.case_lane_arm_cross,
+        **{f"lane_pair_{kind}_{'at' if offset == 0 else 'over'}":
+           (lambda offset=offset, kind=kind: scenes.case_lane_pair(kind, offset))
+           for kind in scenes.PAIR_SCENES for offset in (0, 1)},
     }
     return factories
 
@@ -319,6 +325,12 @@
     if isinstance(ppdu, scenes.TrimmedPpdu):
         record["stf_kept"] = ppdu.stf_kept
         record["stf_chains"] = list(ppdu.stf_chains)
+    if isinstance(ppdu, scenes.SpacedLtfPpdu):
+        record["ltf_spacings"] = list(ppdu.spacings)
+        record["weak_symbols"] = list(ppdu.weak)
+        record["paired_symbol"] = ppdu.paired
+    if isinstance(ppdu, scenes.SplitPpdu):
+        record["ltf_delay"] = ppdu.ltf_delay
     return record
 
 
@@ -524,6 +536,14 @@
 for all lanes at once. ``lone_sweep`` sends a lone 20 MHz PPDU on every
 subchannel in turn.
 
+``four_antenna`` sends 32 lone 20 MHz PPDUs from four antennas with the
+legacy cyclic shifts, two rounds over the subchannels in a random order, at
+20 dB SNR and with the reset values. Their L-LTF ends are 72 instants
+apart. At a spacing near 64 the first long-symbol peak of one PPDU falls
+beside the second peak of the PPDU before it, and a search links the two
+subchannels. Each PPDU is found by a search of its own, and the tags are
+those of the model, which misses one PPDU whose L-STF never arms.
+
 ``reset_plateau_3`` resets the radio 100 instants into an L-STF on lane 3
 instead, in a scene without noise whose PPDU is silent for 8 samples from
 the reset, and with ``stf_energy_min`` at 0. ``gain_decay`` sends a 20 dB
@@ -609,6 +629,39 @@
 L-LTFs from the last L-STF hit that the model finds, so that each is
 decided at a given value of the arm timer.
 
+The ``lane_pair_near`` and ``lane_pair_far`` pairs move the long training
+symbols of a PPDU apart. A spacing above 64 repeats the first samples of
+the symbol before the next one, and a spacing below 64 drops the last
+samples of the symbol before it, whose peak is then a partial match. Each
+PPDU has three long symbols, and four samples of one of them are negated
+to lower its peak. In ``lane_pair_near`` the first symbol is the weak one
+and stands 60 (``_at``) or 59 (``_over``) samples before the second, which
+is 60 before the third. The ``_at`` event marks the second symbol, and the
+``_over`` case raises none. In ``lane_pair_far`` the second symbol is the
+weak one and stands 68 or 69 samples after the first, and the third 68
+after the second. The ``_at`` event marks the second symbol, and the
+``_over`` case raises none. Any pair with the third symbol is decided after
+the arm timer's event window, so the stale rule at 69 changes no output of
+these scenes. The generator checks with the model that every event marks
+the intended symbol.
+
+``lane_arm_bound`` sends PPDUs whose L-STF reaches chains 0 and 1 and
+whose L-LTF reaches chains 2 and 3, so that the L-LTF does not cut the
+plateau short. It places each L-LTF from the last L-STF hit so that its
+second peak is decided with the arm timer at 199, 200, 150 or 149, once of
+each on each subchannel, and checks the timer and the events with the
+model.
+
+``lane_arm_cross`` sends the same PPDUs on lane 1 in four rounds. In each
+round one subchannel raises an event while the arm timer of the other
+holds 187 or 219, whose bit 3 is set, and the second peak of the other is
+decided later with the timer at 155 (event) or 205 (no event). A clear that
+reached bit 3 of the wrong timer would move these decisions to 147 and
+197, across the edges of the event window. Each subchannel takes both
+roles. The generator checks with the model the timer at every decision,
+that the other subchannel's event lies between the last L-STF hit and the
+decision and finds the timer with bit 3 set, and the events.
+
 Around a lane reset ``words.hex`` lists every word of the instants before
 the reset, so the testbench must let the lane deliver the words of the last
 instant before it asserts ``lane_rst_n``. In the top cases no event,
diff -ruN -x __pycache__ -x .pytest_cache -x cases a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,6 +5,7 @@
 
 import itertools
 
+import numpy as np
 import pytest
 
 from . import cases as scenes
@@ -285,3 +286,39 @@
     assert covered == len(frozenset().union(*(scenes.ltf_window_pattern(hz)[1]
                                               for hz in offsets)))
     assert covered > 400
+
+
+@pytest.mark.parametrize("spacings", [(59, 60), (60, 60), (68, 68), (69, 68)])
+def test_spaced_long_symbols_keep_their_length(spacings):
+    ppdu = scenes.SpacedLtfPpdu(210, (0,), spacings=spacings, weak=(1,), paired=3)
+    assert ppdu.waveforms().shape[2] == ppdu.length
+    assert ppdu.ltf_end == 210 + 160 + 95 + sum(spacings)
+
+
+def test_spaced_long_symbols_peak_where_placed():
+    # Without noise a full long symbol meets the reference exactly
+    ppdu = scenes.SpacedLtfPpdu(0, (0,), gains=np.ones((1, 1, 4)),
+                                spacings=(69, 68), weak=(1,))
+    wave = ppdu.waveforms()[0, 0]
+    signs_i, signs_q = wave.real < 0, wave.imag < 0
+    ends = [160 + 95, 160 + 95 + 69, 160 + 95 + 69 + 68]
+    peaks = [matched_filter(scenes.sign_words(signs_i, end),
+                            scenes.sign_words(signs_q, end)) for end in ends]
+    assert peaks[0] == peaks[2] == 64 and peaks[1] < 64
+
+
+def test_split_ppdu_moves_the_ltf_to_chains_2_and_3():
+    ppdu = scenes.SplitPpdu(0, (0,), gains=np.ones((1, 1, 4)), ltf_delay=-12)
+    wave = ppdu.waveforms()[0]
+    assert wave.shape[1] == ppdu.length == 160 + 160 + 2 * 80 - 12
+    assert not wave[:2, 160:].any() and not wave[2:, :148].any()
+    assert ppdu.ltf_end == 160 + 160 - 12 - 1
+
+
+@pytest.mark.parametrize("edge, timer, crossing", scenes.ARM_CROSS_ROUNDS)
+def test_arm_cross_rounds_move_across_the_event_window(edge, timer, crossing):
+    # Clearing bit 3 at the other subchannel's event lowers the decision by 8
+    low, high = scenes.ARM_EVENT
+    assert crossing & 8 and timer < crossing < scenes.ARM_TIME
+    assert (low <= timer <= high) != (low <= timer - 8 <= high)
+    assert (1 - edge, timer, crossing) in scenes.ARM_CROSS_ROUNDS
diff -ruN -x __pycache__ -x .pytest_cache -x cases a/tb/README.rst b/tb/README.rst
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -20,6 +20,11 @@
 defines it, and a run ends with ``BENCH PASS`` or ``BENCH FAIL``. A
 watchdog ends a run that hangs.
 
+The plusarg ``+cases_root=DIR`` makes the testbench read its cases from
+``DIR/top/<case>/`` instead of ``tests/cases/top/<case>/``. A run started
+from the project's root can then take the cases generated in another copy
+of the project.
+
 The lane partition has a testbench of its own, described in
 ``tb/lane_testbench.rst``.
 
@@ -223,7 +228,9 @@
                                    ``rst_n`` in each cycle of a configuration
                                    transfer, detection on the configuration
                                    that reads back
-``test=puncture_320``, burst       320 MHz channels and their puncturing       --
+``test=puncture_320``, burst       320 MHz channels and their puncturing,      --
+                                   PPDUs from four antennas at the reset
+                                   values
 =================================  ==========================================  ===========
 
 Eight runs take several cases by ``+cases``, starting with the case of
@@ -258,8 +265,9 @@
                        ``reset_early_320``, ``reset_plateau_3``
 ``test=reset_bus``     ``hold_edge``, ``full_range``, ``cfo_chain``,
                        ``ltf_window``
-``test=puncture_320``  ``lone_sweep``, ``link_ratio_9_12``, ``link_ratio_4_5``,
-                       ``link_ratio_8_9``, ``link_ratio_12_13``
+``test=puncture_320``  ``lone_sweep``, ``four_antenna``, ``link_ratio_9_12``,
+                       ``link_ratio_4_5``, ``link_ratio_8_9``,
+                       ``link_ratio_12_13``
 =====================  =======================================================
 
 Each name stands for its ``_at`` and ``_over`` pair where it has one.
@@ -312,6 +320,15 @@
 it, and its ``_over`` case programs 101, so a stuck bit of any lane's copy
 of the register moves the floor across one of the two.
 
+The single case ``four_antenna`` sends 32 lone 20 MHz PPDUs from four
+antennas with the legacy cyclic shifts at 20 dB SNR, two on each
+subchannel, and programs nothing. It therefore runs on the reset value of
+``ltf_thresh`` and on the pairing window and event bound of the Detector
+Specification, section 3.7, where the copies of each long symbol move the
+two peaks of an L-LTF up to four samples closer or further apart. Each
+PPDU is found by a search of its own, and the testbench compares every tag
+with the model's, which misses one of the 32 PPDUs.
+
 Finding R5 is an assertion in the clock divider, active in every run, since
 no test from the ports can see that a ``clk_qtr`` edge is a ``clk_half``
 edge.
@@ -340,7 +357,9 @@
 5 Figures
 ---------
 
-Every run prints the following figures before its verdict.
+Every run prints the first three figures of the following table before
+its verdict. The run that holds the case ``four_antenna`` also prints the
+fourth.
 
 ==========================  ===================================================
 Figure                      Value
@@ -348,6 +367,8 @@
 passthrough_qtr_cycles      measured pass-through delay (4)
 search_cycles               largest LAST_SEARCH read
 tag_latency_ns              largest latency of a tag with flags bit 0
+four_antenna_detected       tags checked in the case ``four_antenna``, equal
+                            to the number of its PPDUs that the model detects
 ==========================  ===================================================
 
 6 Error injection
diff -ruN -x __pycache__ -x .pytest_cache -x cases a/tb/bwdet_lane_tb.sv b/tb/bwdet_lane_tb.sv
--- a/tb/bwdet_lane_tb.sv
+++ b/tb/bwdet_lane_tb.sv
@@ -191,6 +191,7 @@
   string        case_names [$];
   string        case_name;
   string        case_dir;
+  string        cases_root   = "tests/cases";
   string        pattern_name = "";
   logic [31:0]  meta_mem     [16];
   logic [191:0] west_mem     [MAX_INSTANTS];
@@ -239,6 +240,7 @@
         start = position + 1;
       end
 
+    void'($value$plusargs("cases_root=%s", cases_root));
     void'($value$plusargs("pattern=%s", pattern_name));
     void'($value$plusargs("inject_error=%d", inject));
     if ($value$plusargs("midreset=%d", value))
@@ -256,7 +258,7 @@
     bit    found;
 
     case_name = name;
-    case_dir  = {"tests/cases/lane/", case_name};
+    case_dir  = {cases_root, "/lane/", case_name};
     expected_words[0].delete();
     expected_words[1].delete();
     word_pointer  = '{0, 0};
diff -ruN -x __pycache__ -x .pytest_cache -x cases a/tb/bwdet_top_tb.sv b/tb/bwdet_top_tb.sv
--- a/tb/bwdet_top_tb.sv
+++ b/tb/bwdet_top_tb.sv
@@ -41,7 +41,7 @@
   localparam logic [11:0] ADDR_TAGS         = 12'h028;
 
   // CTRL, STF_CFG, LTF_CFG, LINK_CFG, TRACK_CFG
-  localparam logic [31:0] CFG_RESET  [5] = '{32'h0000_0001, 32'h0004_3006, 32'h0000_0080,
+  localparam logic [31:0] CFG_RESET  [5] = '{32'h0000_0001, 32'h0004_3006, 32'h0000_0070,
                                              32'h0030_020B, 32'h0000_0410};
   localparam logic [31:0] CFG_MASK   [5] = '{32'h0000_0001, 32'h00FF_FF0F, 32'h0000_03FF,
                                              32'h00FF_0F1F, 32'h0000_3F7F};
@@ -134,6 +134,7 @@
   string        test_name;
   string        case_name;
   string        case_dir;
+  string        cases_root = "tests/cases";
   string        pattern_name;
   string        case_names [$];
   int           seed = 0;
@@ -234,6 +235,8 @@
   int           last_search_checks = 0;
   int           status_checks = 0;
 
+  int           four_antenna_tags = -1;
+
   int           errors = 0;
 
   // ====================================================================
@@ -292,6 +295,7 @@
     if (test_name == "ahb" || test_name == "div_sync" || test_name == "reset_combo")
       case_name = "basic";
     void'($value$plusargs("case=%s", case_name));
+    void'($value$plusargs("cases_root=%s", cases_root));
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     if (!$value$plusargs("inject_error=%d", inject))
@@ -341,7 +345,7 @@
 
   task automatic load_case(string name);
     case_name = name;
-    case_dir = {"tests/cases/top/", case_name};
+    case_dir = {cases_root, "/top/", case_name};
     foreach (meta_mem[i])
       meta_mem[i] = '0;
     if (!file_exists({case_dir, "/meta.hex"}) || !file_exists({case_dir, "/west.hex"})
@@ -1412,6 +1416,8 @@
     $display("FIGURE passthrough_qtr_cycles %0d", measured);
     $display("FIGURE search_cycles %0d", search_cycles_max);
     $display("FIGURE tag_latency_ns %0.1f", latency_max);
+    if (four_antenna_tags >= 0)
+      $display("FIGURE four_antenna_detected %0d", four_antenna_tags);
     if (errors == 0)
       $display("BENCH PASS");
     else
@@ -1499,6 +1505,8 @@
         case_reset();
       end
       run_case(number == 0 ? 24 : 12);
+      if (case_name == "four_antenna")
+        four_antenna_tags = tag_index;
       wait (actions_done);
       if (number < case_names.size() - 1)
         final_checks();
@@ -1571,7 +1579,7 @@
     bus_reset_hold(8);
     bus_read_phase(ADDR_LTF_CFG, id);
     bus_flush();
-    if (read_log[id & 255] !== 32'h0000_0080)
+    if (read_log[id & 255] !== CFG_RESET[2])
       fail($sformatf("LTF_CFG read in the first cycle after hresetn returned %08h",
                      read_log[id & 255]));
     bus_release();
diff -ruN -x __pycache__ -x .pytest_cache -x cases a/tb/lane_testbench.rst b/tb/lane_testbench.rst
--- a/tb/lane_testbench.rst
+++ b/tb/lane_testbench.rst
@@ -167,6 +167,9 @@
 +cases=A,B,...     case folders under ``tests/cases/lane``, run in turn
                    (lane_basic)
 +case=NAME         the same for one case
++cases_root=DIR    folder whose ``lane`` subfolder holds the cases
+                   (``tests/cases``), so that a run from the project's root
+                   can take the cases of another copy
 +pattern=NAME      spread, burst, dense or random (the case's own)
 +midreset=1        the mid-instant reset of section 2.3, in every case
 +unarmed=1         ``cfg_stf_min_len`` = 255 in every case, with no event
@@ -185,42 +188,47 @@
 The design's run list holds the following runs, each with ``+cases=`` and
 the listed cases. The words, events and wall times are those of the
 bench item of ``signoff run --only lock,design,bench,coverage,mutants``
-in CI at commit 877b55e. All runs together took 4.7 s, far below the
-40 s budget of the sign-off checks.
+on the release 1.2 configuration at commit f9d8554. All runs together
+took 5.2 s, far below the 40 s budget of the sign-off checks.
 
 ===  =========================================  ==================  =====  ======  ======
 Run  Cases                                      Options             Words  Events  Wall s
 ===  =========================================  ==================  =====  ======  ======
-1    lane_basic, lane_burst, lane_dense,        own patterns        21254  30      0.63
+1    lane_basic, lane_burst, lane_dense,        own patterns        30478  34      0.94
      lane_cfo, lane_reset, lane_stf_only,
-     lane_gi_peak, basic_lane0, basic_lane3
-2    lane_ltf_only, lane_early_ltf,             own patterns        20098  17      0.54
+     lane_gi_peak, basic_lane0, basic_lane3,
+     lane_pair_near_at, lane_pair_near_over,
+     lane_pair_far_at, lane_pair_far_over
+2    lane_ltf_only, lane_early_ltf,             own patterns        28698  25      1.02
      lane_stale_sums, lane_one_chain,
      lane_disabled, lane_arm_timer,
+     lane_arm_bound, lane_arm_cross,
      lane_stf_len_at, lane_stf_len_over
-3    lane_stf_ratio_at, lane_stf_ratio_over,    burst               7188   3       0.19
+3    lane_stf_ratio_at, lane_stf_ratio_over,    burst               7188   3       0.20
      lane_stf_energy_at, lane_stf_energy_over,
      lane_ltf_thresh_at, lane_ltf_thresh_over
-4    lane_basic                                 random, midreset,   3876   6       0.22
+4    lane_basic                                 random, midreset,   3876   6       0.17
                                                 seed 1
-5    lane_reset                                 random, midreset,   4278   0       0.15
+5    lane_reset                                 random, midreset,   4278   0       0.14
                                                 unarmed, seed 2
-6    lane_stf_only                              dense, midreset,    3877   0       0.07
+6    lane_stf_only                              dense, midreset,    3877   0       0.09
                                                 unarmed, seed 3
-7    lane_ltf_only, lane_stf_len_at,            random, seed 4      9148   5       0.30
+7    lane_ltf_only, lane_stf_len_at,            random, seed 4      9148   5       0.32
      lane_stf_len_over, lane_stf_ratio_at,
      lane_stf_ratio_over, lane_ltf_thresh_at
-8    lane_ltf_only, lane_arm_timer,             dense               13638  9       0.24
+8    lane_ltf_only, lane_arm_timer,             dense               13638  7       0.31
      lane_stale_sums, lane_early_ltf,
      lane_stf_energy_at, lane_stf_energy_over
-9    lane_ltf_only, lane_stale_sums,            random, midreset,   22150  19      0.97
+9    lane_ltf_only, lane_stale_sums,            random, midreset,   22150  17      0.77
      lane_arm_timer, lane_early_ltf,            seed 5
      lane_one_chain
-10   lane_cfo, lane_ltf_only, lane_stale_sums   random, midreset,   14409  0       0.88
+10   lane_cfo, lane_ltf_only, lane_stale_sums   random, midreset,   14409  0       0.49
                                                 unarmed, seed 6
 11   lane_ltf_thresh_weak_at,                   dense               6534   9       0.21
      lane_ltf_thresh_weak_over, lane_one_chain
-12   full_range_lane3                           random, seed 7      3762   8       0.32
+12   full_range_lane3, lane_pair_near_at,       random, seed 7      17386  16      0.55
+     lane_pair_near_over, lane_pair_far_at,
+     lane_pair_far_over, lane_arm_bound
 ===  =========================================  ==================  =====  ======  ======
 
 The words and events of a run with ``+midreset=1`` include those of the
@@ -267,7 +275,20 @@
 lane_disabled         ``cfg_enable`` = 0, words but no event
 lane_arm_timer        L-LTFs without L-STF decided with the arm timer at 4
                       (8 completions after an event on the other
-                      subchannel), at 1, and at 0
+                      subchannel), at 1, and at 0, none of which raises an
+                      event
+lane_arm_bound        second L-LTF peaks decided with the arm timer at 199
+                      and 150 (event) and at 200 and 149 (no event), each on
+                      both subchannels, with the L-STF and the L-LTF on
+                      separate chains
+lane_arm_cross        second L-LTF peaks decided with the arm timer at 155
+                      (event) and at 205 (no event) after an event on the
+                      other subchannel, which finds this timer at 187 or 219
+                      with bit 3 set, each on both subchannels
+lane_pair_near_at/    long-symbol peaks 60 samples apart (event), and 59
+over                  apart (no event)
+lane_pair_far_at/     long-symbol peaks 68 samples apart (event), and 69
+over                  apart (no event)
 full_range_lane3      full-range samples through all eight streams, then one
                       PPDU for each stream whose L-STF reaches that stream
                       alone, with every L-LTF peak at ``ltf_thresh``
