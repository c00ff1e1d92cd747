# Picture of the release 1.2 ECO: Metal1 of the cells around the change in grey, the wiring that release 1.0 does
# not have in red, and the used spares in blue.
# klayout -n sg13g2 -zz -r eco/plm_picture.py -rd start=1_0.gds -rd eco=1_2.gds -rd changes=change_list.txt \
#     -rd picture=P.png
import os
import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
routing = [(8, 0), (10, 0), (30, 0), (50, 0), (67, 0), (19, 0), (29, 0), (49, 0), (66, 0)]
marked = (255, 0)
spares = (254, 0)

view = pya.LayoutView()
view.load_layout(eco, True)
layout = view.cellview(0).layout()
top = layout.top_cell()
dbu = layout.dbu

# The window: every used spare, with a margin that takes in the gates they join
points = []
for line in open(changes):
    words = line.split()
    if words and words[0] == "spare":
        points.append((float(words[3]), float(words[4])))
if not points:
    raise RuntimeError(f"no spare in {changes}")
margin = 120.0
window = pya.DBox(min(x for x, _ in points) - margin, min(y for _, y in points) - margin,
                  max(x for x, _ in points) + margin, max(y for _, y in points) + margin)

# New wiring: release 1.2's routing shapes that release 1.0 lacks, in the window
release_1_0 = pya.Layout()
release_1_0.read(start)
box = window.to_itype(dbu)
target = layout.layer(*marked)
for number, datatype in routing:
    after = pya.Region(top.begin_shapes_rec_touching(layout.layer(number, datatype), box))
    before = pya.Region(release_1_0.top_cell().begin_shapes_rec_touching(release_1_0.layer(number, datatype), box))
    top.shapes(target).insert(after - before)
for x, y in points:
    top.shapes(layout.layer(*spares)).insert(pya.DBox(x - 4.0, y - 4.0, x + 4.0, y + 4.0))

view.load_layer_props(os.path.join(platform, "sg13g2.lyp"))
view.max_hier()
shown = {(8, 0)}
entry = view.begin_layers()
while not entry.at_end():
    node = entry.current()
    node.visible = (node.source_layer, node.source_datatype) in shown
    if node.visible:
        node.fill_color = 0xd8d8d8
        node.frame_color = 0xd8d8d8
    entry.next()
for layer, colour in ((marked, 0xd00000), (spares, 0x0050ff)):
    highlight = pya.LayerPropertiesNode()
    highlight.source = f"{layer[0]}/{layer[1]}@1"
    highlight.fill_color = colour
    highlight.frame_color = colour
    highlight.dither_pattern = 0
    highlight.width = 2
    view.insert_layer(view.end_layers(), highlight)
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_box(window)
view.save_image(picture, 1600, int(1600 * window.height() / window.width()))
