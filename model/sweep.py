# ======================================================================
# sweep.py
# Detection-rate sweep with the rejecting step of each miss
# ======================================================================

import argparse
import json
import multiprocessing
import sys
from collections import Counter
from dataclasses import dataclass

import numpy as np

from . import lane as lane_model
from .cases import FIRST_START, small_cfo
from .signals import SUBCHANNELS, Ppdu, pack, render
from .top import Config, Top

# ----------------------------------------------------------------------
# Conditions
# ----------------------------------------------------------------------
# Every condition sends lone 20 MHz PPDUs, 16 a scene on the subchannels in
# random order. Their L-LTF ends lie 330 instants apart, so that no other
# PPDU reaches a search window and each PPDU is found by a search of its
# own. The noise is 12 LSB rms, as in every case.

PPDU_SPACING = 330

# Timer values at which an event may be raised; release 1.1 takes any
# non-zero value
ARM_EVENT = getattr(lane_model, "ARM_EVENT", (1, lane_model.ARM_TIME))
SCENE_PPDUS  = 16
TAIL         = 70


@dataclass(frozen=True)
class Condition:
    name: str
    snr_db: float = 20.0
    antennas: int = 1
    shifts: tuple = None
    cfo_hz: float = None
    label: str = ""


CONDITIONS = {
    condition.name: condition for condition in (
        Condition("one_10db", snr_db=10.0, label="one antenna, 10 dB"),
        Condition("one_20db", label="one antenna, 20 dB"),
        Condition("one_30db", snr_db=30.0, label="one antenna, 30 dB"),
        Condition("one_40db", snr_db=40.0, label="one antenna, 40 dB"),
        Condition("one_276khz", cfo_hz=276e3, label="one antenna, 20 dB, +276 kHz"),
        Condition("two_20db", antennas=2, label="two antennas, 20 dB"),
        Condition("four_20db", antennas=4, label="four antennas, 20 dB"),
        Condition("four_10db", antennas=4, snr_db=10.0, label="four antennas, 10 dB"),
        Condition("four_spread", antennas=4, shifts=(0, -4, -1, -3),
                  label="four antennas, 20 dB, shifts 0 to -4"),
        Condition("four_6db", antennas=4, snr_db=6.0, label="four antennas, 6 dB"),
        Condition("four_276khz", antennas=4, cfo_hz=276e3,
                  label="four antennas, 20 dB, +276 kHz"),
        Condition("two_10db", antennas=2, snr_db=10.0, label="two antennas, 10 dB"),
        Condition("noise", antennas=0, label="noise only"),
    )
}

STEPS = ("detected", "threshold", "peak window", "stored peak", "distance",
         "ratio", "arming", "k", "event time", "top search", "top other")

# An event marks the end of the second long symbol within the spread of
# the cyclic shifts, which advance it by up to four samples
EVENT_OFFSETS = range(-4, 1)


# ----------------------------------------------------------------------
# Scene of one condition
# ----------------------------------------------------------------------

def scene(condition, index):
    """PPDUs and noise seed of scene index of a condition."""
    rng = np.random.default_rng(7_000_000 + 1000 * index + sum(map(ord, condition.name)))
    order = [int(sub) for sub in rng.permutation(SUBCHANNELS)]
    ppdus = []
    if condition.antennas:
        for slot, sub in enumerate(order):
            cfo = condition.cfo_hz if condition.cfo_hz is not None else small_cfo(rng)
            ppdus.append(Ppdu(FIRST_START + PPDU_SPACING * slot, (sub,),
                              snr_db=condition.snr_db, cfo_hz=cfo,
                              antennas=condition.antennas, shifts=condition.shifts,
                              seed=int(rng.integers(1 << 30))))
    instants = FIRST_START + PPDU_SPACING * SCENE_PPDUS + 320 + TAIL
    return ppdus, instants, int(rng.integers(1 << 30))


# ----------------------------------------------------------------------
# Instrumented lane
# ----------------------------------------------------------------------

class TracedLane(lane_model.Lane):
    """Lane that records every completed subchannel instant."""

    def reset(self):
        super().reset()
        self.records = [[], []]

    def _complete(self, sub, count):
        state = self.subchannels[sub]
        before = (state.pair_valid, state.pair_index, state.pair_value)
        timer = lane_model.ARM_TIME if state.hit else max(state.arm - 1, 0)
        result = super()._complete(sub, count)
        trace = self.trace[sub]
        self.records[sub].append({
            "index": self.index, "count": count, "msum": trace.msum,
            "armed": ARM_EVENT[0] <= timer <= ARM_EVENT[1], "timer": timer,
            "peak": trace.peak,
            "value": state.peaks[4], "stored": before,
            "event": result[1] is not None})
        return result


def decision(record, config):
    """First failing test of the pairing for a peak record."""
    valid, stored_index, stored_value = record["stored"]
    candidate = (record["index"] - 4) & 0xFF
    spacing = (candidate - stored_index) & 0xFF
    if valid and spacing > lane_model.PAIR_SPACINGS[-1]:
        valid = False
    if record["event"]:
        return "detected", spacing
    if not valid:
        return "no stored peak", spacing
    if spacing not in lane_model.PAIR_SPACINGS:
        return "distance", spacing
    value = record["value"]
    if 4 * min(value, stored_value) < 3 * max(value, stored_value):
        return "ratio", spacing
    if not record["armed"]:
        return "arming", spacing
    if record["count"] < lane_model.EVENT_MIN_K:
        return "k", spacing
    return "enable", spacing


def near(index, target, before=6, after=4):
    return ((target - index) & 0xFF) <= before or ((index - target) & 0xFF) <= after


def classify(records, ltf_end, config):
    """Step that rejects the PPDU whose last L-LTF sample is ltf_end."""
    second = ltf_end & 0xFF
    first = (ltf_end - 64) & 0xFF
    # Record n belongs to instant n, because lane 0 frames at instant 0
    by_candidate = {}
    for record in records[max(ltf_end - 100, 0):ltf_end + 20]:
        if record["count"] >= 72:
            by_candidate[(record["index"] - 4) & 0xFF] = record
    windows = {}
    for name, target in (("first", first), ("second", second)):
        windows[name] = [record for candidate, record in by_candidate.items()
                         if near(candidate, target)]
    for name in ("first", "second"):
        if not any(record["value"] >= config.ltf_thresh for record in windows[name]):
            return "threshold", f"{name} symbol below ltf_thresh"
    for name in ("first", "second"):
        if not any(record["peak"] for record in windows[name]):
            return "peak window", f"no peak at the {name} symbol"
    ranking = ("no stored peak", "distance", "ratio", "arming", "k", "enable",
               "detected")
    best = None
    for record in windows["second"]:
        if not record["peak"]:
            continue
        reason, spacing = decision(record, config)
        if best is None or ranking.index(reason) > ranking.index(best[0]):
            best = (reason, spacing, record)
    reason, spacing, record = best
    if reason == "detected":
        return "detected", ""
    valid, stored_index, stored_value = record["stored"]
    stored_first = near(stored_index, first)
    detail = (f"peak {record['value']} at {(record['index'] - 4) & 0xFF}, "
              f"stored {stored_value} at {stored_index} (valid {int(valid)}), "
              f"spacing {spacing}")
    if reason in ("no stored peak", "distance") and not stored_first:
        return "stored peak", detail
    if reason == "no stored peak":
        return "distance", detail
    return reason, detail


# ----------------------------------------------------------------------
# One scene
# ----------------------------------------------------------------------

def run_scene(arguments):
    condition_name, index, config_changes = arguments
    condition = CONDITIONS[condition_name]
    config = Config(**config_changes)
    ppdus, instants, noise_seed = scene(condition, index)
    stimulus = pack(render(ppdus, instants, seed=noise_seed)).tolist()

    top = Top(config)
    top.lanes = [TracedLane(config.lane()) for _ in range(8)]
    for instant, samples in enumerate(stimulus):
        top.step(instant, samples)

    results = []
    occupied = set()
    for ppdu in ppdus:
        sub = ppdu.occupied[0]
        occupied.add(sub)
        records = top.lanes[sub // 2].records[sub % 2]
        step, detail = classify(records, ppdu.ltf_end, config)
        if step == "detected":
            events = [event for event in top.events
                      if event[1] == sub and near(event[2], ppdu.ltf_end & 0xFF)]
            tags = [tag for tag in top.tags
                    if tag.occupied == 1 << sub and near(tag.time, ppdu.ltf_end & 0xFF)]
            if events:
                offset = (events[0][2] - ppdu.ltf_end) & 0xFF
                offset = offset - 256 if offset > 127 else offset
                detail = f"event offset {offset}"
            if events and offset not in EVENT_OFFSETS:
                step = "event time"
            elif not events:
                step, detail = "top other", "lane event missing"
            elif not tags:
                other = [tag for tag in top.tags if tag.occupied >> sub & 1
                         and near(tag.time, ppdu.ltf_end & 0xFF)]
                step = "top search"
                detail = (f"tags {[hex(tag.occupied) for tag in other]}"
                          if other else "no tag")
        results.append({"scene": index, "sub": sub, "ltf_end": ppdu.ltf_end,
                        "seed": ppdu.seed, "step": step, "detail": detail})

    ppdu_events = {(ppdu.occupied[0], ppdu.ltf_end & 0xFF) for ppdu in ppdus}
    stray = [event for event in top.events
             if not any(sub == event[1] and near(event[2], end)
                        for sub, end in ppdu_events)]
    return results, len(stray), instants * SUBCHANNELS


def sweep(condition_name, scenes, jobs, config_changes=None):
    tasks = [(condition_name, index, dict(config_changes or {}))
             for index in range(scenes)]
    with multiprocessing.Pool(jobs) as pool:
        outputs = pool.map(run_scene, tasks)
    results = [result for output in outputs for result in output[0]]
    stray = sum(output[1] for output in outputs)
    instants = sum(output[2] for output in outputs)
    return results, stray, instants


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("conditions", nargs="+", choices=sorted(CONDITIONS))
    parser.add_argument("--scenes", type=int, default=13,
                        help="scenes of 16 PPDUs a condition")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--set", action="append", default=[],
                        help="configuration change NAME=VALUE")
    parser.add_argument("--json", help="write every PPDU's result here")
    parser.add_argument("--examples", type=int, default=0,
                        help="print this many misses of each step")
    arguments = parser.parse_args(argv)
    changes = {}
    for item in arguments.set:
        name, value = item.split("=")
        changes[name] = int(value)

    table = {}
    every = {}
    for name in arguments.conditions:
        results, stray, instants = sweep(name, arguments.scenes, arguments.jobs, changes)
        counts = Counter(result["step"] for result in results)
        table[name] = (counts, len(results), stray, instants)
        every[name] = results
        total = len(results)
        rate = 100.0 * counts["detected"] / total if total else 0.0
        steps = ", ".join(f"{step} {counts[step]}" for step in STEPS[1:] if counts[step])
        print(f"{name:12s} {CONDITIONS[name].label:38s} detected "
              f"{counts['detected']:4d} of {total:4d} ({rate:5.1f}%)  "
              f"stray events {stray} in {instants} subchannel instants"
              f"{'  misses: ' + steps if steps else ''}")
        if arguments.examples:
            for step in STEPS[1:]:
                misses = [result for result in results if result["step"] == step]
                for result in misses[:arguments.examples]:
                    print(f"    {step:12s} scene {result['scene']:2d} sub "
                          f"{result['sub']:2d} ltf_end {result['ltf_end']:5d}: "
                          f"{result['detail']}")
        sys.stdout.flush()
    if arguments.json:
        with open(arguments.json, "w") as handle:
            json.dump({"config": changes, "results": every,
                       "stray": {name: table[name][2] for name in table}}, handle, indent=1)
    return 0


if __name__ == "__main__":
    sys.exit(main())
