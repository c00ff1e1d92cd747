#!/usr/bin/env python3
"""Endpoint slack of release 1.2 against release 1.0, by mode and corner, in three groups: the changed cone, the
fan-out of the tapped nets, and the rest. Fails on a negative slack or a missing table."""
import argparse
import csv
import pathlib
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--before", required=True, type=pathlib.Path, help="release 1.0's endpoint tables")
parser.add_argument("--after", required=True, type=pathlib.Path, help="release 1.2's endpoint tables")
parser.add_argument("--netlist", required=True, help="release 1.2's final netlist")
parser.add_argument("--changes", required=True, help="the ECO's change list")
parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"])
parser.add_argument("--rest-limit", type=float, default=0.005, help="ns that the rest may move")
parser.add_argument("--out", required=True)
args = parser.parse_args()

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}


def strip(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Netlist loads, and the cells where a forward walk stops
loads = defaultdict(list)
outputs = defaultdict(list)
boundary = set()
text = open(args.netlist).read()
for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    master, name, body = match.groups()
    name = strip(name)
    if master.startswith("RM_") or re.match(r"sg13g2_(s?dfr|dll|sdf|IOPad)", master):
        boundary.add(name)
    for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", body):
        if not net.strip():
            continue
        if pin in OUTPUTS:
            outputs[name].append(strip(net))
        else:
            loads[strip(net)].append((name, pin))
if not loads:
    sys.exit(f"plm_compare: no cells read from {args.netlist}")


def endpoints_after(nets):
    found = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            if name in boundary:
                found.add(f"{name}/{pin}")
            else:
                stack += outputs[name]
    return found


changes = [line.split() for line in open(args.changes) if line.strip()]
new_nets = {words[3] for words in changes if words[0] == "connect" and words[2] in OUTPUTS}
tapped = {words[3] for words in changes if words[0] == "connect" and words[2] not in OUTPUTS} - new_nets
if not new_nets or not tapped:
    sys.exit("plm_compare: the change list names no new or tapped net")
# An unconnected spare output is an endpoint of the timer's, so the used spares' outputs leave the table
used_spares = {words[1] for words in changes if words[0] == "spare"}
cone = endpoints_after(new_nets)
fanout = endpoints_after(tapped) - cone


def read_table(path):
    if not path.is_file():
        sys.exit(f"plm_compare: missing {path}")
    table = {}
    with open(path) as file:
        for row in csv.DictReader(file, delimiter="\t"):
            table[row["endpoint"]] = (float(row["setup_ns"]), float(row["hold_ns"]))
    if not table:
        sys.exit(f"plm_compare: {path} holds no endpoint")
    return table


def worst(values):
    values = [value for value in values if value < 1e29]
    return min(values) if values else float("nan")


lines = ["# Endpoint slack, release 1.0 against release 1.2 (ns)", "",
         f"changed cone: {len(cone)} endpoints; fan-out of the tapped nets: {len(fanout)} endpoints", ""]
header = "mode     corner  group    endpoints  setup_1.0  setup_1.2  hold_1.0  hold_1.2  max_setup_move  max_hold_move"
lines.append(header)
failures = []
movers = []
for mode in args.modes:
    for corner in args.corners:
        before = read_table(args.before / f"{mode}_{corner}.tsv")
        after = read_table(args.after / f"{mode}_{corner}.tsv")
        missing = {name for name in set(before) ^ set(after) if name.split("/")[0] not in used_spares}
        if missing:
            failures.append(f"{mode} {corner}: {len(missing)} endpoints in one table only, e.g. {sorted(missing)[0]}")
        common = set(before) & set(after)
        groups = {"cone": common & cone, "fanout": common & fanout, "rest": common - cone - fanout}
        for group, names in groups.items():
            setup_move = max((abs(after[n][0] - before[n][0]) for n in names
                              if max(abs(after[n][0]), abs(before[n][0])) < 1e29), default=0.0)
            hold_move = max((abs(after[n][1] - before[n][1]) for n in names
                             if max(abs(after[n][1]), abs(before[n][1])) < 1e29), default=0.0)
            lines.append(f"{mode:8} {corner:7} {group:8} {len(names):9}  "
                         f"{worst(before[n][0] for n in names):9.3f}  {worst(after[n][0] for n in names):9.3f}  "
                         f"{worst(before[n][1] for n in names):8.3f}  {worst(after[n][1] for n in names):8.3f}  "
                         f"{setup_move:14.4f}  {hold_move:13.4f}")
            if group == "rest":
                for name in names:
                    for index, check in ((0, "setup"), (1, "hold")):
                        if max(abs(after[name][index]), abs(before[name][index])) >= 1e29:
                            continue
                        move = after[name][index] - before[name][index]
                        if abs(move) > args.rest_limit:
                            movers.append((abs(move), mode, corner, check, name, move))
        for name in after:
            setup, hold = after[name]
            if setup < 0 or hold < 0:
                failures.append(f"{mode} {corner}: {name} setup {setup:.3f} hold {hold:.3f}")

lines += ["", f"rest moved by more than {args.rest_limit} ns: {len(movers)} endpoint checks"]
for _, mode, corner, check, name, move in sorted(movers, reverse=True)[:20]:
    lines.append(f"  {mode} {corner} {check} {move:+.4f} {name}")
lines += ["", f"failures (negative slack, or an endpoint in one table only): {len(failures)}"] + [f"  {failure}" for failure in failures[:20]]
pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
print("\n".join(lines))
sys.exit(1 if failures else 0)
