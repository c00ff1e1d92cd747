#!/usr/bin/env python3
"""Runs the pad list check on the committed list, which must pass, and on each changed case, which must fail."""
import argparse
import pathlib
import re
import subprocess
import sys

HERE = pathlib.Path(__file__).parent

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--list", default="doc/pad_list.rst", help="the committed pad list")
parser.add_argument("--script", default="scripts/pad_list.py")
args = parser.parse_args()

# Case, arguments of the check, differences it must count (0 to pass), and lines it must print
cases = [
    ("committed list", ["--check", args.list], 0, []),
    ("swapped_pads", ["--check", HERE / "swapped_pads.rst"], 2,
     [r"^FAIL order: .* sts_drop_data\[4\] is at place 20 from the west of the north edge, where the pad plan has sts_drop_data\[3\]$",
      r"^FAIL order: .* sts_drop_data\[3\] is at place 21 from the west of the north edge, where the pad plan has sts_drop_data\[4\]$"]),
    ("swapped_supplies", ["--check", HERE / "swapped_supplies.rst"], 2,
     [r"^FAIL order: .* @vss is at place 11 from the west of the south edge, where the pad plan has @vdd$",
      r"^FAIL order: .* @vdd is at place 12 from the west of the south edge, where the pad plan has @vss$"]),
    ("moved_edge", ["--check", HERE / "moved_edge.rst"], 3,
     [r"^FAIL edge: .* ds1_add_valid is on the east edge, the pinout puts it on the south edge$",
      r"^FAIL count: the south edge has 15 signal pads, the specification gives it 16$",
      r"^FAIL count: the east edge has 17 signal pads, the specification gives it 16$"]),
    ("wrong_direction", ["--check", HERE / "wrong_direction.rst"], 2,
     [r"^FAIL direction: .* sts_add_spe is out, the pinout says in$",
      r"^FAIL cell: .* sts_add_spe \(in\) is on sg13g2_IOPadOut16mA, which is out$"]),
    ("wrong_supply", ["--check", HERE / "wrong_supply.rst"], 1,
     [r"^FAIL supply: .* u_pad_iovdd_east \(sg13g2_IOPadIOVdd\) is on VDD, the cell belongs on IOVDD$"]),
    ("missing_pad", ["--check", HERE / "missing_pad.rst"], 3,
     [r"^FAIL missing: no pad carries spi_mosi \(pinout: west edge\)$",
      r"^FAIL count: the west edge has 10 signal pads, the specification gives it 11$"]),
    ("no_west_table", ["--check", HERE / "no_west_table.rst"], 18,
     [r"^FAIL parse: .* has no section West with pads$",
      r"^FAIL missing: no pad carries clk_core \(pinout: west edge\)$"]),
    ("swapped_plan", ["--check", args.list, "--settings", HERE / "swapped_plan.tcl"], 2,
     [r"^FAIL order: .* clk_core is at place 10 from the south of the west edge, where the pad plan has clk_tb$",
      r"^FAIL order: .* clk_tb is at place 11 from the south of the west edge, where the pad plan has clk_core$"]),
    ("moved_interface", ["--check", args.list, "--interface", HERE / "moved_interface.rst"], 4,
     [r"^FAIL pinout: irq_n is on the west edge in .* and on the east edge in .*moved_interface\.rst$",
      r"^FAIL edge: .* irq_n is on the west edge, the pinout puts it on the east edge$"]),
]

wrong = 0
for name, arguments, differences, patterns in cases:
    run = subprocess.run([sys.executable, args.script, *map(str, arguments)], capture_output=True, text=True)
    lines = run.stdout.splitlines()
    summary = re.match(r"pad list check (PASS|FAIL)(?:: (\d+) difference)?", lines[-1] if lines else "")
    counted = 0 if summary and summary.group(1) == "PASS" else int(summary.group(2)) if summary else None
    missing = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in lines)]
    good = counted == differences and (run.returncode == 0) == (differences == 0) and not missing
    verdict = "no verdict" if summary is None else summary.group(1)
    print(f"{name}: exit {run.returncode}, {verdict}, {counted} differences, {differences} wanted"
          + "".join(f"\n    no line matches {pattern}" for pattern in missing))
    for line in lines:
        if line.startswith("FAIL"):
            print(f"    {line}")
    if not good:
        wrong += 1
        if run.stderr.strip():
            print("    " + run.stderr.strip().splitlines()[-1])

print(f"pad list cases: {len(cases) - wrong} of {len(cases)} as wanted")
sys.exit(1 if wrong else 0)
