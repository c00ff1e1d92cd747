#!/usr/bin/env python3
"""Runs the floorplan check on the copies that make_cases.tcl writes, each of which must pass or fail as listed."""
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", required=True, help="placed database to copy")
parser.add_argument("--floorplan", required=True, help="the database the core was sized on")
parser.add_argument("--out", default="build/own_lp/floorplan_cases")
parser.add_argument("--jobs", type=int, default=4)
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
for old in out.glob("*.odb"):
    old.unlink()

command = ["timeout", "1800", "openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "-log",
           str(out / "make_cases.log"), "tests/cases/floorplan/make_cases.tcl"]
run = subprocess.run(command, env=dict(os.environ, CASE_ODB=args.odb, CASE_OUT=str(out)), stdout=subprocess.DEVNULL,
                     stderr=subprocess.PIPE, text=True)
if run.returncode:
    sys.exit(f"make_cases.tcl exited with {run.returncode}\n{run.stderr}")
changed = {line.split()[0]: line.split()[1:] for line in (out / "cases.txt").read_text().splitlines()}
cell = re.escape(changed["keepout_cell"][0])
macro = re.escape(changed["flipped_macro"][0])
net = re.escape(changed["wiring"][0])

# Case, stage, exit status, the items that must fail, and patterns of which each must match a line of the output.
# Every reason given for a failure must match one of the patterns too, so a case fails on its own change alone.
cases = [
    ("unchanged", "placed", 0, [], [r"^check-floorplan PASS$"]),
    ("unchanged", "final", 1, ["routing layers"], [r"^ +the final layout has no signal wiring$"]),
    ("legal", "final", 0, [], [r"^pass  routing layers .* wiring on Metal4-Metal5$"]),
    ("keepout_cell", "placed", 1, ["keep-out"], [rf"^ +1 instances in the keep-out, such as {cell} sg13g2_inv_"]),
    ("keepout_open", "placed", 1, ["keep-out"], [r"^ +keep-out is open on Metal3$",
                                                 r"^ +keep-out has no hard placement blockage$"]),
    ("flipped_macro", "placed", 1, ["macros"], [rf"^ +{macro} is MY$", rf"^ +{macro} is MY, the stack wants R0$"]),
    ("swapped_pads", "placed", 1, ["pad sides"], [r"^ +pads on the north edge are out of order$"]),
    ("scan", "placed", 1, ["scan chains"], [r"^ +chain \d is broken: 0 scan loads on .* after \d+ flops$",
                                            r"^ +chain lengths \d+ to \d+ are not balanced$",
                                            r"^ +chains hold \d+ of \d+ scan flops$",
                                            r"^ +1 scan flops miss the scan enable$"]),
    ("wiring", "placed", 1, ["keep-out", "routing layers"], [rf"^ +\d+ wire shapes of 1 nets over the keep-out, "
                                                             rf"such as wire Metal4 of {net}$",
                                                             r"^ +\d+ signal wires on TopMetal1$"]),
    ("grown", "placed", 1, ["utilization"], [r"^ +[\d.]+% placed is more than 4.0 points over 52%$"]),
    ("truncated", "placed", 2, None, [r"^check-floorplan FAIL: scripts/check_floorplan.tcl on .* exited with"]),
    ("missing", "placed", 2, None, [r"^check-floorplan FAIL: missing database .*missing\.odb$"]),
]


def run_case(case):
    name, stage, status, failing, patterns = case
    report = out / f"{name}_{stage}" / "check_floorplan.txt"
    command = [sys.executable, "scripts/check_floorplan.py", "--odb", str(out / f"{name}.odb"), "--floorplan",
               args.floorplan, "--stage", stage, "--report", str(report)]
    result = subprocess.run(command, capture_output=True, text=True)
    lines = result.stdout.splitlines()
    failed = [match[1].strip() for line in lines if (match := re.match(r"FAIL  (.{15}) ", line))]
    missing = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in lines)]
    reasons = [line for line in lines if line.startswith("      ") and not line.strip().startswith("note ")]
    unexpected = [line for line in reasons if not any(re.search(pattern, line) for pattern in patterns)]
    good = result.returncode == status and not missing and not unexpected \
        and (failing is None or sorted(failed) == sorted(failing))
    text = f"{name} ({stage}): exit {result.returncode}, failed {', '.join(failed) or 'nothing'}; wanted exit {status}"
    if failing is not None:
        text += f", failed {', '.join(failing) or 'nothing'}"
    text += "".join(f"\n    no line matches {pattern}" for pattern in missing)
    text += "".join(f"\n    unexpected: {line.strip()}" for line in unexpected)
    text += "".join(f"\n    {line.strip()}" for line in lines if line.startswith(("      ", "check-floorplan FAIL")))
    if not good:
        text += f"\n    {result.stderr.strip()[-500:]}"
    return good, text


with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    outcomes = list(pool.map(run_case, cases))
for good, text in outcomes:
    print(text)
wrong = sum(1 for good, text in outcomes if not good)
print(f"floorplan cases: {len(cases) - wrong} of {len(cases)} as wanted")
sys.exit(1 if wrong else 0)
