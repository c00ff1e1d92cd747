#!/usr/bin/env python3
"""MBIST runs on the lodicule_m13 netlist through the SPI pads: fault-free, then with one faulty macro port."""
import argparse
import concurrent.futures
import pathlib
import re
import sys

from gate_sim import CheckError, cell_models, compile_bench, run_bench

HERE = pathlib.Path(__file__).resolve().parent
ROOT = HERE.parent.parent

# Run name, fault (the MBIST_FAIL bit that the bench breaks, or none) and the MBIST_FAIL value that must be read
RUNS = [
    ("clean", None, 0),
    ("cnt_ram_cell", 18, 1 << 18),
    ("rx_hunt3_port_b", 17, 1 << 17),
]

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--netlist", required=True)
parser.add_argument("--out", default="build/own/mbist")
parser.add_argument("--jobs", type=int, default=3)
parser.add_argument("--id", default="4D130100", help="ID register value of the netlist's release, in hex")
args = parser.parse_args()
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)


def one_run(binary, name, fault, expected):
    plusargs = [f"+id={args.id}"] + ([] if fault is None else [f"+fault={fault}"])
    output = run_bench(binary, plusargs, out / f"{name}.log")
    failures = [line for line in output.splitlines() if line.startswith("MBIST FAIL")]
    read = re.search(r"^MBIST MBIST_FAIL ([0-9a-fA-F]{8}), expected ([0-9a-fA-F]{8})$", output, re.M)
    if read is None:
        failures.append("no MBIST_FAIL value was read")
    elif int(read[2], 16) != expected:
        failures.append(f"the bench expected {read[2]}, the check {expected:08x}")
    if "MBIST PASS" not in output.splitlines():
        failures.append("the bench did not end with MBIST PASS")
    value = read[1] if read else "none"
    return name, value, failures


def main():
    sources = [ROOT / "tests" / "gate" / "mbist_tb.sv", args.netlist, *cell_models(out)]
    binary = compile_bench(out, "mbist_tb", sources)
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda run: one_run(binary, *run), RUNS))
    lines, failed = [], False
    for (name, fault, expected), (_, value, failures) in zip(RUNS, results):
        lines.append(f"{name:16s} MBIST_FAIL {value} expected {expected:08x} {'FAIL' if failures else 'pass'}")
        lines += [f"    {failure}" for failure in failures]
        failed |= bool(failures)
    lines.append("check-mbist " + ("FAIL" if failed else "PASS"))
    (out / "result.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


try:
    sys.exit(main())
except (CheckError, OSError) as error:
    print(f"check-mbist FAIL: {error}")
    sys.exit(1)
