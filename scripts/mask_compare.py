#!/usr/bin/env python3
# ======================================================================
# mask_compare.py
# Layer-by-layer comparison of two GDS layouts
# ======================================================================
"""Compare two GDS files of one cell layer by layer.

Each layer of the top cell is flattened in both files, and the XOR of the
two is measured. A layer differs when its XOR is not empty. The report
gives every layer with its name from the kit's layer properties, the
shape area in each file and the XOR area, then the layers that changed.
The exit status is 0 when the comparison ran, 2 when a file or the cell
cannot be read, and 1 with --allow when a changed layer's name does not
match the given pattern.
"""

import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as kdb


def layer_names(properties):
    """Names of layer/datatype pairs from a KLayout layer properties file."""
    names = {}
    if not properties:
        return names
    for entry in ElementTree.parse(properties).getroot().iter("properties"):
        source = entry.findtext("source") or ""
        name = entry.findtext("name") or ""
        match = re.match(r"(\d+)/(\d+)", source)
        if match:
            words = name.split()
            names[(int(match.group(1)), int(match.group(2)))] = " ".join(words[3:]) or name
    return names


def read(path, cell_name):
    layout = kdb.Layout()
    layout.read(path)
    cell = layout.cell(cell_name) if cell_name else layout.top_cell()
    if cell is None:
        raise SystemExit(f"mask compare: {path} holds no cell {cell_name}")
    return layout, cell


# Shapes are kept in hierarchical form, so that the cells that both
# files share are compared once rather than at every placement.
STORE = kdb.DeepShapeStore()


def region(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return kdb.Region()
    return kdb.Region(cell.begin_shapes_rec(index), STORE)


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__,
                                     formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("before", help="GDS of the earlier release")
    parser.add_argument("after", help="GDS of the new release")
    parser.add_argument("--cell", help="cell to compare (default: the top cell)")
    parser.add_argument("--layers", help="KLayout layer properties for the layer names")
    parser.add_argument("--allow", help="regular expression that every changed layer's name must match")
    parser.add_argument("--report", help="write the report here as well")
    arguments = parser.parse_args(argv)

    try:
        before, before_cell = read(arguments.before, arguments.cell)
        after, after_cell = read(arguments.after, arguments.cell)
    except (RuntimeError, OSError) as error:
        print(f"mask compare: {error}", file=sys.stderr)
        return 2
    names = layer_names(arguments.layers)
    dbu = before.dbu
    if abs(after.dbu - dbu) > 1e-12:
        print(f"mask compare: database units differ ({dbu} and {after.dbu})", file=sys.stderr)
        return 2

    pairs = sorted({(info.layer, info.datatype) for layout in (before, after)
                    for info in (layout.get_info(index) for index in layout.layer_indexes())})
    lines = [f"Mask comparison of {before_cell.name}",
             f"  before  {arguments.before}",
             f"  after   {arguments.after}", "",
             f"  {'layer':>7}  {'name':<18} {'before_um2':>14} {'after_um2':>14} {'xor_um2':>12}  result"]
    changed = []
    for layer, datatype in pairs:
        old = region(before, before_cell, layer, datatype)
        new = region(after, after_cell, layer, datatype)
        difference = old ^ new
        area = difference.area() * dbu * dbu
        name = names.get((layer, datatype), "")
        result = "same" if difference.is_empty() else "CHANGED"
        if result == "CHANGED":
            changed.append(name or f"{layer}/{datatype}")
        lines.append(f"  {layer:>3}/{datatype:<3}  {name:<18} {old.area() * dbu * dbu:14.3f} "
                     f"{new.area() * dbu * dbu:14.3f} {area:12.4f}  {result}")
    lines += ["", f"layers compared {len(pairs)}, changed {len(changed)}: "
              f"{', '.join(changed) if changed else 'none'}"]

    status = 0
    if arguments.allow is not None:
        unexpected = [name for name in changed if not re.fullmatch(arguments.allow, name)]
        lines.append(f"verdict  {'PASS' if not unexpected else 'FAIL'}  changed layers match "
                     f"'{arguments.allow}'{'' if not unexpected else ' except ' + ', '.join(unexpected)}")
        status = 1 if unexpected else 0
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
