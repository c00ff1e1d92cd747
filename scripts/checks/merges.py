#!/usr/bin/env python3
"""Proof of the register merges of rx_m12 on the RTL, and a check that a synthesized netlist makes exactly those."""
import argparse
import json
import os
import pathlib
import re
import subprocess
import sys
import tomllib

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent
LIBERTY = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/ihp-sg13g2/lib" \
    / "sg13g2_stdcell_slow_1p08V_125C.lib"
INSTANCE = "u_core.u_rx_m12"

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--design", default="design.json", help="the release's design.json, for its RTL files")
parser.add_argument("--netlist", nargs="*", default=[], help="synthesized netlists to hold to the list")
parser.add_argument("--pair", nargs=2, metavar=("REGISTER", "PARTNER"), help="prove this pair in place of the list")
parser.add_argument("--must-fail", action="store_true", help="pass only if every pair fails from reset")
parser.add_argument("--steps", type=int, default=8, help="most induction and base case steps")
parser.add_argument("--liberty", default=str(LIBERTY))
parser.add_argument("--out", default="build/own/merges")
args = parser.parse_args()
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)


class CheckError(Exception):
    pass


def yosys(script, environment, log):
    try:
        run = subprocess.run(["yosys", "-c", str(HERE / script)], env=dict(os.environ, **environment),
                             capture_output=True, text=True, timeout=3600, cwd=ROOT)
    except subprocess.TimeoutExpired:
        raise CheckError(f"{script} ran past 3600 s")
    log.write_text(run.stdout + run.stderr)
    if run.returncode:
        raise CheckError(f"{script} failed, see {log}")


def bit_names(listing):
    names = set()
    for line in listing.read_text().split():
        names.add(line.split("/", 1)[1].split("$", 1)[0])
    return names


def prove(pairs, rtl_files):
    proof = out / "proof.txt"
    proof.unlink(missing_ok=True)
    flat = " ".join(f"{register} {partner}" for register, partner in pairs)
    yosys("merge_proof.tcl", {"RTL_FILES": rtl_files, "MERGE_OUT": str(out.resolve()), "MERGE_PAIRS": flat,
                              "MERGE_STEPS": str(args.steps)}, out / "proof.log")
    text = proof.read_text()
    length = re.findall(r"Trying induction with length (\d+)", text)
    if "Induction step proven: SUCCESS!" in text:
        return "proved", f"by induction of length {length[-1]}"
    if "model found for base case: FAIL!" in text:
        return "differ", f"a counterexample from reset in {length[-1]} steps (proof.txt)"
    if "Reached maximum number of time steps" in text:
        return "open", f"neither proved nor refuted in {args.steps} steps"
    raise CheckError(f"no verdict in {proof}")


def flop_cells(liberty):
    text = pathlib.Path(liberty).read_text()
    cells = set()
    starts = list(re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text))
    for here, after in zip(starts, starts[1:] + [None]):
        body = text[here.end():after.start() if after else len(text)]
        if re.search(r"\bff\s*\(", body):
            cells.add(here[1])
    return cells


def netlist_registers(netlist, flops):
    # Synthesis keeps rx_m12 a module of its own, and a flat netlist names its registers under the instance
    registers = set()
    module = None
    for line in pathlib.Path(netlist).read_text().splitlines():
        start = re.match(r"\s*module\s+\\?(\S+)", line)
        if start:
            module = start[1]
            continue
        cell = re.match(r"\s*(\w+)\s+\\?(\S+)\s*\(", line)
        if not cell or cell[1] not in flops:
            continue
        name = cell[2]
        if module.startswith("rx_m12"):
            registers.add(name.split("$", 1)[0])
        elif name.startswith(INSTANCE + ".") or name.startswith(INSTANCE.replace(".", "/") + "/"):
            registers.add(name[len(INSTANCE) + 1:].split("$", 1)[0])
    return registers


def check_netlist(netlist, merged, rtl_all, rtl_read, flops):
    failures = []
    present = netlist_registers(netlist, flops)
    if not present:
        return [f"{netlist}: no register of rx_m12 found"], []
    missing = rtl_all - present
    unread = missing & (rtl_all - rtl_read)
    for name in sorted(missing - unread - set(merged)):
        failures.append(f"{netlist}: {name} is gone but neither unread nor in merges.toml")
    for name in sorted(set(merged) - missing):
        failures.append(f"{netlist}: {name} is in merges.toml but kept")
    for name, partner in merged.items():
        if partner not in present:
            failures.append(f"{netlist}: partner {partner} of {name} is not in the netlist")
    for name in sorted(present - rtl_all):
        failures.append(f"{netlist}: {name} is no register of the RTL")
    groups = {}
    for name in unread:
        groups.setdefault(re.sub(r"\[\d+\]", "[*]", name), []).append(name)
    lines = [f"{netlist}: {len(present)} of {len(rtl_all)} registers kept, {len(missing & set(merged))} merged, "
             f"{len(unread)} unread removed"]
    for group in sorted(groups):
        lines.append(f"  unread {group}: {len(groups[group])} bits")
    for name in sorted(missing & set(merged)):
        lines.append(f"  merged {name} into {merged[name]}")
    return failures, lines


def main():
    design = json.loads(pathlib.Path(args.design).read_text())
    rtl_files = " ".join(design["files"])
    table = tomllib.loads((HERE / "merges.toml").read_text())["merge"]
    merged = {entry["register"]: entry["partner"] for entry in table}
    pairs = [tuple(args.pair)] if args.pair else list(merged.items())
    failures = []
    lines = []

    # Proof on the RTL
    verdict, detail = prove(pairs, rtl_files)
    names = ", ".join(f"{register} = {partner}" for register, partner in pairs)
    lines.append(f"{names}: {verdict}, {detail}")
    if args.must_fail and verdict != "differ":
        failures.append("the pairs should have differed from reset")
    if not args.must_fail and verdict != "proved":
        failures.append("the pairs are not proved equal")

    # Netlists against the RTL's register list
    if args.netlist:
        yosys("merge_registers.tcl", {"RTL_FILES": rtl_files, "MERGE_OUT": str(out.resolve())},
              out / "registers.log")
        rtl_all = bit_names(out / "registers.txt")
        rtl_read = bit_names(out / "registers_read.txt")
        flops = flop_cells(args.liberty)
        for netlist in args.netlist:
            netlist_failures, netlist_lines = check_netlist(netlist, merged, rtl_all, rtl_read, flops)
            failures += netlist_failures
            lines += netlist_lines

    lines += [f"FAIL {failure}" for failure in failures]
    name = "check-merges-mustfail" if args.must_fail else "check-merges"
    lines.append(f"{name} " + ("FAIL" if failures else "PASS"))
    (out / "result.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


try:
    sys.exit(main())
except (CheckError, OSError, KeyError) as error:
    print(f"check-merges FAIL: {error}")
    sys.exit(1)
