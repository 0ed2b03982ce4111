#!/usr/bin/env python3
# ======================================================================
# check_floorplan.py
# Holds a placed level to its floorplan and scan targets
# ======================================================================
"""Check a placed DEF against the layout settings of its level.

Exit status 0 when every check passes, 1 when one misses its target and
2 when the check cannot run (a missing file, a settings error or a DEF
that cannot be read).
"""

import argparse
import fnmatch
import json
import os
import re
import subprocess
import sys
import tomllib
from pathlib import Path

# The starting utilization (scan flops in, before placement) must lie
# this close to the target, in percentage points. Repair buffers then add
# to it, up to the ceiling for a placed design.
UTILIZATION_WINDOW = 1.5
PLACED_CEILING = 70.0

DEF_ORIENT = {"N": "R0", "S": "R180", "FN": "MY", "FS": "MX",
              "W": "R90", "E": "R270", "FW": "MXR90", "FE": "MYR90"}

SETTINGS_DUMP = r"""
package require json::write
set level [lindex $argv 0]
source flow/settings/common.tcl
source [lindex $argv 1]
set out {}
foreach name {core_margin target_utilization pin_sides scan_chains scan_spill
              sync_first_stages scan_enable scan_fanout signal_layers clock_layers grid_pin_layers
              lane_cell lane_instances lane_orient ram_orient max_channel regions
              tap_cell ram_cell ram_lef tech_lef} {
    if {[info exists $name]} {
        lappend out $name [json::write string [set $name]]
    }
}
lappend out kit_lefs [json::write string [kit_lefs]]
puts [json::write object {*}$out]
"""


class CannotRun(Exception):
    pass


def tcl_list(text):
    """Split a Tcl list (braces and plain words) into Python strings."""
    words, depth, word, started = [], 0, [], False
    for char in text:
        if char == "{":
            if depth > 0:
                word.append(char)
            depth += 1
            started = True
        elif char == "}":
            depth -= 1
            if depth > 0:
                word.append(char)
            elif depth == 0:
                words.append("".join(word))
                word, started = [], False
        elif char.isspace() and depth == 0:
            if started:
                words.append("".join(word))
                word, started = [], False
        else:
            word.append(char)
            started = True
    if depth != 0:
        raise CannotRun("unbalanced braces in a setting")
    if started:
        words.append("".join(word))
    return words


def read_settings(level, path):
    try:
        result = subprocess.run(["tclsh", "/dev/stdin", level, str(path)],
                                input=SETTINGS_DUMP, capture_output=True,
                                text=True, check=False)
    except OSError as error:
        raise CannotRun(f"tclsh: {error}") from error
    if result.returncode != 0:
        raise CannotRun(f"settings {path}: {result.stderr.strip()}")
    return json.loads(result.stdout)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            raise CannotRun(f"no LEF {path}")
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                macro = None
    return sizes


def read_def(path):
    if not Path(path).is_file():
        raise CannotRun(f"no DEF {path}")
    text = Path(path).read_text()
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": []}
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
    if not units or not die:
        raise CannotRun(f"{path}: no units or die area")
    scale = float(units.group(1))
    design["die"] = [int(value) / scale for value in die.groups()]

    def section(name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        return match.group(1) if match else ""

    for entry in section("COMPONENTS").split(";"):
        match = re.search(r"-\s+(\S+)\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
        design["components"][name] = {
            "master": master,
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": DEF_ORIENT.get(place.group(4)) if place else None,
        }

    for entry in section("PINS").split(";"):
        match = re.search(r"-\s+(\S+)\s+\+ NET", entry)
        if not match:
            continue
        layer = re.search(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", entry)
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", entry)
        special = "+ SPECIAL" in entry or "USE POWER" in entry or "USE GROUND" in entry
        design["pins"][match.group(1)] = {
            "layer": layer.group(1) if layer else None,
            "x": int(place.group(1)) / scale if place else None,
            "y": int(place.group(2)) / scale if place else None,
            "special": special,
        }

    for entry in section("NETS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if not match:
            continue
        name, rest = match.groups()
        design["nets"][name] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", rest.split("+")[0])

    design["regions"], design["groups"] = {}, {}
    for match in re.finditer(r"-\s+(\S+)\s+\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", section("REGIONS")):
        design["regions"][match.group(1)] = [int(value) / scale for value in match.groups()[1:]]
    for entry in section("GROUPS").split(";"):
        match = re.search(r"-\s+(\S+)(.*)", entry, re.S)
        if match:
            members, _, rest = match.group(2).partition("+")
            region = re.search(r"REGION (\S+)", "+" + rest)
            design["groups"][match.group(1)] = (members.split(), region.group(1) if region else None)

    for match in re.finditer(r"- PLACEMENT.*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                             section("BLOCKAGES")):
        design["blockages"].append([int(value) / scale for value in match.groups()])
    return design


class Report:
    def __init__(self):
        self.misses = 0

    def check(self, ok, what, detail=""):
        print(f"{'PASS' if ok else 'FAIL'}  {what}{': ' + detail if detail else ''}")
        if not ok:
            self.misses += 1


def port_matches(name, pattern):
    base = name.replace("\\", "")
    return fnmatch.fnmatchcase(base, pattern.replace("[", "[[]"))


def utilization(level, settings, design, sizes, lane_size):
    """Utilization by the definitions of the floorplan, with its terms."""
    margin = float(settings["core_margin"])
    x0, y0, x1, y1 = design["die"]
    core = (x1 - x0 - 2 * margin) * (y1 - y0 - 2 * margin)
    tap = settings["tap_cell"]
    cells = rams = 0.0
    lanes = 0
    for component in design["components"].values():
        master = component["master"]
        if master == settings.get("lane_cell"):
            lanes += 1
            continue
        if master not in sizes:
            raise CannotRun(f"no LEF size for {master}")
        width, height = sizes[master]
        if master == settings.get("ram_cell"):
            rams += width * height
        elif master != tap and not master.startswith(("FILLER", "DECAP")):
            cells += width * height
    if level == "bwdet_top":
        free = core - lanes * lane_size[0] * lane_size[1]
        value = 100 * (cells + rams) / free
        terms = f"(own cells {cells:.0f} + SRAMs {rams:.0f}) / (core {core:.0f} - {lanes} lanes)"
    else:
        value = 100 * cells / core
        terms = f"cells {cells:.0f} / core {core:.0f}"
    return value, terms


def check_utilization(report, level, settings, start, placed, sizes, lane_size):
    target = 100 * float(settings["target_utilization"])
    value, terms = utilization(level, settings, start, sizes, lane_size)
    report.check(abs(value - target) <= UTILIZATION_WINDOW, "starting utilization",
                 f"{terms} = {value:.1f}%, target {target:.0f}%")
    value, terms = utilization(level, settings, placed, sizes, lane_size)
    report.check(value <= PLACED_CEILING, "placed utilization",
                 f"{terms} = {value:.1f}%, ceiling {PLACED_CEILING:.0f}%")


def check_pins(report, settings, design):
    x0, y0, x1, y1 = design["die"]
    sides = tcl_list(settings["pin_sides"])
    if len(sides) % 5:
        raise CannotRun("pin_sides does not hold groups of five")
    wanted = {}
    for index in range(0, len(sides), 5):
        edge, layer, _start, _stop, patterns = sides[index:index + 5]
        for pattern in tcl_list(patterns):
            wanted.setdefault(pattern, (edge, layer))
    tolerance = 0.5
    misses = []
    for name, pin in design["pins"].items():
        if pin["special"]:
            continue
        side = next((wanted[pattern] for pattern in wanted if port_matches(name, pattern)), None)
        if side is None:
            misses.append(f"{name} has no side")
            continue
        edge, layer = side
        x, y = pin["x"], pin["y"]
        on_edge = {
            "left": x is not None and abs(x - x0) <= tolerance,
            "right": x is not None and abs(x - x1) <= tolerance,
            "bottom": y is not None and abs(y - y0) <= tolerance,
            "top": y is not None and abs(y - y1) <= tolerance,
        }[edge]
        if not on_edge:
            misses.append(f"{name} is not on the {edge} edge")
        elif pin["layer"] != layer:
            misses.append(f"{name} is on {pin['layer']}, not {layer}")
    signal_pins = sum(1 for pin in design["pins"].values() if not pin["special"])
    report.check(not misses, "pin sides",
                 f"{signal_pins} signal pins" if not misses else "; ".join(misses[:5])
                 + (f" and {len(misses) - 5} more" if len(misses) > 5 else ""))


def overlaps(a, b):
    return a[0] < b[2] and a[2] > b[0] and a[1] < b[3] and a[3] > b[1]


def box_of(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def check_keep_outs(report, settings, design, sizes):
    macros = {settings.get("lane_cell"), settings.get("ram_cell")}
    blocked = list(design["blockages"])
    inside = []
    for name, component in design["components"].items():
        if component["master"] in macros or component["x"] is None:
            continue
        box = box_of(component, sizes)
        shrunk = [box[0] + 0.001, box[1] + 0.001, box[2] - 0.001, box[3] - 0.001]
        if any(overlaps(shrunk, region) for region in blocked):
            inside.append(name)
    report.check(not inside, "keep-outs",
                 f"{len(blocked)} regions clear" if not inside
                 else f"{len(inside)} cells inside, first {inside[0]}")


def check_regions(report, settings, design, sizes):
    """Every member of a region's group lies inside the region."""
    wanted = tcl_list(settings.get("regions", ""))
    if not wanted:
        return
    problems, counts = [], []
    for name in wanted[0::2]:
        if name not in design["regions"] or name not in design["groups"]:
            problems.append(f"no region {name}")
            continue
        x0, y0, x1, y1 = design["regions"][name]
        members, _region = design["groups"][name]
        outside = 0
        for member in members:
            component = design["components"].get(member)
            if component is None or component["x"] is None:
                outside += 1
                continue
            box = box_of(component, sizes)
            if box[0] < x0 - 0.001 or box[1] < y0 - 0.001 or box[2] > x1 + 0.001 or box[3] > y1 + 0.001:
                outside += 1
        if outside:
            problems.append(f"{outside} cells of {name} lie outside it")
        counts.append(f"{name} {len(members)}")
    report.check(not problems, "regions", ", ".join(counts) if not problems else "; ".join(problems))


def check_macros(report, settings, design, sizes):
    lane_cell = settings.get("lane_cell")
    if not lane_cell:
        return
    lane_orient = dict(zip(*[iter(tcl_list(settings["lane_orient"]))] * 2))
    ram_orient = dict(zip(*[iter(tcl_list(settings["ram_orient"]))] * 2))
    x0, _y0, x1, _y1 = design["die"]
    middle = (x0 + x1) / 2
    problems = []
    rows = {}
    for name in tcl_list(settings["lane_instances"]):
        component = design["components"].get(name)
        if component is None or component["status"] not in ("FIXED", "PLACED", "FIRM"):
            problems.append(f"{name} is not placed")
            continue
        box = box_of(component, sizes)
        side = "west" if (box[0] + box[2]) / 2 < middle else "east"
        index = int(re.sub(r"\D", "", name) or 0)
        if side != ("west" if index < 4 else "east"):
            problems.append(f"{name} stands in the {side} column")
        if component["orient"] != lane_orient[side]:
            problems.append(f"{name} is {component['orient']}, not {lane_orient[side]}")
        rows[index] = box
    for index in range(4):
        if index in rows and index + 4 in rows and abs(rows[index][1] - rows[index + 4][1]) > 0.01:
            problems.append(f"lanes {index} and {index + 4} are not in one row")
    for index in range(3):
        if index in rows and index + 1 in rows:
            channel = rows[index][1] - rows[index + 1][3]
            if not 0 <= channel <= float(settings["max_channel"]):
                problems.append(f"channel below lane {index} is {channel:.2f} um")

    column_x = {}
    for name, component in design["components"].items():
        if component["master"] != settings.get("ram_cell"):
            continue
        sub = re.search(r"\[(\d+)", name.replace("\\", ""))
        if sub is None:
            problems.append(f"{name} names no subchannel")
            continue
        sub = int(sub.group(1))
        box = box_of(component, sizes)
        lane = rows.get(sub // 2)
        if lane and not (box[1] >= lane[1] - 0.01 and box[3] <= lane[3] + 0.01):
            problems.append(f"SRAM of subchannel {sub} is not at the height of lane {sub // 2}")
        column = (0 if sub // 2 < 4 else 2) + sub % 2
        column_x.setdefault(column, set()).add(round(box[0], 3))
        if component["orient"] != ram_orient[str(column)]:
            problems.append(f"SRAM of subchannel {sub} is {component['orient']}, not {ram_orient[str(column)]}")
        if component["status"] not in ("FIXED", "FIRM", "PLACED"):
            problems.append(f"SRAM of subchannel {sub} is not placed")
    for column, xs in column_x.items():
        if len(xs) != 1:
            problems.append(f"SRAM column {column} is not straight")
    report.check(not problems, "macros",
                 "lanes and SRAMs in place" if not problems else "; ".join(problems[:5]))


def check_chains(report, settings, design):
    limits = tcl_list(settings["scan_chains"])
    chains = {int(limits[index]): int(limits[index + 2]) for index in range(0, len(limits), 3)}
    sync = tcl_list(settings.get("sync_first_stages", ""))
    components = design["components"]
    sinks_of, net_of = {}, {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
            sinks_of.setdefault(net, []).append((inst, pin))

    def port_net(name):
        return net_of.get(("PIN", name))

    def reach(net):
        """SI pins and ports behind a net, through buffers and inverters."""
        found_si, found_ports, queue, seen = [], [], [net], set()
        while queue:
            current = queue.pop()
            if current is None or current in seen:
                continue
            seen.add(current)
            for inst, pin in sinks_of.get(current, []):
                if inst == "PIN":
                    found_ports.append(pin.replace("\\", ""))
                elif pin == "SI":
                    found_si.append(inst)
                elif pin == "A" and components.get(inst, {}).get("master", "").startswith(("BUF", "INV")):
                    queue.append(net_of.get((inst, "Y")))
        return found_si, found_ports

    def follow(net):
        """The flops of one chain, and the scan output where it ends."""
        flops, visited = [], set()
        while net is not None:
            found_si, found_ports = reach(net)
            outputs = [port for port in found_ports if port.startswith("scan_out")]
            if outputs and not found_si:
                return flops, outputs[0]
            if len(found_si) != 1 or found_si[0] in visited:
                return flops, None
            visited.add(found_si[0])
            flops.append(found_si[0])
            net = net_of.get((found_si[0], "QN"))
        return flops, None

    problems, lengths = [], []
    for index, limit in sorted(chains.items()):
        net = port_net(f"scan_in[{index}]")
        flops, end = follow(net)
        if end != f"scan_out[{index}]":
            problems.append(f"chain {index} does not reach scan_out[{index}]")
        if len(flops) > limit:
            problems.append(f"chain {index} holds {len(flops)} flops, over {limit}")
        if flops and any(fnmatch.fnmatchcase(flops[-1].replace("\\", ""), pattern) for pattern in sync):
            problems.append(f"chain {index} ends on the synchronizer stage {flops[-1]}")
        lengths.append(f"{index}:{len(flops)}")
    scan_flops = sum(1 for component in components.values() if component["master"].startswith("SDFH"))
    chained = sum(int(length.split(":")[1]) for length in lengths)
    if chained != scan_flops:
        problems.append(f"{chained} of {scan_flops} scan flops are chained")
    report.check(not problems, "scan chains",
                 " ".join(lengths) if not problems else "; ".join(problems[:5]))


def check_enable_tree(report, settings, design):
    """No net of the scan enable tree drives more sinks than its fanout."""
    limit = int(settings["scan_fanout"])
    enable = None
    for net, pins in design["nets"].items():
        if ("PIN", settings["scan_enable"]) in pins:
            enable = net
    if enable is None:
        raise CannotRun(f"no net on the port {settings['scan_enable']}")
    components = design["components"]
    widest, sinks, queue, seen = 0, 0, [enable], set()
    net_of = {}
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    while queue:
        net = queue.pop()
        if net is None or net in seen:
            continue
        seen.add(net)
        loads = [(inst, pin) for inst, pin in design["nets"].get(net, [])
                 if inst != "PIN" and pin not in ("Y", "QN")]
        widest = max(widest, len(loads))
        for inst, pin in loads:
            if pin == "A" and components.get(inst, {}).get("master", "").startswith(("BUF", "INV")):
                queue.append(net_of.get((inst, "Y")))
            else:
                sinks += 1
    report.check(widest <= limit, "scan enable tree",
                 f"{sinks} sinks, at most {widest} on one net, limit {limit}")


def check_layers(report, settings, design, limits_path):
    try:
        limits = tomllib.loads(Path(limits_path).read_text())
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise CannotRun(f"limits {limits_path}: {error}") from error
    top = limits.get("routing", {}).get("top_layer")
    if top is None:
        raise CannotRun(f"{limits_path} names no top layer")
    level_of = lambda layer: int(layer.lstrip("M"))
    problems = []
    for name in ("signal_layers", "clock_layers"):
        high = settings[name].split("-")[-1]
        if level_of(high) > level_of(top):
            problems.append(f"{name} reach {high}, above {top}")
    for name, pin in design["pins"].items():
        if pin["layer"] and pin["layer"].startswith("M") and level_of(pin["layer"]) > level_of(top):
            problems.append(f"pin {name} on {pin['layer']}, above {top}")
    report.check(not problems, "routing layers",
                 f"up to {top}" if not problems else "; ".join(problems[:5]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level", choices=["bwdet_lane", "bwdet_top"])
    parser.add_argument("def_file")
    parser.add_argument("--settings", help="settings file, default flow/settings/LEVEL.tcl")
    parser.add_argument("--start-def", help="DEF after the scan swap, default build/LEVEL/3_scan.def")
    parser.add_argument("--lane-lef", default="build/bwdet_lane/views/bwdet_lane.lef")
    args = parser.parse_args()

    os.chdir(Path(__file__).resolve().parent.parent)
    settings_file = args.settings or f"flow/settings/{args.level}.tcl"
    report = Report()
    try:
        settings = read_settings(args.level, Path(settings_file).resolve())
        lefs = [settings["tech_lef"]] + tcl_list(settings["kit_lefs"])
        if args.level == "bwdet_top":
            lefs += [settings["ram_lef"], args.lane_lef]
        sizes = lef_sizes(lefs)
        design = read_def(args.def_file)
        start = read_def(args.start_def or f"build/{args.level}/3_scan.def")
        lane_size = sizes.get(settings.get("lane_cell", ""), (0.0, 0.0))
        print(f"checking {args.def_file} against {settings_file}")
        check_utilization(report, args.level, settings, start, design, sizes, lane_size)
        check_pins(report, settings, design)
        check_keep_outs(report, settings, design, sizes)
        check_macros(report, settings, design, sizes)
        check_regions(report, settings, design, sizes)
        check_chains(report, settings, design)
        check_enable_tree(report, settings, design)
        check_layers(report, settings, design, f"signoff/{args.level}.limits.toml")
    except (CannotRun, KeyError, ValueError) as error:
        print(f"ERROR  cannot run: {error}")
        return 2
    if report.misses:
        print(f"{report.misses} checks missed")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
