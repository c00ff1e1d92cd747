"""Must-fail check of release 1.2's c2_equipped case on release 1.0's RTL."""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

CASE = "c2_equipped"
PLUSARGS = ["+verilator+seed+1", "+test=vectors", f"+cases={CASE}"]
BUILD_SECONDS = 1800
RUN_SECONDS = 600
STS_STATUS = range(0x28, 0x2B)
PLM_BIT = 0x2

# Zero-delay models of the kit cells that the RTL instantiates; the pads pass their signal straight through
KIT_CELLS = """\
module sg13g2_IOPadIn (input wire pad, output wire p2c);
  assign p2c = pad;
endmodule
module sg13g2_IOPadOut16mA (output wire pad, input wire c2p);
  assign pad = c2p;
endmodule
module sg13g2_IOPadVdd;
endmodule
module sg13g2_IOPadVss;
endmodule
module sg13g2_IOPadIOVdd;
endmodule
module sg13g2_IOPadIOVss;
endmodule
module sg13g2_slgcp_1 (output logic GCLK, input logic GATE, input logic CLK, input logic SCE);
  logic enable;
  always_latch if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
module sg13g2_mux2_2 (output logic X, input logic A0, input logic A1, input logic S);
  assign X = S ? A1 : A0;
endmodule
"""
SRAM_MODELS = ["RM_IHPSG13_1P_core_behavioral_bm_bist.v", "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
               "RM_IHPSG13_2P_256x32_c2_bm_bist.v", "RM_IHPSG13_2P_256x16_c2_bm_bist.v",
               "RM_IHPSG13_1P_64x64_c2_bm_bist.v"]

PLM_ERROR = re.compile(rf"BENCH ERROR case {CASE}, cycle \d+: register 0x(\w{{4}}) read 0x(\w{{8}}), expected "
                       r"0x(\w{8}) under mask 0x(\w{8})$")
ERROR = re.compile(r"BENCH ERROR|%Error|%Fatal|Assertion failed", re.I)
FINISHED = re.compile(r"test vectors finished with (\d+) errors$")


def verdict(output):
    """The reasons why the run does not show the expected failure, or none."""
    lines = output.splitlines()
    reasons = []
    plm_errors = 0
    for line in lines:
        match = PLM_ERROR.search(line)
        if match:
            address, read, expected, mask = (int(value, 16) for value in match.groups())
            if address in STS_STATUS and (read ^ expected) & mask == PLM_BIT:
                plm_errors += 1
                continue
        if ERROR.search(line):
            reasons.append(f"an error that is not a PLM read of {CASE}: {line.strip()}")
    finished = [int(match[1]) for line in lines if (match := FINISHED.search(line))]
    if plm_errors == 0:
        reasons.append(f"no PLM read of {CASE} failed")
    if finished != [plm_errors]:
        reasons.append(f"the bench counted {finished or 'no'} errors against {plm_errors} PLM reads that it printed")
    # Verilator's own report lines follow the bench's last line
    bench_lines = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
    if not bench_lines or bench_lines[-1] != "BENCH FAIL" or "BENCH PASS" in bench_lines:
        reasons.append("the run did not end in BENCH FAIL")
    return reasons, plm_errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--rtl", required=True, help="design.json whose files are the RTL")
    parser.add_argument("--bench", required=True, help="design.json whose bench is run")
    parser.add_argument("--define", action="append", default=[], help="extra bench define, NAME or NAME=VALUE")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    root = Path.cwd()
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    # Sources
    rtl = json.loads(Path(args.rtl).read_text())
    design = json.loads(Path(args.bench).read_text())
    bench = design["bench"]
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    (out / "kit_cells.sv").write_text(KIT_CELLS)
    models = [out / "kit_cells.sv"] + [kit / name for name in SRAM_MODELS]
    defines = [f"{name}={value}" for name, value in bench.get("defines", {}).items()] + args.define
    period = design["clocks"][0]["period_ns"]
    missing = [name for name in models + rtl["files"] + bench["files"] if not (root / name).exists()]
    if missing:
        sys.exit(f"FAIL: missing files {missing}")

    # Build with the sign-off command's flags for its bench
    build = ["verilator", "--binary", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"), "-Wno-fatal",
             "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-ZERODLY",
             "-DFUNCTIONAL", "-DUNIT_DELAY=", *(f"-D{define}" for define in defines), "--x-initial", "unique",
             "--x-assign", "unique", "--top-module", bench["top"], "--Mdir", str(out / "obj"), "-o", "bench", "-j",
             "4", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=",
             *(f"-I{root / folder}" for folder in design["inc"] + bench["inc"]),
             *map(str, models), *rtl["files"], *bench["files"]]
    (out / "build.cmd").write_text(" ".join(build) + "\n")
    with open(out / "build.log", "w") as log:
        try:
            built = subprocess.run(build, stdout=log, stderr=subprocess.STDOUT, timeout=BUILD_SECONDS)
        except subprocess.TimeoutExpired:
            sys.exit(f"FAIL: the build took over {BUILD_SECONDS} s ({out / 'build.log'})")
    if built.returncode != 0:
        sys.exit(f"FAIL: the build failed ({out / 'build.log'})")

    # Run from the project root, where the vector folder's path starts
    run = [str(out / "obj" / "bench"), *PLUSARGS, f"+period_ns={period}"]
    (out / "run.cmd").write_text(" ".join(run) + "\n")
    try:
        result = subprocess.run(run, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, timeout=RUN_SECONDS)
    except subprocess.TimeoutExpired:
        sys.exit(f"FAIL: the run took over {RUN_SECONDS} s")
    output = result.stdout
    (out / "run.log").write_text(output)
    if result.returncode != 0:
        sys.exit(f"FAIL: the run exited with {result.returncode} ({out / 'run.log'})")

    reasons, plm_errors = verdict(output)
    for line in output.splitlines():
        if ERROR.search(line):
            print(line)
    if reasons:
        print("\n".join(f"FAIL: {reason}" for reason in reasons))
        sys.exit(1)
    print(f"PASS: {CASE} fails on this RTL, on {plm_errors} PLM reads and nothing else")


if __name__ == "__main__":
    main()
