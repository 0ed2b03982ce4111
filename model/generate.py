# ======================================================================
# generate.py
# Test case writer and ground-truth check
# ======================================================================

import argparse
import json
import pathlib
import sys
import textwrap
from dataclasses import asdict, fields, replace

import numpy as np

from . import cases as scenes
from .lane import Lane
from .signals import pack, render
from .top import (ACTION_RADIO_RESET, ACTION_READ, ACTION_WRITE,
                  BANDWIDTH_CODES, RESET_CONFIG, Config, ScheduleEntry,
                  is_legal, run_top)

ROOT = pathlib.Path(__file__).resolve().parent.parent
OUTPUT = ROOT / "tests" / "cases"
COMMAND = "python3 -m model.generate --all"

# Configuration that every case programs during its warm-up. The reset
# values serve every case, so nothing is programmed by default.
PROGRAM = {}

# Lane 5 threshold for the guard-interval case, below the half-height peak
GI_PEAK_THRESHOLD = 152
GI_PEAK_SEED = 9611


# ----------------------------------------------------------------------
# Case list
# ----------------------------------------------------------------------

def build_cases(reset_config):
    """Case factories by name, so that only the requested cases are built."""
    factories = {
        "basic":                     lambda: ends(scenes.case_basic(), status=False),
        "puncture":                  lambda: ends(scenes.case_puncture()),
        "puncture_320":              lambda: ends(scenes.case_puncture_320()),
        "cfo_csd":                   lambda: ends(scenes.case_cfo_csd()),
        "overlap":                   lambda: ends(scenes.case_overlap()),
        "tracker":                   lambda: ends(scenes.case_tracker()),
        "workload":                  scenes.case_workload,
        "reset_radio":               lambda: ends(scenes.case_reset_radio()),
        "reset_bus":                 lambda: ends(scenes.case_reset_bus(reset_config)),
        "link_ratio_at":             lambda: scenes.case_link_ratio(0),
        "link_ratio_over":           lambda: scenes.case_link_ratio(1),
        **{f"{name}_{'at' if offset == 0 else 'over'}":
           (lambda offset=offset, pair=pair: scenes.case_link_ratio(offset, pair))
           for pair, name in scenes.LINK_PAIRS.items() if pair != (14, 15)
           for offset in (0, 1)},
        **{f"{name}_{'at' if offset == 0 else 'over'}":
           (lambda offset=offset, networks=networks:
            scenes.case_cfo_tol(offset, networks))
           for networks, name in scenes.CFO_NETWORKS.items()
           if name != "cfo_tol" for offset in (0, 1)},
        **{f"{name}_{'at' if offset == 0 else 'over'}":
           (lambda offset=offset, key=key: scenes.case_top_ltf_thresh(offset, *key))
           for key, name in scenes.LTF_SCENES.items()
           if name != "ltf_thresh" for offset in (0, 1)},
        **{f"stf_edge_{sub}_{'at' if offset == 0 else 'over'}":
           (lambda offset=offset, sub=sub: scenes.case_stf_edge(offset, sub))
           for sub in (0, 6) for offset in (0, 1)},
        "lone_sweep":                scenes.case_lone_sweep,
        "four_antenna":              scenes.case_four_antenna,
        "hold_edge":                 scenes.case_hold_edge,
        "full_range":                scenes.case_full_range,
        "cfo_chain":                 scenes.case_cfo_chain,
        "full_range_lane3":          lambda: scenes.case_full_range_lane(3),
        "reset_plateau_320_at":      lambda: scenes.case_reset_plateau_wide(0),
        "reset_plateau_320_over":    lambda: scenes.case_reset_plateau_wide(1),
        "reset_early_320":           scenes.case_reset_early_wide,
        "mf_floor_at":               lambda: scenes.case_mf_floor(0),
        "mf_floor_over":             lambda: scenes.case_mf_floor(1),
        "cfo_tol_at":                lambda: scenes.case_cfo_tol(0),
        "cfo_tol_over":              lambda: scenes.case_cfo_tol(1),
        "ltf_thresh_at":             lambda: scenes.case_top_ltf_thresh(0),
        "ltf_thresh_over":           lambda: scenes.case_top_ltf_thresh(1),
        "stf_len_at":                lambda: scenes.case_top_stf_len(0),
        "stf_len_over":              lambda: scenes.case_top_stf_len(1),
        "stf_ratio_at":              lambda: scenes.case_top_stf_ratio(0),
        "stf_ratio_over":            lambda: scenes.case_top_stf_ratio(1),
        "reset_plateau_at":          lambda: scenes.case_reset_plateau(0),
        "reset_plateau_over":        lambda: scenes.case_reset_plateau(1),
        "reset_early_ltf":           scenes.case_reset_early_ltf,
        "reset_stale_sums":          scenes.case_reset_stale_sums,
        "reset_plateau_3_at":        lambda: scenes.case_reset_plateau_lane3(0),
        "reset_plateau_3_over":      lambda: scenes.case_reset_plateau_lane3(1),
        "gain_decay_at":             lambda: scenes.case_gain_decay(0),
        "gain_decay_over":           lambda: scenes.case_gain_decay(1),
        "cfo_tol_8_13_fine_at":      lambda: scenes.case_cfo_tol(0, ((8,), (13,)), True),
        "cfo_tol_8_13_fine_over":    lambda: scenes.case_cfo_tol(1, ((8,), (13,)), True),
        "cfo_tol_12_15_fine_at":     lambda: scenes.case_cfo_tol(0, ((12,), (15,)), True),
        "cfo_tol_12_15_fine_over":   lambda: scenes.case_cfo_tol(1, ((12,), (15,)), True),
        "stf_chain_2":               scenes.case_stf_chain,
        "stf_cfo_at":                lambda: scenes.case_stf_cfo(0),
        "stf_cfo_over":              lambda: scenes.case_stf_cfo(1),
        "ltf_window":                scenes.case_ltf_window,
        "stf_energy_at":             lambda: scenes.case_top_stf_energy(0),
        "stf_energy_over":           lambda: scenes.case_top_stf_energy(1),
        "lane_basic":                scenes.case_lane_basic,
        "lane_burst":                scenes.case_lane_burst,
        "lane_dense":                scenes.case_lane_dense,
        "lane_cfo":                  scenes.case_lane_cfo,
        "lane_reset":                scenes.case_lane_reset,
        "lane_stf_only":             scenes.case_lane_stf_only,
        "lane_gi_peak":              lambda: scenes.case_lane_gi_peak(GI_PEAK_THRESHOLD,
                                                                      GI_PEAK_SEED),
        "basic_lane0":               lambda: lane_share(scenes.case_basic(), 0),
        "basic_lane3":               lambda: lane_share(scenes.case_basic(), 3),
        "lane_ltf_only":             scenes.case_lane_ltf_only,
        "lane_stf_len_at":           lambda: scenes.case_lane_stf_length(0),
        "lane_stf_len_over":         lambda: scenes.case_lane_stf_length(1),
        "lane_stf_ratio_at":         lambda: scenes.case_lane_stf_ratio(0),
        "lane_stf_ratio_over":       lambda: scenes.case_lane_stf_ratio(1),
        "lane_stf_energy_at":        lambda: scenes.case_lane_stf_energy(0),
        "lane_stf_energy_over":      lambda: scenes.case_lane_stf_energy(1),
        "lane_ltf_thresh_at":        lambda: scenes.case_lane_ltf_thresh(False, 0),
        "lane_ltf_thresh_over":      lambda: scenes.case_lane_ltf_thresh(False, 1),
        "lane_ltf_thresh_weak_at":   lambda: scenes.case_lane_ltf_thresh(True, 0),
        "lane_ltf_thresh_weak_over": lambda: scenes.case_lane_ltf_thresh(True, 1),
        "lane_early_ltf":            scenes.case_lane_early_ltf,
        "lane_stale_sums":           scenes.case_lane_stale_sums,
        "lane_one_chain":            scenes.case_lane_one_chain,
        "lane_disabled":             scenes.case_lane_disabled,
        "lane_arm_timer":            scenes.case_lane_arm_timer,
        "lane_arm_bound":            scenes.case_lane_arm_bound,
        "lane_arm_cross":            scenes.case_lane_arm_cross,
        **{f"lane_pair_{kind}_{'at' if offset == 0 else 'over'}":
           (lambda offset=offset, kind=kind: scenes.case_lane_pair(kind, offset))
           for kind in scenes.PAIR_SCENES for offset in (0, 1)},
    }
    return factories


def long_cases():
    """Cases that --all leaves out, because their stimulus is too large to
    keep in tests/cases. --case writes them on request."""
    return {"drops_long": scenes.case_drops_long}


def ends(case, status=True):
    return scenes.with_end_reads(case, status)


def lane_share(case, lane):
    share = replace(case, name=f"{case.name}_lane{lane}", kind="lane",
                    lane=lane, description=f"Lane {lane} share of the "
                    f"{case.name} top case.")
    share.ppdus = [ppdu for ppdu in case.ppdus
                   if set(ppdu.occupied) & {2 * lane, 2 * lane + 1}]
    return share


def program_writes(reset_config, program):
    target = replace(reset_config, **program)
    now, wanted = reset_config.registers(), target.registers()
    changed = [address for address in sorted(wanted) if wanted[address] != now[address]]
    return [ScheduleEntry(scenes.PROGRAM_AT + offset, ACTION_WRITE, address,
                          wanted[address])
            for offset, address in enumerate(changed)]


# ----------------------------------------------------------------------
# Model runs
# ----------------------------------------------------------------------

def stimulus(case):
    return pack(render(case.ppdus, case.instants, noise_rms=case.noise_rms,
                       seed=case.noise_seed))


def run_top_case(case, reset_config, program):
    samples = stimulus(case)
    schedule = sorted(program_writes(reset_config, program) + case.schedule,
                      key=lambda entry: entry.instant)
    result, top = run_top(samples.tolist(), schedule, reset_config,
                          burst=bool(case.pattern & 1))
    reads = {(instant, address): value
             for instant, address, _, value in result.reads}
    for entry in schedule:
        if entry.action == ACTION_READ:
            value = reads[(entry.instant, entry.arg1)]
            if entry.arg2 is None:
                entry.arg2 = value
            elif entry.arg2 != value:
                raise RuntimeError(f"{case.name}: read of {entry.arg1:#x} "
                                   f"gives {value:#x}, not {entry.arg2:#x}")
    return samples, schedule, result, top.search_log


def lane_config(case, reset_config, program):
    config = replace(reset_config, **program)
    config = replace(config, **case.lane_config)
    return config.lane()


def run_lane_case(case, reset_config, program):
    samples = stimulus(case)[:, case.lane, :]
    config = lane_config(case, reset_config, program)
    resets = {entry.instant: entry.arg1 for entry in case.schedule
              if entry.action == ACTION_RADIO_RESET}
    lane = Lane(config)
    words, events = [], []
    for instant, row in enumerate(samples.tolist()):
        first_stream = 0
        if instant in resets:
            lane.reset()
            first_stream = resets[instant]
        new_words, new_events = lane.instant(row, first_stream)
        words.extend(new_words)
        events.extend((instant, sub, index) for sub, index in new_events)
    return samples, words, events, config


# ----------------------------------------------------------------------
# Ground truth
# ----------------------------------------------------------------------

def mask(subchannels):
    return sum(1 << sub for sub in subchannels)


def expected_fields(ppdu):
    position, width = ppdu.channel
    return {"bandwidth": BANDWIDTH_CODES[width], "position": position,
            "occupied": mask(ppdu.occupied), "punctured": mask(ppdu.punctured),
            "legal": int(is_legal(position, width, ppdu.punctured))}


def describe(fields_):
    return (f"bw {20 << fields_['bandwidth']:3d} pos {fields_['position']:2d} "
            f"occ {fields_['occupied']:04x} pun {fields_['punctured']:04x} "
            f"legal {fields_['legal']}")


def check_top(case, tags):
    rows, matched = [], set()
    for ppdu in case.ppdus:
        hits = [index for index, tag in enumerate(tags)
                if tag.occupied & mask(ppdu.occupied)
                and abs(tag.tlast_instant - ppdu.ltf_end) <= 6]
        matched.update(hits)
        expected = expected_fields(ppdu)
        got = [describe({"bandwidth": tags[i].bandwidth,
                         "position": tags[i].position,
                         "occupied": tags[i].occupied,
                         "punctured": tags[i].punctured,
                         "legal": tags[i].legal}) for i in hits]
        if ppdu.expect == "tag":
            verdict = "ok" if got == [describe(expected)] else "WRONG"
        elif ppdu.expect in ("split", "merged"):
            verdict = "ok" if hits and got != [describe(expected)] else "WRONG"
        else:
            verdict = "ok" if not hits else "WRONG"
        rows.append((case.name, ppdu.label, ppdu.ltf_end,
                     describe(expected) if ppdu.expect == "tag" else ppdu.expect,
                     "; ".join(got) or "no tag", verdict))
    for index, tag in enumerate(tags):
        if index not in matched:
            rows.append((case.name, "(no PPDU)", tag.tlast_instant, "no tag",
                         describe({"bandwidth": tag.bandwidth,
                                   "position": tag.position,
                                   "occupied": tag.occupied,
                                   "punctured": tag.punctured,
                                   "legal": tag.legal}), "WRONG"))
    return rows


def last_ltf_instant(case, tag):
    ends = [ppdu.ltf_end for ppdu in case.ppdus
            if tag.occupied & mask(ppdu.occupied)
            and abs(tag.tlast_instant - ppdu.ltf_end) <= 6]
    return max(ends) if ends else tag.tlast_instant


def check_lane(case, events):
    rows, matched = [], set()
    lane_subs = (2 * case.lane, 2 * case.lane + 1)
    for ppdu in case.ppdus:
        for sub in lane_subs:
            if sub not in ppdu.occupied:
                continue
            hits = [index for index, (instant, local, _) in enumerate(events)
                    if 2 * case.lane + local == sub
                    and 0 <= ppdu.ltf_end - (instant - 4) <= 4]
            matched.update(hits)
            want = 1 if ppdu.expect == "tag" else 0
            verdict = "ok" if len(hits) == want else "WRONG"
            rows.append((case.name, f"{ppdu.label}, sub {sub}", ppdu.ltf_end,
                         "event" if want else "no event",
                         f"{len(hits)} event(s)", verdict))
    for index, (instant, local, _) in enumerate(events):
        if index not in matched:
            rows.append((case.name, f"(no PPDU), sub {2 * case.lane + local}",
                         instant - 4, "no event", "event", "WRONG"))
    return rows


# ----------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------

def write_lines(path, lines):
    path.write_text("".join(line + "\n" for line in lines))


def schedule_line(entry):
    return (f"{entry.instant:08x}{entry.action:02x}{entry.arg1 & 0xFFFFFFFF:08x}"
            f"{entry.arg2 & 0xFFFFFFFF:08x}")


def ppdu_record(ppdu):
    record = {"label": ppdu.label, "start": ppdu.start, "ltf_end": ppdu.ltf_end,
              "occupied": list(ppdu.occupied), "channel": list(ppdu.channel),
              "punctured": list(ppdu.punctured), "snr_db": ppdu.snr_db,
              "cfo_hz": round(ppdu.cfo_hz, 1), "antennas": ppdu.antennas,
              "cyclic_shifts": list(ppdu.shifts), "stf_only": ppdu.stf_only,
              "expect": ppdu.expect}
    if isinstance(ppdu, scenes.TrimmedPpdu):
        record["stf_kept"] = ppdu.stf_kept
        record["stf_chains"] = list(ppdu.stf_chains)
    if isinstance(ppdu, scenes.SpacedLtfPpdu):
        record["ltf_spacings"] = list(ppdu.spacings)
        record["weak_symbols"] = list(ppdu.weak)
        record["paired_symbol"] = ppdu.paired
    if isinstance(ppdu, scenes.SplitPpdu):
        record["ltf_delay"] = ppdu.ltf_delay
    return record


def schedule_record(entry):
    return {"instant": entry.instant, "action": entry.action,
            "arg1": entry.arg1, "arg2": entry.arg2}


def search_line(record):
    cycles = 0
    for phase, count in enumerate(record.cycles):
        cycles |= count << (12 * phase)
    flags = int(record.held) | int(record.by_event) << 1
    return f"{record.close_instant:08x}{flags:02x}{record.epoch:02x}{cycles:048x}"


def write_top(case, folder, samples, schedule, result, searches):
    folder.mkdir(parents=True, exist_ok=True)
    shifts = [24 * (8 * lane + stream) for lane in range(8) for stream in range(8)]
    lines = []
    for row in samples.reshape(len(samples), 64).tolist():
        value = 0
        for shift, iq in zip(shifts, row):
            value |= iq << shift
        lines.append(f"{value:0384x}")
    write_lines(folder / "west.hex", lines)
    tag_lines = [f"{tag.value:016x}{last_ltf_instant(case, tag):08x}"
                 f"{0 if tag.overload else 1:02x}" for tag in result.tags]
    write_lines(folder / "tags.hex", tag_lines)
    write_lines(folder / "schedule.hex", [schedule_line(entry) for entry in schedule])
    write_lines(folder / "searches.hex", [search_line(record) for record in searches])
    write_lines(folder / "meta.hex", [f"{value:08x}" for value in (
        len(samples), len(result.tags), len(schedule), case.pattern,
        len(searches))])
    record = {
        "case": case.name, "kind": "top", "description": case.description,
        "instants": len(samples), "pattern": case.pattern,
        "ppdus": [ppdu_record(ppdu) for ppdu in case.ppdus],
        "schedule": [schedule_record(entry) for entry in schedule],
        "searches": [{"close_instant": record.close_instant,
                      "epoch": record.epoch, "held": record.held,
                      "span": record.span,
                      "seeds": [list(seed) for seed in record.seeds],
                      "cycles": record.cycles} for record in searches],
        "tags": [{"tag": f"{tag.value:016x}", "time": tag.time,
                  "occupied": f"{tag.occupied:04x}",
                  "punctured": f"{tag.punctured:04x}", "position": tag.position,
                  "bandwidth_mhz": 20 * tag.width, "legal": tag.legal,
                  "primary": tag.primary, "search_end_instant": tag.instant,
                  "last_ltf_instant": last_ltf_instant(case, tag),
                  "latency_bound": int(not tag.overload)}
                 for tag in result.tags],
        "notes": case.notes,
    }
    (folder / "case.json").write_text(json.dumps(record, indent=2) + "\n")


def write_lane(case, folder, samples, words, events, config):
    folder.mkdir(parents=True, exist_ok=True)
    lines = []
    for row in samples.tolist():
        value = 0
        for stream, iq in enumerate(row):
            value |= iq << (24 * stream)
        lines.append(f"{value:048x}")
    write_lines(folder / "west.hex", lines)
    write_lines(folder / "words.hex",
                [f"{sub:01x}{address:02x}{data:08x}" for sub, address, data in words])
    write_lines(folder / "events.hex",
                [f"{sub:01x}{index:02x}" for _, sub, index in events])
    schedule = [entry for entry in case.schedule if entry.action == ACTION_RADIO_RESET]
    write_lines(folder / "schedule.hex", [schedule_line(entry) for entry in schedule])
    write_lines(folder / "meta.hex", [f"{value:08x}" for value in (
        len(samples), len(words), len(events), len(schedule), case.pattern,
        config.enable, config.stf_ratio, config.stf_min_len,
        config.stf_energy_min, config.ltf_thresh)])
    record = {
        "case": case.name, "kind": "lane", "lane": case.lane,
        "subchannels": [2 * case.lane, 2 * case.lane + 1],
        "description": case.description, "instants": len(samples),
        "pattern": case.pattern, "config": asdict(config),
        "ppdus": [ppdu_record(ppdu) for ppdu in case.ppdus],
        "schedule": [schedule_record(entry) for entry in schedule],
        "events": [{"raised_at_instant": instant, "sub": sub, "index": index}
                   for instant, sub, index in events],
        "notes": case.notes,
    }
    (folder / "case.json").write_text(json.dumps(record, indent=2) + "\n")


# ----------------------------------------------------------------------
# README
# ----------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column)
              for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    def line(cells):
        return "  ".join(str(cell).ljust(width)
                         for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows]
                     + [rule])


def write_readme(all_cases, program, counts, output=OUTPUT):
    top_rows = [(f"``{case.name}``", case.instants, counts.get(case.name, ""),
                 case.description) for case in all_cases if case.kind == "top"]
    lane_rows = [(f"``{case.name}``", case.lane, case.instants,
                  counts.get(case.name, ""), case.description)
                 for case in all_cases if case.kind == "lane"]
    settings = ", ".join(f"``{name}`` = {value}" for name, value in program.items())
    if program:
        configuration = (f"Every top case programs {settings} at instant "
                         f"{scenes.PROGRAM_AT} during the warm-up, and every "
                         "lane case takes the same values on its configuration "
                         "ports unless its ``meta.hex`` says otherwise.")
    else:
        configuration = ("No register is programmed during the warm-up. The top "
                         "cases run with the reset values of the registers, and "
                         "every lane case takes them on its configuration ports "
                         "unless its ``meta.hex`` says otherwise.")
    configuration = textwrap.fill(
        configuration + " The ``reset_bus`` case checks the reset values "
        "themselves. The option ``--program NAME=VALUE`` adds a setting that "
        f"every top case programs at instant {scenes.PROGRAM_AT} during the "
        "warm-up (``--program none`` programs nothing), and ``--reset "
        "NAME=VALUE`` changes the model's reset values, so that the cases can "
        "be regenerated after a change of the defaults. ``--check`` prints the "
        "comparison with the ground truth of the scenes without writing files.",
        width=75, break_on_hyphens=False)
    text = f"""\
.. ======================================================================
.. README.rst
.. Generated test cases of the detector
.. ======================================================================

================
Test Cases
================

Every file below this folder is generated by the reference model with
``{COMMAND}`` from the repository root (``--case NAME`` writes one case).
The files must not be edited by hand. The generation is deterministic, so a
second run gives identical files. The data formats are those of the
testbenches: plain ``$readmemh`` text with one hex value per line and no
comment, and a ``case.json`` per case that describes the scene for people.

1 Scenes
========

A scene is sixteen 20 MHz subchannels on four receive chains with complex
Gaussian noise of 12 LSB rms per component (1 LSB where the case says so).
Each PPDU has the legacy preamble of IEEE Std 802.11-2020 clause 17, an
L-SIG symbol and one data symbol, duplicated on every occupied subchannel
with an independent Rayleigh gain per transmit antenna, subchannel and
chain. Unless the case says otherwise the SNR is 20 dB and one antenna
transmits. Every case starts with 210 instants of noise before the first
L-STF.

{configuration}

2 Top Cases
===========

The following table lists the top cases with their length in instants and
the number of expected tags.

{rst_table(("Case", "Instants", "Tags", "Contents"), top_rows)}

Every top case has a ``searches.hex`` with one line for each search in the
order of their starts: the instant of the close, a flags byte (bit 0 held,
bit 1 closed by an event), the radio reset count before it, and the cycle
count of the search for each of the 16 write-slot counts at its start, 12
bits each with count 0 lowest. ``meta.hex`` gives the number of searches
in its fifth line.

Every top case ends with read checks of DROPS, TAGS and SEARCHES, and all
but ``basic`` also of STATUS. ``basic`` leaves STATUS out because one test
that runs it sets ``sync_mismatch``. In ``tags.hex`` the flags bit 0 is 0 only for the tags of the
trigger that waits in the hold slot during the deliberate overload.

The top cases that end in ``_at`` and ``_over`` are pairs on one scene,
whose setting is written during the warm-up. The generator finds the
margin with the model. For the ``link_ratio`` cases it runs the scene once,
takes the SRAM contents at the start of the search, and picks the
``mf_floor`` at which ``32 * S*`` of the pair lies closest above a multiple
of ``Pa + Pb``. ``link_ratio`` is that multiple in the ``_at`` case and one
more in the ``_over`` case, which tags the two subchannels apart. The pairs
other than 14-15 are two subchannels of one PPDU whose others are
punctured, so that the margin falls on other pair units. ``mf_floor``
takes the highest floor at which its pair still links at the reset
``link_ratio``. The ``cfo_tol`` cases hold two networks in one trigger and
take, over a set of offsets, the one whose smallest merging tolerance has
the least slack in ``4 * |PQ| <= cfo_tol * PI``. Their ``_over`` case is
one below that tolerance and keeps the networks apart. The
``ltf_thresh``, ``stf_len``, ``stf_ratio`` and ``stf_edge`` cases take the
lane model's edge of detection as the lane cases do, ``stf_edge`` at the
highest ``stf_ratio`` that still detects. The ``reset_plateau`` cases reset
the radio 70 instants into an L-STF, so that only the plateau after the
reset may count. ``reset_early_ltf`` and ``reset_stale_sums`` run the lane
scenes of the same names on the top, and ``reset_early_320`` does the same
for all lanes at once. ``lone_sweep`` sends a lone 20 MHz PPDU on every
subchannel in turn.

``four_antenna`` sends 32 lone 20 MHz PPDUs from four antennas with the
legacy cyclic shifts, two rounds over the subchannels in a random order, at
20 dB SNR and with the reset values. Their L-LTF ends are 72 instants
apart. At a spacing near 64 the first long-symbol peak of one PPDU falls
beside the second peak of the PPDU before it, and a search links the two
subchannels. Each PPDU is found by a search of its own, and the tags are
those of the model, which misses one PPDU whose L-STF never arms.

``reset_plateau_3`` resets the radio 100 instants into an L-STF on lane 3
instead, in a scene without noise whose PPDU is silent for 8 samples from
the reset, and with ``stf_energy_min`` at 0. ``gain_decay`` sends a 20 dB
PPDU on lane 2 straight after a 50 dB one and takes the longest plateau of
the weak PPDU. The ``cfo_tol`` cases that end in ``_fine_at`` and
``_fine_over`` sweep the offset in 250 Hz steps over a narrower range.
``stf_chain_2`` carries its L-STF on receive chain 2 alone.

``hold_edge`` places its third trigger so that it closes in the root cycle
in which the first search ends while the second trigger waits in the hold
slot. The generator moves the scene until the model's cycle count of the
first search and the close time of the third trigger agree to the cycle
(Detector Specification, section 5.1). The held trigger then starts and the
closing one takes the hold slot, so all three are tagged and DROPS stays 0.

``full_range`` drives uniform samples over the whole input range through
all 64 streams for 128 instants, which takes every quantized value through
every stage of every history. Then each subchannel receives four lone 20 MHz
PPDUs, one for each chain, whose L-STF reaches that chain alone. The noise
is 1 LSB and the PPDUs have no offset and unit chain gains, so every L-LTF
peak is 256 and ``ltf_thresh`` is set to the lowest of them. ``link_ratio``
31 lies above any score that a pair can reach, so the four PPDUs of one
trigger are tagged apart, and ``track_depth`` 1 makes every tag move the
primary. A stream whose history or running sums go wrong loses its event
and its tag. ``full_range_lane3`` is the lane 3 share of the same scene.

``cfo_chain`` holds two networks of eight lone 20 MHz PPDUs, 0-7 and 8-15,
each in a trigger of its own. The generator raises the offset from one
subchannel to the next in 25 Hz steps to the last value at which the pair
still passes the CFO test, with the lane model alone. Every neighbour pair
therefore links with ``cfo_tol * PI - 4 * |PQ|`` between 0.3% and 4.7% of
``PI``, every other pair fails, and each network is one 160 MHz tag. A change of any
lag-64 sum, and so of any stage of the history that reaches ``tap(64)``,
breaks a link and splits a tag.

``stf_cfo`` puts the quadrature half of the L-STF plateau test at its
margin on every lane. The ``stf_ratio`` pair has a small offset, so
``|CQ|`` stays small there. Here each lane takes one lone 20 MHz PPDU with
an offset of 120 to 276 kHz, which turns the lag-16 correlation by 35 to 80
degrees, and whose L-STF reaches one chain alone, so that one stream
decides. Each PPDU has the lowest SNR, on a 0.25 dB grid, at which the lane
model still detects it with ``stf_ratio`` 8. The ``_at`` case programs 8
and tags all eight PPDUs; the ``_over`` case programs 9 and tags none.

``ltf_window`` puts the L-LTF sign window of every stream at the
threshold. In ``full_range`` the matched filter meets a perfect match in
each 16-sample section, where a sign taken from the wrong place moves one
term between the real and the imaginary sum and leaves the peak unchanged.
Here the PPDUs are noise-free and equal on their four chains, and an offset
turns each long symbol, so that both sums of a section are in play. The
sign of a quantized sample is that of the input sample, so an offset gives
one sign pattern whatever the quantizer gain. Over offsets of -300 to +300
kHz in 5 kHz steps the generator takes those whose lower long-symbol peak is
the most common value (64 a chain), and picks four of them so that together
they change that peak for the most single-sign faults: a flipped sign, or
one taken from 8, 16 or 32 places away, 460 of 512. Each subchannel takes
the four offsets in four rounds, neighbours in a different order, every
event value is 256 and ``ltf_thresh`` is 256. No fault can raise a perfect
peak, so the case has no ``_over`` partner. The case also programs
``track_depth`` 27, whose window of 28 tags it fills and slides.

``stf_energy`` puts the L-STF energy floor of every lane at its margin.
Each lane takes one lone 20 MHz PPDU, equal on its chains, in a scene with
1 LSB of noise, at the lowest SNR on a 0.01 dB grid at which the lane model
still detects it with ``stf_energy_min`` 100. The ``_at`` case programs
100 and tags all eight; the ``_over`` case programs 101 and tags none.

3 Lane Cases
============

The following table lists the lane cases. ``sub`` in ``words.hex`` and
``events.hex`` is the subchannel within the lane (0 or 1).

{rst_table(("Case", "Lane", "Instants", "Events", "Contents"), lane_rows)}

The cases that end in ``_at`` and ``_over`` come in pairs on one scene.
The generator runs the model on the scene to find the edge of detection
(the longest L-STF plateau, the highest ``stf_ratio`` or
``stf_energy_min`` that still gives the event, or the lower of the two
L-LTF peaks). The ``_at`` case takes that value and gives the event, and
the ``_over`` case takes one more and loses it. A PPDU can keep only the
end of its L-STF, or none of it. The ``lane_arm_timer`` case places its
L-LTFs from the last L-STF hit that the model finds, so that each is
decided at a given value of the arm timer.

The ``lane_pair_near`` and ``lane_pair_far`` pairs move the long training
symbols of a PPDU apart. A spacing above 64 repeats the first samples of
the symbol before the next one, and a spacing below 64 drops the last
samples of the symbol before it, whose peak is then a partial match. Each
PPDU has three long symbols, and four samples of one of them are negated
to lower its peak. In ``lane_pair_near`` the first symbol is the weak one
and stands 60 (``_at``) or 59 (``_over``) samples before the second, which
is 60 before the third. The ``_at`` event marks the second symbol, and the
``_over`` case raises none. In ``lane_pair_far`` the second symbol is the
weak one and stands 68 or 69 samples after the first, and the third 68
after the second. The ``_at`` event marks the second symbol, and the
``_over`` case raises none. Any pair with the third symbol is decided after
the arm timer's event window, so the stale rule at 69 changes no output of
these scenes. The generator checks with the model that every event marks
the intended symbol.

``lane_arm_bound`` sends PPDUs whose L-STF reaches chains 0 and 1 and
whose L-LTF reaches chains 2 and 3, so that the L-LTF does not cut the
plateau short. It places each L-LTF from the last L-STF hit so that its
second peak is decided with the arm timer at 199, 200, 150 or 149, once of
each on each subchannel, and checks the timer and the events with the
model.

``lane_arm_cross`` sends the same PPDUs on lane 1 in four rounds. In each
round one subchannel raises an event while the arm timer of the other
holds 187 or 219, whose bit 3 is set, and the second peak of the other is
decided later with the timer at 155 (event) or 205 (no event). A clear that
reached bit 3 of the wrong timer would move these decisions to 147 and
197, across the edges of the event window. Each subchannel takes both
roles. The generator checks with the model the timer at every decision,
that the other subchannel's event lies between the last L-STF hit and the
decision and finds the timer with bit 3 set, and the events.

Around a lane reset ``words.hex`` lists every word of the instants before
the reset, so the testbench must let the lane deliver the words of the last
instant before it asserts ``lane_rst_n``. In the top cases no event,
trigger, search or tag is pending within a few instants of a radio reset,
so the exact assertion time does not change the expected tags.
"""
    (output / "README.rst").write_text(text)


# ----------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------

def parse_settings(items, base):
    names = {item.name for item in fields(Config)}
    settings = dict(base)
    for item in items:
        if item == "none":
            settings = {}
            continue
        name, _, value = item.partition("=")
        if name not in names:
            raise SystemExit(f"unknown setting {name}")
        settings[name] = int(value, 0)
    return settings


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.generate")
    parser.add_argument("--all", action="store_true", help="write every case")
    parser.add_argument("--case", action="append", default=[], help="write one case")
    parser.add_argument("--list", action="store_true", help="list the cases")
    parser.add_argument("--check", action="store_true",
                        help="print the ground-truth table without writing")
    parser.add_argument("--program", action="append", default=[],
                        metavar="NAME=VALUE",
                        help="configuration programmed in the warm-up ('none' for none)")
    parser.add_argument("--reset", action="append", default=[],
                        metavar="NAME=VALUE", help="reset value of the model")
    parser.add_argument("--out", type=pathlib.Path, default=OUTPUT,
                        help="folder that receives top/ and lane/ (tests/cases)")
    args = parser.parse_args(argv)

    reset_config = replace(RESET_CONFIG, **parse_settings(args.reset, {}))
    program = parse_settings(args.program, PROGRAM)
    factories = build_cases(reset_config)
    requested = {**factories, **long_cases()}
    if args.list:
        for case in (factory() for factory in factories.values()):
            print(f"{case.kind:4s} {case.name:16s} {case.instants:5d}  {case.description}")
        return 0
    names = list(factories) if args.all else args.case
    if not names:
        parser.error("give --all, --case NAME or --list")
    for name in names:
        if name not in requested:
            parser.error(f"unknown case {name}")
    all_cases = {name: requested[name]() for name in names}

    rows, counts = [], {}
    for name in names:
        case = all_cases[name]
        folder = args.out / case.kind / name
        if case.kind == "top":
            samples, schedule, result, searches = run_top_case(case, reset_config,
                                                               program)
            rows += check_top(case, result.tags)
            counts[name] = len(result.tags)
            if not args.check:
                write_top(case, folder, samples, schedule, result, searches)
        else:
            samples, words, events, config = run_lane_case(case, reset_config, program)
            rows += check_lane(case, events)
            counts[name] = len(events)
            if not args.check:
                write_lane(case, folder, samples, words, events, config)
        print(f"{name}: {counts[name]} {'tags' if case.kind == 'top' else 'events'}",
              file=sys.stderr)

    header = ("case", "PPDU", "L-LTF end", "expected", "model", "verdict")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(6)]
    for row in [header] + rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)))
    wrong = [row for row in rows if row[-1] != "ok"]
    print(f"{len(rows) - len(wrong)} ok, {len(wrong)} wrong")
    if args.all and not args.check:
        write_readme(list(all_cases.values()), program, counts, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
