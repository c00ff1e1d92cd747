#!/usr/bin/env python3
"""Sign-off power of the layout by cell class, by unit and by clock gate."""
import argparse
import collections
import json
import math
import pathlib
import re
import sys

import clock_tree
from clock_tree import CLASSES, CLOCK_CLASSES, InputError

PHYSICAL_LEF = ("CORE SPACER", "CORE ANTENNACELL", "PAD SPACER", "COVER")
ACTIVITY = re.compile(r'^set\s+"::so::activity\((.*)\)"\s+\{(\S+)\s+(\S+)\}\s*$')


def read_activity(path):
    values = {}
    with open(clock_tree.require_file(path, "activity file")) as file:
        for number, line in enumerate(file, 1):
            if not line.startswith('set "::so::activity('):
                continue
            match = ACTIVITY.match(line)
            if match is None:
                raise InputError(f"{path}:{number}: unread line: {line.strip()[:120]}")
            values[re.sub(r"\\(.)", r"\1", match[1])] = (float(match[2]), float(match[3]))
    if not values:
        raise InputError(f"{path}: no activity")
    return values


def pin_activity(activity, instance, pin, net):
    for key in (f"{instance.replace('/', '.')}.{pin}", net.replace("/", ".") if net else None):
        if key in activity:
            return activity[key]
    return None


# Unit of an instance: the kept hierarchy under u_core, or what holds it at the top
def unit_names(names):
    units = set()
    for name in names:
        parts = name.split("/")
        if len(parts) > 2 and parts[0] == "u_core":
            units.add(parts[1].split(".")[0])
    return units


def unit_of(name, cell_class, units):
    parts = name.split("/")
    if parts[0] == "u_core" and len(parts) > 1:
        head = parts[1].split(".")[0]
        if len(parts) > 2 or head in units:
            return re.sub(r"^u_", "", head)
        return "core"
    if cell_class in CLOCK_CLASSES:
        return "clock tree"
    if cell_class == "pads":
        return "pad ring"
    return "top"


# Gates of one RTL array share a group, and so do the gates that synthesis named in one unit
def gate_group(name):
    path, _, leaf = name.rpartition("/")
    if "$" in leaf:
        leaf = re.sub(r"\d+", "*", leaf)
    elif "." in leaf:
        leaf = leaf.rsplit(".", 1)[0]
    return re.sub(r"\[\d+\]", "[*]", f"{path}/{leaf}" if path else leaf)


# Register clock pins below a gate, through buffers, inverters and muxes
def registers_below(design, gate):
    out = design.output_net(gate, design.gate_pins(gate)[1])
    pending = [out] if out else []
    seen = set()
    found = []
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in design.loads.get(net, []):
            kind = design.kind(name)
            if kind in ("flop", "latch") and design.is_clock_pin(name, pin):
                found.append(name)
            elif kind in ("buffer", "inverter") or (kind == "mux" and design.mux_passes(name, pin)):
                next_net = design.output_net(name)
                if next_net:
                    pending.append(next_net)
    return found


def mw(value):
    return value * 1e3


def figure(value, digits=3):
    return "-" if value is None else f"{value:.{digits}f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="flat final netlist")
    parser.add_argument("--instances", required=True, help="sign-off power per instance (instances.tsv)")
    parser.add_argument("--activity", help="sign-off workload activity (activity.tcl)")
    parser.add_argument("--sdc", default=str(clock_tree.ROOT / "constraints/func.sdc"),
                        help="mode constraints that give the clocks and case values")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    power = clock_tree.read_instances(args.instances)
    activity = read_activity(args.activity) if args.activity else None
    design, _ = clock_tree.load(args.netlist, args.sdc)
    classes, rules = clock_tree.classify(design)

    # Every instance needs its power row, and every row an instance or a physical cell
    missing = [name for name in design.instances if name not in power]
    if missing:
        raise InputError(f"{len(missing)} netlist instances have no power row, first {missing[:3]}")
    for name, row in power.items():
        if name in classes:
            if row[0] != design.instances[name][0]:
                raise InputError(f"{name} is {design.instances[name][0]} in the netlist and {row[0]} in the table")
            continue
        lef_class = design.masters.get(row[0], {}).get("class", "")
        if not lef_class.startswith(PHYSICAL_LEF):
            raise InputError(f"{name} ({row[0]}, LEF class '{lef_class}') is in the power table and not in the netlist")
        classes[name] = "pads" if lef_class.startswith(("PAD", "COVER")) else "fill, decap and antenna cells"
        rules[(classes[name], f"not in the netlist, LEF class {lef_class}", "")] += 1

    # Power and area by class
    sums = {name: [0, 0.0, 0.0, 0.0, 0.0, 0.0] for name in CLASSES}
    area_unknown = set()
    for name, (master, internal, switching, leakage, total) in power.items():
        entry = sums[classes[name]]
        entry[0] += 1
        size = design.masters.get(master)
        if size and size["width"] is not None:
            entry[1] += size["width"] * size["height"]
        else:
            area_unknown.add(master)
        entry[2] += internal
        entry[3] += switching
        entry[4] += leakage
        entry[5] += total
    table_total = math.fsum(row[4] for row in power.values())
    class_total = math.fsum(entry[5] for entry in sums.values())
    if abs(class_total - table_total) > 1e-9 * max(1.0, abs(table_total)) or \
            sum(entry[0] for entry in sums.values()) != len(power):
        raise InputError(f"class totals {class_total:.9g} W over {sum(entry[0] for entry in sums.values())} instances "
                         f"differ from the table's {table_total:.9g} W over {len(power)}")
    parts = math.fsum(sum(row[1:4]) for row in power.values())
    if abs(parts - table_total) > 1e-6 * abs(table_total):
        raise InputError(f"internal, switching and leakage add to {parts:.9g} W, the total to {table_total:.9g} W")

    # Power by unit
    units = unit_names(power)
    by_unit = collections.defaultdict(collections.Counter)
    for name, row in power.items():
        cell_class = classes[name]
        unit = by_unit[unit_of(name, cell_class, units)]
        unit["instances"] += 1
        unit["total"] += row[4]
        if cell_class.startswith("registers"):
            unit["registers"] += 1
            unit["register_w"] += row[4]
        elif cell_class in CLOCK_CLASSES:
            unit["clock_w"] += row[4]
        elif cell_class == "macros":
            unit["macro_w"] += row[4]
        else:
            unit["other_w"] += row[4]

    # Clock gates: registers below each, enable duty and clock activity
    gates = []
    for name in design.instances:
        if design.kind(name) != "gate":
            continue
        clock_pin, out_pin, enable_pin = design.gate_pins(name)
        connections = design.instances[name][1]
        below = registers_below(design, name)
        entry = {"gate": name, "group": gate_group(name), "clock": design.tree.get(name, (None,))[0],
                 "registers": len(below), "gate_mw": mw(power[name][4]),
                 "register_mw": mw(math.fsum(power[register][4] for register in below))}
        if activity is not None:
            enable = pin_activity(activity, name, enable_pin, connections.get(enable_pin))
            clock_in = pin_activity(activity, name, clock_pin, connections.get(clock_pin))
            clock_out = pin_activity(activity, name, out_pin, connections.get(out_pin))
            if enable is None or clock_in is None or clock_out is None:
                raise InputError(f"{args.activity}: no activity for the pins of clock gate {name}")
            entry["duty"] = enable[1]
            entry["clock_ratio"] = clock_out[0] / clock_in[0] if clock_in[0] else None
        gates.append(entry)
    groups = {}
    for entry in gates:
        group = groups.setdefault(entry["group"], {"group": entry["group"], "gates": 0, "registers": 0,
                                                   "gate_mw": 0.0, "register_mw": 0.0, "duties": [], "ratios": []})
        group["gates"] += 1
        group["registers"] += entry["registers"]
        group["gate_mw"] += entry["gate_mw"]
        group["register_mw"] += entry["register_mw"]
        if entry.get("duty") is not None:
            group["duties"].append(entry["duty"])
        if entry.get("clock_ratio") is not None:
            group["ratios"].append(entry["clock_ratio"])
    for group in groups.values():
        duties = group.pop("duties")
        ratios = group.pop("ratios")
        group["duty_mean"] = sum(duties) / len(duties) if duties else None
        group["duty_min"] = min(duties) if duties else None
        group["duty_max"] = max(duties) if duties else None
        group["clock_ratio_mean"] = sum(ratios) / len(ratios) if ratios else None

    # Clock network power by clock
    by_clock = collections.defaultdict(collections.Counter)
    for name, (clock, kind, level, net) in design.tree.items():
        by_clock[clock]["cells"] += 1
        by_clock[clock]["power_w"] += power[name][4]
    for (name, pin), (clock, kind, level, gate, net) in design.sinks.items():
        by_clock[clock][f"{kind}_sinks"] += 1

    # Results
    result = {
        "netlist": str(args.netlist),
        "instances": str(args.instances),
        "activity": str(args.activity) if args.activity else None,
        "total_mw": mw(table_total),
        "rules": [{"class": cell_class, "rule": rule, "detail": detail, "instances": count}
                  for (cell_class, rule, detail), count in clock_tree.rule_rows(rules)],
        "classes": [{"class": name, "instances": entry[0], "area_um2": entry[1],
                     "internal_mw": mw(entry[2]), "switching_mw": mw(entry[3]), "leakage_mw": mw(entry[4]),
                     "total_mw": mw(entry[5])} for name, entry in sums.items()],
        "area_unknown_masters": sorted(area_unknown),
        "units": [{"unit": unit, "instances": values["instances"], "registers": values["registers"],
                   "register_mw": mw(values["register_w"]), "clock_mw": mw(values["clock_w"]),
                   "macro_mw": mw(values["macro_w"]), "other_mw": mw(values["other_w"]),
                   "total_mw": mw(values["total"])}
                  for unit, values in sorted(by_unit.items(), key=lambda item: -item[1]["total"])],
        "clocks": {clock: {"tree_cells": values["cells"], "register_sinks": values["register_sinks"],
                           "macro_sinks": values["macro_sinks"], "network_mw": mw(values["power_w"])}
                   for clock, values in by_clock.items()},
        "unresolved_clock_muxes": sorted(design.unresolved_muxes),
        "clock_other_loads": [{"clock": clock, "cell": kind, "pins": count}
                              for (clock, kind), count in sorted(design.other_loads.items())],
        "gate_groups": sorted(groups.values(), key=lambda group: group["group"]),
        "gates": gates,
    }
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "breakdown.json").write_text(json.dumps(result, indent=1) + "\n")

    lines = ["Power breakdown", "===============", "",
             f"Sign-off power of ``{args.netlist}`` is {mw(table_total):.3f} mW, read from ``{args.instances}``"
             + (f" with the activity of ``{args.activity}``." if args.activity else "."), "",
             "By cell class", "-------------", ""]
    lines += clock_tree.simple_table(
        ["class", "instances", "area (um2)", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)", "share"],
        [[item["class"], item["instances"], f"{item['area_um2']:.0f}", f"{item['internal_mw']:.3f}",
          f"{item['switching_mw']:.3f}", f"{item['leakage_mw']:.4f}", f"{item['total_mw']:.3f}",
          f"{100 * item['total_mw'] / result['total_mw']:.1f}%"] for item in result["classes"]]
        + [["total", len(power), f"{sum(item['area_um2'] for item in result['classes']):.0f}",
            f"{sum(item['internal_mw'] for item in result['classes']):.3f}",
            f"{sum(item['switching_mw'] for item in result['classes']):.3f}",
            f"{sum(item['leakage_mw'] for item in result['classes']):.4f}", f"{result['total_mw']:.3f}", "100%"]])
    if area_unknown:
        lines += [f"Areas leave out the masters that the LEF files do not hold: {', '.join(sorted(area_unknown))}.", ""]
    lines += ["Rules that set the classes, with the instances each matched:", ""]
    lines += clock_tree.simple_table(
        ["rule", "class", "instances"],
        [[f"of which {item['detail']}" if item["detail"] else item["rule"], item["class"], item["instances"]]
         for item in result["rules"]])
    lines += ["By unit", "-------", ""]
    lines += clock_tree.simple_table(
        ["unit", "instances", "registers", "registers (mW)", "clock (mW)", "macros (mW)", "other (mW)", "total (mW)"],
        [[item["unit"], item["instances"], item["registers"], f"{item['register_mw']:.3f}", f"{item['clock_mw']:.3f}",
          f"{item['macro_mw']:.3f}", f"{item['other_mw']:.3f}", f"{item['total_mw']:.3f}"] for item in result["units"]])
    lines += ["By clock", "--------", ""]
    lines += clock_tree.simple_table(
        ["clock", "tree cells", "register sinks", "macro sinks", "network (mW)"],
        [[clock, item["tree_cells"], item["register_sinks"], item["macro_sinks"], f"{item['network_mw']:.3f}"]
         for clock, item in result["clocks"].items()])
    lines += ["Clock gates", "-----------", "",
              "Duty is the probability that a gate's enable is high. Clock ratio is the gated clock's toggle rate "
              "over the input clock's.", ""]
    lines += clock_tree.simple_table(
        ["gate group", "gates", "registers", "duty mean", "duty min", "duty max", "clock ratio", "gates (mW)",
         "registers (mW)"],
        [[f"``{item['group']}``", item["gates"], item["registers"], figure(item["duty_mean"]),
          figure(item["duty_min"]), figure(item["duty_max"]), figure(item["clock_ratio_mean"]),
          f"{item['gate_mw']:.3f}", f"{item['register_mw']:.3f}"] for item in result["gate_groups"]])
    (out / "breakdown.rst").write_text("\n".join(lines))

    for item in result["rules"]:
        text = f"  of which {item['detail']}" if item["detail"] else f"{item['class']}: {item['rule']}"
        print(f"{item['instances']:8d}  {text}")
    print()
    for item in result["classes"]:
        print(f"{item['class']:32s} {item['instances']:8d} {item['total_mw']:10.3f} mW")
    print(f"{'total':32s} {len(power):8d} {result['total_mw']:10.3f} mW")
    if design.unresolved_muxes:
        print(f"note: {len(design.unresolved_muxes)} clock muxes have no case value on their select, both inputs pass")
    print(f"written {out / 'breakdown.json'} and {out / 'breakdown.rst'}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"power_breakdown FAIL: {error}", file=sys.stderr)
        sys.exit(1)
