#!/usr/bin/env python3
"""Decide the capture ECO from the reports of eco/capture_report.tcl on release 1.0's final layout.

Each corner's report must give the worst setup and hold slack of the func, shift and capture modes, and capture
mode's failing endpoints. The layout needs no repair when every slack is 0 or more and no capture endpoint fails;
the gate then writes its decision and passes. Otherwise it lists the misses and fails: the ECO's repair stage is not
written, because release 1.0 met capture timing when this job was done, and a layout that misses must not be
carried into release 1.1. A report that is missing, or a line that does not parse, fails too.
"""
import argparse
import pathlib
import re
import sys

CORNERS = ("slow", "typ", "fast")
MODES = ("func", "shift", "capture")
MODE_LINE = re.compile(r"^(\w+)\s+setup_wns_ns\s+(-?[0-9.]+)\s+hold_wns_ns\s+(-?[0-9.]+)$")
FAIL_LINE = re.compile(r"^capture (setup|hold): (\d+) failing endpoints, total negative slack (-?[0-9.]+) ns")
PAIR_HEAD = "capture paths between trees"


class GateError(Exception):
    pass


def read_corner(path: pathlib.Path) -> dict:
    if not path.is_file():
        raise GateError(f"{path}: missing")
    slacks, failing, pairs = {}, {}, 0
    in_pairs = False
    for line in path.read_text().splitlines():
        line = line.strip()
        if line.startswith(PAIR_HEAD):
            in_pairs = True
            continue
        if match := MODE_LINE.match(line):
            slacks[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        elif match := FAIL_LINE.match(line):
            failing[match.group(1)] = int(match.group(2))
        elif in_pairs and "->" in line:
            pairs += 1
    for mode in MODES:
        if mode not in slacks:
            raise GateError(f"{path}: no slack line for mode {mode}")
    for check in ("setup", "hold"):
        if check not in failing:
            raise GateError(f"{path}: no capture {check} endpoint line")
    if pairs != 9:
        raise GateError(f"{path}: {pairs} rows of paths between trees, 9 expected")
    return {"slacks": slacks, "failing": failing}


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=pathlib.Path, help="folder of CORNER.txt reports")
    parser.add_argument("--out", required=True, type=pathlib.Path, help="decision file")
    args = parser.parse_args()
    try:
        corners = {corner: read_corner(args.reports / f"{corner}.txt") for corner in CORNERS}
    except GateError as error:
        print(f"capture gate FAIL: {error}")
        return 1
    lines, misses = [], []
    for corner, data in corners.items():
        for mode in MODES:
            setup, hold = data["slacks"][mode]
            lines.append(f"{mode:8s} {corner:5s} setup_wns_ns {setup:8.3f} hold_wns_ns {hold:8.3f}")
            if setup < 0 or hold < 0:
                misses.append(f"{mode} at {corner}: setup {setup:.3f} ns, hold {hold:.3f} ns")
        for check, count in data["failing"].items():
            if count:
                misses.append(f"capture {check} at {corner}: {count} failing endpoints")
    args.out.parent.mkdir(parents=True, exist_ok=True)
    if misses:
        text = "repair needed\n" + "\n".join(misses) + "\n" + "\n".join(lines) + "\n"
        args.out.write_text(text)
        print("capture gate FAIL: release 1.0's layout misses timing, and the ECO has no repair stage:")
        for miss in misses:
            print(f"  {miss}")
        return 1
    text = ("no repair: every mode meets setup and hold at every corner and no capture endpoint fails,\n"
            "so release 1.1's layout is release 1.0's (cells_added 0, nets_rerouted 0)\n" + "\n".join(lines) + "\n")
    args.out.write_text(text)
    print("capture gate PASS: " + text.splitlines()[0])
    return 0


if __name__ == "__main__":
    sys.exit(main())
