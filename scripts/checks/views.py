#!/usr/bin/env python3
"""Check the hand-off views that flow/views.tcl writes.

Each mode's SDC must hold that mode's clocks and case analysis as constraints/MODE.sdc states them, and the modes'
files must differ. Each corner's Liberty must be named for its corner, carry that corner's supply, and its output
delays must grow from fast to typical to slow. The abstract, the netlist and each corner's SPEF must be there.
Anything missing or unread fails the check.
"""

import argparse
import re
import sys
from pathlib import Path

TOP = "lodicule_m13"
MODES = ("func", "shift")  # release 1.0; release 1.1 passes --modes func shift capture
# Supply of each corner's cell Liberty (signoff/lodicule_m13.limits.toml names the corners)
CORNER_VOLTS = {"fast": 1.32, "typ": 1.20, "slow": 1.08}


def mode_terms(constraints: Path) -> list[str]:
    """Clock names and case-analysis settings that the mode's own SDC states."""
    text = constraints.read_text()
    terms = [f"create_clock -name {name} " for name in re.findall(r"create_clock\s+-name\s+(\S+)", text)]
    for value, port in re.findall(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^\s\}\]]+)", text):
        terms.append(f"set_case_analysis {value} [get_ports {{{port}}}]")
    return terms


def first_delays(lib_text: str) -> list[float]:
    """The first cell_rise table of the view, as numbers."""
    at = lib_text.find("cell_rise")
    if at < 0:
        return []
    match = re.search(r'values\s*\(\s*\\?\s*"([^"]+)"', lib_text[at:at + 4000])
    return [float(v) for v in match.group(1).split(",")] if match else []


def check(views: Path, constraints: Path, modes=MODES) -> list[str]:
    faults = []
    for name, marker in ((f"{TOP}.lef", f"MACRO {TOP}"), (f"{TOP}.v", f"module {TOP}")):
        path = views / name
        if not path.is_file() or marker not in path.read_text(errors="replace")[:2_000_000]:
            faults.append(f"{name}: missing, or without '{marker}'")

    sdc_text = {}
    for mode in modes:
        path = views / f"{TOP}_{mode}.sdc"
        source = constraints / f"{mode}.sdc"
        if not path.is_file() or not source.is_file():
            faults.append(f"{path.name} or {source}: missing")
            continue
        sdc_text[mode] = path.read_text()
        terms = mode_terms(source)
        if not terms:
            faults.append(f"{source}: no clock or case analysis read")
        for term in terms:
            if term not in sdc_text[mode]:
                faults.append(f"{path.name}: lacks '{term.strip()}' of {source}")
    if len(sdc_text) == len(modes):
        for at, first in enumerate(modes):
            for second in modes[at + 1:]:
                if sdc_text[first] == sdc_text[second]:
                    faults.append(f"{first} and {second} SDC views are the same file")

    delays = {}
    for corner, volts in CORNER_VOLTS.items():
        lib = views / f"{TOP}_{corner}.lib"
        spef = views / f"{TOP}_{corner}.spef"
        if not spef.is_file() or spef.stat().st_size == 0:
            faults.append(f"{spef.name}: missing or empty")
        if not lib.is_file():
            faults.append(f"{lib.name}: missing")
            continue
        text = lib.read_text()
        if not re.search(rf"library\s*\(\s*\"?{TOP}_{corner}\"?\s*\)", text):
            faults.append(f"{lib.name}: library not named {TOP}_{corner}")
        match = re.search(r"nom_voltage\s*:\s*([0-9.]+)", text)
        if not match or abs(float(match.group(1)) - volts) > 1e-3:
            faults.append(f"{lib.name}: nom_voltage {match.group(1) if match else 'missing'}, expected {volts}")
        delays[corner] = first_delays(text)
        if not delays[corner]:
            faults.append(f"{lib.name}: no cell_rise table read")
    if all(delays.get(c) for c in CORNER_VOLTS):
        if not (delays["fast"][0] < delays["typ"][0] < delays["slow"][0]):
            faults.append("first output delay does not grow from fast to typ to slow: "
                          + ", ".join(f"{c} {delays[c][0]}" for c in ("fast", "typ", "slow")))
    return faults


def main() -> int:
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, type=Path)
    parser.add_argument("--constraints", default=Path("constraints"), type=Path)
    parser.add_argument("--modes", nargs="+", default=list(MODES))
    args = parser.parse_args()
    faults = check(args.views, args.constraints, tuple(args.modes))
    for fault in faults:
        print(f"check-views FAIL: {fault}")
    if faults:
        return 1
    print(f"check-views PASS: {args.views}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
