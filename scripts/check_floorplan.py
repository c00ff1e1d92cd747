#!/usr/bin/env python3
"""Holds a placed or final database and the flow's settings to the floorplan and scan targets."""
import argparse
import json
import os
import pathlib
import subprocess
import sys
import tkinter

UTILIZATION_TOLERANCE = 1.0  # points, at the floorplan: the core side is rounded to a whole 30.24 um (0.8 points)
PLACEMENT_GROWTH = 4.0  # points that placement may add: tie cells, repair buffers and upsized cells
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
ITEMS = ["keep-out", "utilization", "square", "pad sides", "macros", "scan chains", "routing layers"]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", required=True, help="placed or final database")
parser.add_argument("--floorplan", required=True, help="the database the core was sized on")
parser.add_argument("--stage", required=True, choices=["placed", "final"])
parser.add_argument("--report", required=True)
args = parser.parse_args()


class CheckError(Exception):
    pass


# Layout facts from the databases, each in an OpenROAD session of its own
def openroad(script, log, **variables):
    command = ["timeout", "3600", "openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "-log", str(log), script]
    run = subprocess.run(command, env=dict(os.environ, **variables), stdout=subprocess.DEVNULL, stderr=subprocess.PIPE,
                         text=True)
    if run.returncode:
        tail = "".join(pathlib.Path(log).read_text().splitlines(keepends=True)[-10:]) if pathlib.Path(log).is_file() else ""
        raise CheckError(f"{script} on {variables['LAYOUT_ODB']} exited with {run.returncode}\n{tail}{run.stderr[-2000:]}")


def read_json(path, keys):
    if not path.is_file():
        raise CheckError(f"{path} was not written")
    facts = json.loads(path.read_text())
    missing = [key for key in keys if key not in facts]
    if missing:
        raise CheckError(f"{path} lacks {', '.join(missing)}")
    return facts


def setting(tcl, name):
    return tcl.eval(f"set {name}")


def setting_list(tcl, name):
    return list(tcl.splitlist(setting(tcl, name)))


def setting_dict(tcl, name):
    items = setting_list(tcl, name)
    return {items[k]: list(tcl.splitlist(items[k + 1])) for k in range(0, len(items), 2)}


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def area(box):
    return (box[2] - box[0]) * (box[3] - box[1])


def main():
    report = pathlib.Path(args.report)
    report.parent.mkdir(parents=True, exist_ok=True)
    report.unlink(missing_ok=True)
    for path in (args.odb, args.floorplan):
        if not pathlib.Path(path).is_file():
            raise CheckError(f"missing database {path}")

    # Flow settings, read by Tcl as the flow reads them
    tcl = tkinter.Tcl()
    tcl.eval("source flow/settings.tcl")
    pads_plan = {edge: list(tcl.splitlist(tcl.eval(f"set pads({edge})"))) for edge in ("north", "south", "east", "west")}
    site, row = float(setting(tcl, "site_width")), float(setting(tcl, "row_height"))

    folder = report.parent
    layout_keys = ["die", "core", "obstructions", "blockages", "macros", "pads", "cells", "signal_wires"]
    facts_keys = ["chains", "scan_enable_missing", "keepout_instances", "keepout_wires"]
    stem = pathlib.Path(args.odb).stem
    for name in (f"{stem}_layout.json", f"{stem}_facts.json", "floorplan_layout.json"):
        (folder / name).unlink(missing_ok=True)
    openroad("scripts/check_floorplan.tcl", folder / f"{stem}_layout.log", LAYOUT_ODB=args.odb,
             LAYOUT_JSON=str(folder / f"{stem}_layout.json"), FLOORPLAN_FACTS=str(folder / f"{stem}_facts.json"))
    layout = read_json(folder / f"{stem}_layout.json", layout_keys)
    facts = read_json(folder / f"{stem}_facts.json", facts_keys)
    openroad("flow/report_layout.tcl", folder / "floorplan_layout.log", LAYOUT_ODB=args.floorplan,
             LAYOUT_JSON=str(folder / "floorplan_layout.json"))
    sized = read_json(folder / "floorplan_layout.json", layout_keys)

    results = []

    def check(name, failures, detail="", notes=()):
        results.append((name, failures, detail, list(notes)))

    core = layout["core"]
    die = layout["die"]
    if not layout["cells"] or not layout["macros"] or not layout["pads"]:
        raise CheckError(f"{args.odb} has {len(layout['cells'])} cells, {len(layout['macros'])} macros and "
                         f"{len(layout['pads'])} pads")

    # Keep-out at the core's north-east corner, closed to cells and to Metal1..Metal5, with nothing in it
    keepout = float(setting(tcl, "keepout"))
    corner_boxes = [o["box"] for o in layout["obstructions"]
                    if abs(o["box"][2] - core[2]) < 0.01 and abs(o["box"][3] - core[3]) < 0.01]
    failures = []
    if not corner_boxes:
        failures.append("no obstruction at the core's north-east corner")
        keepout_box = [core[2] - keepout, core[3] - keepout, core[2], core[3]]
    else:
        keepout_box = corner_boxes[0]
        if keepout_box[2] - keepout_box[0] < keepout or keepout_box[3] - keepout_box[1] < keepout:
            failures.append(f"keep-out {keepout_box} is smaller than {keepout} um square")
        layers = {o["layer"] for o in layout["obstructions"] if o["box"] == keepout_box}
        failures += [f"keep-out is open on {layer}" for layer in SIGNAL_LAYERS if layer not in layers]
        if not any(b["box"] == keepout_box and b["max_density"] == 0 for b in layout["blockages"]):
            failures.append("keep-out has no hard placement blockage")
    inside = [master for master, box, placed in layout["cells"] if placed and overlap(box, keepout_box)]
    inside += [m["master"] for m in layout["macros"] if overlap(m["box"], keepout_box)]
    if inside:
        example = " ".join(facts["keepout_instances"][0]) if facts["keepout_instances"] else inside[0]
        failures.append(f"{len(inside)} instances in the keep-out, such as {example}")
    unplaced = sum(1 for master, box, placed in layout["cells"] if not placed)
    if unplaced:
        failures.append(f"{unplaced} cells are not placed")
    wired = facts["keepout_wires"]
    if wired:
        failures.append(f"{sum(w['shapes'] for w in wired)} wire shapes of {len(wired)} nets over the keep-out, "
                        f"such as {wired[0]['first']} of {wired[0]['net']}")
    check("keep-out", failures, f"{keepout_box[2] - keepout_box[0]:.2f} x {keepout_box[3] - keepout_box[1]:.2f} um, "
          f"{len(inside)} instances, {sum(w['shapes'] for w in wired)} wire shapes")

    # Utilization: standard cells (no fill or decap) and macros over the core less the keep-out, on the netlist that
    # sized the core and on this database. Placement is held to its growth; the tree, hold cells and spares that
    # come after it add to the final figure, which is reported.
    def utilization(layout_facts):
        cells = sum(area(box) for master, box, placed in layout_facts["cells"]
                    if not master.startswith(("sg13g2_fill", "sg13g2_decap")))
        macros = sum(area(m["box"]) for m in layout_facts["macros"])
        return 100 * (cells + macros) / (area(layout_facts["core"]) - area(keepout_box))

    target = 100 * float(setting(tcl, "utilization"))
    at_floorplan, measured = utilization(sized), utilization(layout)
    failures = []
    notes = []
    if abs(at_floorplan - target) > UTILIZATION_TOLERANCE:
        failures.append(f"{at_floorplan:.2f}% at the floorplan is not within {UTILIZATION_TOLERANCE} point of {target:.0f}%")
    if measured > target + PLACEMENT_GROWTH:
        growth = f"{measured:.2f}% {args.stage} is more than {PLACEMENT_GROWTH} points over {target:.0f}%"
        if args.stage == "placed":
            failures.append(growth)
        else:
            notes.append(growth)
    if sized["core"] != layout["core"] or sized["die"] != layout["die"]:
        failures.append("the core or die differs from the floorplan's")
    check("utilization", failures, f"{at_floorplan:.2f}% at the floorplan, {measured:.2f}% {args.stage}", notes)

    # Square core and die
    failures = []
    if abs((core[2] - core[0]) - (core[3] - core[1])) > 0.01:
        failures.append("core is not square")
    if abs((die[2] - die[0]) - (die[3] - die[1])) > 0.01:
        failures.append("die is not square")
    check("square", failures, f"die {die[2] - die[0]:.2f} um, core {core[2] - core[0]:.2f} um")

    # Pads on their edges, in the planned order
    pad_depth = float(setting(tcl, "pad_depth")) + float(setting(tcl, "bond_offset"))

    def edge_of(box):
        cx, cy = (box[0] + box[2]) / 2, (box[1] + box[3]) / 2
        if cy > die[3] - pad_depth:
            return "north"
        if cy < die[1] + pad_depth:
            return "south"
        if cx > die[2] - pad_depth:
            return "east"
        if cx < die[0] + pad_depth:
            return "west"
        return "inside"

    signal_pads = [p for p in layout["pads"] if p["master"].startswith("sg13g2_IOPad")]
    by_port = {p["port"]: p for p in signal_pads if p["port"]}
    failures = []
    placed_names = set()
    planned = 0
    for edge, entries in pads_plan.items():
        positions = []
        for entry in entries:
            planned += 1
            if entry.startswith("@"):
                kind = {"@vdd": "sg13g2_IOPadVdd", "@vss": "sg13g2_IOPadVss", "@iovdd": "sg13g2_IOPadIOVdd",
                        "@iovss": "sg13g2_IOPadIOVss"}[entry]
                found = [p for p in signal_pads if p["master"] == kind and edge in p["name"]]
                pad = found[0] if len(found) == 1 else None
            else:
                pad = by_port.get(entry)
            if pad is None:
                failures.append(f"no pad for {entry} on the {edge} edge")
                continue
            placed_names.add(pad["name"])
            if edge_of(pad["box"]) != edge:
                failures.append(f"{entry} ({pad['name']}) is on the {edge_of(pad['box'])} edge, not {edge}")
            positions.append(pad["box"][0] if edge in ("north", "south") else pad["box"][1])
        if positions != sorted(positions):
            failures.append(f"pads on the {edge} edge are out of order")
    failures += [f"pad {p['name']} is not in the pad plan" for p in signal_pads if p["name"] not in placed_names]
    if len(placed_names) != planned:
        failures.append(f"{len(placed_names)} pads found for the {planned} of the pad plan")
    for edge in pads_plan:
        along = 0 if edge in ("north", "south") else 1
        row_pads = sorted((p for p in signal_pads if edge_of(p["box"]) == edge), key=lambda p: p["box"][along])
        for left, right in zip(row_pads, row_pads[1:]):
            if right["box"][along] - left["box"][along + 2] < 1.0:
                failures.append(f"{left['name']} and {right['name']} abut with no I/O filler between them")
    check("pad sides", failures, f"{len(placed_names)} pads")

    # Macros: R0 or MX, fixed, and in their stacks
    macros = {m["name"]: m for m in layout["macros"]}

    def find_macro(instance):
        found = [m for name, m in macros.items() if instance in name.replace("\\", "")]
        return found[0] if len(found) == 1 else None

    failures = [f"{m['name']} is {m['orient']}" for m in macros.values() if m["orient"] not in ("R0", "MX")]
    failures += [f"{m['name']} is {m['status']}" for m in macros.values() if m["status"] not in ("FIRM", "LOCKED")]
    for a in macros.values():
        failures += [f"{a['name']} overlaps {b['name']}" for b in macros.values()
                     if a["name"] < b["name"] and overlap(a["box"], b["box"])]
        if a["box"][0] < core[0] - 0.01 or a["box"][1] < core[1] - 0.01 or a["box"][2] > core[2] + 0.01 \
                or a["box"][3] > core[3] + 0.01:
            failures.append(f"{a['name']} is outside the core")
    gaps = [0.0, float(setting(tcl, "pin_channel")), float(setting(tcl, "macro_backs")), float(setting(tcl, "pin_channel"))]
    stacked = 0
    for side, order in setting_dict(tcl, "stacks").items():
        names, orients = order[0::2], order[1::2]
        stack = [find_macro(name) for name in names]
        if None in stack:
            failures.append(f"the {side} stack misses {names[stack.index(None)]}")
            continue
        stacked += len(stack)
        for macro, orient in zip(stack, orients):
            if macro["orient"] != orient:
                failures.append(f"{macro['name']} is {macro['orient']}, the stack wants {orient}")
            if side == "west" and abs(macro["box"][0] - core[0]) >= site:
                failures.append(f"{macro['name']} is not flush with the west core edge")
            if side == "east" and abs(macro["box"][2] - core[2]) >= site:
                failures.append(f"{macro['name']} is not flush with the east core edge")
        if abs(stack[0]["box"][1] - core[1]) >= row:
            failures.append(f"{stack[0]['name']} is not flush with the south core edge")
        for lower, upper, gap in zip(stack, stack[1:], gaps[1:]):
            space = upper["box"][1] - lower["box"][3]
            if not gap <= space < gap + row:
                failures.append(f"{space:.2f} um between {lower['name']} and {upper['name']}, {gap:.0f} planned")
    hunt = find_macro(setting(tcl, "hunt_macro"))
    counter = find_macro(setting(tcl, "counter_macro"))
    if hunt is None or counter is None:
        failures.append("the hunt or counter macro is missing")
    else:
        if abs(hunt["box"][3] - core[3]) >= row or hunt["box"][2] > keepout_box[0]:
            failures.append(f"{hunt['name']} is not on the north edge west of the keep-out")
        if abs(counter["box"][3] - core[3]) >= row or abs(counter["box"][0] - core[0]) >= site:
            failures.append(f"{counter['name']} is not in the north-west corner")
        failures += [f"{m['name']} faces away from the core" for m in (hunt, counter) if m["orient"] != "R0"]
        stacked += 2
    if stacked != len(macros):
        failures.append(f"{stacked} of the {len(macros)} macros have a planned place")
    check("macros", failures, f"{len(macros)} macros")

    # Scan chains, traced through the repeaters that repair and hold fixing add
    chains = facts["chains"]
    lengths = [c["length"] for c in chains]
    failures = []
    if len(chains) != int(setting(tcl, "scan_chains")):
        failures.append(f"{len(chains)} chains")
    for c in chains:
        if c["problem"]:
            failures.append(f"chain {c['index']} is broken: {c['problem']}")
        elif f"g_scan_mux[{c['index']}]" not in c["end"].replace("\\", ""):
            failures.append(f"chain {c['index']} ends at '{c['end']}', not at its test output mux")
        if "meta_q" in c["last"]:
            failures.append(f"chain {c['index']} ends on the first synchronizer stage {c['last']}")
    if lengths and max(lengths) - min(lengths) > max(2, 0.02 * sum(lengths) / len(lengths)):
        failures.append(f"chain lengths {min(lengths)} to {max(lengths)} are not balanced")
    scan_flops = sum(1 for master, box, placed in layout["cells"] if master.startswith("sg13g2_sdf"))
    if not scan_flops or sum(lengths) != scan_flops:
        failures.append(f"chains hold {sum(lengths)} of {scan_flops} scan flops")
    if facts["scan_enable_missing"]:
        failures.append(f"{facts['scan_enable_missing']} scan flops miss the scan enable")
    check("scan chains", failures, f"lengths {min(lengths, default=0)} to {max(lengths, default=0)}, "
          f"{sum(lengths)} flops, {sum(c['latches'] for c in chains)} lockup latches")

    # Signal routing layers, in the settings and in the wiring; the final layout must have wiring to judge
    failures = [f"signal layer {layer} is outside Metal1..Metal5"
                for layer in setting_list(tcl, "signal_layers") if layer not in SIGNAL_LAYERS]
    failures += [f"{count} signal wires on {layer}" for layer, count in layout["signal_wires"].items()
                 if layer not in SIGNAL_LAYERS]
    if args.stage == "final" and not layout["signal_wires"]:
        failures.append("the final layout has no signal wiring")
    used = "-".join(layer for layer in SIGNAL_LAYERS if layer in layout["signal_wires"]) or "none"
    check("routing layers", failures, f"{'-'.join(setting_list(tcl, 'signal_layers'))} set, wiring on {used}")

    # Report
    if [name for name, _, _, _ in results] != ITEMS:
        raise CheckError(f"judged {[name for name, _, _, _ in results]}, not every item")
    lines = [f"floorplan and scan targets of {args.odb} ({args.stage})"]
    for name, failures, detail, notes in results:
        lines.append(f"{'FAIL' if failures else 'pass'}  {name:15s} {detail}")
        lines += [f"      {failure}" for failure in failures]
        lines += [f"      note {note}" for note in notes]
    passed = not any(failures for _, failures, _, _ in results)
    lines.append("check-floorplan " + ("PASS" if passed else "FAIL"))
    text = "\n".join(lines) + "\n"
    report.write_text(text)
    print(text, end="")
    return 0 if passed else 1


try:
    sys.exit(main())
except (CheckError, OSError, ValueError, KeyError, TypeError, IndexError, tkinter.TclError) as error:
    print(f"check-floorplan FAIL: {error!r}" if isinstance(error, KeyError) else f"check-floorplan FAIL: {error}")
    sys.exit(2)
