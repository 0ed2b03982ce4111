# ======================================================================
# arm_candidates.py
# Detection sweep of candidate arming rules on edited copies of the lane
# ======================================================================
"""Run the conditions of model.sweep with a candidate arming rule.

Each candidate edits the lane model's arming in this process only, before
the sweep's workers start, so the released model is left as it is. The
conditions, scenes and seeds are those of model.sweep. The table gives
the detections of each condition, the rejecting steps of the misses, the
stray events, and the offsets of every event from the last L-LTF sample.

Candidates:
  base       the lane as released
  reload     the arm timer reloads on any plateau sample of the
             subchannel's chains while it is non-zero
  reload_run_N   as reload, counting only chains whose plateau run has
             reached N samples
  within_M   with reload, the timer reloads only within M samples of its
             last load (timer at least 320 - M)
  reload_any the arm timer reloads on any plateau sample, armed or not
  low_N      the event window's lower bound becomes N (as 130)
  len_N      stf_min_len resets to N (a configuration change)
  ratio_N    stf_ratio programmed to N (a configuration change)
  decay_N    a failing plateau sample shifts the chain's run right by N
             bits instead of clearing it
  reload_len_N   reload and len_N together
"""

import argparse
import json
import re
import sys
from collections import Counter

from . import lane as lane_model
from . import sweep

CONDITIONS = ("one_10db", "one_20db", "one_30db", "one_40db", "one_276khz",
              "two_20db", "two_10db", "four_20db", "four_10db", "four_6db",
              "four_spread", "four_276khz", "noise")


# ----------------------------------------------------------------------
# Edited rules
# ----------------------------------------------------------------------

RELOAD_WITHIN = [None]


def reload_rule(armed_only, least_run=1):
    """Lane methods whose arm timer reloads on a plateau sample.

    The sample counts when a chain's plateau run has reached least_run.
    """
    original_complete = lane_model.Lane._complete

    def _stream(self, stream, iq):
        result = original_stream(self, stream, iq)
        sub, chain = stream >> 2, stream & 3
        seen = self.streams[stream].run >= least_run
        if not hasattr(self, "plateau_any"):
            self.plateau_any = [False, False]
        self.plateau_any[sub] = seen if chain == 0 else (self.plateau_any[sub] or seen)
        return result

    def _complete(self, sub, count):
        state = self.subchannels[sub]
        within = RELOAD_WITHIN[0]
        running = state.arm != 0 if within is None else state.arm >= lane_model.ARM_TIME - within
        if (not state.hit and self.plateau_any[sub]
                and (running or not armed_only)):
            # The timer takes ARM_TIME as on a hit; the hit flag is not
            # changed for the trace
            state.arm = lane_model.ARM_TIME + 1
        return original_complete(self, sub, count)

    original_stream = lane_model.Lane._stream
    lane_model.Lane._stream = _stream
    lane_model.Lane._complete = _complete


def decay_rule(shift):
    """Lane whose plateau run drops to run >> shift on a failing sample."""
    original_stream = lane_model.Lane._stream

    def _stream(self, stream, iq):
        state = self.streams[stream]
        before = state.run
        count, mf, lag, power, hit = original_stream(self, stream, iq)
        if state.run == 0:
            # The plateau test failed on this sample: keep part of the run
            state.run = before >> shift
            hit = False
        else:
            state.run = min(before + 1, 255)
            hit = state.run >= self.config.stf_min_len
        return count, mf, lag, power, hit

    lane_model.Lane._stream = _stream


def apply(candidate):
    """Edit the lane model for a candidate; return configuration changes."""
    changes = {}
    for part in candidate.split("+"):
        if part == "base":
            continue
        if part == "reload":
            reload_rule(armed_only=True)
        elif re.fullmatch(r"within_\d+", part):
            RELOAD_WITHIN[0] = int(part[7:])
        elif re.fullmatch(r"reload_run_\d+", part):
            reload_rule(armed_only=True, least_run=int(part[11:]))
        elif part == "reload_any":
            reload_rule(armed_only=False)
        elif re.fullmatch(r"decay_\d+", part):
            decay_rule(int(part[6:]))
        elif re.fullmatch(r"low_\d+", part):
            low = int(part[4:])
            lane_model.ARM_EVENT = (low, lane_model.ARM_EVENT[1])
            sweep.ARM_EVENT = lane_model.ARM_EVENT
        elif re.fullmatch(r"len_\d+", part):
            changes["stf_min_len"] = int(part[4:])
        elif re.fullmatch(r"ratio_\d+", part):
            changes["stf_ratio"] = int(part[6:])
        else:
            raise SystemExit(f"unknown candidate part {part}")
    return changes


# ----------------------------------------------------------------------
# Armed share
# ----------------------------------------------------------------------

def armed_share(arguments):
    """Subchannel instants of one scene with the arm timer non-zero."""
    condition_name, index, changes = arguments
    from .signals import pack, render
    from .top import Config, Top
    condition = sweep.CONDITIONS[condition_name]
    config = Config(**changes)
    ppdus, instants, noise_seed = sweep.scene(condition, index)
    stimulus = pack(render(ppdus, instants, seed=noise_seed)).tolist()
    top = Top(config)
    top.lanes = [sweep.TracedLane(config.lane()) for _ in range(8)]
    armed = 0
    total = 0
    for instant, samples in enumerate(stimulus):
        top.step(instant, samples)
        for lane in top.lanes:
            for state in lane.subchannels:
                total += 1
                armed += state.arm != 0
    return armed, total


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("candidate", help="parts joined by '+', as reload+len_40")
    parser.add_argument("--conditions", nargs="+", default=list(CONDITIONS))
    parser.add_argument("--scenes", type=int, default=13)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--json")
    parser.add_argument("--armed", action="store_true",
                        help="print the share of subchannel instants with the "
                             "arm timer running, for each condition, instead")
    arguments = parser.parse_args(argv)

    changes = apply(arguments.candidate)
    if arguments.armed:
        import multiprocessing
        for name in arguments.conditions:
            tasks = [(name, index, changes) for index in range(arguments.scenes)]
            with multiprocessing.Pool(arguments.jobs) as pool:
                parts = pool.map(armed_share, tasks)
            armed = sum(part[0] for part in parts)
            total = sum(part[1] for part in parts)
            print(f"{arguments.candidate:12s} {name:12s} armed {armed} of {total} "
                  f"subchannel instants ({100.0 * armed / total:.2f}%)")
        return 0

    every = {}
    print(f"candidate {arguments.candidate}, configuration changes {changes or 'none'}")
    for name in arguments.conditions:
        results, stray, instants = sweep.sweep(name, arguments.scenes, arguments.jobs, changes)
        counts = Counter(result["step"] for result in results)
        offsets = Counter(result["detail"].split()[-1] for result in results
                          if result["detail"].startswith("event offset"))
        total = len(results)
        steps = ", ".join(f"{step} {counts[step]}" for step in sweep.STEPS[1:] if counts[step])
        rate = 100.0 * counts["detected"] / total if total else 0.0
        print(f"{name:12s} detected {counts['detected']:4d} of {total:4d} ({rate:5.1f}%)  "
              f"stray {stray}  offsets {dict(sorted(offsets.items()))}"
              f"{'  misses: ' + steps if steps else ''}")
        sys.stdout.flush()
        every[name] = {"results": results, "stray": stray, "instants": instants}
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"candidate": arguments.candidate, "changes": changes,
                       "conditions": every}, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
