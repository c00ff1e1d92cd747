#!/usr/bin/env python3
"""Workload duty of every enable group that yosys clockgate forms, beside the RTL's own clock gates."""
import argparse
import collections
import glob
import json
import math
import os
import pathlib
import re
import subprocess
import sys
import time

from clock_tree import ROOT, InputError, require_file, simple_table

STEPS = ("synth", "build", "run", "table")
GATE_CELL = "sg13g2_slgcp_1"
NEW_GATE = re.compile(r"^enable_gate_\d+$")
PROBE_LINE = re.compile(r"^ENABLE_PROBE (\S+) (\d+) (\d+)$")
PROBE_INSTANCE = "u_enable_probe"
WIDTHS = (("1", 1, 1), ("2-3", 2, 3), ("4-7", 4, 7), ("8-15", 8, 15), ("16+", 16, None))


def run_logged(command, log, **options):
    log.parent.mkdir(parents=True, exist_ok=True)
    start = time.monotonic()
    with open(log, "w") as file:
        status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, **options).returncode
    return status, time.monotonic() - start


def tail(path, count=20):
    return "\n".join(pathlib.Path(path).read_text(errors="replace").splitlines()[-count:])


# Synthesis
def synthesize(design, out):
    env = dict(os.environ, RTL_FILES=" ".join(design["files"]), ENABLES_OUT=str(out), TMPDIR="/tmp")
    status, seconds = run_logged(["yosys", "-c", "lp/enables.tcl"], out / "logs/yosys.log", cwd=ROOT, env=env)
    if status:
        raise InputError(f"yosys exited with {status}:\n{tail(out / 'logs/yosys.log')}")
    return seconds


# Bench builds, with the cell models that tb/run.sh writes
def kit_cells(out):
    script = (ROOT / "tb/run.sh").read_text()
    match = re.search(r"<<'CELLS'\n(.*?\n)CELLS\n", script, re.S)
    if match is None:
        raise InputError("tb/run.sh holds no cell model block (<<'CELLS' ... CELLS)")
    path = out / "kit_cells.sv"
    path.write_text(match[1])
    return path


def sram_models(design):
    views = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    models = sorted(glob.glob(str(views / "RM_IHPSG13_*_core_behavioral_bm_bist*.v")))
    models += [str(require_file(views / f"{macro}.v", "macro model")) for macro in design["macros"]]
    return models


def build(design, out, threads, sources, options=()):
    bench = design["bench"]
    defines = [f"+define+{name}={value}" for name, value in bench.get("defines", {}).items()]
    includes = [f"-I{path}" for path in bench["inc"]]
    command = ["verilator", "--binary", "--timing", "--threads", "1", "-j", str(threads), *options,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", bench["top"],
               "--Mdir", str(out / "obj"), "-o", "lodicule_m13_tb", *includes, *defines,
               str(kit_cells(out)), *sram_models(design), str(ROOT / "lp/enable_probe.sv"), *sources, *bench["files"]]
    status, seconds = run_logged(command, out / "build.log", cwd=ROOT)
    if status:
        errors = [line for line in (out / "build.log").read_text().splitlines() if "%Error" in line]
        raise InputError(f"verilator exited with {status}, see {out / 'build.log'}:\n" + "\n".join(errors[:20]))
    return seconds


# Workload
def check_bench(log):
    text = require_file(log, "workload log").read_text(errors="replace")
    errors = [line.strip() for line in text.splitlines() if "BENCH ERROR" in line]
    if "BENCH FAIL" in text or errors:
        raise InputError(f"{log}: BENCH FAIL, {len(errors)} errors, first:\n" + "\n".join(errors[:5]))
    if "BENCH PASS" not in text:
        raise InputError(f"{log}: the bench printed no BENCH PASS")
    return text


def run_workload(design, out):
    period = next(clock["period_ns"] for clock in design["clocks"] if clock["port"] == "clk_core")
    log = out / "workload.log"
    command = [str(out / "obj/lodicule_m13_tb"), "+test=workload", f"+period_ns={period}"]
    status, seconds = run_logged(command, log, cwd=ROOT)
    if status:
        raise InputError(f"the workload run exited with {status}:\n{tail(log)}")
    check_bench(log)
    return seconds


def read_probe_lines(log):
    counts = {}
    for number, line in enumerate(require_file(log, "workload log").read_text(errors="replace").splitlines(), 1):
        if not line.startswith("ENABLE_PROBE"):
            continue
        match = PROBE_LINE.match(line.strip())
        if match is None:
            raise InputError(f"{log}:{number}: unread probe line: {line.strip()[:120]}")
        if match[1] in counts:
            raise InputError(f"{log}:{number}: {match[1]} is reported twice")
        counts[match[1]] = (int(match[2]), int(match[3]), number)
    return counts


# Netlist reading
def instance_path(module_name):
    return module_name.split("$", 1)[1] if "$" in module_name else module_name


def register_name(cell_name):
    return re.sub(r"\$_[A-Z0-9_]+_$", "", cell_name)


def split_index(name):
    match = re.match(r"^(.*?)((?:\[\d+\])*)$", name)
    return match[1], tuple(int(number) for number in re.findall(r"\d+", match[2]))


def is_flop(cell):
    return cell["type"].startswith("$_") and "DFF" in cell["type"]


def has_enable(cell):
    return re.match(r"^\$_(DFF|SDFF|SDFFC|DFFSR|ALDFF)E_", cell["type"]) is not None


class Netlist:
    def __init__(self, path):
        with open(require_file(path, "netlist JSON")) as file:
            modules = json.load(file)["modules"]
        self.modules = {instance_path(name): module for name, module in modules.items()
                        if not module.get("attributes", {}).get("blackbox")}
        self.names = {}

    def bit_names(self, path):
        if path not in self.names:
            names = collections.defaultdict(list)
            for name, net in self.modules[path]["netnames"].items():
                if net["hide_name"]:
                    continue
                for offset, bit in enumerate(net["bits"]):
                    label = f"{name}[{offset}]" if len(net["bits"]) > 1 else name
                    names[bit].append(label)
            self.names[path] = names
        return self.names[path]

    def net_width(self, path, name):
        net = self.modules[path]["netnames"].get(name)
        return len(net["bits"]) if net else None

    # A clock is named where it enters the core: up through input ports, stopping below the top
    def clock_name(self, path, bit):
        while path.count(".") > 1:
            parent, _, instance = path.rpartition(".")
            ports = self.modules[path]["ports"]
            port = next(((name, port["bits"].index(bit)) for name, port in ports.items()
                         if port["direction"] == "input" and bit in port["bits"]), None)
            if port is None:
                break
            bit = self.modules[parent]["cells"][instance]["connections"][port[0]][port[1]]
            path = parent
        names = self.bit_names(path).get(bit)
        if not names:
            raise InputError(f"clock bit {bit} of {path} has no name")
        return min(names, key=lambda name: (len(name), name))

    def gates(self):
        found = []
        for path, module in self.modules.items():
            registers = collections.defaultdict(list)
            for name, cell in module["cells"].items():
                if is_flop(cell):
                    registers[cell["connections"]["C"][0]].append(register_name(name))
            for name, cell in module["cells"].items():
                if cell["type"] != GATE_CELL:
                    continue
                connections = cell["connections"]
                below = registers.get(connections["GCLK"][0], [])
                if not below:
                    raise InputError(f"no register count for gate {path}.{name}: nothing is clocked by its GCLK")
                enable = self.bit_names(path).get(connections["GATE"][0])
                found.append({"path": path, "cell": name, "new": NEW_GATE.match(name) is not None,
                              "clock": self.clock_name(path, connections["CLK"][0]),
                              "enable": min(enable, key=len) if enable else None,
                              "registers": below})
        return found

    def enabled_registers(self):
        return collections.Counter(cell["type"] for module in self.modules.values()
                                   for cell in module["cells"].values() if is_flop(cell) and has_enable(cell))

    def flop_count(self):
        return sum(1 for module in self.modules.values() for cell in module["cells"].values() if is_flop(cell))


# Group names
def index_text(indices, width):
    if not indices[0]:
        return ""
    columns = [sorted(set(column)) for column in zip(*indices)]
    text = ""
    for position, values in enumerate(columns):
        last = position == len(columns) - 1
        contiguous = values == list(range(values[0], values[-1] + 1))
        if len(values) == 1:
            text += f"[{values[0]}]"
        elif last and contiguous and not (values[0] == 0 and values[-1] + 1 == width):
            text += f"[{values[-1]}:{values[0]}]"
        else:
            text += "[*]"
    return text


def group_name(netlist, gate):
    path = gate["path"]
    prefix = path.split(".", 1)[1] + "." if "." in path else ""
    bases = collections.defaultdict(list)
    for register in gate["registers"]:
        base, indices = split_index(register)
        bases[(base, len(indices))].append(indices)
    leaves = []
    for (base, depth), indices in sorted(bases.items()):
        wire = base + "".join(f"[{number}]" for number in indices[0][:-1]) if depth > 1 else base
        leaves.append(prefix + base + index_text(indices, netlist.net_width(path, wire)))
    if len(leaves) == 1:
        return leaves[0]
    parts = [leaf.split(".") for leaf in leaves]
    common = 0
    while all(len(part) > common + 1 and part[common] == parts[0][common] for part in parts):
        common += 1
    head = "".join(f"{part}." for part in parts[0][:common])
    return f"{head}{{{', '.join('.'.join(part[common:]) for part in parts)}}}"


# Unit: the first level of hierarchy below u_core
def unit_of(gate):
    below = gate["path"].split(".")[2:] or gate["registers"][0].split(".")[:-1]
    if not below:
        return "core"
    return re.sub(r"\[\d+\]", "", re.sub(r"^[ug]_", "", below[0]))


# Probe lines to gates
def probe_path(gate, scope):
    below_top = gate["path"].split(".", 1)[1] + "." if "." in gate["path"] else ""
    return f"{scope}.{below_top}{gate['cell']}.{PROBE_INSTANCE}"


def read_probes(log, gates, scope):
    expected = {probe_path(gate, scope): gate for gate in gates}
    counts = read_probe_lines(log)
    unmapped = [f"{number}: {path}" for path, (_, _, number) in counts.items() if path not in expected]
    if unmapped:
        raise InputError(f"{log}: {len(unmapped)} probe lines map to no gate, first:\n" + "\n".join(unmapped[:5]))
    missing = [path for path in expected if path not in counts]
    if missing:
        raise InputError(f"{log}: {len(missing)} gates have no probe line, first {missing[:3]}")
    for path, gate in expected.items():
        gate["edges"], gate["open"], number = counts[path]
        if gate["edges"] == 0:
            raise InputError(f"{log}:{number}: the clock of {path} never ran")
        gate["duty"] = gate["open"] / gate["edges"]


# The RTL's own gates must pass the same edges in the RTL run as in the netlist run
def compare_rtl(log, gates, scope):
    counts = read_probe_lines(log)
    expected = {probe_path(gate, scope): gate for gate in gates if not gate["new"]}
    if set(counts) != set(expected):
        extra = sorted(set(counts) ^ set(expected))
        raise InputError(f"{log}: the RTL run's gates differ from the netlist's RTL gates, first {extra[:3]}")
    differ = [f"{path}: RTL {counts[path][:2]}, netlist {(gate['edges'], gate['open'])}"
              for path, gate in expected.items() if counts[path][:2] != (gate["edges"], gate["open"])]
    if differ:
        raise InputError(f"{len(differ)} RTL gates count differently in the RTL and netlist runs, first:\n"
                         + "\n".join(differ[:5]))


# Summaries
def summarize(gates):
    registers = sum(len(gate["registers"]) for gate in gates)
    weighted = math.fsum(len(gate["registers"]) * gate["duty"] for gate in gates)
    return {"gates": len(gates), "registers": registers, "duty": weighted / registers if registers else None}


def by_unit(gates):
    units = collections.defaultdict(list)
    for gate in gates:
        units[gate["unit"]].append(gate)
    rows = [dict(unit=unit, **summarize(members)) for unit, members in units.items()]
    return sorted(rows, key=lambda row: (-row["registers"], row["unit"]))


def by_width(gates):
    rows = []
    for label, low, high in WIDTHS:
        members = [gate for gate in gates if low <= len(gate["registers"]) and (high is None
                                                                                 or len(gate["registers"]) <= high)]
        rows.append(dict(width=label, **summarize(members)))
    return rows


def duty_text(value):
    return "-" if value is None else f"{value:.3f}"


def summary_rows(rows, key):
    return [[row[key], row["gates"], row["registers"], duty_text(row["duty"])] for row in rows]


def gate_rows(gates):
    return [[f"``{gate['group']}``", gate["clock"], gate["registers"], duty_text(gate["duty"])] for gate in gates]


def write_rst(path, report):
    new, rtl = report["new"], report["rtl"]
    wide = report["new_from_gate_width"]
    lines = ["Enable groups on the workload", "=============================", ""]
    lines += [f"Release 1.2's function, synthesized by lp/enables.tcl up to flop mapping, has {report['flops']} "
              f"registers. Of these, {new['registers']} load through an enable, which yosys clockgate turns into "
              f"{new['gates']} new gates, and {rtl['registers']} sit behind the RTL's own {rtl['gates']} gates. "
              f"A gate's duty is the share of its clock edges that it passed over the whole +test=workload run "
              f"on the gated netlist ({report['run']['bench']}). The RTL's gates passed exactly the same edges "
              f"in the bench's run on the RTL.", ""]
    lines += [f"The flop-weighted mean duty is {duty_text(new['duty'])} for the new gates and "
              f"{duty_text(rtl['duty'])} for the RTL's gates. Groups of {report['gate_width']} registers and "
              f"more, which lp/synth.tcl gates, are {wide['gates']} gates with {wide['registers']} registers at "
              f"{duty_text(wide['duty'])}.", ""]
    if report["ungated"]:
        counts = ", ".join(f"{count} ``{kind}``" for kind, count in sorted(report["ungated"].items()))
        lines += [f"Registers that keep their enable after clockgate: {counts}. Their synchronous clear "
                  f"overrides the enable, so clockgate leaves them on their hold mux.", ""]
    for title, key, rows_key in (("By unit", "unit", "by_unit"), ("By width", "width", "by_width")):
        lines += [title, "-" * len(title), ""]
        for label, part in (("New gates", new), ("RTL gates", rtl)):
            lines += [f"{label}:", ""]
            lines += simple_table([key, "gates", "registers", "mean duty"], summary_rows(part[rows_key], key))
    for title, part in (("New gates", new), ("RTL gates", rtl)):
        lines += [title, "-" * len(title), ""]
        lines += simple_table(["group", "clock", "registers", "duty"], gate_rows(part["groups"]))
    path.write_text("\n".join(lines))


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def table(out, log, rtl_log, scope):
    netlist = Netlist(out / "lodicule_m13_enables.json")
    gates = netlist.gates()
    text = check_bench(log)
    check_bench(rtl_log)
    read_probes(log, gates, scope)
    compare_rtl(rtl_log, gates, scope)
    for gate in gates:
        gate["group"] = group_name(netlist, gate)
        gate["unit"] = unit_of(gate)
    order = sorted(gates, key=lambda gate: (-len(gate["registers"]), natural(gate["group"])))
    gate_width = int(re.search(r"set lp_gate_width (\d+)", (ROOT / "lp/settings.tcl").read_text())[1])

    report = {"flops": netlist.flop_count(), "gate_width": gate_width,
              "ungated": dict(netlist.enabled_registers()),
              "run": {"log": str(log), "rtl_log": str(rtl_log),
                      "bench": next(line.strip() for line in text.splitlines() if line.startswith("workload: "))}}
    for key, members in (("new", [gate for gate in order if gate["new"]]),
                         ("rtl", [gate for gate in order if not gate["new"]])):
        report[key] = dict(summarize(members), by_unit=by_unit(members), by_width=by_width(members),
                           groups=[{name: gate[name] for name in ("group", "unit", "clock", "enable", "path", "cell",
                                                                  "edges", "open", "duty")}
                                   | {"registers": len(gate["registers"])} for gate in members])
    report["new_from_gate_width"] = summarize([gate for gate in order
                                               if gate["new"] and len(gate["registers"]) >= gate_width])
    (out / "enables.json").write_text(json.dumps(report, indent=1) + "\n")
    write_rst(out / "enables.rst", report)
    new, rtl = report["new"], report["rtl"]
    print(f"{new['gates']} enable groups, {new['registers']} registers, flop-weighted mean duty "
          f"{duty_text(new['duty'])}; RTL gates {rtl['gates']}, {rtl['registers']} registers, {duty_text(rtl['duty'])}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", required=True, help="design.json of the function to measure")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=8, help="compile jobs of each bench build")
    parser.add_argument("--from", dest="start", choices=STEPS, default=STEPS[0], help="first step to run")
    parser.add_argument("--log", help="netlist workload log for the table, in place of OUT/netlist/workload.log")
    parser.add_argument("--scope", default="lodicule_m13_tb.dut", help="bench path of the chip's top")
    args = parser.parse_args()

    with open(require_file(args.design, "design.json")) as file:
        design = json.load(file)
    out = pathlib.Path(args.out).resolve()
    benches = {"netlist": out / "netlist", "rtl": out / "rtl"}
    for path in benches.values():
        path.mkdir(parents=True, exist_ok=True)
    steps = STEPS[STEPS.index(args.start):]

    if "synth" in steps:
        print(f"synthesis {synthesize(design, out):.0f} s")

    # The bench holds rst_n low from time zero, and a two-state simulator sees no falling edge there. A register
    # behind a gate that is closed in reset then misses its asynchronous reset (set registers stay 0, and the
    # workload fails), so the netlist build emulates the X-to-0 edge of a four-state simulator. The RTL is built
    # as tb/run.sh builds it.
    if "build" in steps:
        netlist = require_file(out / "lodicule_m13_enables.v", "netlist")
        seconds = build(design, benches["netlist"], args.threads, [str(netlist)], ["--x-initial-edge"])
        print(f"netlist bench build {seconds:.0f} s")
        print(f"RTL bench build {build(design, benches['rtl'], args.threads, design['files']):.0f} s")

    if "run" in steps:
        for name, path in benches.items():
            print(f"{name} workload {run_workload(design, path):.0f} s")

    log = pathlib.Path(args.log) if args.log else benches["netlist"] / "workload.log"
    table(out, log, benches["rtl"] / "workload.log", args.scope)


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (InputError, OSError) as error:
        print(f"enables FAIL: {error}", file=sys.stderr)
        sys.exit(1)
