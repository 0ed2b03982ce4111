# ======================================================================
# arm_trace.py
# Trace of the arm timer around each PPDU of a sweep condition
# ======================================================================
"""Arm timer trace of the lone PPDUs of one sweep condition.

For every PPDU of a condition of model.sweep this prints where the lane's
L-STF hits end against the end of the L-STF, the last instant on which
any chain of the subchannel still saw the plateau test pass, and the arm
timer at the decisions on both long symbols (the decision on a peak at
candidate t is taken at index t + 4 with the updated timer). Only the
PPDUs that the sweep rejects at the step given by --step are printed,
unless --all is given.
"""

import argparse
import multiprocessing
import sys

from . import lane as lane_model
from . import sweep
from .signals import STF_LENGTH, pack, render
from .top import Config, Top


class PlateauLane(sweep.TracedLane):
    """Traced lane that also records the plateau test of each chain."""

    def reset(self):
        super().reset()
        self.plateau = [[], []]
        self.runs = [[], []]
        self._seen = [False, False]
        self._longest = [0, 0]

    def _stream(self, stream, iq):
        result = super()._stream(stream, iq)
        sub, chain = stream >> 2, stream & 3
        run = self.streams[stream].run
        if chain == 0:
            self._seen[sub] = run > 0
            self._longest[sub] = run
        else:
            self._seen[sub] = self._seen[sub] or run > 0
            self._longest[sub] = max(self._longest[sub], run)
        if chain == lane_model.CHAINS - 1:
            self.plateau[sub].append(self._seen[sub])
            self.runs[sub].append(self._longest[sub])
        return result


def trace_scene(arguments):
    condition_name, index, config_changes = arguments
    condition = sweep.CONDITIONS[condition_name]
    config = Config(**config_changes)
    ppdus, instants, noise_seed = sweep.scene(condition, index)
    stimulus = pack(render(ppdus, instants, seed=noise_seed)).tolist()
    top = Top(config)
    top.lanes = [PlateauLane(config.lane()) for _ in range(8)]
    for instant, samples in enumerate(stimulus):
        top.step(instant, samples)

    rows = []
    for ppdu in ppdus:
        sub = ppdu.occupied[0]
        lane = top.lanes[sub // 2]
        records = lane.records[sub % 2]
        plateau = lane.plateau[sub % 2]
        runs = lane.runs[sub % 2]
        step, detail = sweep.classify(records, ppdu.ltf_end, config)
        stf_end = ppdu.start + STF_LENGTH - 1
        window = range(ppdu.start, ppdu.ltf_end + 1)
        hits = [n for n in window if records[n]["timer"] == lane_model.ARM_TIME
                and n <= ppdu.ltf_end]
        plateaus = [n for n in window if plateau[n]]
        last_hit = hits[-1] - stf_end if hits else None
        last_plateau = plateaus[-1] - stf_end if plateaus else None
        # Decisions on the two long symbols: the record at index t + 4
        timers = []
        for end in (ppdu.ltf_end - 64, ppdu.ltf_end):
            timers.append(records[end + 4]["timer"] if end + 4 < len(records) else None)
        # Plateau samples after the last hit, by offset from the last hit
        late = [n - hits[-1] for n in plateaus if hits and n > hits[-1]]
        longest = max(runs[n] for n in window) if window else 0
        rows.append({"scene": index, "sub": sub, "ltf_end": ppdu.ltf_end,
                     "step": step, "detail": detail, "last_hit": last_hit,
                     "last_plateau": last_plateau, "timers": timers,
                     "late": late, "longest_run": longest,
                     "hits": len(hits)})
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("condition", choices=sorted(sweep.CONDITIONS))
    parser.add_argument("--scenes", type=int, default=13)
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--step", default="arming")
    parser.add_argument("--all", action="store_true")
    arguments = parser.parse_args(argv)

    tasks = [(arguments.condition, index, {}) for index in range(arguments.scenes)]
    with multiprocessing.Pool(arguments.jobs) as pool:
        rows = [row for part in pool.map(trace_scene, tasks) for row in part]

    print("Offsets are instants from the last L-STF sample; timers are the "
          "updated arm timer at the decisions t + 4 on both long symbols.")
    print(f"{'scene':>5} {'sub':>3} {'ltf_end':>7} {'step':12} {'hits':>4} "
          f"{'last hit':>8} {'last plateau':>12} {'timer 1st':>9} {'timer 2nd':>9} "
          f"{'run':>4}  plateau samples after the last hit")
    shown = 0
    for row in rows:
        if not arguments.all and row["step"] != arguments.step:
            continue
        shown += 1
        late = ",".join(str(offset) for offset in row["late"][:12])
        more = "..." if len(row["late"]) > 12 else ""
        print(f"{row['scene']:5d} {row['sub']:3d} {row['ltf_end']:7d} {row['step']:12} "
              f"{row['hits']:4d} {str(row['last_hit']):>8} {str(row['last_plateau']):>12} "
              f"{str(row['timers'][0]):>9} {str(row['timers'][1]):>9} "
              f"{row['longest_run']:4d}  {late}{more}")
    print(f"{shown} PPDUs shown of {len(rows)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
