#!/usr/bin/env python3
"""Masks that differ between two GDS files of lodicule_m13, flattened and compared layer by layer (KLayout)."""
import argparse
import hashlib
import os
import pathlib
import re
import sys
import time

import klayout.db as db

# Metal1 to TopMetal2 and the vias between them, by GDS layer number. Every datatype of these layers (drawing,
# fill, pin, text) belongs to the metal mask of its number.
METALS = {8: "Metal1", 19: "Via1", 10: "Metal2", 29: "Via2", 30: "Metal3", 49: "Via3", 50: "Metal4", 66: "Via4",
          67: "Metal5", 125: "TopVia1", 126: "TopMetal1", 133: "TopVia2", 134: "TopMetal2"}
BOXES_SHOWN = 20

# Differences closer than this form one region of the list
CLUSTER_UM = 1.0

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--start", required=True, help="GDS of the release that the masks were cut for")
parser.add_argument("--eco", required=True, help="GDS of the metal-only ECO")
parser.add_argument("--out", default="build/own_plm/mask_list")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--tile-um", type=float, default=200.0)
parser.add_argument("--layer-map", default=os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.tech",
                                                         "klayout", "tech", "sg13g2.lyp"))
args = parser.parse_args()
out = pathlib.Path(args.out)


class CheckError(Exception):
    pass


def layer_names(path):
    """Names of the kit's layers by (layer, datatype), as Activ.filler, from the KLayout layer properties."""
    if not os.path.isfile(path):
        raise CheckError(f"missing layer map {path}")
    text = open(path).read()
    names = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>([^<]*)</source>", text):
        found = re.fullmatch(r"\s*(\d+)/(\d+)(@\d+)?\s*", source)
        if found:
            names[(int(found[1]), int(found[2]))] = name
    if len(names) < 100:
        raise CheckError(f"only {len(names)} layers named in {path}")
    return names


def read(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing {path}")
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise CheckError(f"cannot read {path}: {error}")
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}), not one")
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 24), b""):
            digest.update(block)
    return layout, tops[0], digest.hexdigest()


def um(value, dbu):
    return f"{value * dbu:.3f}"


def main():
    started = time.time()
    out.mkdir(parents=True, exist_ok=True)
    (out / "mask_list.txt").unlink(missing_ok=True)
    names = layer_names(args.layer_map)
    start, start_top, start_sha = read(args.start)
    eco, eco_top, eco_sha = read(args.eco)
    if start_top.name != eco_top.name:
        raise CheckError(f"top cells differ: {start_top.name} in {args.start}, {eco_top.name} in {args.eco}")
    if abs(start.dbu - eco.dbu) > 1e-12:
        raise CheckError(f"database units differ: {start.dbu} and {eco.dbu} um")
    dbu = start.dbu

    # Layer/datatype pairs of both files; a pair that one file lacks is compared with nothing
    pairs = sorted({(layout.get_info(index).layer, layout.get_info(index).datatype)
                    for layout in (start, eco) for index in layout.layer_indexes()})
    frame = start_top.bbox() + eco_top.bbox()

    # Both files flattened and compared in tiles, all layers in one pass
    tiles = db.TilingProcessor()
    tiles.dbu = dbu
    tiles.threads = max(1, args.threads)
    tiles.frame = frame.to_dtype(dbu)
    tiles.tile_size(args.tile_um, args.tile_um)
    differences = {}
    script = []
    for number, (layer, datatype) in enumerate(pairs):
        info = db.LayerInfo(layer, datatype)
        for name, layout, top in (("a", start, start_top), ("b", eco, eco_top)):
            index = layout.find_layer(info)
            if index is None:
                index = layout.layer(info)
            tiles.input(f"{name}{number}", top.begin_shapes_rec(index))
        differences[(layer, datatype)] = db.Region()
        tiles.output(f"x{number}", differences[(layer, datatype)])
        script.append(f"_output(x{number}, a{number} ^ b{number}, true)")
    tiles.queue("; ".join(script))
    tiles.execute("mask list")

    # Differing area and the boxes of the differences, merged across the tile edges
    rows = []
    gap = int(round(CLUSTER_UM / dbu / 2))
    for (layer, datatype), region in differences.items():
        region.merge()
        if region.is_empty():
            continue
        boxes = sorted((polygon.bbox().enlarged(-gap, -gap) for polygon in region.sized(gap).merged().each()),
                       key=lambda box: -box.area())
        mask = METALS.get(layer) or names.get((layer, 0), names.get((layer, datatype), f"layer {layer}")).split(".")[0]
        rows.append({"layer": layer, "datatype": datatype, "mask": mask, "metal": layer in METALS,
                     "name": names.get((layer, datatype), f"{layer}/{datatype}"), "area": region.area(), "boxes": boxes})

    failures = [f"{row['name']} ({row['layer']}/{row['datatype']}) differs by {row['area'] * dbu * dbu:.3f} um2, "
                f"and only Metal1 to TopMetal2 and their vias may change" for row in rows if not row["metal"]]
    masks = []
    for row in rows:
        if row["mask"] not in masks:
            masks.append(row["mask"])

    lines = [f"start {args.start} top {start_top.name} sha256 {start_sha}",
             f"eco   {args.eco} top {eco_top.name} sha256 {eco_sha}",
             f"layers compared {len(pairs)}, differing {len(rows)}, flattened in {args.tile_um:.0f} um tiles "
             f"on {tiles.threads} threads in {time.time() - started:.0f} s",
             "masks to cut again: " + (", ".join(masks) if masks else "none"),
             ""]
    if rows:
        lines.append("| layer | GDS | mask | differing area (um2) | regions | bounding boxes (um), largest first |")
        lines.append("|---|---|---|---|---|---|")
    for row in rows:
        shown = [f"({um(box.left, dbu)}, {um(box.bottom, dbu)}; {um(box.right, dbu)}, {um(box.top, dbu)})"
                 for box in row["boxes"][:BOXES_SHOWN]]
        if len(row["boxes"]) > BOXES_SHOWN:
            shown.append(f"and {len(row['boxes']) - BOXES_SHOWN} more")
        lines.append(f"| {row['name']} | {row['layer']}/{row['datatype']} | {row['mask']} | "
                     f"{row['area'] * dbu * dbu:.3f} | {len(row['boxes'])} | {' '.join(shown)} |")
    if rows:
        total = db.Box()
        for row in rows:
            for box in row["boxes"]:
                total += box
        lines += ["", f"all differences within ({um(total.left, dbu)}, {um(total.bottom, dbu)}; "
                      f"{um(total.right, dbu)}, {um(total.top, dbu)}) um"]
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("check-mask-list " + ("FAIL" if failures else "PASS"))
    (out / "mask_list.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failures else 0


try:
    sys.exit(main())
except CheckError as error:
    text = f"FAIL {error}\ncheck-mask-list FAIL\n"
    (out / "mask_list.txt").write_text(text)
    print(text, end="")
    sys.exit(1)
