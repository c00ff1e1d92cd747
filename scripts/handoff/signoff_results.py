#!/usr/bin/env python3
"""Sign-off results of the hand-off: verdict, timing by mode and corner, IR drop, power, DRC and LVS."""
import argparse
import hashlib
import json
import os
import pathlib
import re
import sys

MODES = ("func", "shift")  # release 1.0; release 1.1 passes --modes func shift capture
CORNERS = ("slow", "typ", "fast")
RAILS = ("VDD", "VSS")

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--signoff", required=True, help="output folder of signoff run")
parser.add_argument("--final", required=True, help="final folder of the flow")
parser.add_argument("--out", required=True)
parser.add_argument("--modes", nargs="+", default=list(MODES))
args = parser.parse_args()
MODES = tuple(args.modes)
signoff = pathlib.Path(args.signoff)
final = pathlib.Path(args.final)
out = pathlib.Path(args.out)


class HandoffError(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def check(report, name):
    if name not in report["checks"]:
        raise HandoffError(f"{signoff}/report.json has no {name} check")
    return report["checks"][name]


def lines_of(report, name, keep=lambda item: True):
    found = check(report, name)
    lines = [f"{name}: {found['status']}"]
    lines += [f"  {item['status']:4s}  {item['name']}: {item['text']}" for item in found["items"] if keep(item)]
    lines += [f"  note: {note}" for note in found["notes"]]
    lines += [f"  {figure} {entry['value']}" for figure, entry in found["figures"].items()]
    return lines


def write(path, lines):
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


def main():
    report = json.loads((signoff / "report.json").read_text())

    # The sign-off must have judged this run's database and GDS. An ECO's configuration also names its start, which
    # lies in another final folder.
    for name in ("lodicule_m13.odb", "lodicule_m13.gds"):
        keys = [key for key in report["inputs"] if key.endswith("final/" + name)]
        if len(keys) > 1:
            keys = [key for key in keys if os.path.normpath(key).endswith(os.path.normpath(str(final / name)))]
        if len(keys) != 1:
            raise HandoffError(f"{signoff}/report.json names no single final/{name} among its inputs")
        judged = report["inputs"][keys[0]]
        built = sha256(final / name)
        if judged != built:
            raise HandoffError(f"the sign-off judged {keys[0]} with sha256 {judged}, but {final / name} has {built}")

    failing = [f"  {name}/{item['name']}: {item['text']}" for name, found in report["checks"].items()
               for item in found["items"] if item["status"] == "fail"]
    write(out / "signoff" / "verdict.txt",
          [f"verdict {report['verdict']}", f"not run: {', '.join(report['not_run']) or 'none'}",
           f"failing items: {len(failing)}", *failing])

    # Timing items by mode and corner
    corner_names = {}
    for item in check(report, "slack")["items"]:
        parts = item["name"].split("/")
        if len(parts) == 3:
            corner_names.setdefault(parts[2].split("_")[0], parts[2])
    for mode in MODES:
        for corner in CORNERS:
            if corner not in corner_names:
                raise HandoffError(f"{signoff}/report.json has no slack item at a {corner} corner")
            full = corner_names[corner]

            def here(item):
                parts = item["name"].split("/")
                return mode in parts and (full in parts or not any(part in corner_names.values() for part in parts))

            lines = [f"sign-off items of mode {mode} at corner {full}", ""]
            for name in ("slack", "clocks", "electrical"):
                found = check(report, name)
                lines += [f"{name}: {found['status']}"]
                lines += [f"  {item['status']:4s}  {item['name']}: {item['text']}" for item in found["items"] if here(item)]
            figures = [f"  {key} {value}" for key, value in report["figures"].items()
                       if key.endswith(f"_{mode}_{full}_ns")]
            write(out / "timing" / f"{mode}_{corner}" / "signoff.txt", lines + ["figures:", *figures])

    # IR drop of each rail, with the power it ran at
    lines = lines_of(report, "ir") + [""] + lines_of(report, "power", lambda item: item["name"] == "total") + [""]
    for rail in RAILS:
        log = (signoff / "ir" / f"{rail}.log").read_text()
        block = re.search(r"^#+ IR report #+$(.*?)^#+$", log, re.S | re.M)
        power = re.search(r"^Total power\s*:\s*(\S+) W$", block[1] if block else "", re.M)
        if power is None:
            raise HandoffError(f"{signoff}/ir/{rail}.log holds no IR report with its total power")
        lines += [f"{rail}, analysed at {float(power[1]) * 1e3:.1f} mW (the workload's total is "
                  f"{report['figures']['power_mw']:.1f} mW, of which {report['figures']['pad_power_mw']:.1f} mW in the pads):"]
        lines += [f"  {line}" for line in block[1].strip().splitlines()]
    write(out / "ir" / "summary.txt", lines)

    write(out / "power" / "summary.txt", lines_of(report, "power"))
    write(out / "drc" / "summary.txt", lines_of(report, "drc") + [""] + lines_of(report, "antenna"))
    write(out / "lvs" / "summary.txt", lines_of(report, "lvs"))
    print(f"sign-off verdict {report['verdict']}, {len(failing)} failing items")


try:
    main()
except (HandoffError, OSError, KeyError, ValueError) as error:
    print(f"handoff: {error}")
    sys.exit(1)
