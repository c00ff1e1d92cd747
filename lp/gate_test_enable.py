#!/usr/bin/env python3
"""Puts the test enable of the clock gates that yosys clockgate added on test_mode, as the RTL's gates have it."""
import argparse
import json
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", help="yosys JSON, rewritten in place")
parser.add_argument("--cell", default="sg13g2_slgcp_1")
parser.add_argument("--pin", default="SCE")
parser.add_argument("--source", default="test_mode", help="port that carries the test enable")
parser.add_argument("--port", default="lp_test_enable", help="port added where the source is missing")
args = parser.parse_args()

with open(args.netlist) as file:
    design = json.load(file)
modules = {name: module for name, module in design["modules"].items()
           if not module.get("attributes", {}).get("blackbox")}


def tied_gates(module):
    return [cell for cell in module["cells"].values()
            if cell["type"] == args.cell and cell["connections"].get(args.pin) == ["0"]]


def children(module):
    return [cell for cell in module["cells"].values() if cell["type"] in modules]


# Modules whose gates, or whose children's gates, still need the test enable
needs = {}


def need(name):
    if name not in needs:
        module = modules[name]
        below = [need(cell["type"]) for cell in children(module)]
        needs[name] = bool(tied_gates(module)) or any(below)
    return needs[name]


tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
if len(tops) != 1:
    sys.exit(f"error: expected one top module, found {tops}")
need(tops[0])

lacking = {name for name, module in modules.items() if needs.get(name) and args.source not in module["ports"]}
rewired = 0
ports_added = []
for name, module in modules.items():
    if not needs.get(name):
        continue
    if args.source in module["ports"]:
        bits = module["ports"][args.source]["bits"]
    elif name == tops[0]:
        sys.exit(f"error: top module {name} has gates to rewire and no port {args.source}")
    else:
        used = [bit for item in module["netnames"].values() for bit in item["bits"] if isinstance(bit, int)]
        bits = [max(used, default=1) + 1]
        module["ports"][args.port] = {"direction": "input", "bits": bits}
        module["netnames"][args.port] = {"hide_name": 0, "bits": bits, "attributes": {}}
        ports_added.append(name)
    if len(bits) != 1:
        sys.exit(f"error: {name}.{args.source} is {len(bits)} bits wide")
    for cell in tied_gates(module):
        cell["connections"][args.pin] = bits
        rewired += 1
    for cell in children(module):
        if cell["type"] in lacking:
            cell["connections"][args.port] = bits
            cell.setdefault("port_directions", {})[args.port] = "input"

left = sum(len(tied_gates(module)) for module in modules.values())
if left:
    sys.exit(f"error: {left} gates keep {args.pin} tied low")
with open(args.netlist, "w") as file:
    json.dump(design, file)
print(f"{rewired} gates rewired to {args.source}; port {args.port} added to {len(ports_added)} modules")
for name in ports_added:
    print(f"  {name}")
