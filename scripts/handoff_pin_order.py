#!/usr/bin/env python3
# ======================================================================
# handoff_pin_order.py
# Lane pin list against the implementation document
# ======================================================================
"""Compare the pin list of the routed lane with the pin table of the
Detector Physical Implementation, section 2.2.

Exit status 0 when the pins follow the table, 1 on a miss and 2 when the
check cannot run (a missing file or a table or line that cannot be read).
"""

import argparse
import re
import sys
from pathlib import Path

SECTION = "2.2 Pins"
CLOCK_NAMES = {"qtr": "clk_qtr", "half": "clk_half", "root": "clk_root", "--": "-"}


class CannotRun(Exception):
    pass


def section_lines(document):
    lines = Path(document).read_text().splitlines()
    try:
        start = next(index for index, line in enumerate(lines) if line.strip() == SECTION)
    except StopIteration as error:
        raise CannotRun(f"{document}: no section '{SECTION}'") from error
    end = next((index for index in range(start + 2, len(lines) - 1)
                if re.fullmatch(r"-{3,}|={3,}", lines[index + 1].strip())
                and lines[index].strip() and not lines[index].startswith(" ")), len(lines))
    return lines[start:end]


def read_table(lines):
    """Rows of (number, port names, clock) of the first simple table."""
    rules = [index for index, line in enumerate(lines) if re.fullmatch(r"=+( +=+)+", line.strip())]
    if len(rules) < 3:
        raise CannotRun("no pin table in the section")
    spans = [match.span() for match in re.finditer(r"=+", lines[rules[0]])]
    if len(spans) != 3:
        raise CannotRun("the pin table has not three columns")

    def cell(line, column):
        start, end = spans[column]
        end = len(line) if column == len(spans) - 1 else spans[column + 1][0]
        return line[start:end].strip()

    rows = []
    for line in lines[rules[1] + 1:rules[2]]:
        if not line.strip():
            continue
        number = cell(line, 0)
        names = re.findall(r"``([A-Za-z0-9_]+)``", cell(line, 1))
        if number:
            if not number.isdigit():
                raise CannotRun(f"unreadable table row: {line.strip()}")
            clock = cell(line, 2)
            if clock not in CLOCK_NAMES:
                raise CannotRun(f"unknown clock '{clock}' in row {number}")
            rows.append((int(number), names, CLOCK_NAMES[clock]))
        elif rows:
            rows[-1][1].extend(names)
        else:
            raise CannotRun(f"table continues before its first row: {line.strip()}")
    if not rows:
        raise CannotRun("the pin table has no rows")
    return rows


def read_summary(lines):
    """Pin count, edge and layer from the section's first sentence."""
    text = " ".join(line.strip() for line in lines)
    match = re.search(r"All ([\d,]+) signal pins lie on the (\w+) edge on (M\d+)", text)
    if not match:
        raise CannotRun("the section gives no pin count, edge and layer")
    return int(match.group(1).replace(",", "")), match.group(2), match.group(3)


def read_pins(path):
    if not Path(path).is_file():
        raise CannotRun(f"no pin list {path}")
    pins = []
    header = None
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split()
        if header is None:
            header = words
            if header != ["pin", "direction", "layer", "edge", "offset", "clock"]:
                raise CannotRun(f"{path}: unexpected header {' '.join(words)}")
            continue
        if len(words) != len(header):
            raise CannotRun(f"{path}: unreadable line '{line.strip()}'")
        pin = dict(zip(header, words))
        try:
            pin["offset"] = float(pin["offset"])
        except ValueError as error:
            raise CannotRun(f"{path}: no offset in '{line.strip()}'") from error
        pins.append(pin)
    if not pins:
        raise CannotRun(f"{path} lists no pin")
    return pins


def split_name(name):
    match = re.fullmatch(r"(.+?)\[(\d+)\]", name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


def expected_order(rows, pins):
    """Pins in the order of the table, bits ascending within each bus."""
    by_base = {}
    for pin in pins:
        base, bit = split_name(pin["pin"])
        by_base.setdefault(base, []).append((bit, pin["pin"]))
    order, clocks, missing = [], {}, []
    for _number, names, clock in rows:
        for name in names:
            if name not in by_base:
                missing.append(name)
                continue
            for _bit, pin in sorted(by_base.pop(name)):
                order.append(pin)
                clocks[pin] = clock
    unlisted = sorted(pin for bits in by_base.values() for _bit, pin in bits)
    return order, clocks, missing, unlisted


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("pins", help="pin list of the routed lane")
    parser.add_argument("--document", default="doc/implementation.rst")
    args = parser.parse_args()

    try:
        lines = section_lines(args.document)
        rows = read_table(lines)
        count, edge, layer = read_summary(lines)
        pins = read_pins(args.pins)
    except (CannotRun, OSError) as error:
        print(f"ERROR  cannot run: {error}")
        return 2

    misses = 0
    print(f"checking {args.pins} against section {SECTION} of {args.document}")

    # Count, edge and layer
    wrong = [pin["pin"] for pin in pins if pin["edge"] != edge or pin["layer"] != layer]
    ok = len(pins) == count and not wrong
    detail = f"{len(pins)} pins, {count} in the document, all on the {edge} edge on {layer}"
    if wrong:
        detail = f"{len(wrong)} pins off the {edge} edge or {layer}, first {wrong[0]}"
    print(f"{'PASS' if ok else 'FAIL'}  pin edge: {detail}")
    misses += not ok

    # Order along the edge
    order, clocks, missing, unlisted = expected_order(rows, pins)
    actual = [pin["pin"] for pin in sorted(pins, key=lambda pin: pin["offset"])]
    moved = [(index, want, have) for index, (want, have) in enumerate(zip(order, actual)) if want != have]
    problems = []
    if missing:
        problems.append(f"no pin for {', '.join(missing)}")
    if unlisted:
        problems.append(f"{len(unlisted)} pins not in the table, first {unlisted[0]}")
    if moved:
        index, want, have = moved[0]
        problems.append(f"{len(moved)} pins out of place, first at position {index + 1}: "
                        f"{have} where the table puts {want}")
    if problems:
        print(f"FAIL  pin order: {'; '.join(problems)}")
        misses += 1
    else:
        print(f"PASS  pin order: {len(order)} pins in the order of {len(rows)} table rows, "
              "from north, bits ascending")

    # Clocks are listed, not judged: the scan outputs are timed on the clock
    # of their chain, where the table gives the group's clock.
    differ = [pin for pin in pins if pin["pin"] in clocks and pin["clock"] != clocks[pin["pin"]]]
    for pin in differ:
        print(f"NOTE  {pin['pin']} is timed on {pin['clock']}, the table gives {clocks[pin['pin']]}")

    if misses:
        print(f"{misses} checks missed")
        return 1
    print("all checks passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
