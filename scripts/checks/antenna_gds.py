#!/usr/bin/env python3
"""Antenna check of a GDS with a stricter copy of the kit's KLayout antenna deck.

The sign-off's antenna check reads the gate areas of the LEF, and the kit's I/O LEF gives none, so it does not
judge the nets into the output pads (c2p of sg13g2_IOPadOut16mA), whose gates sit in the pads' level shifters. This
check reads the gates from the GDS, pad cells included. The kit's deck counts a diode anywhere on a net, also one
that only a higher metal joins, which the etch of a lower metal does not see. The copy made here at run time (the
kit's file is not changed or kept) takes the diode into a layer's ratio only when the layers up to that one join it,
and holds every net to the no-diode limits; the three edits are those that 'signoff help closing' gives.

Judged: no marker inside an I/O pad cell; no marker of any rule but the cumulative metal ratio (Ant.b); Ant.b's
ratio at most --allow-ratio. The kit's limit is 200, and the sign-off command's notes on this deck let a ratio up to
220 stand, which is the default here; every marker over 200 is listed.

--case builds a small layout from the kit's GDS and checks it instead, and the result must be the case's
(scripts/checks/antenna_gds_layout.py): a bare output pad passes; a pad with a 100 x 100 um plate on c2p passes, since
the deck counts the diffusion on c2p inside the pad as a diode, and the case writes that net's gate and diffusion
areas; a plate on the input of an sg13g2_buf_1 must fail on the metal ratio, and passes with an sg13g2_antennanp
beside it.
"""
import argparse
import os
import pathlib
import re
import subprocess
import sys
import xml.etree.ElementTree as ET

parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
parser.add_argument("--gds")
parser.add_argument("--top", default="lodicule_m13")
parser.add_argument("--case", choices=["bare", "pad_plate", "gate_plate", "gate_plate_diode"])
parser.add_argument("--out", required=True)
parser.add_argument("--threads", type=int, default=8)
parser.add_argument("--allow-ratio", type=float, default=220.0)
parser.add_argument("--timeout", type=int, default=7200)
args = parser.parse_args()

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "")) / "ihp-sg13g2"
DECKS = KIT / "libs.tech/klayout/tech/drc/rule_decks"
IO_GDS = KIT / "libs.ref/sg13g2_io/gds/sg13g2_io.gds"
CELL_GDS = KIT / "libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds"
LAYOUT_MACRO = pathlib.Path(__file__).with_name("antenna_gds_layout.py")
EXPECT = {"bare": "PASS", "pad_plate": "PASS", "gate_plate": "FAIL", "gate_plate_diode": "PASS"}
# Ant.b_<layer> markers carry the cumulative ratio under these tags
METAL_RATIO = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
               "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}
KIT_RATIO = 200.0

# (pattern, replacement, how many lines each must change); any other count means the kit's deck changed
EDITS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0", 1),
    (r"\{ var =>", '{ "d" => diode, var =>', 1),
    (r"area\(#\{var\}\)", "area(d) > 0.16 ? 0 : area(#{var})", 1),
    (r"^ *script_dir = .*$", f"script_dir = '{DECKS}'", 1),
]


def klayout(arguments, log, timeout):
    run = subprocess.run(["klayout", "-b"] + arguments, capture_output=True, text=True, timeout=timeout)
    log.write_text(run.stdout + run.stderr)
    if run.returncode != 0:
        raise RuntimeError(f"klayout exited with {run.returncode}, see {log}:\n{(run.stdout + run.stderr)[-1500:]}")
    return run.stdout + run.stderr


def strict_deck(path):
    text = (DECKS / "antenna.drc").read_text()
    for pattern, replacement, count in EDITS:
        text, made = re.subn(pattern, lambda _m, r=replacement: r, text, flags=re.M)
        if made != count:
            raise RuntimeError(f"the kit's antenna.drc: '{pattern}' matched {made} times, not {count}")
    path.write_text(text)


def markers(report):
    """(rule, ratio or None, x0, y0, x1, y1) of every marker in a KLayout report database."""
    root = ET.parse(report).getroot()
    rules = {c.findtext("name") for c in root.iter("category")}
    if not any(r.startswith("Ant.b_") for r in rules) or "Ant.a" not in rules:
        raise RuntimeError(f"{report} has no Ant.a or Ant.b categories: the deck did not run its rules")
    found = []
    items = root.find("items")
    for item in items.findall("item") if items is not None else []:
        rule = item.findtext("category").strip("'")
        values = [v.text or "" for v in item.find("values").findall("value")]
        tags = {}
        box = None
        for value in values:
            tagged = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
            if tagged:
                tags[tagged.group(1)] = float(tagged.group(2))
            shape = re.fullmatch(r"(?:polygon|box): \((.*)\)", value)
            if shape:
                points = [tuple(map(float, p.split(","))) for p in shape.group(1).split(";")]
                xs, ys = [p[0] for p in points], [p[1] for p in points]
                box = (min(xs), min(ys), max(xs), max(ys))
        if box is None:
            raise RuntimeError(f"{report}: a marker of {rule} has no shape: {values}")
        ratio = None
        if rule.startswith("Ant.b_"):
            tag = METAL_RATIO.get(rule[len("Ant.b_"):])
            if tag not in tags:
                raise RuntimeError(f"{report}: a marker of {rule} has no {tag}: {values}")
            ratio = tags[tag]
        found.append((rule, ratio) + box)
    return found


def pads(gds, top, out):
    listing = out / "pads.txt"
    klayout(["-r", str(LAYOUT_MACRO), "-rd", "mode=pads", "-rd", f"gds={gds}", "-rd", f"top={top}",
             "-rd", f"out={listing}"], out / "pads.log", 1800)
    boxes = []
    for line in listing.read_text().split("\n"):
        if line.strip():
            name, *coords = line.split()
            boxes.append((name,) + tuple(map(float, coords)))
    return boxes


def judge(gds, top, out):
    deck = out / "strict.drc"
    strict_deck(deck)
    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    log = klayout(["-r", str(deck), "-rd", f"input={gds}", "-rd", f"topcell={top}", "-rd", f"report={report}",
                   "-rd", f"threads={args.threads}"], out / "deck.log", args.timeout)
    if "Executing rule Ant.i" not in log or not report.is_file():
        raise RuntimeError(f"the deck did not reach its last rule or wrote no report, see {out / 'deck.log'}")
    found = markers(report)
    pad_boxes = pads(gds, top, out)
    if top == "lodicule_m13" and len(pad_boxes) != 79:
        raise RuntimeError(f"{gds}: {len(pad_boxes)} I/O pad cells, not 79")

    def in_pad(m):
        cx, cy = (m[2] + m[4]) / 2, (m[3] + m[5]) / 2
        return [p[0] for p in pad_boxes if p[1] <= cx <= p[3] and p[2] <= cy <= p[4]]

    counts = {}
    for m in found:
        counts[m[0]] = counts.get(m[0], 0) + 1
    # A gate over the ratio at one layer stays over it at every layer above: count each gate once, at its worst
    gates = {}
    for m in found:
        if m[1] is not None:
            key = m[2:]
            gates[key] = max(gates.get(key, 0.0), m[1])
    in_pads = [m for m in found if in_pad(m)]
    other = [m for m in found if m[1] is None]
    over = {k: v for k, v in gates.items() if v > args.allow_ratio}
    lines = [f"antenna check of {gds} ({top}) with a stricter copy of the kit's deck, {args.threads} threads",
             f"markers by rule: " + (", ".join(f"{r} {n}" for r, n in sorted(counts.items())) or "none"),
             f"I/O pad cells: {len(pad_boxes)}"]
    for key, ratio in sorted(gates.items(), key=lambda kv: -kv[1]):
        lines.append(f"      gate at ({key[0]:.3f}, {key[1]:.3f}) to ({key[2]:.3f}, {key[3]:.3f}): cumulative metal "
                     f"ratio {ratio:.2f} (kit's limit {KIT_RATIO:.0f})")
    worst = max(gates.values()) if gates else 0.0
    items = [
        ("pad inputs", not in_pads, f"{len(in_pads)} markers inside the {len(pad_boxes)} I/O pad cells"
         + "".join(f"; {m[0]} at ({m[2]:.3f}, {m[3]:.3f}) in {', '.join(in_pad(m))}" for m in in_pads[:5])),
        ("other rules", not other, f"{len(other)} markers of Ant.a, Ant.c, Ant.d to Ant.i"
         + "".join(f"; {m[0]} at ({m[2]:.3f}, {m[3]:.3f})" for m in other[:5])),
        ("metal ratio", not over, f"{len(gates)} gates over {KIT_RATIO:.0f}, {len(over)} over {args.allow_ratio:g}, "
         f"worst {worst:.2f}"),
    ]
    for name, ok, text in items:
        lines.append(f"{'pass' if ok else 'FAIL'}  {name:12s}{text}")
    verdict = "PASS" if all(ok for _, ok, _ in items) else "FAIL"
    lines.append(f"check-antenna-gds {verdict}")
    return verdict, lines


def main():
    # KLayout's deck takes relative paths from elsewhere, so every path it gets is absolute
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    (out / "result.txt").unlink(missing_ok=True)
    if args.case:
        gds = out / f"{args.case}.gds"
        klayout(["-r", str(LAYOUT_MACRO), "-rd", "mode=case", "-rd", f"case={args.case}", "-rd", f"io_gds={IO_GDS}",
                 "-rd", f"cell_gds={CELL_GDS}", "-rd", f"out={gds}"], out / "case.log", 600)
        verdict, lines = judge(gds, "antenna_case", out)
        if args.case == "pad_plate":
            measured = pathlib.Path(str(gds) + ".txt")
            if not measured.is_file():
                raise RuntimeError(f"the pad_plate case wrote no {measured}")
            lines.append(measured.read_text().strip())
        if args.case == "gate_plate" and not any(line.startswith("FAIL  metal ratio") for line in lines):
            verdict = "FAIL without a metal ratio marker"
        lines.append(f"case {args.case}: {verdict}, expected {EXPECT[args.case]}")
        ok = verdict == EXPECT[args.case]
        lines.append(f"check-antenna-gds-case {args.case} {'PASS' if ok else 'FAIL'}")
    else:
        if not args.gds or not pathlib.Path(args.gds).is_file():
            raise RuntimeError(f"missing GDS {args.gds}")
        verdict, lines = judge(pathlib.Path(args.gds).resolve(), args.top, out)
        ok = verdict == "PASS"
    (out / "result.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if ok else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (RuntimeError, OSError, subprocess.TimeoutExpired, ET.ParseError, ValueError) as error:
        print(f"check-antenna-gds FAIL: {error}", file=sys.stderr)
        sys.exit(1)
