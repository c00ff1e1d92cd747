# Stream of lodicule_m13: the routed DEF with the kit's cells, macros and pads, density fill and the seal ring.
# klayout -n sg13g2 -zz -r flow/gds.py -rd design=F.def -rd out=F.gds -rd report=R.txt [-rd picture=P.png]
import os
import re
import tempfile
import traceback
import pya

kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(kit, "libs.ref", "sg13g2_sram")
masters = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]

# Views
lefs = [os.path.join(platform, "lef", name) for name in
        ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
lefs += [os.path.join(sram, "lef", master + ".lef") for master in masters]
cell_gds = [os.path.join(platform, "gds", name) for name in ("sg13g2_stdcell.gds", "sg13g2_io.gds", "bondpad_70x70.gds")]
cell_gds += [os.path.join(sram, "gds", master + ".gds") for master in masters]

# DEF with the kit's GDS for every cell. The map file and LEFs are named by absolute path, because a relative
# path counts from the DEF's folder and a miss only warns (the vias go missing).
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = cell_gds
config.macro_resolution_mode = 0
config.produce_cell_outlines = True
config.cell_outline_layer = "OUTLINE"
config.produce_placement_blockages = False
config.produce_regions = False
config.produce_obstructions = False
config.produce_blockages = True
config.dbu = 0.001
layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# Cells without layout would be streamed empty
empty = [cell.name for cell in layout.each_cell()
         if cell.is_empty() and not cell.name.startswith("RM_IHPSG13_") and cell.cell_index() != top.cell_index()]
if empty:
    raise RuntimeError("cells without layout: " + ", ".join(sorted(set(empty))[:20]))

def layer(number, datatype=0):
    return layout.layer(number, datatype)

def um(value):
    return int(round(value / layout.dbu))

# Region work runs on 200 um tiles, and each layer's fill in a process of its own
threads = int(os.environ.get("THREADS", "4"))

def run_tiles(script, inputs, outputs, size=200.0, border=0.0):
    tiles = pya.TilingProcessor()
    tiles.dbu = layout.dbu
    tiles.threads = threads
    tiles.frame = die.to_dtype(layout.dbu)
    tiles.tile_origin(die.left * layout.dbu, die.bottom * layout.dbu)
    tiles.tile_size(size, size)
    tiles.tile_border(border, border)
    for name, source in inputs.items():
        if isinstance(source, int):
            tiles.var(name, source)
        else:
            tiles.input(name, source)
    for name, receiver in outputs.items():
        tiles.output(name, receiver)
    tiles.queue(script)
    tiles.execute("tiles")

# Outlines of the instances, the macros and pads apart. The reader also draws the die area on the outline layer,
# which must stay out or it closes the whole chip to Activ fill.
outline_index = layout.find_layer(pya.LayerInfo("OUTLINE"))
iterator = top.begin_shapes_rec(outline_index)
iterator.min_depth = 1
outlines = pya.Region(iterator)
hard = pya.Region()
macros = pya.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("RM_IHPSG13_") or name.startswith("sg13g2_IOPad") or name.startswith("sg13g2_Filler") \
            or name.startswith("sg13g2_Corner") or name.startswith("bondpad"):
        hard.insert(instance.bbox())
    if name.startswith("RM_IHPSG13_"):
        macros.insert(instance.bbox())
hard.merge()
macros.merge()
pads = hard - macros

# Die area and the keep-out from the routing blockage that closes every metal
with open(design) as file:
    text = file.read()
header = text[:200000]
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", header).group(1))
corners = [float(value) for value in re.search(r"DIEAREA\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", header).groups()]
die = pya.Box(*[int(round(value / units / layout.dbu)) for value in corners])
keepout = pya.Region()
section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
if section:
    for found in re.finditer(r"- LAYER \S+.*?RECT\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)", section.group(0)):
        keepout.insert(pya.Box(*[int(round(float(value) / units / layout.dbu)) for value in found.groups()]))
keepout.merge()
del text

# Seal ring from the kit's PCell, along the die edge
library = pya.Library.library_by_name("SG13_dev")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
width = die.width() * layout.dbu - 2 * edge_box
height = die.height() * layout.dbu - 2 * edge_box
ring = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
top.insert(pya.CellInstArray(ring, pya.Trans(die.left, die.bottom)))
ring_box = layout.cell(ring).bbox().moved(die.left, die.bottom)

# Fill goes inside the seal ring, 5 um clear of it (Seal.b asks 4.9 um of Activ), and clear of the pads and the
# keep-out. The ring steps inwards at the corners, so its own shape sets the limit.
inner = pya.Region(top.begin_shapes_rec(layer(39, 0))).holes().sized(-um(5.0))
blocked = pads + keepout

def no_fill(number):
    return pya.Region(top.begin_shapes_rec(layer(number, 23)))

# Activ and GatPoly fill as one 5 um tile, an Activ square with a GatPoly bar across it that overhangs by 0.25 um
# (GFil.j asks 0.18). The kit's LVS deck leaves GatPoly fill out of the devices. Tiles keep 2 um from every instance
# outline, which covers the cells' NWell beyond the outline (0.39 um) and the kit's 1.1 um from NWell, pSD, Activ,
# GatPoly and Cont.
front = inner - blocked - (hard + outlines).sized(um(2.0)) - no_fill(1) - no_fill(5)
tile = layout.create_cell("fill_Activ")
tile.shapes(layer(1, 22)).insert(pya.Box(um(0.7), um(0.7), um(4.3), um(4.3)))
tile.shapes(layer(5, 22)).insert(pya.Box(um(0.45), um(1.1), um(4.55), um(3.9)))
top.fill_region(front, tile.cell_index(), pya.Box(0, 0, um(5.0), um(5.0)), None)

# Metal fill in passes of shrinking boxes, long side along the routing direction. The first pass sets the density
# of open ground, so it is spaced wider on Metal3 to Metal5, which the pads already cover at 85%.
rules = {
    # name: (drawn layer, distance to drawn um, boxes as (width, height, spacing) um, over macros)
    "Metal1": ((8, 0), 0.45, [(4.0, 4.0, 0.45), (4.6, 1.5, 0.45), (2.6, 1.0, 0.45)], False),
    "Metal2": ((10, 0), 0.45, [(4.0, 4.0, 0.45), (1.5, 4.6, 0.45), (1.0, 2.6, 0.45)], False),
    "Metal3": ((30, 0), 0.45, [(4.0, 4.0, 1.5), (4.6, 1.5, 0.45), (2.6, 1.0, 0.45)], False),
    "Metal4": ((50, 0), 0.45, [(4.0, 4.0, 1.5), (1.5, 4.6, 0.45), (1.0, 2.6, 0.45)], False),
    "Metal5": ((67, 0), 0.45, [(4.0, 4.0, 2.5), (4.6, 1.5, 0.45), (2.6, 1.0, 0.45)], True),
    "TopMetal1": ((126, 0), 3.1, [(5.0, 5.0, 3.05)], True),
    "TopMetal2": ((134, 0), 3.1, [(5.0, 5.0, 3.05)], True),
}

# Free space of each layer. Drawn shapes grow by the distance less half the smallest spacing, because every fill
# box carries half its spacing around it.
free = {}
no_metal_fill = pya.Region(top.begin_shapes_rec(layer(160, 0)))
for name, ((number, datatype), distance, boxes, over_macros) in rules.items():
    closed = blocked + no_metal_fill + no_fill(number)
    if not over_macros:
        closed += macros
    space = pya.Region()
    run_tiles("_output(space, (inner & _tile) - closed - drawn.sized(grow))",
              {"drawn": top.begin_shapes_rec(layer(number, datatype)), "inner": inner, "closed": closed,
               "grow": um(distance - min(spacing for *_, spacing in boxes) / 2)},
              {"space": space}, border=distance + 1.0)
    free[name] = space.merged()

def fill_layer(name, space):
    (number, datatype), _, boxes, _ = rules[name]
    fill = layout.create_cell(f"fill_{name}")
    for stage, (width, height, spacing) in enumerate(boxes):
        box = layout.create_cell(f"fill_{name}_{stage + 1}")
        box.shapes(layer(number, 22)).insert(pya.Box(0, 0, um(width), um(height)))
        half = um(spacing / 2)
        rest = pya.Region()
        untouched = pya.Region()
        fill.fill_region(space, box.cell_index(), pya.Box(-half, -half, um(width) + half, um(height) + half), None,
                         rest, pya.Vector(), untouched)
        space = rest + untouched
    return fill

# Each child writes its fill cell to a file, which is read back into the layout
folder = tempfile.TemporaryDirectory()
waiting = list(rules)
running = {}
while waiting or running:
    while waiting and len(running) < threads:
        name = waiting.pop(0)
        pid = os.fork()
        if pid == 0:
            try:
                options = pya.SaveLayoutOptions()
                options.format = "OASIS"
                options.write_context_info = False
                options.select_cell(fill_layer(name, free[name]).cell_index())
                layout.write(os.path.join(folder.name, name + ".oas"), options)
            except BaseException:
                traceback.print_exc()
                os._exit(1)
            os._exit(0)
        running[pid] = name
    pid, status = os.wait()
    name = running.pop(pid)
    if status:
        raise RuntimeError(f"fill of {name} failed")
    layout.read(os.path.join(folder.name, name + ".oas"))
    top.insert(pya.CellInstArray(layout.cell(f"fill_{name}").cell_index(), pya.Trans()))
folder.cleanup()

# Density of each layer, drawn and fill, over the die and in 800 um windows stepped by 400 um, with the deck's extra
# row and column of windows that end on the top and right edges
class Areas(pya.TileOutputReceiver):
    def __init__(self):
        self.tiles = {}

    # The tile box is only lent to the call
    def put(self, column, row, tile, area, dbu, clip):
        self.tiles[tile.dup()] = area

window = min(um(800.0), die.width(), die.height())
step = window // 2
lefts = sorted(set(range(die.left, die.right - window + 1, step)) | {die.right - window})
bottoms = sorted(set(range(die.bottom, die.top - window + 1, step)) | {die.top - window})
edges = pya.Region(pya.Box(die.right - window, die.bottom, die.right, die.top))
edges += pya.Region(pya.Box(die.left, die.top - window, die.right, die.top))
report_lines = []
names = {name: number for name, ((number, datatype), *_) in rules.items()}
names = {"Activ": 1, **names, "GatPoly": 5}
for name, number in names.items():
    areas = Areas()
    edge_material = pya.Region()
    run_tiles("var material = drawn + fill; _output(areas, material.area(_tile.bbox)); _output(edge, material & edges)",
              {"drawn": top.begin_shapes_rec(layer(number, 0)), "fill": top.begin_shapes_rec(layer(number, 22)),
               "edges": edges},
              {"areas": areas, "edge": edge_material}, size=step * layout.dbu)
    edge_material.merge()
    overall = sum(areas.tiles.values()) / die.area()
    densities = []
    for left in lefts:
        for bottom in bottoms:
            box = pya.Box(left, bottom, left + window, bottom + window)
            area = 0
            for tile, value in areas.tiles.items():
                part = tile & box
                if part.area() > 0:
                    area += value if part == tile else edge_material.area(part)
            densities.append(area / box.area())
    report_lines.append(f"{name:10s} density {100 * overall:5.1f} %  sparsest 800 um window {100 * min(densities):5.1f} %"
                        f"  densest {100 * max(densities):5.1f} %")

# Only mask layers go into the stream
for index in list(layout.layer_indexes()):
    info = layout.get_info(index)
    if info.layer < 0:
        layout.delete_layer(index)

writer = pya.SaveLayoutOptions()
writer.write_context_info = False
layout.write(out, writer)
with open(report, "w") as file:
    file.write(f"die {die.width() * layout.dbu:.2f} x {die.height() * layout.dbu:.2f} um, seal ring "
               f"{ring_box.width() * layout.dbu:.2f} x {ring_box.height() * layout.dbu:.2f} um, "
               f"keep-out {keepout.area() * layout.dbu ** 2:.0f} um2 left unfilled\n")
    file.write("\n".join(report_lines) + "\n")
print(open(report).read())

# Picture of the routed chip
if "picture" in globals():
    view = pya.LayoutView()
    view.load_layout(out, True)
    view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
    view.max_hier()
    shown = {(number, 0) for number in (10, 30, 50, 67, 126, 134)}
    entry = view.begin_layers()
    while not entry.at_end():
        node = entry.current()
        node.visible = (node.source_layer, node.source_datatype) in shown
        entry.next()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.zoom_fit()
    view.save_image(picture, 1600, 1600)
