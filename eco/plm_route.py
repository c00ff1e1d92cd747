# Routing of the nets that the release 1.2 edit touched, with every other wire held (openroad -python).
# The detailed router moves neighbours and clock trunks on a routed database, so the routing runs in a scratch
# session from the edited DEF, in which every other signal net is special and its shapes are special wires. The
# router stopped with a crash on nets made special in the session itself, so the held design goes out to a DEF and
# is read again. The new wires are then copied into the edited database, whose other nets keep release 1.0's wires.
#   ECO_OUT  folder of edited.odb, edited.def and change_list.txt; writes held.def, routed.odb and route.txt
#   THREADS  router threads
import os
import sys

import odb
from openroad import Design, Tech

folder = os.environ["ECO_OUT"]
threads = int(os.environ.get("THREADS", "4"))
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lef")
masters = ["RM_IHPSG13_2P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x16_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist"]
touched = [line.split()[1] for line in open(os.path.join(folder, "change_list.txt")) if line.startswith("net ")]
if not touched:
    sys.exit("plm_route: the change list names no net")



def read_design(name):
    tech = Tech()
    for lef in ("sg13g2_tech.lef", "sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef"):
        tech.readLef(os.path.join(platform, "lef", lef))
    for master in masters:
        tech.readLef(os.path.join(sram, master + ".lef"))
    design = Design(tech)
    design.readDef(os.path.join(folder, name))
    design.evalTclString(f"set_thread_count {threads}")
    return tech, design


# Each session keeps its Tech object, which owns the database
tech, design = read_design("edited.def")
block = design.getBlock()

PATHS = (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE)
POINTS = (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT)
VIAS = (odb.dbWireDecoder.TECH_VIA, odb.dbWireDecoder.VIA)


def box_of(shape):
    box = shape.getBox()
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


# The decoder gives a patch's corners only through reference arguments, which the Python binding lacks, so they are
# read from the wire's own entries: a RECT opcode (14 under the mask 0x1F) holds the first delta, and three operand
# entries follow it.
def patches(wire):
    return [tuple(wire.getData(index + step) for step in range(4)) for index in range(wire.length())
            if wire.getOpcode(index) & 0x1F == 14]


def wire_shapes(wire):
    """Segments, vias (at the last point) and patches of a wire, in decoding order."""
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    rects = patches(wire)
    point = None
    shapes = []
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            return shapes
        if opcode in PATHS:
            point = None
            continue
        shape = odb.dbShape()
        if opcode in POINTS:
            previous = point
            point = decoder.getPoint()[:2]
            if previous is not None and previous != point:
                wire.getShape(decoder.getJunctionId(), shape)
                shapes.append(("segment", shape.getTechLayer(), box_of(shape)))
        elif opcode in VIAS:
            via = decoder.getTechVia() if opcode == odb.dbWireDecoder.TECH_VIA else decoder.getVia()
            shapes.append(("via", via, point))
        elif opcode == odb.dbWireDecoder.RECT:
            x1, y1, x2, y2 = rects.pop(0)
            shapes.append(("rect", decoder.getLayer(), (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2)))


# Held nets become special, with their wire shapes as special wires
held = 0
for net in block.getNets():
    if net.getName() in touched:
        if net.getWire():
            odb.dbWire_destroy(net.getWire())
        continue
    wire = net.getWire()
    if net.isSpecial() or wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    for kind, item, place in wire_shapes(wire):
        if kind == "via":
            odb.dbSBox_create(special, item, place[0], place[1], "NONE")
        else:
            odb.dbSBox_create(special, item, *place, "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"plm_route: {held} nets held, {len(touched)} to route")
design.evalTclString(f"write_def {folder}/held.def")
held_tech, design = read_design("held.def")
block = design.getBlock()

# Routing of the touched nets on the signal layers
design.evalTclString("set_routing_layers -signal Metal1-Metal5 -clock Metal1-Metal5")
design.evalTclString("global_route -allow_congestion -verbose")
design.evalTclString(f"detailed_route -output_drc {folder}/route_drc.rpt -droute_end_iter 64 -verbose 1")
design.evalTclString(f"check_antennas -report_file {folder}/route_antennas.txt")
violations = 0
if os.path.exists(f"{folder}/route_drc.rpt"):
    violations = sum(1 for line in open(f"{folder}/route_drc.rpt") if line.startswith("violation type:"))
antennas = sum(1 for line in open(f"{folder}/route_antennas.txt") if "Net:" in line or "net:" in line)

# New wires into the edited database, re-encoded shape by shape with the same tech vias, block vias and pins
target = odb.dbDatabase.create()
odb.read_db(target, os.path.join(folder, "edited.odb"))
target_block = target.getChip().getBlock()
target_tech = target.getTech()
copied = 0
for name in touched:
    source_net = block.findNet(name)
    net = target_block.findNet(name)
    if source_net is None or net is None:
        sys.exit(f"plm_route: net {name} missing")
    if net.getWire():
        odb.dbWire_destroy(net.getWire())
    source = source_net.getWire()
    if source is None:
        continue
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = odb.dbWireDecoder()
    decoder.begin(source)
    junctions = {}
    point = None
    rects = patches(source)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        layer = decoder.getLayer()
        layer = target_tech.findLayer(layer.getName()) if layer else None
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layer, decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()[:2]
            junctions[decoder.getJunctionId()] = encoder.addPoint(*point)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            point = [x, y]
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(target_tech.findVia(decoder.getTechVia().getName()))
        elif opcode == odb.dbWireDecoder.VIA:
            via = decoder.getVia()
            copy = target_block.findVia(via.getName())
            if copy is None:
                copy = odb.dbVia_copy(target_block, via)
            junctions[decoder.getJunctionId()] = encoder.addVia(copy)
        elif opcode == odb.dbWireDecoder.RECT:
            encoder.addRect(*rects.pop(0))
        elif opcode == odb.dbWireDecoder.ITERM:
            pin = decoder.getITerm()
            instance = target_block.findInst(pin.getInst().getName())
            encoder.addITerm(instance.findITerm(pin.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            sys.exit(f"plm_route: net {name} has a non-default rule segment")
    encoder.end()
    copied += 1

    # The copy must hold the same shapes as the routed wire
    def described(wire):
        return sorted((kind, item.getName(), tuple(place)) for kind, item, place in wire_shapes(wire))
    if described(wire) != described(source):
        print("source", described(source))
        print("copy", described(wire))
        sys.exit(f"plm_route: the copy of {name} differs from its routed wire")

odb.write_db(target, os.path.join(folder, "routed.odb"))
with open(os.path.join(folder, "route.txt"), "w") as file:
    file.write(f"held_nets {held}\nrouted_nets {copied}\nrouter_violations {violations}\nantenna_lines {antennas}\n")
print(f"plm_route: {copied} nets copied, {violations} router violations")
if violations:
    sys.exit("plm_route: the router left violations")
