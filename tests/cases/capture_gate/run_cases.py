#!/usr/bin/env python3
"""Runs eco/capture_gate.py on corner reports written here, each of which must pass or fail as stated.

The good case has the layout of eco/capture_report.tcl's reports with every slack met. Each bad case changes one
thing: a capture hold miss, a func setup miss, a failing capture endpoint with met worst slack lines, a missing mode
line, a missing corner, and a cut table of paths between trees.
"""
import argparse
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--out", default="build/own/capture_gate_cases")
args = parser.parse_args()
out = pathlib.Path(args.out)

PAIRS = [f"{a} -> {b}" for a in ("core", "tb", "spi") for b in ("core", "tb", "spi")]


def report(corner, slacks=None, failing=None, drop_mode=None, pairs=9):
    slacks = slacks or {}
    failing = failing or {}
    lines = [f"# {corner} corner, {corner}.spef; slack in ns"]
    for mode in ("func", "shift", "capture"):
        if mode == drop_mode:
            continue
        setup, hold = slacks.get(mode, (1.0, 0.03))
        lines.append(f"{mode:8s} setup_wns_ns {setup:8.3f}  hold_wns_ns {hold:8.3f}")
    for check in ("setup", "hold"):
        count = failing.get(check, 0)
        lines.append(f"capture {check}: {count} failing endpoints, total negative slack {-0.01 * count:.3f} ns; "
                     f"{count} endpoints under 0.2 ns")
    lines.append("capture paths between trees (worst path from the registers of one tree to those of another)")
    lines.append("  trees            setup_ns    hold_ns   hold<0")
    for pair in PAIRS[:pairs]:
        lines.append(f"  {pair:14s} {10.0:10.3f} {0.1:10.3f} {0:8d}")
    return "\n".join(lines) + "\n"


cases = {
    "good": ("PASS", {}, [r"^capture gate PASS: no repair"]),
    "capture_hold_miss": ("FAIL", {"fast": dict(slacks={"capture": (15.0, -0.012)})},
                          [r"capture at fast: setup 15.000 ns, hold -0.012 ns"]),
    "func_setup_miss": ("FAIL", {"slow": dict(slacks={"func": (-0.004, 0.05)})},
                        [r"func at slow: setup -0.004 ns"]),
    "failing_endpoint": ("FAIL", {"typ": dict(failing={"hold": 3})}, [r"capture hold at typ: 3 failing endpoints"]),
    "missing_mode": ("FAIL", {"slow": dict(drop_mode="capture")}, [r"no slack line for mode capture"]),
    "missing_corner": ("FAIL", {"typ": None}, [r"typ\.txt: missing"]),
    "cut_table": ("FAIL", {"fast": dict(pairs=7)}, [r"7 rows of paths between trees, 9 expected"]),
}

failures = 0
for name, (verdict, changes, patterns) in cases.items():
    folder = out / name
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*"):
        old.unlink()
    for corner in ("slow", "typ", "fast"):
        if corner in changes and changes[corner] is None:
            continue
        (folder / f"{corner}.txt").write_text(report(corner, **changes.get(corner, {})))
    run = subprocess.run([sys.executable, "eco/capture_gate.py", "--reports", str(folder),
                          "--out", str(folder / "eco.txt")], capture_output=True, text=True)
    text = run.stdout + run.stderr
    got = "PASS" if run.returncode == 0 else "FAIL"
    missing = [p for p in patterns if not re.search(p, text, re.MULTILINE)]
    if got != verdict or missing:
        failures += 1
        print(f"case {name}: expected {verdict}, got {got}; unmatched {missing}\n{text}")
    else:
        print(f"case {name}: {got} as expected")
print(f"{len(cases) - failures} of {len(cases)} capture gate cases as expected")
sys.exit(1 if failures else 0)
