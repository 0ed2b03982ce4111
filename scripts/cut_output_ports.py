#!/usr/bin/env python3
# ----------------------------------------------------------------------
# cut_output_ports.py
# Turns netlist output ports into internal nets
# ----------------------------------------------------------------------
"""Usage: cut_output_ports.py NETLIST PORT [PORT ...]

Rewrites NETLIST in place. Each named output port leaves the top module's
port list and becomes a wire NAME_cut that keeps its drivers, so that an
equivalence check can compare a scan-stitched netlist with an RTL whose
scan outputs are tied low.
"""
import re
import sys


def cut(text, port):
    declaration = re.search(r"^[ \t]*output[ \t]*(\[[^\]]*\])?[ \t]*" + re.escape(port) + r"[ \t]*;[ \t]*$",
                            text, re.M)
    if not declaration:
        raise SystemExit(f"cut_output_ports: no output {port}")
    width = declaration.group(1) or ""
    text = text.replace(declaration.group(0), f" wire {width} {port}_cut;", 1)

    header_end = text.index(");")
    header = text[:header_end]
    listed = re.search(r",\s*\b" + re.escape(port) + r"\b(?=\s*$)", header)
    if listed:
        header = header[:listed.start()] + header[listed.end():]
    else:
        header, count = re.subn(r"\b" + re.escape(port) + r"\s*,\s*", "", header, count=1)
        if count != 1:
            raise SystemExit(f"cut_output_ports: {port} is not in the port list")
    text = header + text[header_end:]

    text = re.sub(r"\b" + re.escape(port) + r"\[", port + "_cut[", text)
    text = re.sub(r"\(\s*" + re.escape(port) + r"\s*\)", "(" + port + "_cut)", text)
    return text


def main():
    if len(sys.argv) < 3:
        raise SystemExit(__doc__)
    path = sys.argv[1]
    text = open(path).read()
    for port in sys.argv[2:]:
        text = cut(text, port)
    open(path, "w").write(text)


if __name__ == "__main__":
    main()
