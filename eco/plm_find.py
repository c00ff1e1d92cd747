#!/usr/bin/env python3
"""Find the logic that the PLM and ID change touches in release 1.0's final netlist, and prove the rewiring by
simulation before the database is edited."""
import argparse
import os
import random
import re
import sys
from collections import defaultdict

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True, help="release 1.0's final netlist")
parser.add_argument("--liberty", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib"))
parser.add_argument("--out", required=True, help="plan file for eco/plm_eco.tcl")
parser.add_argument("--patterns", type=int, default=16384)
args = parser.parse_args()

OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO"}
DEMAPPER = "u_core/u_rx_demapper."
REGISTERS = "u_core/u_reg_file."


class FindError(Exception):
    pass


def strip(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


# Netlist
instances = {}
driver = {}
loads = defaultdict(list)
text = open(args.netlist).read()
for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.S | re.M):
    master, name, body = match.groups()
    name = strip(name)
    pins = {pin: strip(net) for pin, net in re.findall(r"\.(\w+)\(\s*(\\\S+\s|[^()]*?)\s*\)", body) if net.strip()}
    instances[name] = (master, pins)
    for pin, net in pins.items():
        if pin in OUTPUTS:
            driver[net] = (name, pin)
        else:
            loads[net].append((name, pin))
if not instances:
    raise FindError(f"no cells read from {args.netlist}")

# Cell functions from the Liberty file
functions = {}
library = open(args.liberty).read()
for match in re.finditer(r'\n  cell \("?(\w+)"?\)', library):
    end = library.find("\n  cell (", match.end())
    body = library[match.end():end if end > 0 else len(library)]
    for pin in re.finditer(r'pin \("?(\w+)"?\)\s*\{(.*?)\n    \}', body, re.S):
        function = re.search(r'function : "([^"]*)"', pin.group(2))
        if function:
            python = function.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[(match.group(1), pin.group(1))] = compile(python, match.group(1), "eval")


def is_boundary(master):
    return master.startswith("RM_") or re.match(r"sg13g2_(s?dfr|dll|sdf|tie|IOPad)", master) is not None


def find_register(pattern):
    names = [name for name in instances if re.fullmatch(pattern, name)]
    if len(names) != 1:
        raise FindError(f"{len(names)} registers match {pattern}")
    return names[0]


# Bit-parallel simulation of combinational cones, leaves random unless set
PATTERNS = args.patterns
MASK = (1 << PATTERNS) - 1


class Simulation:
    def __init__(self, leaves, rewired=None, extra=None):
        self.values = dict(leaves)
        self.rewired = rewired or {}
        self.extra = extra or {}

    def net(self, net):
        if net in self.values:
            return self.values[net]
        if net in self.extra:
            value = self.extra[net](self)
        elif net not in driver or is_boundary(instances[driver[net][0]][0]):
            value = random.getrandbits(PATTERNS)
        else:
            name, output = driver[net]
            master, pins = instances[name]
            inputs = {pin: self.net(self.rewired.get((name, pin), other)) for pin, other in pins.items()
                      if pin not in OUTPUTS}
            value = eval(functions[(master, output)], {}, inputs) & MASK
        self.values[net] = value
        return value


def cone(net):
    cells = set()
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in driver:
            continue
        seen.add(net)
        name, _ = driver[net]
        master, pins = instances[name]
        if is_boundary(master):
            continue
        cells.add(name)
        stack += [other for pin, other in pins.items() if pin not in OUTPUTS]
    return cells


def copies(net):
    """Nets that carry net or its complement through buffers and inverters: {net: polarity}."""
    found = {net: 1}
    stack = [net]
    while stack:
        current = stack.pop()
        for name, pin in loads.get(current, []):
            master, pins = instances[name]
            kind = re.match(r"sg13g2_(buf|inv)_\d+$", master)
            if kind:
                output = pins["X" if kind.group(1) == "buf" else "Y"]
                if output not in found:
                    found[output] = found[current] ^ (kind.group(1) == "inv")
                    stack.append(output)
    return found


sys.setrecursionlimit(100000)
random.seed(13)
plan = []

# PLM: the gate of the 04 hex compare that takes ~C2[0] and C2[2]. C2 of 01 hex must read as 04 hex there, so both
# pins move to C2[2] xor C2[0], made by a spare mux2 whose select is C2[2].
head = {bit: find_register(re.escape(DEMAPPER + f"head_byte[{bit}]") + r"\$\w+") for bit in range(8)}
head_net = {bit: instances[head[bit]][1]["Q"] for bit in range(8)}
plm_register = [name for name, (master, pins) in instances.items()
                if name.startswith(DEMAPPER + "ring[") and pins.get("D") == DEMAPPER + "next[6]"]
if len(plm_register) != 1:
    raise FindError(f"{len(plm_register)} ring registers take {DEMAPPER}next[6]")
bit0 = copies(head_net[0])
bit2 = copies(head_net[2])
plm_cone = cone(DEMAPPER + "next[6]")
candidates = []
for name in sorted(plm_cone):
    master, pins = instances[name]
    low = [pin for pin, net in pins.items() if pin not in OUTPUTS and bit0.get(net) == 0]
    high = [pin for pin, net in pins.items() if pin not in OUTPUTS and bit2.get(net) == 1]
    if re.match(r"sg13g2_nand3_\d+$", master) and len(low) == 1 and len(high) == 1:
        candidates.append((name, low[0], high[0]))
if len(candidates) != 1:
    raise FindError(f"{len(candidates)} NAND3 gates of the PLM cone take ~C2[0] and C2[2]: {candidates}")
plm_gate, low_pin, high_pin = candidates[0]
plm_pins = instances[plm_gate][1]
true0 = [net for net, polarity in bit0.items() if polarity == 1 and net in driver and net != head_net[0]]
select_net = plm_pins[high_pin]
a0_net = min(true0, key=lambda net: -len(loads[net]))
a1_net = plm_pins[low_pin]

# Registers behind the gate, and their inputs with C2 of 01 hex against the original with C2 of 04 hex
gate_output = plm_pins["Y"]
behind = set()
stack = [gate_output]
seen = set()
while stack:
    net = stack.pop()
    if net in seen:
        continue
    seen.add(net)
    for name, pin in loads.get(net, []):
        master, pins = instances[name]
        if is_boundary(master):
            behind.add((name, pin))
        else:
            stack += [pins[output] for output in pins if output in OUTPUTS]
targets = sorted(instances[name][1][pin] for name, pin in behind)
leaves = {}
for name in instances:
    master, pins = instances[name]
    if is_boundary(master):
        for pin, net in pins.items():
            if pin in OUTPUTS:
                leaves[net] = random.getrandbits(PATTERNS)
choice = [random.choice([0x00, 0x01, 0x04, 0x05, 0x84, random.getrandbits(8)]) for _ in range(PATTERNS)]
for bit in range(8):
    leaves[head_net[bit]] = sum(((value >> bit) & 1) << k for k, value in enumerate(choice))
seen_01 = sum(1 << k for k, value in enumerate(choice) if value == 0x01)
as_04 = dict(leaves)
for bit in range(8):
    as_04[head_net[bit]] = (leaves[head_net[bit]] & ~seen_01 & MASK) | (seen_01 if (0x04 >> bit) & 1 else 0)

new_net = "plm_c2_xor"


def mux(simulation):
    select = simulation.net(select_net)
    return (~select & simulation.net(a0_net) | select & simulation.net(a1_net)) & MASK


patched = Simulation(leaves, {(plm_gate, low_pin): new_net, (plm_gate, high_pin): new_net}, {new_net: mux})
reference = Simulation(as_04)
for net in targets:
    if patched.net(net) != reference.net(net):
        raise FindError(f"PLM rewiring: {net} differs from the original with C2 of 04 hex")
plan.append(f"plm_gate {plm_gate} {low_pin} {high_pin} {new_net}")
plan.append(f"plm_mux S {select_net} A0 {a0_net} A1 {a1_net}")
plan.append(f"plm_checked {len(targets)} register inputs, {bin(seen_01).count('1')} of {PATTERNS} patterns with C2 01")

# ID: bit 1 of the read value gains the ID decode (address 0). The decode is the net that equals address == 0 over
# register addresses and their one-bit neighbours. The rewired pin is one of spi_rdata[1]'s cone where
# "net and not decode" (a spare mux2 with A1 on its tie) gives bit 8's value whenever the address is 0.
address_net = {bit: f"u_core/spi_req_addr[{bit}]" for bit in range(15)}
for net in address_net.values():
    if net not in driver:
        raise FindError(f"no driver of {net}")
registers = [0x00, 0x01, 0x02, 0x03, 0x08, 0x09, 0x10, 0x11, 0x12, 0x18, 0x19, 0x1A, 0x20, 0x21, 0x22, 0x28, 0x29,
             0x2A, 0x30, 0x40, 0x41, 0x48, 0x49, 0x100, 0x140]
addresses = []
for _ in range(PATTERNS):
    pick = random.random()
    if pick < 0.6:
        addresses.append(random.choice(registers))
    elif pick < 0.9:
        addresses.append(random.choice(registers) ^ (1 << random.randrange(15)))
    else:
        addresses.append(random.getrandbits(15))
id_leaves = dict(leaves)
for bit, net in address_net.items():
    id_leaves[net] = sum(((value >> bit) & 1) << k for k, value in enumerate(addresses))
zero = sum(1 << k for k, value in enumerate(addresses) if value == 0)

data = {bit: find_register(re.escape(REGISTERS + f"spi_rdata[{bit}]") + r"\$\w+") for bit in (1, 8)}
data_d = {bit: instances[data[bit]][1]["D"] for bit in data}
read_cones = set()
for name, (master, pins) in instances.items():
    if name.startswith(REGISTERS + "spi_rdata["):
        read_cones |= cone(pins["D"])
probe = Simulation(id_leaves)
decodes = []
for name in sorted(read_cones):
    for pin, net in instances[name][1].items():
        if pin in OUTPUTS and probe.net(net) == zero:
            decodes.append(net)
if not decodes:
    raise FindError("no net of the read mux equals address == 0")
decode_net = max(decodes, key=lambda net: len(loads[net]))

# Bit 8's leaves copied onto bit 1's own (held data and counter value), so that the two agree at address 0
for bit in (1, 8):
    for net in (f"u_core/spi_rdata[{bit}]", f"u_core/cnt_rd_value[{bit}]"):
        if net not in driver:
            raise FindError(f"no driver of {net}")
for kind in ("spi_rdata", "cnt_rd_value"):
    id_leaves[f"u_core/{kind}[1]"] = id_leaves.setdefault(f"u_core/{kind}[8]", random.getrandbits(PATTERNS))
original = Simulation(id_leaves)
bit8 = original.net(data_d[8])
bit1 = original.net(data_d[1])
expected = (bit8 & zero | bit1 & ~zero) & MASK
id_net = "id_minor_bit1"
found = []
decode_cone = cone(decode_net)
for name in sorted(cone(data_d[1]) - decode_cone):
    master, pins = instances[name]
    for pin, net in pins.items():
        if pin in OUTPUTS:
            continue

        def masked(simulation, net=net):
            return simulation.net(net) & ~simulation.net(decode_net) & MASK
        trial = Simulation(id_leaves, {(name, pin): id_net}, {id_net: masked})
        if trial.net(data_d[1]) == expected:
            found.append((name, pin, net))
if not found:
    raise FindError("no pin of spi_rdata[1]'s cone gives the ID bit when masked by the decode")
# The pin nearest the register, on a net of one load
depth = {driver[data_d[1]][0]: 0}
queue = [driver[data_d[1]][0]]
while queue:
    name = queue.pop(0)
    for pin, net in instances[name][1].items():
        if pin not in OUTPUTS and net in driver and driver[net][0] not in depth:
            depth[driver[net][0]] = depth[name] + 1
            queue.append(driver[net][0])
found.sort(key=lambda item: (depth.get(item[0], 99), len(loads[item[2]]) != 1, item[0], item[1]))
id_gate, id_pin, id_old = found[0]
plan.append(f"id_gate {id_gate} {id_pin} {id_net}")
plan.append(f"id_mux S {decode_net} A0 {id_old}")
plan.append(f"id_checked {len(found)} candidate pins, {bin(zero).count('1')} of {PATTERNS} patterns at address 0")

with open(args.out, "w") as file:
    file.write("\n".join(plan) + "\n")
print("\n".join(plan))
