"""Netlist, Liberty and LEF reading, and the structural clock tracing shared by the low-power reports."""
import collections
import math
import pathlib
import re
import tkinter

ROOT = pathlib.Path(__file__).resolve().parent.parent


class InputError(Exception):
    pass


def require_file(path, what):
    if path is None or not pathlib.Path(path).is_file():
        raise InputError(f"missing {what}: {path}")
    return pathlib.Path(path)


# Flow settings, read by Tcl as the flow reads them
def flow_views(corner):
    tcl = tkinter.Tcl()
    tcl.eval(f"cd {{{ROOT}}}")
    tcl.eval("source flow/settings.tcl")
    liberty = list(tcl.splitlist(tcl.eval(f"set liberty({corner})")))
    lefs = list(tcl.splitlist(tcl.eval("set lefs")))
    return liberty, lefs


# Sign-off power per instance
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]


def read_instances(path):
    rows = {}
    with open(require_file(path, "instance power table")) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise InputError(f"{path}: header {header}, expected {COLUMNS}")
        for number, line in enumerate(file, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS) or not line.endswith("\n"):
                raise InputError(f"{path}:{number}: {len(fields)} fields, the table is cut or damaged")
            try:
                values = [float(field) for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power figure is not a number: {line.strip()}")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: a power figure is not finite")
            if fields[0] in rows:
                raise InputError(f"{path}:{number}: {fields[0]} is listed twice")
            rows[fields[0]] = (fields[1], *values)
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def simple_table(headers, rows):
    text = [[str(cell) for cell in row] for row in [headers] + rows]
    widths = [max(len(row[k]) for row in text) for k in range(len(headers))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(text[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in text[1:]]
    return lines + [rule, ""]


# Liberty
Pin = collections.namedtuple("Pin", "direction function clock")


class Cell:
    def __init__(self, name):
        self.name = name
        self.pins = {}
        self.groups = set()
        self.clock_gate_pins = {}
        self.kind = "logic"

    def inputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "input"]

    def outputs(self):
        return [name for name, pin in self.pins.items() if pin.direction == "output"]


LIBERTY_TOKEN = re.compile(r'(\w+)\s*\(([^)]*)\)\s*\{|(\w+)\s*:\s*("[^"]*"|[^;{}\n]*?)\s*;|([{}])')


def read_liberty(paths):
    cells = {}
    for path in paths:
        text = re.sub(r"/\*.*?\*/", "", require_file(path, "Liberty").read_text(), flags=re.S)
        stack = []
        cell = None
        pin_name = None
        bus_direction = {}
        pin_attributes = {}
        for match in LIBERTY_TOKEN.finditer(text):
            group, argument, attribute, value, brace = match.groups()
            if group:
                group = group.lower()
                argument = argument.strip().strip('"')
                stack.append((group, argument))
                if group == "cell":
                    cell = Cell(argument)
                    cells[argument] = cell
                elif cell is not None and group in ("pin", "bus") and pin_name is None:
                    pin_name = re.sub(r"\[.*", "", argument)
                    pin_attributes = {"direction": bus_direction.get(pin_name)}
                elif cell is not None:
                    cell.groups.add(group)
            elif attribute:
                value = value.strip().strip('"')
                if not stack:
                    continue
                if stack[-1][0] == "cell" and cell is not None:
                    if attribute == "clock_gating_integrated_cell":
                        cell.groups.add("clock_gating_integrated_cell")
                elif pin_name is not None and stack[-1][0] in ("pin", "bus"):
                    if attribute == "direction":
                        pin_attributes["direction"] = value
                        if stack[-1][0] == "bus":
                            bus_direction[pin_name] = value
                    elif attribute in ("function", "clock", "clock_gate_clock_pin", "clock_gate_enable_pin",
                                       "clock_gate_out_pin"):
                        pin_attributes[attribute] = value
            elif brace == "}":
                if not stack:
                    raise InputError(f"{path}: unbalanced braces")
                group, argument = stack.pop()
                if group in ("pin", "bus") and pin_name is not None and re.sub(r"\[.*", "", argument) == pin_name \
                        and not any(item[0] in ("pin", "bus") for item in stack):
                    old = cell.pins.get(pin_name)
                    direction = pin_attributes.get("direction") or (old.direction if old else None)
                    clock = pin_attributes.get("clock") == "true" or (old.clock if old else False)
                    cell.pins[pin_name] = Pin(direction, pin_attributes.get("function"), clock)
                    for key in ("clock_gate_clock_pin", "clock_gate_enable_pin", "clock_gate_out_pin"):
                        if pin_attributes.get(key) == "true":
                            cell.clock_gate_pins[key] = pin_name
                    pin_name = None
                elif group == "cell":
                    cell = None
                    bus_direction = {}
    for cell in cells.values():
        cell.kind = cell_kind(cell)
    return cells


def cell_kind(cell):
    inputs = cell.inputs()
    outputs = cell.outputs()
    if "clock_gating_integrated_cell" in cell.groups:
        return "gate"
    if "ff" in cell.groups or "ff_bank" in cell.groups:
        return "flop"
    if "latch" in cell.groups:
        return "latch"
    if len(outputs) == 1:
        function = (cell.pins[outputs[0]].function or "").replace(" ", "")
        if len(inputs) == 1 and function in (inputs[0], f"({inputs[0]})"):
            return "buffer"
        if len(inputs) == 1 and function in (f"!{inputs[0]}", f"!({inputs[0]})", f"{inputs[0]}'"):
            return "inverter"
        if sorted(inputs) == ["A0", "A1", "S"]:
            return "mux"
        if function in ("0", "1") and not inputs:
            return "tie"
    return "logic"


# LEF sizes and classes
def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        for line in require_file(path, "LEF").read_text().splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                name = words[1]
                masters[name] = {"class": "", "width": None, "height": None}
            elif name and words[0] == "CLASS":
                masters[name]["class"] = " ".join(words[1:])
            elif name and words[0] == "SIZE" and len(words) >= 4:
                masters[name]["width"] = float(words[1])
                masters[name]["height"] = float(words[3])
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


# Flat Verilog
def plain(name):
    name = name.strip()
    return name[1:].rstrip() if name.startswith("\\") else name


STATEMENT = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\)\s*;", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+|[^\s()]*)\s*\)")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def read_netlist(path):
    text = require_file(path, "netlist").read_text()
    if re.search(r"^\s*assign\s", text, re.M):
        raise InputError(f"{path}: assign statements are not read, write the netlist without them")
    instances = {}
    for match in STATEMENT.finditer(text):
        master, name, body = match.groups()
        if master in KEYWORDS:
            continue
        connections = {}
        for pin, net in CONNECTION.findall(body):
            if net.startswith("{"):
                connections[pin] = [plain(part) for part in net[1:-1].split(",")]
            elif net:
                connections[pin] = plain(net)
        instances[plain(name)] = (master, connections)
    if not instances:
        raise InputError(f"{path}: no instances read")
    return instances


# Clocks and case values of a mode
def read_constraints(path):
    clocks = []
    cases = {}
    text = require_file(path, "SDC").read_text()
    sourced = re.findall(r"^\s*source\s.*?(\w+\.sdc)", text, re.M)
    for name in sourced:
        extra = pathlib.Path(path).parent / name
        if extra.is_file():
            text += "\n" + extra.read_text()
    for line in text.splitlines():
        line = line.split("#", 1)[0].strip()
        clock = re.match(r"create_clock\s.*-name\s+(\S+).*\[get_(ports|pins)\s+\{?([^}\]\s]+)\}?\]", line)
        if clock:
            clocks.append((clock[1], clock[2], clock[3]))
        case = re.match(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^}\]\s]+)\}?\]", line)
        if case:
            cases[case[2]] = case[1]
    if not clocks:
        raise InputError(f"{path}: no create_clock on a port or pin")
    return clocks, cases


class Design:
    def __init__(self, instances, cells, masters):
        self.instances = instances
        self.cells = cells
        self.masters = masters
        self.loads = collections.defaultdict(list)
        self.drivers = {}
        for name, (master, connections) in instances.items():
            cell = cells.get(master)
            if cell is None:
                continue
            for pin, net in connections.items():
                nets = net if isinstance(net, list) else [net]
                direction = cell.pins[pin].direction if pin in cell.pins else None
                for bit in nets:
                    if direction == "output":
                        self.drivers[bit] = (name, pin)
                    elif direction in ("input", "inout"):
                        self.loads[bit].append((name, pin))
        self.constants = {}
        self.tree = {}
        self.sinks = {}
        self.other_loads = collections.Counter()
        self.unresolved_muxes = set()

    def kind(self, name):
        master = self.instances[name][0]
        lef_class = self.masters.get(master, {}).get("class", "")
        if lef_class.startswith("BLOCK"):
            return "macro"
        if lef_class.startswith("PAD"):
            return "pad"
        if lef_class.startswith("CORE ANTENNACELL"):
            return "antenna"
        cell = self.cells.get(master)
        return cell.kind if cell else "unmodelled"

    def output_net(self, name, pin=None):
        master, connections = self.instances[name]
        cell = self.cells[master]
        outputs = [pin] if pin else cell.outputs()
        for output in outputs:
            net = connections.get(output)
            if isinstance(net, str):
                return net
        return None

    def is_clock_pin(self, name, pin):
        cell = self.cells.get(self.instances[name][0])
        return bool(cell and pin in cell.pins and cell.pins[pin].clock)

    def gate_pins(self, name):
        cell = self.cells[self.instances[name][0]]
        return (cell.clock_gate_pins.get("clock_gate_clock_pin", "CLK"),
                cell.clock_gate_pins.get("clock_gate_out_pin", "GCLK"),
                cell.clock_gate_pins.get("clock_gate_enable_pin", "GATE"))

    # Case values through pads, buffers, inverters and ties
    def propagate_cases(self, cases):
        pending = []
        for port, value in cases.items():
            if value in ("0", "1"):
                pending.append((port, int(value)))
        for name, (master, connections) in self.instances.items():
            cell = self.cells.get(master)
            if cell and cell.kind == "tie":
                output = cell.outputs()[0]
                if isinstance(connections.get(output), str):
                    pending.append((connections[output], int(cell.pins[output].function)))
        while pending:
            net, value = pending.pop()
            if net in self.constants:
                continue
            self.constants[net] = value
            for name, pin in self.loads.get(net, []):
                kind = self.kind(name)
                if kind in ("buffer", "inverter") or (kind == "pad" and pin == "pad"):
                    out = self.output_net(name)
                    if out:
                        pending.append((out, value if kind != "inverter" else 1 - value))

    def mux_passes(self, name, pin):
        if pin not in ("A0", "A1"):
            return False
        select = self.constants.get(self.instances[name][1].get("S"))
        if select is None:
            self.unresolved_muxes.add(name)
            return True
        return pin == ("A1" if select else "A0")

    # Clock network from each root: tree cells, sinks and the path to each
    def trace(self, clocks):
        for clock, kind, target in clocks:
            if kind == "ports":
                root = target
            else:
                instance, pin = target.rsplit("/", 1)
                root = self.output_net(plain(instance), pin)
            if root is None or (root not in self.loads and root not in self.drivers):
                raise InputError(f"clock {clock}: no net at {target}")
            pending = collections.deque([(root, 0, None)])
            seen = set()
            while pending:
                net, level, gate = pending.popleft()
                if net in seen:
                    continue
                seen.add(net)
                for name, pin in self.loads.get(net, []):
                    kind = self.kind(name)
                    passes = None
                    if kind in ("flop", "latch") and self.is_clock_pin(name, pin):
                        self.sinks.setdefault((name, pin), (clock, "register", level, gate, net))
                    elif kind == "macro" and (self.is_clock_pin(name, pin) or pin.endswith("CLK")):
                        self.sinks.setdefault((name, pin), (clock, "macro", level, gate, net))
                    elif kind == "gate" and pin == self.gate_pins(name)[0]:
                        passes = self.gate_pins(name)[1]
                    elif kind in ("buffer", "inverter"):
                        passes = ""
                    elif kind == "mux" and self.mux_passes(name, pin):
                        passes = ""
                    elif kind == "pad" and pin == "pad":
                        out = self.output_net(name)
                        if out:
                            pending.append((out, level, gate))
                        continue
                    elif kind == "antenna":
                        continue
                    else:
                        self.other_loads[(clock, kind)] += 1
                        continue
                    if passes is not None:
                        self.tree.setdefault(name, (clock, kind, level + 1, net))
                        out = self.output_net(name, passes or None)
                        if out:
                            pending.append((out, level + 1, name if kind == "gate" else gate))

    # The gate that drives a register clock pin, found backwards through buffers, inverters and muxes
    def gate_behind(self, net):
        for _ in range(1000):
            driver = self.drivers.get(net)
            if driver is None:
                return None
            name, pin = driver
            kind = self.kind(name)
            if kind == "gate" and pin == self.gate_pins(name)[1]:
                return name
            connections = self.instances[name][1]
            if kind in ("buffer", "inverter"):
                net = connections.get(self.cells[self.instances[name][0]].inputs()[0])
            elif kind == "mux":
                select = self.constants.get(connections.get("S"))
                if select is None:
                    return None
                net = connections.get("A1" if select else "A0")
            else:
                return None
            if not isinstance(net, str):
                return None
        raise InputError(f"clock path loops back near {net}")

    # What a tree cell's output reaches through buffers, inverters and muxes, gates excluded
    def reach(self, name, memo):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        found = set()
        out = self.output_net(name, self.gate_pins(name)[1] if self.kind(name) == "gate" else None)
        for load, pin in self.direct_loads(name, out):
            if (load, pin) in self.sinks:
                found.add(self.sinks[(load, pin)][1])
            elif load in self.tree and self.kind(load) == "gate":
                found.add("gate")
            elif load in self.tree:
                found |= self.reach(load, memo)
            else:
                found.add("other")
        memo[name] = frozenset(found)
        return memo[name]

    # Loads of a cell's output, antenna diodes left out
    def direct_loads(self, name, out=None):
        out = out or self.output_net(name)
        return [(load, pin) for load, pin in self.loads.get(out, []) if self.kind(load) != "antenna"] if out else []


CLOCK_CLASSES = ["clock gates", "clock tree buffers", "dummy loads", "balancing chains", "sink buffers",
                 "macro clock buffers", "ECO clock delay cells"]
CLASSES = ["registers fed by a gate", "registers fed by no gate", "registers without a clock"] + CLOCK_CLASSES + \
          ["hold cells", "other logic", "macros", "pads", "fill, decap and antenna cells"]


# Tree builders put a net's full name, slashes and all, into a top-level cell's name
def named(name, prefixes):
    return name.startswith(prefixes) or name.rsplit("/", 1)[-1].startswith(prefixes)


# Every instance of the netlist gets one class. Rules count as (class, rule, detail), detail empty for the rule
# itself and naming a subset of its matches otherwise.
def classify(design):
    rules = collections.Counter()
    classes = {}
    memo = {}
    is_dummy = {}
    for name in design.tree:
        if design.kind(name) in ("buffer", "inverter"):
            is_dummy[name] = not design.direct_loads(name)

    def put(name, cell_class, rule, *details):
        classes[name] = cell_class
        rules[(cell_class, rule, "")] += 1
        for detail in details:
            if detail:
                rules[(cell_class, rule, detail)] += 1

    for name in design.instances:
        kind = design.kind(name)
        master = design.instances[name][0]
        lef_class = design.masters.get(master, {}).get("class", "")
        if name in design.tree:
            reach = design.reach(name, memo)
            if kind == "gate":
                put(name, "clock gates", "clock gating cell on the clock network")
            elif is_dummy.get(name):
                put(name, "dummy loads", "tree cell whose output drives nothing",
                    not named(name, "clkload") and "not named clkload*")
            elif named(name, "eco_clock_"):
                put(name, "ECO clock delay cells", "tree cell named eco_clock_*",
                    reach == {"macro"} and "ahead of macro clock pins",
                    reach == {"register"} and "ahead of register clock pins")
            elif reach == {"macro"}:
                put(name, "macro clock buffers", "tree cell reaching macro clock pins only",
                    not named(name, ("macro_clkbuf_", "groute_mclk_"))
                    and "not named macro_clkbuf_* or groute_mclk_*")
            elif "gate" in reach and reach <= {"gate", "macro"} and named(name, "gate_delay_"):
                put(name, "balancing chains", "tree cell reaching gate clock pins, named gate_delay_*",
                    "macro" in reach and "also ahead of macro clock taps")
            elif all((load, pin) in design.sinks or (design.kind(load) == "gate" and load in design.tree)
                     or is_dummy.get(load) for load, pin in design.direct_loads(name)):
                put(name, "sink buffers", "tree cell driving register, gate or macro clock pins only",
                    reach == {"gate"} and "driving gates only",
                    named(name, ("clkbuf_split_", "groute_clksplit")) and "split buffers",
                    not named(name, ("clkbuf_leaf_", "clkbuf_split_", "groute_clksplit")) and
                    "not named clkbuf_leaf_* or as a split buffer")
            else:
                put(name, "clock tree buffers", "any other tree cell",
                    kind not in ("buffer", "inverter") and f"{kind} cells",
                    reach == {"gate"} and "reaching gates only",
                    named(name, ("clkbuf_split_", "groute_clksplit")) and "split buffers",
                    not named(name, "clkbuf_") and "not named clkbuf_*")
        elif kind in ("flop", "latch"):
            clock_pins = [pin for pin in design.instances[name][1] if design.is_clock_pin(name, pin)]
            net = design.instances[name][1].get(clock_pins[0]) if clock_pins else None
            if isinstance(net, str) and design.gate_behind(net):
                put(name, "registers fed by a gate", "clock pin traces back to a gate output",
                    kind == "latch" and "latches")
            elif any((name, pin) in design.sinks for pin in clock_pins):
                put(name, "registers fed by no gate", "clock pin on the clock network", kind == "latch" and "latches")
            else:
                put(name, "registers without a clock", "no clock root reaches the clock pin",
                    named(name, "spare_") and "named spare_*")
        elif kind == "gate":
            put(name, "clock gates", "clock gating cell off the clock network")
        elif kind == "macro":
            put(name, "macros", "LEF class BLOCK")
        elif kind == "pad" or lef_class.startswith("COVER"):
            put(name, "pads", f"LEF class {lef_class.split()[0]}")
        elif lef_class.startswith(("CORE SPACER", "CORE ANTENNACELL")):
            put(name, "fill, decap and antenna cells", f"LEF class {lef_class}")
        elif named(name, "hold"):
            put(name, "hold cells", "off the clock network, named hold*",
                not master.startswith("sg13g2_dlygate") and "not a delay cell")
        else:
            put(name, "other logic", "anything else", master.startswith("sg13g2_dlygate") and "delay cells",
                named(name, "spare_") and "named spare_*")
    return classes, rules


def rule_rows(rules):
    order = {name: index for index, name in enumerate(CLASSES)}
    return sorted(rules.items(), key=lambda item: (order[item[0][0]], item[0][1], item[0][2]))


def load(netlist, sdc, corner="typ", liberty=None, lefs=None):
    settings_liberty, settings_lefs = flow_views(corner)
    cells = read_liberty(liberty or settings_liberty)
    masters = read_lef(lefs or settings_lefs)
    design = Design(read_netlist(netlist), cells, masters)
    clocks, cases = read_constraints(sdc)
    design.propagate_cases(cases)
    design.trace(clocks)
    return design, clocks
