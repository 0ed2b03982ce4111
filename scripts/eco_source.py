#!/usr/bin/env python3
# ======================================================================
# eco_source.py
# Patched copy of the sources for a functional ECO
# ======================================================================
"""Copy the RTL, model, testbenches and cases, apply the ECO patches in
order, regenerate every case from the patched model, and rewrite the
copy's file lists and design descriptions so that the sign-off command
and the synthesis read the copy from the project's root."""

import argparse
import json
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
COPIED = ("rtl", "model", "tb", "tests", "designs", "doc")
CASES_PLUSARG = "+cases_root="


def prefixed(path, prefix):
    return f"{prefix}/{path}" if path.split("/")[0] in COPIED else path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("destination")
    parser.add_argument("patches", nargs="*")
    arguments = parser.parse_args()

    destination = Path(arguments.destination)
    prefix = arguments.destination.rstrip("/")
    if destination.exists():
        shutil.rmtree(destination)
    destination.mkdir(parents=True)
    for folder in COPIED:
        shutil.copytree(ROOT / folder, destination / folder,
                        ignore=shutil.ignore_patterns("__pycache__", ".pytest_cache"))

    # Patches in the order given
    for patch in arguments.patches:
        with open(ROOT / patch) as handle:
            result = subprocess.run(["patch", "-p1", "--forward", "--no-backup-if-mismatch"],
                                    stdin=handle, cwd=destination, capture_output=True, text=True)
        if result.returncode:
            print(result.stdout + result.stderr, file=sys.stderr)
            print(f"eco source: {patch} does not apply", file=sys.stderr)
            return 1
        print(f"eco source: applied {patch}")

    # Every case from the patched model
    result = subprocess.run([sys.executable, "-m", "model.generate", "--all"], cwd=destination)
    if result.returncode:
        print("eco source: the patched model's case generator failed", file=sys.stderr)
        return 1

    # File lists of the synthesis
    for name in ("lane.f", "top.f"):
        lines = (destination / "rtl" / name).read_text().splitlines()
        (destination / name).write_text(
            "\n".join(prefixed(line.strip(), prefix) if line.strip() and not line.startswith(("#", "//"))
                      else line for line in lines) + "\n")

    # Design descriptions of the sign-off command
    for path in sorted((destination / "designs").glob("*.json")):
        design = json.loads(path.read_text())
        design["files"] = [prefixed(name, prefix) for name in design["files"]]
        design["model"] = prefixed(design["model"], prefix)
        bench = design["bench"]
        bench["files"] = [prefixed(name, prefix) for name in bench["files"]]
        bench["data"] = [prefixed(name, prefix) for name in bench.get("data", [])]
        bench["plusargs"] = [f"{line} {CASES_PLUSARG}{prefix}/tests/cases"
                             for line in bench["plusargs"]]
        path.write_text(json.dumps(design, indent=2) + "\n")
    print(f"eco source: patched copy in {destination}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
