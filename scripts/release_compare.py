#!/usr/bin/env python3
# ======================================================================
# release_compare.py
# Timing and power of two release runs, side by side
# ======================================================================
"""Print an RST table that compares two release runs of both levels:
setup and hold of each mode and corner, flat timing, crossings, skew,
insertion delay, IR drop and power, with the share of the earlier run's
margin that the later run lost. A missing report or an unparsed line
stops the script."""

import argparse
import json
import re
import sys
from pathlib import Path

LEVELS = ("bwdet_lane", "bwdet_top")
MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CROSSING_LIMIT = 80.0
SKEW_LIMIT = 100.0
INSERTION_LIMIT = {"clk_root": 595.0, "hclk": 595.0, "clk_half": 714.0, "clk_qtr": 714.0}
IR_LIMIT = {"bwdet_lane": 1.0, "bwdet_top": 2.0}


def fail(message):
    sys.exit(f"release compare: {message}")


def read(path):
    path = Path(path)
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


def figure(report, name):
    figures = report["figures"]
    if name not in figures:
        fail(f"figure {name} is missing from a report")
    return float(figures[name])


def clock_table(text, source):
    """Rows of a report whose first line is 'clock worst_ps ...'."""
    rows = {}
    lines = text.splitlines()
    if not lines or not lines[0].startswith("clock"):
        fail(f"{source}: no clock table")
    for line in lines[1:]:
        if not line.strip():
            break
        fields = line.split()
        rows[fields[0]] = float(fields[1])
    if not rows:
        fail(f"{source}: empty clock table")
    return rows


def crossings_worst(text, source):
    values = [float(match.group(1)) for match in
              re.finditer(r"^clk_\w+\s+clk_\w+\s+\d+\s+\S+\s+\S+\s+(\S+)\s+\d+$", text, re.M)]
    if not values:
        fail(f"{source}: no crossing rows")
    return max(values)


def targets(text, source):
    rows = {}
    for match in re.finditer(r"^(clk_\w+|hclk)\s+(\d+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\d+\s+\d+\s+PASS$",
                             text, re.M):
        rows[match.group(1)] = (float(match.group(4)), float(match.group(5)))
    if not rows:
        fail(f"{source}: no clock target rows")
    return rows


class Run:
    def __init__(self, reports, folders):
        self.reports = {level: json.loads(read(path)) for level, path in zip(LEVELS, reports)}
        self.folders = dict(zip(LEVELS, map(Path, folders)))

    def text(self, level, name):
        return read(self.folders[level] / name)


def rows(before, after):
    """(item, level, before, after, margin before, margin after, unit)"""
    out = []
    for level in LEVELS:
        for kind in ("setup", "hold"):
            for mode in MODES:
                for corner in CORNERS:
                    name = f"{kind}_slack_{mode}_{corner}_ns"
                    old = 1000 * figure(before.reports[level], name)
                    new = 1000 * figure(after.reports[level], name)
                    out.append((f"{kind.capitalize()}, {mode} {corner}", level, old, new, old, new, "ps"))
        for mode, corner, kind in (("func", "ss", "setup"), ("func", "ff", "hold"),
                                   ("shift", "ss", "setup"), ("shift", "ff", "hold")):
            name = f"flat_{mode}_{corner}.txt"
            old = min(clock_table(before.text(level, name), name).values())
            new = min(clock_table(after.text(level, name), name).values())
            out.append((f"Flat {kind}, {mode} {corner.upper()}", level, old, new, old, new, "ps"))
        for corner in ("ss", "ff"):
            name = f"crossings_{corner}.txt"
            old = crossings_worst(before.text(level, name), name)
            new = crossings_worst(after.text(level, name), name)
            out.append((f"Crossings, {corner.upper()}", level, old, new,
                        CROSSING_LIMIT - old, CROSSING_LIMIT - new, "ps"))
        name = "clock_targets_ss.txt"
        old_targets = targets(before.text(level, name), name)
        new_targets = targets(after.text(level, name), name)
        for clock in sorted(new_targets):
            if clock not in old_targets:
                fail(f"{name}: {clock} only in the later run")
            old_delay, old_skew = old_targets[clock]
            new_delay, new_skew = new_targets[clock]
            out.append((f"Skew {clock}, SS", level, old_skew, new_skew,
                        SKEW_LIMIT - old_skew, SKEW_LIMIT - new_skew, "ps"))
            limit = INSERTION_LIMIT[clock]
            out.append((f"Insertion {clock}, SS", level, old_delay, new_delay,
                        limit - old_delay, limit - new_delay, "ps"))
        old = figure(before.reports[level], "ir_drop_pct")
        new = figure(after.reports[level], "ir_drop_pct")
        out.append(("IR drop, TT", level, old, new, IR_LIMIT[level] - old, IR_LIMIT[level] - new, "%"))
        old = figure(before.reports[level], "power_mw")
        new = figure(after.reports[level], "power_mw")
        out.append(("Power, TT", level, old, new, None, None, "mW"))
    return out


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--names", nargs=2, default=("before", "after"))
    parser.add_argument("--before-reports", nargs=2, required=True, help="lane and top report.json")
    parser.add_argument("--before-folders", nargs=2, required=True, help="lane and top reports/ folder")
    parser.add_argument("--after-reports", nargs=2, required=True)
    parser.add_argument("--after-folders", nargs=2, required=True)
    arguments = parser.parse_args()

    before = Run(arguments.before_reports, arguments.before_folders)
    after = Run(arguments.after_reports, arguments.after_folders)

    widths = (26, 10, 10, 10, 13)
    rule = "  ".join("=" * width for width in widths)
    print(rule)
    print("  ".join(text.ljust(width) for text, width in
                    zip(("Item", "Level", arguments.names[0], arguments.names[1], "Margin lost"), widths)).rstrip())
    print(rule)
    for item, level, old, new, old_margin, new_margin, unit in rows(before, after):
        digits = 3 if unit == "%" else (2 if unit == "mW" else 1)
        if old_margin is None:
            lost = f"{100 * (new - old) / old:+.1f}% power"
        elif old_margin <= 0:
            lost = "--"
        else:
            share = 100 * (old_margin - new_margin) / old_margin
            lost = f"{share:.0f}%" + (" *" if share > 10 else "")
        cells = (item, level.replace("bwdet_", ""), f"{old:.{digits}f}", f"{new:.{digits}f}", lost)
        print("  ".join(text.ljust(width) for text, width in zip(cells, widths)).rstrip())
    print(rule)


if __name__ == "__main__":
    main()
