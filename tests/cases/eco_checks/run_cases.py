#!/usr/bin/env python3
"""Runs the ECO checks (spares_eco.tcl, eco_diff.tcl, mask_list.py) on good and bad inputs, each of which must
pass or fail as stated. Needs a Python with KLayout's module (klayout.db)."""
import argparse
import concurrent.futures
import os
import pathlib
import re
import subprocess
import sys
import time

import klayout.db as db

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--odb", default="build/flow/final/lodicule_m13.odb", help="final database to copy")
parser.add_argument("--out", default="build/own_plm_cases")
parser.add_argument("--jobs", type=int, default=2)
args = parser.parse_args()

started = time.time()
out = pathlib.Path(args.out)
copies = out / "dbs"
layouts = out / "gds"
results = out / "results"
for folder in (copies, layouts, results):
    folder.mkdir(parents=True, exist_ok=True)
    for old in folder.glob("*"):
        if old.is_file():
            old.unlink()


def openroad(script, log, **env):
    command = ["timeout", "1200", "openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "-log", str(log), script]
    completed = subprocess.run(command, env=dict(os.environ, **env), stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                               text=True)
    return completed.returncode, completed.stdout


# Database copies and the change lists of the good ECO
status, errors = openroad("tests/cases/eco_checks/make_cases.tcl", out / "make_cases.log", CASE_ODB=args.odb,
                          CASE_OUT=str(copies))
if status != 0:
    sys.exit(f"make_cases.tcl exited with {status}\n{errors}")
names = dict(line.split(" ", 1) for line in (copies / "names.txt").read_text().splitlines())
good = (copies / "good.txt").read_text().splitlines()
spare, logic, pin, net = (re.escape(names[key]) for key in ("spare", "logic", "pin", "net"))
other = re.escape(names["other_spare"])
stray, stray_pin, rerouted = (re.escape(names[key]) for key in ("stray", "stray_pin", "rerouted"))

# Wrong list: another spare named, the logic pin's new connection left out, a net that kept its wiring added
wrong = [line.replace(names["spare"], names["other_spare"]) if line.startswith("spare ") else line for line in good]
wrong.remove(f"connect {names['logic']} {names['pin']} case_eco_net")
wrong.append(f"net {names['rerouted']}")
(copies / "wrong.txt").write_text("\n".join(wrong) + "\n")
(copies / "unparsed.txt").write_text("\n".join(good + [f"conect {names['logic']} {names['pin']} case_eco_net"]) + "\n")
(copies / "empty.txt").write_text("")


# GDS cases: a top cell with one placement and one array of a small cell (front-end layers and Metal1), and wiring,
# fill and bond pad metal of its own
def write_gds(path, top_name="lodicule_m13", shift=0, metal=False, activ_fill=False, front=False, flat=False):
    layout = db.Layout()
    layout.dbu = 0.001

    def layer(number, datatype=0):
        return layout.layer(number, datatype)

    cell = layout.create_cell("gate")
    for number, box in ((31, (-390, 1800, 2310, 4170)), (1, (200, 300, 1700, 1100)), (1, (200, 2200, 1700, 3400)),
                        (5, (600, 100, 800, 3600)), (14, (0, 2000, 1920, 3780)), (6, (300, 500, 460, 660)),
                        (8, (250, 450, 510, 3500))):
        cell.shapes(layer(number)).insert(db.Box(*box))
    if front:
        cell.shapes(layer(5)).insert(db.Box(1100, 100, 1300, 3600))
        cell.shapes(layer(31)).insert(db.Box(-390, -200, 2310, 200))
        cell.shapes(layer(44)).insert(db.Box(0, 2000, 1920, 3780))
    top = layout.create_cell(top_name)
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(10000 + shift, 10000))))
    top.insert(db.CellInstArray(cell.cell_index(), db.Trans(db.Vector(20000, 10000)), db.Vector(3000, 0),
                                db.Vector(0, 4000), 4, 2))
    top.shapes(layer(10)).insert(db.Path([db.Point(10300, 12000), db.Point(30000, 12000)], 200))
    top.shapes(layer(19)).insert(db.Box(10300, 11900, 10490, 12090))
    top.shapes(layer(1, 22)).insert(db.Box(40000, 40000, 43600, 43600))
    top.shapes(layer(30, 22)).insert(db.Box(40000, 20000, 44000, 24000))
    top.shapes(layer(134)).insert(db.Box(60000, 60000, 130000, 130000))
    top.shapes(layer(9)).insert(db.Box(62500, 62500, 127500, 127500))
    if metal:
        top.shapes(layer(10)).insert(db.Path([db.Point(30000, 12000), db.Point(30000, 18000)], 200))
        top.shapes(layer(19)).insert(db.Box(29900, 17900, 30090, 18090))
        top.shapes(layer(30, 22)).clear()
        top.shapes(layer(134)).insert(db.Box(130000, 90000, 140000, 100000))
    if activ_fill:
        top.shapes(layer(1, 22)).clear()
        top.shapes(layer(1, 22)).insert(db.Box(45000, 40000, 48600, 43600))
    if flat:
        top.flatten(True)
    options = db.SaveLayoutOptions()
    options.write_context_info = False
    layout.write(str(path), options)


write_gds(layouts / "start.gds")
write_gds(layouts / "flat.gds", flat=True)
write_gds(layouts / "metal.gds", metal=True)
write_gds(layouts / "activ_fill.gds", activ_fill=True)
write_gds(layouts / "front.gds", front=True)
write_gds(layouts / "moved_cell.gds", shift=480)
write_gds(layouts / "renamed.gds", top_name="lodicule_m13_eco")
(layouts / "garbage.gds").write_bytes(b"not a stream file\n" * 64)
whole = (layouts / "start.gds").read_bytes()
(layouts / "truncated.gds").write_bytes(whole[:len(whole) // 2])

# Case name, check, inputs, verdict, patterns that lines of the result must match, and the count of FAIL lines
source = args.odb
spares = "scripts/checks/spares_eco.tcl"
diff = "scripts/checks/eco_diff.tcl"
mask = "scripts/checks/mask_list.py"
cases = [
    ("spares_unchanged", spares, dict(odb=source), "PASS", [r"^spares \d+: free \d+, used 0, neither 0;"], 0),
    ("spares_missing_list", spares, dict(odb=source, changes=copies / "missing.txt"), "FAIL",
     [r"^FAIL no change list .*missing\.txt$"], 1),
    ("spares_good", spares, dict(odb=copies / "good.odb", changes=copies / "good.txt"), "PASS",
     [rf"^used {spare} sg13g2_inv_2 at .*\bA {net}\b", rf"^used {spare} sg13g2_inv_2 at .*\bY case_eco_net \(1 loads\)",
      r"^change list .*: 1 spares$"], 0),
    ("spares_wrong_list", spares, dict(odb=copies / "good.odb", changes=copies / "wrong.txt"), "FAIL",
     [rf"^FAIL used spare {spare} is not in the change list$",
      rf"^FAIL change list names {other} as a spare, which is not used$"], 2),
    ("spares_unparsed_line", spares, dict(odb=copies / "good.odb", changes=copies / "unparsed.txt"), "FAIL",
     [r"^FAIL unparsed line 10 of .*unparsed\.txt: conect "], 1),
    ("spares_bad", spares, dict(odb=copies / "bad_spares.odb"), "FAIL",
     [rf"^FAIL {re.escape(names['half_done'])} \(sg13g2_nand2_2\) has inputs B off its tie cell and drives nothing$",
      rf"^FAIL {re.escape(names['untied'])} has no tie cell ",
      rf"^FAIL used spare {re.escape(names['open_input'])} has unconnected inputs B$"], 4),
    ("spares_exhausted", spares, dict(odb=copies / "exhausted.odb"), "FAIL",
     [r"^FAIL \d+ free spares are 1\.\d+% of \d+ instances, less than 1\.5%$",
      *[rf"^FAIL the core point .* is \d+\.\d um from the nearest cluster with a free {kind}$"
        for kind in ("inverter", "nand2", "nor2", "mux2")]], 5),
    ("spares_inverters_gone", spares, dict(odb=copies / "inverters_gone.odb"), "FAIL",
     [r"^FAIL the core point .* um from the nearest cluster with a free inverter$", r"^reach nand2 .* 81 clusters"], 1),
    ("spares_truncated", spares, dict(odb=copies / "truncated.odb"), "FAIL", [r"truncated\.odb is invalid"], None),
    ("diff_unchanged", diff, dict(odb=source, changes=copies / "empty.txt"), "PASS",
     [r"^pins connected 0, disconnected 0$", r"wiring differs on 0$"], 0),
    ("diff_good", diff, dict(odb=copies / "good.odb", changes=copies / "good.txt"), "PASS",
     [r"^pins connected 3, disconnected 2$", r"added 1, removed 0, wiring differs on 3$", r"^new net case_eco_net$"], 0),
    ("diff_wrong_list", diff, dict(odb=copies / "good.odb", changes=copies / "wrong.txt"), "FAIL",
     [rf"^FAIL connected {logic} {pin} case_eco_net, not in the change list$",
      rf"^FAIL change list: rerouted net {re.escape(names['rerouted'])}, not in the database$"], 2),
    ("diff_unparsed_line", diff, dict(odb=copies / "good.odb", changes=copies / "unparsed.txt"), "FAIL",
     [r"^FAIL unparsed line 10 of .*unparsed\.txt: conect "], 1),
    ("diff_bad_wiring", diff, dict(odb=copies / "bad_wiring.odb", changes=copies / "good.txt"), "FAIL",
     [rf"^FAIL connected {stray} {stray_pin} {rerouted}, not in the change list$",
      rf"^FAIL disconnected {stray} {stray_pin} {re.escape(names['stray_net'])}, not in the change list$",
      rf"^FAIL rerouted net {rerouted}, not in the change list$", r"^pins connected 4, disconnected 3$"], 3),
    ("diff_missing_list", diff, dict(odb=copies / "good.odb", changes=copies / "missing.txt"), "FAIL",
     [r"^FAIL no change list .*missing\.txt$"], 1),
    ("diff_truncated", diff, dict(odb=copies / "truncated.odb", changes=copies / "good.txt"), "FAIL",
     [r"truncated\.odb is invalid"], None),
    ("mask_same", mask, dict(eco=layouts / "start.gds"), "PASS", [r"^masks to cut again: none$"], 0),
    ("mask_flattened", mask, dict(eco=layouts / "flat.gds"), "PASS", [r"^layers compared 12, differing 0,"], 0),
    ("mask_metal", mask, dict(eco=layouts / "metal.gds"), "PASS",
     [r"^masks to cut again: Metal2, Via1, Metal3, TopMetal2$",
      r"^\| Metal2\.drawing \| 10/0 \| Metal2 \| 1\.190 \| 1 \| \(29\.900, 12\.000; 30\.100, 18\.000\) \|$",
      r"^\| Metal3\.filler \| 30/22 \| Metal3 \| 16\.000 \| 1 \|"], 0),
    ("mask_activ_fill", mask, dict(eco=layouts / "activ_fill.gds"), "FAIL",
     [r"^FAIL Activ\.filler \(1/22\) differs by 25\.920 um2,"], 1),
    ("mask_front_end", mask, dict(eco=layouts / "front.gds"), "FAIL",
     [r"^FAIL GatPoly\.drawing \(5/0\) differs by 6\.300 um2,", r"^FAIL NWell\.drawing \(31/0\) differs by",
      r"^FAIL ThickGateOx\.drawing \(44/0\) differs by"], 3),
    ("mask_moved_cell", mask, dict(eco=layouts / "moved_cell.gds"), "FAIL",
     [r"^FAIL Activ\.drawing \(1/0\)", r"^FAIL Cont\.drawing \(6/0\)", r"^FAIL pSD\.drawing \(14/0\)",
      r"^\| Metal1\.drawing \| 8/0 \|"], 5),
    ("mask_renamed_top", mask, dict(eco=layouts / "renamed.gds"), "FAIL",
     [r"^FAIL top cells differ: lodicule_m13 in .*, lodicule_m13_eco in "], 1),
    ("mask_missing", mask, dict(eco=layouts / "missing.gds"), "FAIL", [r"^FAIL missing .*missing\.gds$"], 1),
    ("mask_garbage", mask, dict(eco=layouts / "garbage.gds"), "FAIL", [r"^FAIL cannot read .*garbage\.gds"], 1),
    ("mask_truncated", mask, dict(eco=layouts / "truncated.gds"), "FAIL", [r"^FAIL cannot read .*truncated\.gds"], 1),
]


def run(case):
    name, script, inputs, _, _, _ = case
    folder = results / name
    if script == mask:
        command = [sys.executable, mask, "--start", str(layouts / "start.gds"), "--eco", str(inputs["eco"]),
                   "--out", str(folder), "--threads", "2"]
        try:
            completed = subprocess.run(command, capture_output=True, text=True, timeout=300)
            status, errors = completed.returncode, completed.stdout + completed.stderr
        except subprocess.TimeoutExpired:
            status, errors = -1, "time-out"
        result = folder / "mask_list.txt"
    else:
        environment = dict(CHECK_ODB=str(inputs["odb"]), CHECK_OUT=str(folder), CHECK_START=source)
        if "changes" in inputs:
            environment["CHECK_CHANGES"] = str(inputs["changes"])
        status, errors = openroad(script, results / f"{name}.log", **environment)
        result = folder / "result.txt"
    lines = result.read_text().splitlines() if result.exists() else []
    return status, errors, lines


with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
    outcomes = list(pool.map(run, cases))

wrong_cases = 0
for (name, script, inputs, want, patterns, fail_count), (status, errors, lines) in zip(cases, outcomes):
    passed = status == 0 and bool(lines) and lines[-1].endswith(" PASS")
    verdict = "PASS" if passed else "FAIL"
    text = lines if lines else errors.splitlines()
    missing = [pattern for pattern in patterns if not any(re.search(pattern, line) for line in text)]
    failures = [line for line in lines if line.startswith("FAIL")]
    good_case = verdict == want and not missing and (want == "PASS" or status != 0)
    if fail_count is not None and len(failures) != fail_count:
        good_case = False
    print(f"{name} ({pathlib.Path(script).name}): exit {status}, {verdict}, wanted {want}"
          + (f", {len(failures)} FAIL lines, wanted {fail_count}" if fail_count is not None and len(failures) != fail_count else "")
          + "".join(f"\n    no line matches {pattern}" for pattern in missing))
    for line in failures[:8]:
        print(f"    {line}")
    if not lines and errors.strip():
        print("    " + errors.strip().splitlines()[-1])
    if not good_case:
        wrong_cases += 1

print(f"ECO check cases: {len(cases) - wrong_cases} of {len(cases)} as wanted in {time.time() - started:.0f} s")
sys.exit(1 if wrong_cases else 0)
