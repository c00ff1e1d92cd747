#!/usr/bin/env python3
"""Copies an own check's result and logs into the hand-off, with the sha256 of the netlist that the check ran on."""
import argparse
import hashlib
import os
import pathlib
import shutil
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--run", required=True, help="output folder of the check")
parser.add_argument("--bench", required=True, help="top module of the check's testbench, as in tests/gate")
parser.add_argument("--netlist", required=True, help="the hand-off netlist")
parser.add_argument("--out", required=True)
args = parser.parse_args()
run = pathlib.Path(args.run)
out = pathlib.Path(args.out)


def main():
    result = run / "result.txt"
    compile_log = run / f"{args.bench}_compile.log"
    for path in (result, compile_log):
        if not path.is_file() or path.stat().st_size == 0:
            print(f"handoff: {path} is missing or empty")
            return 1

    # The compile command names the bench, then the netlist
    words = compile_log.read_text().splitlines()[0].split()
    bench = [index for index, word in enumerate(words) if word.endswith(f"tests/gate/{args.bench}.sv")]
    if len(bench) != 1 or bench[0] + 1 >= len(words):
        print(f"handoff: {compile_log} does not name the bench and netlist that were compiled")
        return 1
    netlist = pathlib.Path(words[bench[0] + 1])
    if not netlist.is_file() or not os.path.samefile(netlist, args.netlist):
        print(f"handoff: the check compiled {netlist}, not the hand-off netlist {args.netlist}")
        return 1
    digest = hashlib.sha256(netlist.read_bytes()).hexdigest()

    out.mkdir(parents=True, exist_ok=True)
    for path in sorted(run.iterdir()):
        if path.suffix in (".log", ".txt") and path.name != "result.txt":
            shutil.copyfile(path, out / path.name)
    (out / "result.txt").write_text(result.read_text() + f"netlist sha256 {digest} {netlist}\n")
    print(f"{out / 'result.txt'}: ran on {netlist}, sha256 {digest}")
    return 0


sys.exit(main())
