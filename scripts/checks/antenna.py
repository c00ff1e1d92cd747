#!/usr/bin/env python3
"""Antenna ratios of a GDS with the kit's antenna deck made strict about diodes that only a higher metal joins."""
import argparse
import os
import pathlib
import re
import subprocess
import xml.etree.ElementTree as ElementTree

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--gds", required=True)
parser.add_argument("--top", required=True)
parser.add_argument("--out", default="build/own/antenna")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=7200)
args = parser.parse_args()

# The kit deck sets one diode flag per net from the whole metal stack, so a gate whose diode is joined only on
# Metal2 or above passes the Metal1 steps at the diode limit. The strict copy counts a diode at a step only when
# the layers up to that step join it, and judges every step at the limit without a diode.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var}) / area", "area(d) > 0.16 ? 0 : area(#{var}) / area"),
]


def strict_deck(kit_deck, path):
    text = kit_deck.read_text()
    for old, new in EDITS:
        if text.count(old) != 1:
            raise RuntimeError(f"{kit_deck} holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    lines = text.splitlines(keepends=True)
    script_dir = [k for k, line in enumerate(lines) if re.match(r"\s*script_dir = ", line)]
    if len(script_dir) != 1:
        raise RuntimeError(f"{kit_deck} sets script_dir {len(script_dir)} times")
    lines[script_dir[0]] = f"  script_dir = '{kit_deck.parent}'\n"
    path.write_text("".join(lines))


def main():
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "result.txt").unlink(missing_ok=True)
    gds = pathlib.Path(args.gds)
    if not gds.is_file():
        raise RuntimeError(f"missing {gds}")
    kit_deck = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
    deck = out / "strict.drc"
    strict_deck(kit_deck, deck)

    report = out / "antenna.lyrdb"
    report.unlink(missing_ok=True)
    command = ["klayout", "-b", "-r", str(deck), "-rd", f"input={gds.resolve()}", "-rd", f"topcell={args.top}",
               "-rd", f"report={report.resolve()}", "-rd", f"threads={args.threads}",
               "-rd", f"log={(out / 'deck.log').resolve()}"]
    with open(out / "klayout.log", "w") as log:
        run = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=args.timeout)
    if run.returncode != 0 or not report.is_file():
        raise RuntimeError(f"klayout exited with {run.returncode}, see {out / 'klayout.log'}")

    # Every rule of the deck must have run, and any marker fails
    root = ElementTree.parse(report).getroot()
    rules = [category.findtext("name") for category in root.iter("category")]
    expected = {"Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"}
    expected |= {f"Ant.{rule}_{layer}" for rule in "be" for layer in
                 ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")}
    missing = expected - set(rules)
    if missing:
        raise RuntimeError(f"{report} lacks the rules {sorted(missing)}")
    markers = []
    for item in root.iter("item"):
        rule = item.findtext("category").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        where = next((value for value in values if value.startswith("polygon")), "no polygon")
        ratios = [float(match[1]) for value in values for match in [re.match(r"\[#\w+\] float: (\S+)", value)]
                  if match]
        largest = f", largest ratio {max(ratios):.0f}" if ratios else ""
        markers.append(f"FAIL {rule} at {where}{largest}")

    result = [f"antenna {len(markers)} markers in {gds} ({len(rules)} rules, strict diode reading)"] + markers
    (out / "result.txt").write_text("\n".join(result) + "\n")
    print("\n".join(result[:20]))
    if markers:
        raise SystemExit(1)


if __name__ == "__main__":
    main()
