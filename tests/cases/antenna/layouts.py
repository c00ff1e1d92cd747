#!/usr/bin/env python3
"""Writes the small layouts on which scripts/checks/antenna.py must fail or pass (check-antenna-cases)."""
import argparse
import os

import klayout.db as db

LAYERS = {
    "Activ": (1, 0), "GatPoly": (5, 0), "Cont": (6, 0), "Metal1": (8, 0), "Metal2": (10, 0), "Via1": (19, 0),
}


def box(cell, layout, layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(*LAYERS[layer])).insert(db.DBox(x1, y1, x2, y2))


def gate_with_wire(cell, layout, length):
    # Transistor gate of 0.2 um2, contacted on field poly, with a Metal1 wire of the given length
    box(cell, layout, "Activ", 0.0, 0.0, 2.0, 1.0)
    box(cell, layout, "GatPoly", 0.9, -0.5, 1.1, 2.2)
    box(cell, layout, "Cont", 0.92, 1.82, 1.08, 1.98)
    box(cell, layout, "Metal1", 0.8, 1.72, 0.8 + length, 2.08)


def diode_on_metal2(cell, layout, x):
    # Diffusion diode of 1 um2 joined to the wire only through Via1 and Metal2
    box(cell, layout, "Activ", x, 4.0, x + 1.0, 5.0)
    box(cell, layout, "Cont", x + 0.42, 4.42, x + 0.58, 4.58)
    box(cell, layout, "Metal1", x + 0.3, 4.3, x + 0.7, 4.7)
    box(cell, layout, "Via1", x + 0.41, 4.41, x + 0.59, 4.59)
    box(cell, layout, "Via1", x + 0.41, 1.81, x + 0.59, 1.99)
    box(cell, layout, "Metal2", x + 0.3, 1.7, x + 0.7, 4.7)


CASES = {
    # Metal1 ratio about 540 with no diode
    "long_wire": lambda cell, layout: gate_with_wire(cell, layout, 300.0),
    # The same wire, with a diode that only Metal2 joins: the kit deck passes it, the strict deck must not
    "late_diode": lambda cell, layout: (gate_with_wire(cell, layout, 300.0), diode_on_metal2(cell, layout, 250.0)),
    # Metal1 ratio about 18
    "short_wire": lambda cell, layout: gate_with_wire(cell, layout, 10.0),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    for name, draw in CASES.items():
        layout = db.Layout()
        layout.dbu = 0.001
        cell = layout.create_cell(name)
        draw(cell, layout)
        layout.write(os.path.join(args.out, f"{name}.gds"))
        print(f"wrote {name}.gds")


if __name__ == "__main__":
    main()
