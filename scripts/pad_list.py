#!/usr/bin/env python3
"""Pad list of lodicule_m13 from its final database, and its check against the pinout of the specification."""
import argparse
import collections
import json
import os
import pathlib
import re
import subprocess
import sys
import textwrap
import tkinter

import docutils.core
import docutils.nodes

HERE = pathlib.Path(__file__).resolve().parent

# Ring order, clockwise from the north-west corner
EDGES = ("north", "east", "south", "west")
PLAN_ORDER = {"north": "west to east", "east": "south to north", "south": "west to east", "west": "south to north"}
REVERSED_IN_RING = {"east", "south"}

# Supply pads by plan entry, which is also the bonded pin: cell, net (as flow/floorplan.tcl connects it), sense, pair
SUPPLIES = {
    "vdd": ("sg13g2_IOPadVdd", "VDD", "power", "core"),
    "vss": ("sg13g2_IOPadVss", "VSS", "ground", "core"),
    "iovdd": ("sg13g2_IOPadIOVdd", "IOVDD", "power", "pad-ring"),
    "iovss": ("sg13g2_IOPadIOVss", "IOVSS", "ground", "pad-ring"),
}
SUPPLY_OF_CELL = {cell: kind for kind, (cell, _, _, _) in SUPPLIES.items()}
SUPPLY_OF_NET = {net: kind for kind, (_, net, _, _) in SUPPLIES.items()}

# Direction of a signal pad cell by name, as its LEF class gives it
CELL_DIRECTIONS = [(r"sg13g2_IOPadIn", "in"), (r"sg13g2_IOPad(Tri)?Out\d+mA", "out"),
                   (r"sg13g2_IOPadInOut\d+mA|sg13g2_IOPadAnalog", "inout")]
CLASS_DIRECTIONS = {"PAD_INPUT": "in", "PAD_OUTPUT": "out", "PAD_INOUT": "inout", "PAD_POWER": "supply"}
PORT_DIRECTIONS = {"INPUT": "in", "OUTPUT": "out", "INOUT": "inout"}

COLUMNS = ["Pad", "Instance", "Cell", "Signal", "Dir", "Func mode", "Shift mode", "Bond pad x (um)", "Bond pad y (um)"]
WIDTHS = [5, 22, 15, 14, 6, 17, 15, 8, 8]

# What each pad does in func mode (test_mode 0, scan_en 0) and in shift mode (test_mode 1, scan_en 1)
FUNCTIONS = {
    "sts_add_data": ("STS add bus data bit {bit}", "Not used"),
    "sts_add_par": ("STS add bus odd parity", "Not used"),
    "sts_add_spe": ("STS add bus SPE marker", "Not used, held"),
    "sts_add_c1j1": ("STS add bus C1 and J1 marker", "Not used, held"),
    "sts_drop_data": ("STS drop bus data bit {bit}", "Not used, held"),
    "sts_drop_par": ("STS drop bus odd parity", "Not used, held"),
    "sts_drop_spe": ("STS drop bus SPE marker", "Not used, held"),
    "sts_drop_c1j1": ("STS drop bus C1 and J1 marker", "Not used, held"),
    "ds1_add_data": ("DS1 add bus data bit {bit}", "Scan input of chain {bit}"),
    "ds1_add_trib": ("DS1 add bus tributary bit {bit}", "Not used, held"),
    "ds1_add_valid": ("DS1 add bus byte valid", "Not used, held"),
    "ds1_drop_data": ("DS1 drop bus data bit {bit}", "Scan output of chain {bit}"),
    "ds1_drop_trib": ("DS1 drop bus tributary bit {bit}", "Not used"),
    "ds1_drop_valid": ("DS1 drop bus byte valid", "Not used"),
    "clk_core": ("Core clock", "Shift clock"),
    "clk_tb": ("Telecom bus clock", "Not used, replaced by ``clk_core``"),
    "spi_sclk": ("SPI clock", "Not used, replaced by ``clk_core``"),
    "spi_cs_n": ("SPI chip select, active low", "Not used, held"),
    "spi_mosi": ("SPI data in", "Not used, held"),
    "spi_miso": ("SPI data out", "Not used"),
    "irq_n": ("Interrupt, active low", "Not used"),
    "rst_n": ("Chip reset, active low", "Reset of every flop, held at 1"),
    "tb_rst_n": ("Telecom bus reset, active low", "Not used, replaced by ``rst_n``"),
    "test_mode": ("Test mode, held at 0", "Test mode, held at 1"),
    "scan_en": ("Scan enable, held at 0", "Scan enable, held at 1"),
    "VDD": ("Core supply", "Core supply"),
    "VSS": ("Core ground", "Core ground"),
    "IOVDD": ("Pad ring supply", "Pad ring supply"),
    "IOVSS": ("Pad ring ground", "Pad ring ground"),
}

NUMBERS = {"no": 0, "none": 0, "one": 1, "two": 2, "three": 3, "four": 4, "five": 5, "six": 6, "seven": 7, "eight": 8}
SIGNAL_NAME = re.compile(r"[a-z][a-z0-9_]*(\[\d+\])?")


class Failures:
    def __init__(self):
        self.lines = []

    def add(self, kind, text):
        self.lines.append(f"FAIL {kind}: {text}")


def number(word):
    word = word.lower()
    if word.isdigit():
        return int(word)
    return NUMBERS.get(word)


def split_signal(name):
    """'ds1_add_data[3]' gives ('ds1_add_data', 3), 'irq_n' gives ('irq_n', None)."""
    found = re.fullmatch(r"(.+)\[(\d+)\]", name)
    return (found.group(1), int(found.group(2))) if found else (name, None)


def cell_direction(cell):
    if cell in SUPPLY_OF_CELL:
        return "supply"
    for pattern, direction in CELL_DIRECTIONS:
        if re.fullmatch(pattern, cell):
            return direction
    return None


# Reading reStructuredText

def doctree_of(path, failures):
    try:
        text = pathlib.Path(path).read_text()
    except OSError as error:
        failures.add("parse", f"cannot read {path}: {error}")
        return None
    settings = {"report_level": 5, "halt_level": 5, "file_insertion_enabled": False, "raw_enabled": False}
    tree = docutils.core.publish_doctree(text, source_path=str(path), settings_overrides=settings)
    for message in tree.findall(docutils.nodes.system_message):
        failures.add("parse", f"{where(path, message.get('line'))}: {' '.join(message[0].astext().split())}")
    return tree


def section_of(tree, title, path, failures):
    found = [node for node in tree.findall(docutils.nodes.section) if node[0].astext().strip() == title]
    if len(found) != 1:
        failures.add("parse", f"{path} has {len(found)} sections titled {title!r}, wanted 1")
        return None
    return found[0]


def table_rows(table):
    """Rows of a table as lists of cell texts, with the source line of each row."""
    rows = []
    for row in table.findall(docutils.nodes.row):
        cells = [" ".join(entry.astext().split()) for entry in row.findall(docutils.nodes.entry)]
        lines = [node.line for node in row.findall(docutils.nodes.paragraph) if node.line]
        rows.append((cells, min(lines) if lines else None))
    return rows


def tables_with_header(section, header):
    found = []
    for table in section.findall(docutils.nodes.table):
        rows = table_rows(table)
        if rows and rows[0][0][:len(header)] == header:
            found.append(rows)
    return found


def where(path, line):
    return f"{path} line {line}" if line else str(path)


# The pinout: interface pad table, floorplan counts and the flow's pad plan

def read_interface(path, failures):
    """Signals of the interface pad table: {name: (edge, direction, line)}, and the output pad cell."""
    tree = doctree_of(path, failures)
    if tree is None:
        return {}, None
    section = section_of(tree, "Pins", path, failures)
    if section is None:
        return {}, None

    output_cell = None
    for paragraph in section.findall(docutils.nodes.paragraph):
        found = re.search(r"Every output is an (sg13g2_\w+)", paragraph.astext())
        if found:
            output_cell = found.group(1)
    if output_cell is None:
        failures.add("parse", f"{path} section Pins names no output pad cell ('Every output is an ...')")

    tables = tables_with_header(section, ["Pad", "Dir", "Edge", "Count"])
    if len(tables) != 1:
        failures.add("parse", f"{path} section Pins has {len(tables)} pad tables (header Pad, Dir, Edge, Count), wanted 1")
        return {}, output_cell

    signals = {}
    for cells, line in tables[0][1:]:
        name, direction, edge, count = cells[:4]
        found = re.fullmatch(r"([a-z][a-z0-9_]*)(?:\[(\d+):(\d+)\])?", name)
        if found is None or direction not in ("in", "out", "inout") or edge not in EDGES or not count.isdigit():
            failures.add("parse", f"{where(path, line)}: pad row {cells[:4]} not understood")
            continue
        base, high, low = found.groups()
        if high is None:
            names = [base]
        else:
            step = -1 if int(high) >= int(low) else 1
            names = [f"{base}[{bit}]" for bit in range(int(high), int(low) + step, step)]
        if len(names) != int(count):
            failures.add("pinout", f"{where(path, line)}: {name} has {len(names)} bits, the Count column says {count}")
        for signal in names:
            if signal in signals:
                failures.add("pinout", f"{where(path, line)}: {signal} is listed twice")
            signals[signal] = (edge, direction, line)
    return signals, output_cell


def read_floorplan(path, failures):
    """Pad counts of the specification: totals, and per edge (signal pads, core pairs, pad-ring pairs)."""
    tree = doctree_of(path, failures)
    if tree is None:
        return None, {}
    section = section_of(tree, "Floorplan", path, failures)
    if section is None:
        return None, {}

    totals = None
    sentence = re.compile(r"The ring holds (\w+) pads: (\w+) signal pads, (\w+) core supply pairs(?: \([^)]*\))? "
                          r"and (\w+) pad-ring supply pairs")
    for paragraph in section.findall(docutils.nodes.paragraph):
        found = sentence.search(" ".join(paragraph.astext().split()))
        if found:
            totals = [number(word) for word in found.groups()]
            if None in totals:
                failures.add("parse", f"{where(path, paragraph.line)}: pad totals {found.group(0)!r} not understood")
                totals = None
            break
    else:
        failures.add("parse", f"{path} section Floorplan gives no pad totals ('The ring holds N pads: ...')")

    tables = tables_with_header(section, ["Edge", "Signal pads", "Supply pads"])
    if len(tables) != 1:
        failures.add("parse", f"{path} section Floorplan has {len(tables)} tables of pads per edge, wanted 1")
        return totals, {}
    edges = {}
    for cells, line in tables[0][1:]:
        edge, signal_text, supply_text = cells[:3]
        signal_count = re.match(r"(\d+)(:|$)", signal_text)
        pairs = {"core": 0, "pad-ring": 0}
        understood = edge in EDGES and edge not in edges and signal_count is not None
        if supply_text.lower() not in ("", "none"):
            for item in supply_text.split(","):
                found = re.fullmatch(r"(\w+) (core|pad-ring) pairs?", item.strip())
                if found is None or number(found.group(1)) is None:
                    understood = False
                    continue
                pairs[found.group(2)] += number(found.group(1))
        if not understood:
            failures.add("parse", f"{where(path, line)}: edge row {cells[:3]} not understood")
            continue
        edges[edge] = (int(signal_count.group(1)), pairs["core"], pairs["pad-ring"])
    for edge in EDGES:
        if edge not in edges:
            failures.add("parse", f"{path} section Floorplan has no row for the {edge} edge")

    if totals and len(edges) == len(EDGES):
        pads, signals, core, ring = totals
        sums = [sum(value[k] for value in edges.values()) for k in range(3)]
        if sums[0] != signals:
            failures.add("pinout", f"{path}: the edges hold {sums[0]} signal pads, the text says {signals}")
        if sums[1] != core or sums[2] != ring:
            failures.add("pinout", f"{path}: the edges hold {sums[1]} core and {sums[2]} pad-ring pairs, "
                                   f"the text says {core} and {ring}")
        if signals + 2 * (core + ring) != pads:
            failures.add("pinout", f"{path}: {signals} signal pads and {core + ring} supply pairs are not {pads} pads")
    return totals, edges


def read_plan(path, failures):
    """The flow's pad plan: {edge: [entry, ...]} in placement order, '@vdd' and the like for supply pads."""
    tcl = tkinter.Tcl()
    for name in ("FLOW_HOME", "PDK_ROOT"):
        tcl.eval(f"if {{![info exists ::env({name})]}} {{ set ::env({name}) {{}} }}")
    try:
        tcl.eval(f"source {{{path}}}")
        edges = list(tcl.splitlist(tcl.eval("array names pads")))
    except tkinter.TclError as error:
        failures.add("parse", f"{path}: {error}")
        return {}
    if sorted(edges) != sorted(EDGES):
        failures.add("parse", f"{path}: pads() is set for {sorted(edges)}, wanted {sorted(EDGES)}")
    plan = {}
    for edge in EDGES:
        if edge not in edges:
            continue
        plan[edge] = []
        for entry in tcl.splitlist(tcl.eval(f"set pads({edge})")):
            if entry.startswith("@") and entry[1:] in SUPPLIES or SIGNAL_NAME.fullmatch(entry):
                plan[edge].append(entry)
            else:
                failures.add("parse", f"{path}: pads({edge}) entry {entry!r} not understood")
    return plan


def read_pinout(args, failures):
    signals, output_cell = read_interface(args.interface, failures)
    totals, counts = read_floorplan(args.specification, failures)
    plan = read_plan(args.settings, failures)

    # The three sources must agree before the pads are held to them
    placed = collections.Counter(entry for entries in plan.values() for entry in entries if not entry.startswith("@"))
    for edge, entries in plan.items():
        for entry in entries:
            if entry.startswith("@"):
                continue
            if entry not in signals:
                failures.add("pinout", f"{args.settings}: pads({edge}) holds {entry}, which {args.interface} does not list")
            elif signals[entry][0] != edge:
                failures.add("pinout", f"{entry} is on the {edge} edge in {args.settings} and on the "
                                       f"{signals[entry][0]} edge in {args.interface}")
    for signal, (edge, _, line) in signals.items():
        if placed[signal] != 1:
            failures.add("pinout", f"{where(args.interface, line)}: {signal} appears {placed[signal]} times in "
                                   f"the pad plan of {args.settings}")
    for edge, (signal_count, core, ring) in counts.items():
        listed = sum(1 for value in signals.values() if value[0] == edge)
        if listed != signal_count:
            failures.add("pinout", f"{args.interface} puts {listed} signal pads on the {edge} edge, "
                                   f"{args.specification} says {signal_count}")
        if edge not in plan:
            continue
        supplies = collections.Counter(entry[1:] for entry in plan[edge] if entry.startswith("@"))
        for kind, (_, _, _, group) in SUPPLIES.items():
            wanted = core if group == "core" else ring
            if supplies[kind] != wanted:
                failures.add("pinout", f"{args.settings}: pads({edge}) has {supplies[kind]} @{kind}, "
                                       f"{args.specification} gives the edge {wanted} {group} "
                                       f"pair{'s' if wanted != 1 else ''}")
    return {"signals": signals, "output_cell": output_cell, "totals": totals, "counts": counts, "plan": plan}


# The pads of a database

def pads_of_database(args, failures):
    if not pathlib.Path(args.odb).is_file():
        sys.exit(f"pad_list: no database {args.odb}")
    work = pathlib.Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    dump = work / "pads.json"
    dump.unlink(missing_ok=True)
    environment = dict(os.environ, PAD_LIST_ODB=str(args.odb), PAD_LIST_JSON=str(dump))
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "-log", str(work / "pad_list.log"),
               str(HERE / "pad_list.tcl")]
    run = subprocess.run(command, env=environment, capture_output=True, text=True)
    if run.returncode or not dump.is_file():
        sys.exit(f"pad_list: reading {args.odb} failed (exit {run.returncode}), see {work / 'pad_list.log'}\n"
                 f"{run.stderr[-2000:]}")
    layout = json.loads(dump.read_text())

    die = layout["die"]
    bonds = {bond["name"]: bond for bond in layout["bonds"]}
    used_bonds = set()
    rows = []
    for pad in layout["pads"]:
        name, cell = pad["name"], pad["master"]
        box = pad["box"]
        pins = {pin["pin"]: pin for pin in pad["pins"]}
        gaps = {"north": die[3] - box[3], "south": box[1] - die[1], "east": die[2] - box[2], "west": box[0] - die[0]}
        side = min(gaps, key=gaps.get)
        if pad["status"] not in ("PLACED", "FIRM", "LOCKED"):
            failures.add("placement", f"pad {name} is {pad['status']}")

        # Signal: the port on the pad pin, or the supply net on a supply pad's bonded pin
        if cell in SUPPLY_OF_CELL:
            kind = SUPPLY_OF_CELL[cell]
            net = pins.get(kind, {}).get("net", "")
            signal, direction = net, SUPPLIES[kind][2]
            if pad["type"] != "PAD_POWER":
                failures.add("cell", f"supply pad {name} ({cell}) is a {pad['type']} cell")
        else:
            net = pins.get("pad", {}).get("net", "")
            ports = [port for port in pins.get("pad", {}).get("ports", []) if port["use"] == "SIGNAL"]
            if len(ports) != 1:
                failures.add("extra", f"pad {name} ({cell}) has {len(ports)} ports on its pad pin")
                signal, direction = net, "?"
            else:
                signal, direction = ports[0]["name"], PORT_DIRECTIONS.get(ports[0]["io"], ports[0]["io"].lower())
            wanted = CLASS_DIRECTIONS.get(pad["type"])
            if wanted != direction:
                failures.add("direction", f"pad {name} carries {signal} ({direction}) on a {pad['type']} cell ({cell})")

        # Every pad's own supply pins on the net of the same name
        for pin in pad["pins"]:
            expected = pin["pin"].upper()
            if expected in SUPPLY_OF_NET and pin["net"] != expected:
                failures.add("supply", f"pad {name} has its {pin['pin']} pin on {pin['net'] or 'no net'}, not {expected}")

        bond = bonds.get(f"IO_BOND_{name}")
        if bond is None:
            failures.add("bond", f"pad {name} has no bond pad IO_BOND_{name}")
            bond_centre = (float("nan"), float("nan"))
        else:
            used_bonds.add(bond["name"])
            bond_net = {pin["pin"]: pin["net"] for pin in bond["pins"]}.get("pad", "")
            if bond_net != net:
                failures.add("bond", f"bond pad {bond['name']} is on {bond_net or 'no net'}, its pad {name} on {net}")
            bond_box = bond["box"]
            bond_centre = ((bond_box[0] + bond_box[2]) / 2, (bond_box[1] + bond_box[3]) / 2)
        centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        rows.append({"side": side, "instance": name, "cell": cell, "signal": signal, "direction": direction,
                     "x": bond_centre[0], "y": bond_centre[1], "key": centre, "line": None})
    for name in sorted(set(bonds) - used_bonds):
        failures.add("bond", f"bond pad {name} belongs to no pad")

    # Signal ports without a pad
    padded = {row["signal"] for row in rows}
    for port in layout["ports"]:
        if port["use"] == "SIGNAL" and port["name"] not in padded:
            failures.add("missing", f"port {port['name']} has no pad")

    # Ring order, clockwise from the north-west corner
    ordered = []
    for edge in EDGES:
        along = [row for row in rows if row["side"] == edge]
        coordinate = 0 if edge in ("north", "south") else 1
        along.sort(key=lambda row: row["key"][coordinate], reverse=edge in ("east", "south"))
        ordered.extend(along)
    for index, row in enumerate(ordered, 1):
        row["index"] = index
    return ordered


# The pads of a written list

def pads_of_list(path, failures):
    tree = doctree_of(path, failures)
    if tree is None:
        return []
    rows = []
    titles = {edge.capitalize(): edge for edge in EDGES}
    for table in tree.findall(docutils.nodes.table):
        section = table.parent
        while section is not None and not isinstance(section, docutils.nodes.section):
            section = section.parent
        title = section[0].astext().strip() if section is not None else ""
        body = table_rows(table)
        if title not in titles:
            failures.add("parse", f"{where(path, body[0][1] if body else None)}: table outside the four edge sections")
            continue
        if not body or body[0][0] != COLUMNS:
            failures.add("parse", f"{path} section {title}: table header is not {COLUMNS}")
            continue
        for cells, line in body[1:]:
            try:
                if len(cells) != len(COLUMNS) or not SIGNAL_NAME.fullmatch(cells[3]) and cells[3] not in SUPPLY_OF_NET:
                    raise ValueError
                rows.append({"side": titles[title], "index": int(cells[0]), "instance": cells[1], "cell": cells[2],
                             "signal": cells[3], "direction": cells[4], "x": float(cells[7]), "y": float(cells[8]),
                             "line": line})
            except ValueError:
                failures.add("parse", f"{where(path, line)}: pad row {cells} not understood")
    for title, edge in titles.items():
        if not any(row["side"] == edge for row in rows):
            failures.add("parse", f"{path} has no section {title} with pads")
    order = {edge: k for k, edge in enumerate(EDGES)}
    return sorted(rows, key=lambda row: order[row["side"]])


# Comparison

def compare(rows, pinout, source, failures):
    signals, plan, counts = pinout["signals"], pinout["plan"], pinout["counts"]

    def at(row):
        return f"{where(source, row['line'])}: " if row["line"] else ""

    # Numbering and geometry of the ring
    for position, row in enumerate(rows, 1):
        if row["index"] != position:
            failures.add("order", f"{at(row)}{row['side']} pad {row['signal']} has number {row['index']}, "
                                  f"its place in the ring is {position}")
            break
    for edge in EDGES:
        along = [row for row in rows if row["side"] == edge]
        coordinate = "x" if edge in ("north", "south") else "y"
        step = -1 if edge in ("east", "south") else 1
        for before, after in zip(along, along[1:]):
            if (after[coordinate] - before[coordinate]) * step <= 0:
                failures.add("order", f"{at(after)}{after['signal']} (bond pad {coordinate} {after[coordinate]:.2f}) "
                                      f"does not follow {before['signal']} ({before[coordinate]:.2f}) clockwise "
                                      f"on the {edge} edge")
    sides = {edge: [row for row in rows if row["side"] == edge] for edge in EDGES}
    outward = {"north": ("y", max, ("east", "west")), "south": ("y", min, ("east", "west")),
               "east": ("x", max, ("north", "south")), "west": ("x", min, ("north", "south"))}
    for edge, (coordinate, extreme, others) in outward.items():
        neighbours = [row[coordinate] for other in others for row in sides[other]]
        for row in sides[edge]:
            if neighbours and extreme(neighbours + [row[coordinate]]) != row[coordinate]:
                failures.add("edge", f"{at(row)}{row['signal']} is listed on the {edge} edge, but its bond pad "
                                     f"({row['x']:.2f}, {row['y']:.2f}) is not")

    # Each pad against the pinout
    seen = collections.Counter(row["signal"] for row in rows if row["cell"] not in SUPPLY_OF_CELL)
    for signal, count in seen.items():
        if count > 1:
            failures.add("extra", f"{signal} is on {count} pads")
    for row in rows:
        signal, cell, direction = row["signal"], row["cell"], row["direction"]
        kind = SUPPLY_OF_CELL.get(cell)
        if kind is not None:
            row["entry"] = f"@{kind}"
            _, net, sense, group = SUPPLIES[kind]
            if signal != net:
                failures.add("supply", f"{at(row)}{row['side']} {group} pad {row['instance']} ({cell}) is on {signal}, "
                                       f"the cell belongs on {net}")
            if direction != sense:
                failures.add("direction", f"{at(row)}{row['instance']} on {signal} is {direction}, wanted {sense}")
            continue
        row["entry"] = signal
        if signal in SUPPLY_OF_NET:
            failures.add("supply", f"{at(row)}{row['side']} pad {row['instance']} carries {signal} on a signal cell ({cell})")
            continue
        if signal not in signals:
            failures.add("extra", f"{at(row)}pad {row['instance']} on the {row['side']} edge carries {signal}, "
                                  f"which the pinout does not have")
            continue
        edge, wanted, _ = signals[signal]
        if row["side"] != edge:
            failures.add("edge", f"{at(row)}{signal} is on the {row['side']} edge, the pinout puts it on the {edge} edge")
        if direction != wanted:
            failures.add("direction", f"{at(row)}{signal} is {direction}, the pinout says {wanted}")
        if cell_direction(cell) != wanted:
            failures.add("cell", f"{at(row)}{signal} ({wanted}) is on {cell}, which is "
                                 f"{cell_direction(cell) or 'not a signal pad cell'}")
        elif wanted == "out" and pinout["output_cell"] and cell != pinout["output_cell"]:
            failures.add("cell", f"{at(row)}{signal} is on {cell}, every output is a {pinout['output_cell']}")
    for signal, (edge, _, _) in signals.items():
        if signal not in seen:
            failures.add("missing", f"no pad carries {signal} (pinout: {edge} edge)")

    # Order on each edge in the plan's direction, over the pads that are on the right edge
    for edge, entries in plan.items():
        along = list(reversed(sides[edge])) if edge in REVERSED_IN_RING else sides[edge]
        common = collections.Counter(row["entry"] for row in along) & collections.Counter(entries)
        left = collections.Counter(common)
        found = []
        for row in along:
            if left[row["entry"]] > 0:
                left[row["entry"]] -= 1
                found.append(row)
        left = collections.Counter(common)
        wanted = []
        for entry in entries:
            if left[entry] > 0:
                left[entry] -= 1
                wanted.append(entry)
        start = PLAN_ORDER[edge].split()[0]
        for position, (row, entry) in enumerate(zip(found, wanted), 1):
            if row["entry"] != entry:
                failures.add("order", f"{at(row)}{row['entry']} is at place {position} from the {start} of the {edge} "
                                      f"edge, where the pad plan has {entry}")

    # Counts per edge and in all
    for edge, (signal_count, core, ring) in counts.items():
        listed = [row["entry"] for row in sides[edge]]
        signal_pads = sum(1 for entry in listed if not entry.startswith("@"))
        if signal_pads != signal_count:
            failures.add("count", f"the {edge} edge has {signal_pads} signal pads, the specification gives it "
                                  f"{signal_count}")
        for kind, (_, _, _, group) in SUPPLIES.items():
            wanted = core if group == "core" else ring
            if listed.count(f"@{kind}") != wanted:
                failures.add("count", f"the {edge} edge has {listed.count(f'@{kind}')} {SUPPLIES[kind][1]} pads, "
                                      f"the specification gives it {wanted} {group} pair{'s' if wanted != 1 else ''}")
    if pinout["totals"] and len(rows) != pinout["totals"][0]:
        failures.add("count", f"the ring has {len(rows)} pads, the specification gives it {pinout['totals'][0]}")


# Writing the list

def function_of(signal, failures):
    base, bit = split_signal(signal)
    if base not in FUNCTIONS:
        failures.add("function", f"no function text for {signal}")
        return "", ""
    return tuple(text.format(bit=bit) for text in FUNCTIONS[base])


def literal(text):
    return f"``{text}``" if text else ""


def write_list(rows, path, source, failures):
    signal_count = sum(1 for row in rows if row["cell"] not in SUPPLY_OF_CELL)
    paragraphs = [
        f"This list is generated by ``scripts/pad_list.py`` from the final database of {source} and must not be "
        "edited by hand. ``make check-pad-list-cases`` holds it to the pinout of the specification.",
        f"The ring holds {len(rows)} pads, {signal_count} for signals and {len(rows) - signal_count} for supplies. "
        "Pads are numbered clockwise as seen from above, starting at the west end of the north edge, so the north "
        "edge is listed west to east, the east edge north to south, the south edge east to west and the west edge "
        "south to north. The signal of a supply pad is the supply net on its pad pin. Func mode has ``test_mode`` "
        "and ``scan_en`` at 0 and shift mode has both at 1. A pad that is held in shift mode is held static by the "
        "tester. The bond pad centre is given in die coordinates, with the origin at the south-west corner.",
    ]
    lines = [f".. Generated by scripts/pad_list.py from the final database of {source}. Do not edit by hand.", "",
             "Lodicule-M13 pad list", "====================="]
    for paragraph in paragraphs:
        lines += [""] + textwrap.wrap(paragraph, 118, break_on_hyphens=False)
    for edge in EDGES:
        title = edge.capitalize()
        lines += ["", title, "-" * len(title), "", ".. list-table::", "   :header-rows: 1",
                  f"   :widths: {' '.join(str(width) for width in WIDTHS)}", ""]
        lines += [f"   {'*' if k == 0 else ' '} - {column}" for k, column in enumerate(COLUMNS)]
        for row in (row for row in rows if row["side"] == edge):
            func, shift = function_of(row["signal"], failures)
            cells = [str(row["index"]), literal(row["instance"]), literal(row["cell"]), literal(row["signal"]),
                     row["direction"], func, shift, f"{row['x']:.2f}", f"{row['y']:.2f}"]
            lines += [f"   {'*' if k == 0 else ' '} -{' ' + cell if cell else ''}" for k, cell in enumerate(cells)]
    pathlib.Path(path).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="final database to list and check")
    source.add_argument("--check", help="pad list (.rst) to check without a database")
    parser.add_argument("--out", default="doc/pad_list.rst", help="pad list written from --odb")
    parser.add_argument("--run", help="name of the run that made the database, for the list's header")
    parser.add_argument("--work", default="build/own/pad_list", help="folder for the database dump and its log")
    parser.add_argument("--interface", default="doc/interface.rst")
    parser.add_argument("--specification", default="doc/specification.rst")
    parser.add_argument("--settings", default="flow/settings.tcl")
    args = parser.parse_args()

    failures = Failures()
    pinout = read_pinout(args, failures)
    if args.odb:
        rows = pads_of_database(args, failures)
        write_list(rows, args.out, f"run {args.run}" if args.run else args.odb, failures)
        print(f"pad list of {args.odb} written to {args.out}")
        compare(rows, pinout, args.odb, failures)
        subject = args.odb
    else:
        rows = pads_of_list(args.check, failures)
        compare(rows, pinout, args.check, failures)
        subject = args.check

    for line in failures.lines:
        print(line)
    if failures.lines:
        count = len(failures.lines)
        print(f"pad list check FAIL: {count} difference{'s' if count > 1 else ''} between {subject} and the pinout")
        return 1
    signal_count = sum(1 for row in rows if row["cell"] not in SUPPLY_OF_CELL)
    print(f"pad list check PASS: {subject} holds {len(rows)} pads ({signal_count} signal, "
          f"{len(rows) - signal_count} supply) as the pinout places them")
    return 0


if __name__ == "__main__":
    sys.exit(main())
