#!/usr/bin/env python3
"""Runs the routing-layer check on the copies that make_cases.tcl writes, each of which must pass or fail."""
import argparse
import os
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", required=True, help="placed or routed database to copy")
parser.add_argument("--out", default="build/own/routing_layers_cases")
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for old in out.glob("*"):
    if old.is_file():
        old.unlink()


def openroad(script, log, **env):
    command = ["timeout", "1800", "openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "-log", str(log), script]
    run = subprocess.run(command, env=dict(os.environ, **env), stdout=subprocess.DEVNULL, stderr=subprocess.PIPE, text=True)
    return run.returncode, run.stderr


status, errors = openroad("tests/cases/routing_layers/make_cases.tcl", out / "make_cases.log", CASE_ODB=args.odb, CASE_OUT=str(out))
if status != 0:
    sys.exit(f"make_cases.tcl exited with {status}\n{errors}")
nets = dict(line.split(" ", 1) for line in (out / "nets.txt").read_text().splitlines())
wire_net = re.escape(nets["wire"])
special_net = re.escape(nets["special"])

# Case, CHECK_ALLOW_UNROUTED, verdict, and patterns of which each must match a line of the result
cases = [
    ("unchanged", "1", "PASS", [r"^offending nets 0, undecoded nets 0$"]),
    ("unchanged", "0", "FAIL", [r"^FAIL no signal or clock net has wiring"]),
    ("legal", "0", "PASS", [r"^layer Metal3 ", r"^layer Metal4 ", r"^layer Via4 ", r"^layer Metal5 "]),
    ("bad", "0", "FAIL", [rf"^FAIL net {wire_net}: .*\b1 via TopVia1\w* \(TopVia1, ",
                          rf"^FAIL net {wire_net}: .*\b1 segment on TopMetal1\b",
                          rf"^FAIL net {special_net}: 1 special on TopMetal2$",
                          r"^offending nets 2, undecoded nets 0$"]),
    ("truncated", "0", "FAIL", []),
]

wrong = 0
for name, allow, want, patterns in cases:
    folder = out / f"{name}_{allow}"
    status, errors = openroad("scripts/checks/routing_layers.tcl", out / f"{name}_{allow}.log", CHECK_ODB=str(out / f"{name}.odb"),
                              CHECK_OUT=str(folder), CHECK_ALLOW_UNROUTED=allow)
    result = folder / "result.txt"
    lines = result.read_text().splitlines() if result.exists() else []
    verdict = "PASS" if status == 0 and lines[-1:] == ["check-routing-layers PASS"] else "FAIL"
    missing = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in lines)]
    good = verdict == want and not missing and (want == "PASS" or status != 0)
    print(f"{name} (unrouted {'allowed' if allow == '1' else 'not allowed'}): exit {status}, {verdict}, wanted {want}"
          + "".join(f"\n    no line matches {pattern}" for pattern in missing))
    for line in lines:
        if line.startswith("FAIL"):
            print(f"    {line}")
    if not good:
        wrong += 1
        if errors.strip():
            print("    " + errors.strip().splitlines()[-1])

print(f"routing-layer cases: {len(cases) - wrong} of {len(cases)} as wanted")
sys.exit(1 if wrong else 0)
