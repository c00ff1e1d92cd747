#!/usr/bin/env python3
"""Utilization of a placed or final database, as the floorplan check measures and holds it."""
import argparse
import pathlib
import re
import subprocess
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", required=True)
parser.add_argument("--floorplan", default="build/flow/floorplan.odb", help="the database the core was sized on")
parser.add_argument("--out", default="build/own/utilization")
parser.add_argument("--stage", choices=["placed", "final"], default="final")
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()


def main():
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in (args.odb, args.floorplan):
        if not pathlib.Path(path).is_file():
            raise RuntimeError(f"missing {path}")
    report = out / "check_floorplan.txt"
    report.unlink(missing_ok=True)

    # The floorplan check exits 1 when any of its checks fails; only the utilization line is judged here
    command = [sys.executable, "scripts/check_floorplan.py", "--odb", args.odb, "--floorplan", args.floorplan,
               "--stage", args.stage, "--report", str(report)]
    run = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
    (out / "check_floorplan.log").write_text(run.stdout + run.stderr)
    if run.returncode not in (0, 1) or not report.is_file():
        raise RuntimeError(f"check_floorplan.py exited with {run.returncode}:\n{(run.stdout + run.stderr)[-2000:]}")

    lines = report.read_text().splitlines()
    heads = [k for k, line in enumerate(lines) if re.match(r"(pass|FAIL)\s+utilization\s", line)]
    if len(heads) != 1:
        raise RuntimeError(f"{report} has {len(heads)} utilization lines")
    head = lines[heads[0]]
    figures = re.fullmatch(r"(pass|FAIL)\s+utilization\s+([\d.]+)% at the floorplan, ([\d.]+)% (placed|final)", head)
    if figures is None or figures[4] != args.stage:
        raise RuntimeError(f"unparsed utilization line: {head}")
    reasons = []
    notes = []
    for line in lines[heads[0] + 1:]:
        if not line.startswith("      "):
            break
        if line.strip().startswith("note "):
            notes.append(line.strip()[len("note "):])
        else:
            reasons.append(line.strip())
    # The floorplan check holds only the placed database to the growth over 52%; on the final one the tree, hold
    # cells and spares add to it, and the figure comes as a note
    verdict = figures[1]
    if (verdict == "FAIL") != bool(reasons):
        raise RuntimeError(f"the utilization line reads {verdict} with {len(reasons)} reasons")

    result = [f"utilization {figures[3]}% of {args.odb}, {figures[2]}% at the floorplan (52% target)"]
    result += [f"note {note}" for note in notes]
    result += [f"FAIL {reason}" for reason in reasons]
    result.append("check-utilization " + ("PASS" if verdict == "pass" else "FAIL"))
    (out / "result.txt").write_text("\n".join(result) + "\n")
    print("\n".join(result))
    return 0 if verdict == "pass" else 1


try:
    sys.exit(main())
except (RuntimeError, OSError, subprocess.TimeoutExpired) as error:
    print(f"check-utilization FAIL: {error}")
    sys.exit(1)
