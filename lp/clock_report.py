#!/usr/bin/env python3
"""Clock tree figures of a layout at the slow and fast corners, and side-by-side comparison of two releases."""
import argparse
import collections
import concurrent.futures
import json
import math
import os
import pathlib
import re
import subprocess
import sys

import clock_tree
from clock_tree import CLOCK_CLASSES, InputError

HERE = pathlib.Path(__file__).resolve().parent
CORNERS = ["slow", "fast"]
GROUPS = ["Sinks and levels", "Tree cells by master", "Wire capacitance", "Insertion delay", "Skew", "Clock power"]


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def openroad(environment, log, timeout):
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(HERE / "clock_report.tcl")]
    try:
        run = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=clock_tree.ROOT,
                             env=dict(os.environ, **environment))
    except subprocess.TimeoutExpired:
        raise InputError(f"OpenROAD ran past {timeout} s, see {log}")
    pathlib.Path(log).write_text(run.stdout + run.stderr)
    errors = [line for line in (run.stdout + run.stderr).splitlines() if line.startswith("[ERROR")]
    if run.returncode or errors:
        raise InputError(f"OpenROAD failed (exit {run.returncode}), see {log}:\n{(run.stdout + run.stderr)[-1500:]}")


# Total capacitance of every net in a SPEF, in pF
def spef_capacitance(path):
    names = {}
    totals = {}
    scale = None
    in_map = False
    with open(clock_tree.require_file(path, "SPEF")) as file:
        for line in file:
            if line.startswith("*C_UNIT"):
                words = line.split()
                unit = {"PF": 1.0, "FF": 1e-3}.get(words[2].upper())
                if unit is None:
                    raise InputError(f"{path}: capacitance unit {words[2]}")
                scale = float(words[1]) * unit
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, value = line.split(None, 1)
                names[key] = unescape(value.strip())
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                if len(words) != 3:
                    raise InputError(f"{path}: unread line {line.strip()}")
                totals[names.get(words[1], unescape(words[1]))] = float(words[2])
    if scale is None or not totals:
        raise InputError(f"{path}: no *C_UNIT or no *D_NET")
    return {name: value * scale for name, value in totals.items()}


def read_report(path):
    corner = {"clocks": {}}
    clock = None
    for line in clock_tree.require_file(path, "OpenROAD report").read_text().splitlines():
        try:
            clock = read_report_line(corner, clock, line) or clock
        except (ValueError, IndexError, KeyError):
            raise InputError(f"{path}: unread line {line}")
    if clock is None:
        raise InputError(f"{path}: no clocks")
    return corner


def read_report_line(corner, clock, line):
    words = line.split()
    if not words:
        return None
    if words[0] in ("corner", "spef"):
        corner[words[0]] = words[1]
    elif words[0] == "unannotated_drivers":
        corner["unannotated_drivers"] = int(words[1])
    elif words[0] == "clock":
        clock = corner["clocks"].setdefault(words[1], {"period": float(words[3]), "sinks": [], "cells": [],
                                                       "nets": [], "idle": [], "skew_text": {}})
    elif words[0] == "net":
        corner["clocks"][words[1]]["nets"].append(unescape(line.split(" ", 2)[2]))
    elif words[0] == "idle":
        corner["clocks"][words[1]]["idle"].append(unescape(line.split(" ", 2)[2]))
    elif words[0] == "sink":
        arrival = None if words[4] == "none" else float(words[4])
        corner["clocks"][words[1]]["sinks"].append((words[2], int(words[3]), arrival, unescape(words[5])))
    elif words[0] == "cell":
        corner["clocks"][words[1]]["cells"].append((words[2], words[3], int(words[4]), float(words[5]),
                                                    unescape(words[6])))
    elif words[0] == "skew_text":
        corner["clocks"][words[1]]["skew_text"].setdefault(words[2], []).append(line.split(" ", 3)[3])
    else:
        raise ValueError(line)
    return clock


# Launch and capture latency of the worst path skew, CRPR taken off and uncertainty left out
def path_skew(text):
    figures = {}
    pins = {}
    for line in text:
        match = re.match(r"\s*(-?[\d.]+)\s+(source latency|target latency|CRPR|clock uncertainty)\s*(\S*)", line)
        if match:
            figures[match[2]] = float(match[1])
            pins[match[2]] = match[3]
    if "source latency" not in figures or "target latency" not in figures:
        return None, None, None
    skew = figures["source latency"] + figures["target latency"] + figures.get("CRPR", 0.0)
    return skew, pins["source latency"], pins["target latency"]


def mean(values):
    return sum(values) / len(values)


def corner_figures(name, clock, capacitance, figures, corner):
    def add(group, figure, value, unit, note=None):
        if value is None or (isinstance(value, float) and not math.isfinite(value)):
            raise InputError(f"{name} at {corner}: no figure for {group}, {figure}")
        row = {"group": group, "clock": name, "figure": figure, "corner": corner, "value": value, "unit": unit}
        if note:
            row["note"] = note
        figures.append(row)

    registers = [sink for sink in clock["sinks"] if sink[0] == "register"]
    if not registers:
        raise InputError(f"{name} at {corner}: no register sinks")
    late = [sink for sink in registers if sink[2] is None]
    if late:
        raise InputError(f"{name} at {corner}: {len(late)} register clock pins without an arrival, first {late[0][3]}")
    arrivals = [sink[2] for sink in registers]
    missing = [net for net in clock["nets"] if net not in capacitance]
    if missing:
        raise InputError(f"{name} at {corner}: {len(missing)} clock nets are not in the SPEF, first {missing[:3]}")
    add("Wire capacitance", "clock nets", len(clock["nets"]), "")
    add("Wire capacitance", "tree nets that drive nothing", len(clock["idle"]), "")
    add("Wire capacitance", "total (pF)", math.fsum(capacitance[net] for net in clock["nets"]), "pF")
    add("Insertion delay", "min (ns)", min(arrivals), "ns")
    add("Insertion delay", "mean (ns)", mean(arrivals), "ns")
    add("Insertion delay", "max (ns)", max(arrivals), "ns")
    add("Skew", "spread over registers (ns)", max(arrivals) - min(arrivals), "ns")
    for check in ("setup", "hold"):
        skew, launch, capture = path_skew(clock["skew_text"].get(check, []))
        add("Skew", f"worst {check} path (ns)", skew, "ns", f"launch ``{launch}``, capture ``{capture}``")


def structure(clock):
    registers = [sink for sink in clock["sinks"] if sink[0] == "register"]
    levels = [sink[1] for sink in registers]
    masters = collections.defaultdict(lambda: [0, 0.0])
    for kind, master, level, area, instance in clock["cells"]:
        masters[master][0] += 1
        masters[master][1] += area
    return {
        "register sinks": len(registers),
        "macro sinks": sum(1 for sink in clock["sinks"] if sink[0] == "macro"),
        "clock gates": sum(1 for cell in clock["cells"] if cell[0] == "gate"),
        "tree cells": len(clock["cells"]),
        "levels max": max(levels) if levels else None,
        "levels mean": mean(levels) if levels else None,
        "masters": {master: values for master, values in sorted(masters.items())},
    }


def report(args):
    inputs = {"odb": args.odb, "netlist": args.netlist, "instances": args.instances, "sdc": args.sdc}
    for corner in CORNERS:
        inputs[f"{corner} SPEF"] = str(pathlib.Path(args.spef_dir) / f"{corner}.spef")
    for what, path in inputs.items():
        clock_tree.require_file(path, what)
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # One OpenROAD session for each corner
    def run_corner(corner):
        text = out / f"{corner}.txt"
        text.unlink(missing_ok=True)
        environment = {"CLOCK_REPORT_ODB": str(pathlib.Path(args.odb).resolve()), "CLOCK_REPORT_CORNER": corner,
                       "CLOCK_REPORT_SPEF": str(pathlib.Path(inputs[f"{corner} SPEF"]).resolve()),
                       "CLOCK_REPORT_SDC": str(pathlib.Path(args.sdc).resolve()),
                       "CLOCK_REPORT_OUT": str(text.resolve())}
        openroad(environment, out / f"{corner}.log", args.timeout)
        return read_report(text)

    power = clock_tree.read_instances(args.instances)
    design, _ = clock_tree.load(args.netlist, args.sdc)
    classes, _ = clock_tree.classify(design)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        sessions = {corner: pool.submit(run_corner, corner) for corner in CORNERS}
        corners = {corner: session.result() for corner, session in sessions.items()}

    figures = []
    shapes = {}
    for corner in CORNERS:
        capacitance = spef_capacitance(inputs[f"{corner} SPEF"])
        for name, clock in corners[corner]["clocks"].items():
            shape = structure(clock)
            if name in shapes and shapes[name] != shape:
                raise InputError(f"{name}: the tree read at {corner} differs from the one at {CORNERS[0]}")
            shapes[name] = shape
            corner_figures(name, clock, capacitance, figures, corner)

    # The netlist trace must find the tree that OpenROAD walked, since the power comes from it
    tree_of = collections.defaultdict(set)
    for instance, (clock, kind, level, net) in design.tree.items():
        tree_of[clock].add(instance)
    for name, clock in corners[CORNERS[0]]["clocks"].items():
        walked = {cell[4] for cell in clock["cells"]}
        if walked != tree_of[name]:
            extra = sorted(walked - tree_of[name])[:3]
            lost = sorted(tree_of[name] - walked)[:3]
            raise InputError(f"{name}: OpenROAD walked {len(walked)} tree cells and the netlist trace found "
                             f"{len(tree_of[name])} (only OpenROAD: {extra}, only the netlist: {lost})")

    for name, shape in shapes.items():
        for figure in ("register sinks", "macro sinks", "clock gates", "tree cells", "levels max", "levels mean"):
            if shape[figure] is None:
                raise InputError(f"{name}: no figure for {figure}")
            figures.append({"group": "Sinks and levels", "clock": name, "figure": figure, "corner": "all corners",
                            "value": shape[figure], "unit": ""})
        for master, (count, area) in shape["masters"].items():
            figures.append({"group": "Tree cells by master", "clock": name, "figure": f"{master} count",
                            "corner": "all corners", "value": count, "unit": ""})
            figures.append({"group": "Tree cells by master", "clock": name, "figure": f"{master} area (um2)",
                            "corner": "all corners", "value": area, "unit": "um2"})
        by_class = collections.Counter()
        for instance in tree_of[name]:
            if instance not in power:
                raise InputError(f"{args.instances}: no power row for clock tree cell {instance}")
            by_class[classes[instance]] += power[instance][4] * 1e3
        for cell_class in CLOCK_CLASSES:
            figures.append({"group": "Clock power", "clock": name, "figure": f"{cell_class} (mW)",
                            "corner": "typical", "value": float(by_class[cell_class]), "unit": "mW"})
        figures.append({"group": "Clock power", "clock": name, "figure": "network (mW)", "corner": "typical",
                        "value": math.fsum(by_class.values()), "unit": "mW"})

    label = args.label or out.name
    result = {"label": label, "inputs": inputs,
              "unannotated_drivers": {corner: corners[corner].get("unannotated_drivers") for corner in CORNERS},
              "figures": figures}
    (out / "clock_report.json").write_text(json.dumps(result, indent=1) + "\n")
    lines = [f"Clock tree of {label}", "=" * len(f"Clock tree of {label}"), "",
             f"Functional mode on ``{args.odb}``, with ``{args.sdc}`` and the extracted parasitics of "
             f"``{args.spef_dir}``. Insertion delay is the latest rising arrival at register clock pins, with the "
             "constraints' derating. A path skew is the launching register's clock latency less the capturing "
             "one's, net of CRPR and without uncertainty. Power is the sign-off figure at the typical corner "
             "under the workload.", ""]
    for group in GROUPS:
        rows = [row for row in figures if row["group"] == group]
        lines += write_group(group, rows, [label])
        if group == "Skew":
            lines += ["The worst paths:", ""]
            lines += [f"- {row['clock']} {row['corner']} {row['figure'].split()[1]}: {row['note']}"
                      for row in rows if "note" in row]
            lines.append("")
    (out / "clock_report.rst").write_text("\n".join(lines))
    print("\n".join(lines))
    print(f"written {out / 'clock_report.json'} and {out / 'clock_report.rst'}")


def number(value):
    if value is None:
        return "-"
    if isinstance(value, int):
        return str(value)
    return f"{value:.3f}"


# One table: a row for each clock and figure, a column for each corner (and release)
def write_group(group, rows, labels, values_of=None):
    corners = []
    for row in rows:
        if row["corner"] not in corners:
            corners.append(row["corner"])
    keys = []
    for row in rows:
        if (row["clock"], row["figure"]) not in keys:
            keys.append((row["clock"], row["figure"]))
    if values_of is None:
        table = {(row["clock"], row["figure"], row["corner"]): [row["value"]] for row in rows}
    else:
        table = values_of
    headers = ["clock", "figure"]
    for corner in corners:
        headers += [corner if len(labels) == 1 else f"{label} {corner}" for label in labels]
    body = []
    for clock, figure in keys:
        cells = [clock, figure]
        for corner in corners:
            cells += [number(value) for value in table.get((clock, figure, corner), [None] * len(labels))]
        body.append(cells)
    return [group, "-" * len(group), ""] + clock_tree.simple_table(headers, body)


def compare(args):
    results = []
    for path in args.compare:
        try:
            results.append(json.loads(clock_tree.require_file(path, "clock report").read_text()))
        except json.JSONDecodeError as error:
            raise InputError(f"{path}: {error}")
    labels = [result["label"] for result in results]
    if labels[0] == labels[1]:
        labels = [f"{label} ({index + 1})" for index, label in enumerate(labels)]
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    title = f"Clock trees of {labels[0]} and {labels[1]}"
    lines = [title, "=" * len(title), "", "A dash marks a figure that one release does not have, such as a master "
             "that its tree does not use.", ""]
    rows_out = []
    for group in GROUPS:
        rows = []
        values = {}
        for index, result in enumerate(results):
            for row in result["figures"]:
                if row["group"] != group:
                    continue
                key = (row["clock"], row["figure"], row["corner"])
                if key not in values:
                    values[key] = [None, None]
                    rows.append(row)
                values[key][index] = row["value"]
        rows_out += [{"group": group, "clock": key[0], "figure": key[1], "corner": key[2], "values": value}
                     for key, value in values.items()]
        lines += write_group(group, rows, labels, values)
    (out / "compare.json").write_text(json.dumps({"labels": labels, "figures": rows_out}, indent=1) + "\n")
    (out / "compare.rst").write_text("\n".join(lines))
    print("\n".join(lines))
    print(f"written {out / 'compare.json'} and {out / 'compare.rst'}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", help="final database")
    parser.add_argument("--spef-dir", help="folder of slow.spef and fast.spef")
    parser.add_argument("--netlist", help="flat final netlist, for the power of each clock's tree")
    parser.add_argument("--instances", help="sign-off power per instance (instances.tsv)")
    parser.add_argument("--sdc", default=str(clock_tree.ROOT / "constraints/func.sdc"))
    parser.add_argument("--out", required=True)
    parser.add_argument("--label", help="release name for the tables, the output folder's name if not given")
    parser.add_argument("--compare", nargs=2, metavar=("A_JSON", "B_JSON"), help="compare two reports instead")
    parser.add_argument("--jobs", type=int, default=2, choices=[1, 2])
    parser.add_argument("--timeout", type=int, default=3600)
    args = parser.parse_args()
    if args.compare:
        compare(args)
    else:
        for option in ("odb", "spef_dir", "netlist", "instances"):
            if getattr(args, option) is None:
                parser.error(f"--{option.replace('_', '-')} is needed unless --compare is given")
        report(args)
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"clock_report FAIL: {error}", file=sys.stderr)
        sys.exit(1)
