#!/usr/bin/env python3
# ======================================================================
# release_figures.py
# Figures of one release run, by source
# ======================================================================
"""Print every figure that the README and the integration notes quote for
a release, read from one run's sign-off reports and own-script reports,
each with its corner and source file. A missing report stops the script."""

import argparse
import json
import re
import sys
from pathlib import Path


def read(path):
    path = Path(path)
    if not path.is_file():
        sys.exit(f"release figures: {path} is missing")
    return path.read_text()


def report(path):
    return json.loads(read(path))


def items(data, check):
    return {item["name"]: item for item in data["checks"].get(check, {}).get("items", [])}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lane-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--lane-dir", required=True)
    parser.add_argument("--top-dir", required=True)
    parser.add_argument("--logs", required=True, help="folder of the make signoff step logs")
    parser.add_argument("--eco", action="store_true", help="the folders hold a functional ECO")
    arguments = parser.parse_args()

    lane = report(arguments.lane_report)
    top = report(arguments.top_report)
    for name, data in (("lane", lane), ("top", top)):
        print(f"{name} verdict: {data['verdict']} release {data.get('release')}")
        for figure, value in sorted(data["figures"].items()):
            print(f"{name} figure {figure} = {value}")
        for check in ("slack", "mutants", "coverage", "ir", "power", "clocks", "routing", "drc",
                      "bench", "levels", "frozen", "goals"):
            for item_name, item in items(data, check).items():
                print(f"{name} {check} {item_name}: {item['status']} {item['text']}")

    for level, folder in (("lane", arguments.lane_dir), ("top", arguments.top_dir)):
        for corner in ("ss", "ff"):
            text = read(Path(folder) / "reports" / f"clock_targets_{corner}.txt")
            for line in text.splitlines():
                if re.match(r"^(clk_|hclk|bwdet_)", line):
                    print(f"{level} clock targets {corner.upper()}: {line}")
        if arguments.eco:
            print(f"{level} eco patch: " + "; ".join(
                line for line in read(Path(folder) / "reports" / "eco_patch.txt").splitlines()
                if not line.startswith(("added", "removed"))))
    for corner in ("ss", "ff"):
        trees = read(Path(arguments.top_dir) / "reports" / f"final_func_{corner}_trees.txt")
        match = re.search(r"mean latency at the crossing registers\n((?:\S+\s+[\d.]+\n)+)", trees)
        if not match:
            sys.exit("release figures: no crossing-register latencies in the trees report")
        values = [float(line.split()[1]) for line in match.group(1).splitlines()]
        print(f"top crossing registers {corner.upper()}: {match.group(1).split()} "
              f"apart {max(values) - min(values):.1f} ps")
        lanes = read(Path(arguments.top_dir) / "reports" / f"final_func_{corner}_lane_clocks.txt")
        for line in lanes.splitlines():
            if line.startswith(("widest", "SRAM")):
                print(f"top lane clocks {corner.upper()}: {line}")

    logs = Path(arguments.logs)
    print(read(logs / "summary.txt"))
    for name in ("lane_crossings", "top_crossings", "lane_flat_timing", "top_flat_timing",
                 "lane_scan_shift", "top_scan_shift", "lane_floorplan", "top_floorplan"):
        for line in read(logs / f"{name}.log").splitlines():
            if re.match(r"^(crossings|flat timing|scan shift|PASS|FAIL)", line):
                print(f"{name}: {line}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
