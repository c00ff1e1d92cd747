# KLayout macro for scripts/checks/antenna_gds.py, run as klayout -b -r with -rd arguments.
#   mode=pads: write the box of every instance of an sg13g2_IOPad* cell in the top cell of gds, in um, to out
#   mode=case: write to out a small test layout from the kit's I/O and standard cell GDS, named by case:
#     bare              one sg13g2_IOPadOut16mA
#     pad_plate         the same with a 100 x 100 um Metal2 plate joined to its c2p pin. The pad's c2p net holds
#                       its own diffusion, which the deck counts as a diode, so the case passes; the gate and
#                       diffusion areas of that net in the pad are measured and written to out.txt
#     gate_plate        an sg13g2_buf_1 whose input A carries such a plate through a Via1: far over the deck's
#                       ratio, so the check must fail it
#     gate_plate_diode  the same with an sg13g2_antennanp on the plate through a Via1, as the flow places one
#                       beside each c2p and macro input pin
import pya

mode = globals().get("mode")
out = globals().get("out")
if mode not in ("pads", "case") or not out:
    raise RuntimeError("antenna_gds_layout.py needs -rd mode=pads|case and -rd out=FILE")

PAD = "sg13g2_IOPadOut16mA"
DIODE = "sg13g2_antennanp"
BUF = "sg13g2_buf_1"
METAL1, VIA1, METAL2 = (8, 0), (19, 0), (10, 0)
PLATE = float(globals().get("plate_um") or 100.0)


def um_box(cell_box, dbu):
    return (cell_box.left * dbu, cell_box.bottom * dbu, cell_box.right * dbu, cell_box.top * dbu)


if mode == "pads":
    gds = globals().get("gds")
    top_name = globals().get("top")
    layout = pya.Layout()
    layout.read(gds)
    top = layout.cell(top_name)
    if top is None:
        raise RuntimeError(f"{gds} has no cell {top_name}")
    lines = []
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("sg13g2_IOPad"):
            box = inst.bbox()
            lines.append("%s %.3f %.3f %.3f %.3f" % ((name,) + um_box(box, layout.dbu)))
    with open(out, "w") as file:
        file.write("\n".join(lines) + "\n")
else:
    case = globals().get("case")
    io_gds = globals().get("io_gds")
    cell_gds = globals().get("cell_gds")
    if case not in ("bare", "pad_plate", "gate_plate", "gate_plate_diode"):
        raise RuntimeError(f"unknown case {case}")
    layout = pya.Layout()
    layout.read(io_gds)
    layout.read(cell_gds)
    pad = layout.cell(PAD)
    diode = layout.cell(DIODE)
    buf = layout.cell(BUF)
    if pad is None or diode is None or buf is None:
        raise RuntimeError(f"the kit's GDS has no {PAD}, {DIODE} or {BUF}")
    top = layout.create_cell("antenna_case")
    m1 = layout.layer(*METAL1)
    v1 = layout.layer(*VIA1)
    m2 = layout.layer(*METAL2)
    if case in ("bare", "pad_plate"):
        top.insert(pya.DCellInstArray(pad.cell_index(), pya.DTrans(0, 0)))
    if case == "pad_plate":
        # c2p is Metal2 at x 38.145 to 41.855, y 167 to 180 (the kit's LEF); a strap up from it to the plate
        top.shapes(m2).insert(pya.DBox(38.2, 170.0, 41.8, 200.0))
        top.shapes(m2).insert(pya.DBox(0.0, 200.0, PLATE, 200.0 + PLATE))
    if case in ("gate_plate", "gate_plate_diode"):
        # pin A of sg13g2_buf_1 is Metal1 at x 0.285 to 0.68, y 1.93 to 2.26 of the cell (gate area 0.1807 um2)
        top.insert(pya.DCellInstArray(buf.cell_index(), pya.DTrans(10.0, 10.0)))
        top.shapes(v1).insert(pya.DBox(10.38, 12.0, 10.57, 12.19))
        top.shapes(m2).insert(pya.DBox(0.0, 0.0, PLATE, PLATE))
    if case == "gate_plate_diode":
        # pin A of the diode is Metal1 at x 0.38 to 0.63, y 1.13 to 2.68 of the cell; one Via1 up to the plate
        x0, y0 = 50.0, 50.0
        top.insert(pya.DCellInstArray(diode.cell_index(), pya.DTrans(x0, y0)))
        top.shapes(v1).insert(pya.DBox(x0 + 0.41, y0 + 1.5, x0 + 0.60, y0 + 1.69))
    options = pya.SaveLayoutOptions()
    options.select_cell(top.cell_index())
    layout.write(out, options)
    if case == "pad_plate":
        # The c2p net inside the pad: gates (GatPoly on Activ) and diffusion (Activ off GatPoly) joined to it
        # through Cont, Metal1, Via1 and Metal2
        l2n = pya.LayoutToNetlist(pya.RecursiveShapeIterator(layout, top, []))
        activ = l2n.make_layer(layout.layer(1, 0), "activ")
        poly = l2n.make_layer(layout.layer(5, 0), "poly")
        cont = l2n.make_layer(layout.layer(6, 0), "cont")
        lm1 = l2n.make_layer(m1, "m1")
        lv1 = l2n.make_layer(v1, "v1")
        lm2 = l2n.make_layer(m2, "m2")
        gate = poly & activ
        field = poly - activ
        diff = activ - poly
        l2n.register(gate, "gate")
        l2n.register(field, "field")
        l2n.register(diff, "diff")
        for layer in (gate, field, diff, cont, lm1, lv1, lm2):
            l2n.connect(layer)
        for a, b in ((gate, field), (gate, cont), (field, cont), (diff, cont), (cont, lm1), (lm1, lv1), (lv1, lm2)):
            l2n.connect(a, b)
        l2n.extract_netlist()
        net = l2n.probe_net(lm2, pya.DPoint(40.0, 190.0))
        if net is None:
            raise RuntimeError("no net at the strap on c2p")
        area = lambda layer: l2n.shapes_of_net(net, layer, True).area() * layout.dbu * layout.dbu
        with open(out + ".txt", "w") as file:
            file.write("c2p net of %s: gate %.3f um2, diffusion %.3f um2, Metal2 %.1f um2\n"
                       % (PAD, area(gate), area(diff), area(lm2)))
