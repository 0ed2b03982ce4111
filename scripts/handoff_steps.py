#!/usr/bin/env python3
# ======================================================================
# handoff_steps.py
# Steps of the hand-off that need no layout tool
# ======================================================================
"""Steps of make handoff that need no layout tool or timer.

inputs    checks that every input comes from the routed databases in build/
run       runs one command of the target with its log and wall time
sdc       writes sdc_check.txt from the timer's reads and the slack tables
readme    writes README.txt, with what the models leave out
manifest  fails on a missing or empty view and writes MANIFEST.txt

Exit status 0 on success, 1 on a stale or missing input or view, and 2
when a step cannot run. The run step passes on its command's status.
"""

import argparse
import hashlib
import os
import re
import subprocess
import sys
import time
from pathlib import Path

LANE = "bwdet_lane"
TOP = "bwdet_top"
LEVELS = (LANE, TOP)
CORNERS = {"SS": "slow", "TT": "typical", "FF": "fast"}
MODES = ("func", "shift")


class CannotRun(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def stamp(path):
    """{file: checksum} of a content stamp, as sha256sum writes it."""
    if not Path(path).is_file():
        raise CannotRun(f"no stamp {path}")
    found = {}
    for line in Path(path).read_text().splitlines():
        checksum, _, name = line.partition("  ")
        if len(checksum) != 64 or not name:
            raise CannotRun(f"{path}: unreadable line '{line}'")
        found[name] = checksum
    return found


# ----------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------
def check_inputs(args):
    """Each product that the hand-off copies or reads was made from the
    routed database now in build/, and after the stamp that records it."""
    problems, lines = [], []
    checksums = {}

    def need(path):
        if not Path(path).is_file() or Path(path).stat().st_size == 0:
            problems.append(f"{path} is missing or empty")
            return False
        return True

    def made_from(products, stamp_file, inputs, target):
        recorded = stamp(stamp_file)
        for name in inputs:
            if name not in recorded:
                raise CannotRun(f"{stamp_file} does not record {name}")
            if name not in checksums:
                checksums[name] = sha256(name) if need(name) else None
            if recorded[name] != checksums[name]:
                problems.append(f"{stamp_file} records another {name}: run make {target}")
                return
        for product in products:
            if need(product) and os.path.getmtime(product) < os.path.getmtime(stamp_file):
                problems.append(f"{product} is older than {stamp_file}: run make {target}")
                return
        lines.append(f"ok    {', '.join(products)}")

    folders = {LANE: args.lane_dir, TOP: args.top_dir}
    for level in LEVELS:
        build = folders[level]
        route = f"{build}/10_route.odb"
        made_from([f"{build}/10_route.def", f"{build}/10_route.v"], f"{build}/stamps/10_route.sum", [],
                  f"{'lane' if level == LANE else 'top'}-route")
        final = "lane-final" if level == LANE else "top-final"
        made_from([f"{build}/{level}.ss.spef", f"{build}/{level}.ff.spef"],
                  f"{build}/stamps/final_report.sum", [route], final)
        gds_inputs = [route]
        if level == TOP:
            gds_inputs += [f"{args.lane_dir}/final/{LANE}.lef", f"{args.lane_dir}/final/{LANE}.gds"]
        made_from([f"{build}/final/{level}.gds"], f"{build}/stamps/gds.sum", gds_inputs,
                  f"{'lane' if level == LANE else 'top'}-gds")

    lane, top = args.lane_dir, args.top_dir
    views = [f"{lane}/final/{LANE}_{name}.lib" for name in CORNERS.values()]
    views.append(f"{lane}/final/{LANE}.lef")
    made_from([f"{lane}/{LANE}.tt.spef"] + views, f"{lane}/stamps/final_views.sum",
              [f"{lane}/10_route.odb"], "lane-final-views")

    # The top must have been built against the lane views that are there
    # now: from its floorplan on, or in an ECO from its patch on.
    if args.eco:
        made_from([f"{top}/11_patch.odb"], f"{top}/stamps/11_patch.sum", views, "top-route ECO=1")
    else:
        made_from([f"{top}/1_floorplan.odb"], f"{top}/stamps/1_floorplan.sum", views, "top-route")

    # The report names the routed databases by checksum and is rewritten
    # only when it changes, so that the views follow a new route and
    # nothing else.
    text = [f"route {checksums.get(f'{folders[level]}/10_route.odb')}  {folders[level]}/10_route.odb"
            for level in LEVELS]
    text += lines + [f"STALE {line}" for line in problems]
    report = Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    if not report.is_file() or report.read_text() != "\n".join(text) + "\n":
        report.write_text("\n".join(text) + "\n")
    for line in problems:
        print(f"handoff inputs: {line}")
    if problems:
        return 1
    print(f"handoff inputs: {len(lines)} groups of inputs from the routed databases")
    return 0


# ----------------------------------------------------------------------
# run
# ----------------------------------------------------------------------
def run_step(args):
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        raise CannotRun("no command")
    Path(args.log).parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with open(args.log, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, check=False).returncode
    seconds = time.monotonic() - start
    with open(args.times, "a") as times:
        times.write(f"{args.name:<36} {seconds:7.1f} s  exit {status}\n")
    if status:
        print(f"handoff: {args.name} failed (exit {status}), log {args.log}")
    return status


# ----------------------------------------------------------------------
# sdc
# ----------------------------------------------------------------------
def port_slacks(path):
    """{(side, clock, check): slack} of an arrivals file."""
    if not Path(path).is_file():
        raise CannotRun(f"no {path}")
    found = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:1] == ["ports"]:
            if len(words) != 5:
                raise CannotRun(f"{path}: unreadable line '{line}'")
            found[tuple(words[1:4])] = float(words[4])
    if not found:
        raise CannotRun(f"{path} holds no port slack")
    return found


def sdc_check(args):
    checks = Path(args.checks)
    arrivals = Path(args.arrivals)
    failed = 0
    out = []
    out.append("Standalone SDC check of the hand-off")
    out.append("")
    out.extend(wrap("Each SDC is read once by the timer at its own corner with the final netlist "
                    "and that corner's SPEF, the top flat with the lane netlist and SPEF under "
                    "every lane instance. A warning while the SDC is read, such as an object that "
                    "matches nothing, fails the check."))
    out.append("")
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                name = f"{level}.{mode}.{corner.lower()}"
                path = checks / f"{name}.txt"
                if not path.is_file() or path.stat().st_size == 0:
                    out.append(f"FAIL  {name}.sdc {corner}: no result ({path})")
                    failed += 1
                    continue
                text = path.read_text().rstrip()
                if not text.startswith("PASS"):
                    failed += 1
                out.append(text)
    out.append("")

    out.extend(wrap("Worst port slack in ps, by the clock at the path's end, with the level's own "
                    "constraints and with the standalone SDC of the same corner, both in the layout "
                    "tool on the routed database with that corner's SPEF."))
    out.append("")
    out.append(f"{'level':<11} {'mode':<6} {'corner':<6} {'ports':<5} {'clock':<9} {'check':<6} "
               f"{'own':>9} {'standalone':>10} {'change':>7}")
    worst_output = 0.0
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                own = port_slacks(arrivals / f"{level}.{mode}.{corner}.txt")
                standalone = port_slacks(arrivals / f"{level}.{mode}.{corner}.standalone.txt")
                for key in sorted(own, key=lambda key: (key[2] != "setup", key[0], key[1])):
                    side, clock, check = key
                    if key not in standalone:
                        raise CannotRun(f"no standalone slack for {level} {mode} {corner} {key}")
                    change = standalone[key] - own[key]
                    if side == "from" and abs(change) > 0.15:
                        out.append(f"      input slack of {level} {mode} {corner} {clock} {check} "
                                   f"changed by {change:.1f} ps")
                        failed += 1
                    if side == "to":
                        worst_output = min(worst_output, change)
                    out.append(f"{level:<11} {mode:<6} {corner:<6} {side:<5} {clock:<9} {check:<6} "
                               f"{own[key]:9.1f} {standalone[key]:10.1f} {change:7.1f}")
    out.append("")
    out.extend(wrap(f"Input slacks are unchanged. Output slacks may fall, by at most {-worst_output:.1f} ps "
                    "here, because a delay against the clock at its port gives up the credit for "
                    "the clock path that the launching register has in common with the reference "
                    "register of the level's own constraints."))
    out.append("")
    out.append("PASS" if not failed else f"FAIL  {failed} problems")
    Path(args.output).write_text("\n".join(out) + "\n")
    print(f"handoff sdc check: {'PASS' if not failed else 'FAIL'}, {args.output}")
    return 1 if failed else 0


# ----------------------------------------------------------------------
# readme
# ----------------------------------------------------------------------
def liberty_ports(path):
    """Pins of a timing model and the pins that have at least one arc."""
    text = Path(path).read_text()
    pins, timed, related = [], set(), {}
    current = None
    for line in text.splitlines():
        match = re.match(r'\s*pin\("([^"]+)"\)', line)
        if match:
            current = match.group(1)
            pins.append(current)
            continue
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"', line)
        if match and current:
            timed.add(current)
            related[match.group(1)] = related.get(match.group(1), 0) + 1
    if not pins:
        raise CannotRun(f"{path} has no pins")
    return pins, timed, related


def buses(names):
    """Names with their bits folded, such as ahb_haddr[0:1]."""
    groups = {}
    for name in names:
        match = re.fullmatch(r"(.+)\[(\d+)\]", name)
        base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        groups.setdefault(base, []).append(bit)
    parts = []
    for base in sorted(groups):
        bits = sorted(bit for bit in groups[base] if bit is not None)
        if not bits:
            parts.append(base)
            continue
        runs, start = [], bits[0]
        for previous, bit in zip(bits, bits[1:] + [None]):
            if bit != previous + 1:
                runs.append(f"{start}" if start == previous else f"{start}:{previous}")
                start = bit
        parts.append(f"{base}[{','.join(runs)}]")
    return parts


def wrap(text, width=74):
    words, lines, line = text.split(), [], ""
    for word in words:
        if line and len(line) + 1 + len(word) > width:
            lines.append(line)
            line = word
        else:
            line = f"{line} {word}" if line else word
    if line:
        lines.append(line)
    return lines


def readme(args):
    handoff = Path(args.handoff)
    out = []

    def paragraph(text):
        out.extend(wrap(text))
        out.append("")

    out.append("Detector Hand-off Views")
    out.append("=======================")
    out.append("")
    paragraph("This folder holds the views of the routed lane bwdet_lane and the routed top "
              "bwdet_top, which contains eight lane instances and sixteen fakeram7_256x32 SRAMs. "
              "Every view comes from the routed databases of one build, and MANIFEST.txt gives "
              "the commit, size and checksum of each file. The folder is written by make handoff "
              "(flow/handoff.mk).")

    out.append("1 Views")
    out.append("-------")
    out.append("")
    rows = [
        ("bwdet_*.gds", "layout, the top with the lane and the SRAMs as instances"),
        ("bwdet_*.lef", "abstract with signal pins, VDD and VSS pins and blockages"),
        ("bwdet_*_{slow,typical,fast}.lib", "timing model of each corner, functional mode"),
        ("bwdet_*.v", "final netlist, without the tap cells"),
        ("bwdet_*.pg.v", "final netlist with VDD and VSS and every physical cell"),
        ("bwdet_*.{ss,tt,ff}.spef", "extracted parasitics of each corner"),
        ("bwdet_*.{func,shift}.{ss,tt,ff}.sdc", "standalone constraints of each mode and corner"),
        ("sdc_check.txt", "the timer's read of each SDC and the slack comparison"),
        ("bwdet_top.context.sdc", "divided clocks of the top for flat chip timing"),
        ("bwdet_top.model_context.sdc", "exceptions of the top for chip timing by its models"),
        ("bwdet_top_context_check.txt", "chip reading of the divided clock ports, setup at SS"),
        ("bwdet_top_context_hold.txt", "chip reading of the divided clock ports, hold at FF"),
        ("bwdet_lane.pins.txt", "lane pins in their order along the east edge"),
        ("pin_order.txt", "check of that order against the implementation document"),
        ("bwdet_top_crossings.txt", "clock arrival difference of the radio clock crossings"),
    ]
    for name, text in rows:
        out.append(f"  {name:<36} {text}")
    out.append("")

    out.append("2 Timing Models")
    out.append("---------------")
    out.append("")
    paragraph("Each corner's model is written in a layout tool run of its own, from the "
              "functional standalone SDC of that corner without its set_driving_cell line, so "
              "that no driving cell is counted into the arcs. The chip supplies its own drivers.")
    for level in LEVELS:
        pins, timed, related = liberty_ports(handoff / f"{level}_slow.lib")
        untimed = [pin for pin in pins if pin not in timed and pin not in ("VDD", "VSS")]
        clocks = ", ".join(f"{name} ({count})" for name, count in sorted(related.items()))
        paragraph(f"{level}: {len(pins)} pins. The arcs are related to {clocks}. "
                  f"Pins without an arc: {', '.join(buses(untimed)) or 'none'}.")
    paragraph("The models leave out the following, which chip timing must cover itself.")
    notes = [
        "The top divides clk_half and clk_qtr from clk_root inside the block, so its model "
        "gives every port of a divided clock against clk_root, with the delay through the "
        "divider counted in. The timer reads no divide ratio from a Liberty model, so chip "
        "timing with the models must give the sample and tag ports (west_*, east_*, tag_*), "
        "which are captured or launched on every fourth clk_root edge, a multicycle of 4 for "
        "setup and 3 for hold from the divider phase that div_sync marks: "
        "bwdet_top.model_context.sdc holds these exceptions. A flat reading with "
        "bwdet_top.context.sdc needs no exception (section 3).",
        "Arcs between the radio clocks inside the block (the clk_root, clk_half and clk_qtr "
        "crossings) are internal and are not in the model; bwdet_top_crossings.txt shows "
        "their clock arrival differences.",
        "The layout tool leaves exceptions with -through or -to out of a model. In these "
        "constraints they are the hclk crossings between registers, which have no port arc.",
        "The SRAMs have a typical view only, so every corner of the top reads it, with the "
        "derate of 0.90 and 1.10 that the SDC sets on it.",
        "The models are written in functional mode. Shift timing (scan_en free, test_mode "
        "high) is in the shift SDC only, and scan_en and test_mode have no arc.",
        "Unused inputs and outputs tied to a constant have no arc.",
    ]
    for note in notes:
        lines = wrap(note, 70)
        out.append(f"  - {lines[0]}")
        out.extend(f"    {line}" for line in lines[1:])
    out.append("")

    out.append("3 Constraints")
    out.append("-------------")
    out.append("")
    paragraph("The SDC files are generated from constraints/ by scripts/handoff_sdc.tcl and "
              "source no other file. The level's own constraints count port budgets from the "
              "mean clock arrival at the port registers. Here each budget is a number against "
              "the clock at its port, with the clock arrival of one corner from the routed "
              "layout added, so each file holds for setup and hold at its own corner and must "
              "be read at that corner only (bwdet_top.func.tt.sdc at TT). A divided clock's "
              "delay up to the divider output is counted by the timer and left out of the "
              "numbers. Every exception keeps its comment.")
    paragraph("bwdet_top.context.sdc is generated from the top's functional constraints and "
              "final netlist by scripts/handoff_context.tcl. A chip that reads the netlists and "
              "SPEF flat sets bwdet_instance to the path of its bwdet_top instance and sources "
              "the file after its own clocks. The file makes clk_half and clk_qtr generated "
              "clocks on the divider drivers, from the clock at the instance's clk_root pin, so "
              "the divided clock ports are timed against the chip's own divide-by-4 clocks with "
              "no exception. The timer then takes both to rise on the same clk_root edges, which "
              "holds when div_sync is sampled high on the clk_root edge just before a rising edge "
              "of the chip's clk_qtr. bwdet_top_context_check.txt gives such a reading in a "
              "small chip wrapper for setup at SS, where each port path spans four clk_root "
              "periods, and bwdet_top_context_hold.txt for hold at FF, where each is checked at "
              "its launch edge. Each report also gives the same paths through that corner's "
              "model, with the chip's clocks alone (one clk_root period for setup) and with "
              "bwdet_top.model_context.sdc (the spans of the flat reading).")
    paragraph("bwdet_top.model_context.sdc is for a chip that reads the timing models. With "
              "bwdet_instance set as above and the file sourced after the chip's clocks, it gives "
              "the west_* inputs a multicycle of 4 for setup and 3 for hold counted in periods of "
              "the model's clk_root at the capture end, and the east_* and tag_* outputs the same "
              "counted at the launch end. It assumes that the chip's own registers on these ports "
              "run on a divide-by-4 clock in the phase that div_sync marks.")

    out.append("4 Parasitics and Layout")
    out.append("-----------------------")
    out.append("")
    paragraph("The kit has one set of extraction rules, so the SS, TT and FF SPEF files of a "
              "level hold the same parasitics, apart from rounding. The top's TT SPEF is "
              "extracted in the hand-off run, and the others come from the final timing runs.")
    paragraph("The kit ships the SRAM as an abstract only, so bwdet_top.gds holds each SRAM as "
              "an empty cell named fakeram7_256x32, which the chip's GDS must fill. The lane is "
              "an instance of its own GDS.")
    Path(args.output).write_text("\n".join(out).rstrip() + "\n")
    print(f"handoff readme: {args.output}")
    return 0


# ----------------------------------------------------------------------
# manifest
# ----------------------------------------------------------------------
def expected_views():
    names = ["README.txt", "sdc_check.txt", "pin_order.txt", f"{LANE}.pins.txt", f"{TOP}_crossings.txt",
             f"{TOP}.context.sdc", f"{TOP}.model_context.sdc", f"{TOP}_context_check.txt",
             f"{TOP}_context_hold.txt"]
    for level in LEVELS:
        names += [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.pg.v"]
        names += [f"{level}_{name}.lib" for name in CORNERS.values()]
        names += [f"{level}.{corner.lower()}.spef" for corner in CORNERS]
        names += [f"{level}.{mode}.{corner.lower()}.sdc" for mode in MODES for corner in CORNERS]
    return names


def manifest(args):
    handoff = Path(args.handoff)
    missing = [name for name in expected_views()
               if not (handoff / name).is_file() or (handoff / name).stat().st_size == 0]
    for name in missing:
        print(f"handoff manifest: {handoff / name} is missing or empty")
    if missing:
        return 1

    try:
        commit = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True,
                                check=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True,
                                check=True).stdout
    except (OSError, subprocess.CalledProcessError) as error:
        raise CannotRun(f"git: {error}") from error
    if status.strip():
        commit += "-dirty"

    files = sorted(path for path in handoff.rglob("*") if path.is_file() and path.name != "MANIFEST.txt")
    lines = [f"Hand-off views built from commit {commit}", "",
             f"{'bytes':>12}  {'sha256':<64}  file"]
    for path in files:
        lines.append(f"{path.stat().st_size:12d}  {sha256(path)}  {path.relative_to(handoff)}")
    (handoff / "MANIFEST.txt").write_text("\n".join(lines) + "\n")
    print(f"handoff manifest: {len(files)} files at {commit}")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    steps = parser.add_subparsers(dest="step", required=True)
    step = steps.add_parser("inputs")
    step.add_argument("--report", required=True)
    step.add_argument("--lane-dir", default=f"build/{LANE}")
    step.add_argument("--top-dir", default=f"build/{TOP}")
    step.add_argument("--eco", action="store_true",
                      help="the levels are a functional ECO on routed databases")
    step = steps.add_parser("run")
    step.add_argument("--name", required=True)
    step.add_argument("--log", required=True)
    step.add_argument("--times", required=True)
    step.add_argument("command", nargs=argparse.REMAINDER)
    step = steps.add_parser("sdc")
    step.add_argument("--checks", required=True)
    step.add_argument("--arrivals", required=True)
    step.add_argument("--output", required=True)
    step = steps.add_parser("readme")
    step.add_argument("--handoff", required=True)
    step.add_argument("--output", required=True)
    step = steps.add_parser("manifest")
    step.add_argument("--handoff", required=True)
    args = parser.parse_args()

    os.chdir(Path(__file__).resolve().parent.parent)
    run = {"inputs": check_inputs, "run": run_step, "sdc": sdc_check, "readme": readme,
           "manifest": manifest}[args.step]
    try:
        return run(args)
    except (CannotRun, OSError, ValueError) as error:
        print(f"handoff {args.step}: cannot run: {error}")
        return 2


if __name__ == "__main__":
    sys.exit(main())
