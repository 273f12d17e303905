# Held ECO routing in a scratch session
#
# Detailed routing of the whole block after an ECO took 48 minutes an
# iteration on run m5 and restarted on every pin-access stop. Here a scratch
# session reads the ECO's database as DEF (read from the .odb, the router
# crashed while writing its access points back), makes every wired net a
# special net with its wires, vias and patch rectangles as special shapes, so
# that the router holds them, and routes the nets without wires on their
# global-route guides, within the flow's signal layers. splice.py then copies
# their wiring into the ECO's database.
#
# With MARGIN of 0 or more, wired nets with a shape within MARGIN um of those
# guides, on their layer, stay ordinary nets with their wires and guides, for
# the router to check and move; the flow passes -1 (hold every wired net),
# since at 0.5 um that left 42,097 nets ordinary on run m5's timing ECO and
# the first tenth of the first iteration took 3 min 6 s on 6 threads, against
# 28 s on 8 threads with every wired net held.
# Usage:
#   openroad -python -no_splash -exit route.py DEF GRT.odb OUT.odb DRC.rpt THREADS END_ITER MARGIN BOTTOM TOP LEF...
# GRT.odb is the database that the DEF was written from; it gives the guides.
# BOTTOM and TOP are the flow's signal routing layers.
import sys
import time

import odb
from openroad import Design, Tech

deff, guide_source, target, drc_report, threads, end_iter, margin_um, bottom_layer, top_layer = sys.argv[1:10]
lefs = sys.argv[10:]
tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(deff)
block = design.getBlock()
margin = int(float(margin_um) * block.getDbUnitsPerMicron())

gdb = odb.dbDatabase.create()
odb.read_db(gdb, guide_source)
gblock = gdb.getChip().getBlock()


def signal(net):
    return not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")


# Guides of the nets to route, grown by the margin, in square buckets of
# their layer
BUCKET = 4000
buckets = {}
to_route = [net for net in block.getNets()
            if signal(net) and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) >= 2]
for net in to_route:
    gnet = gblock.findNet(net.getName())
    if gnet is None or not gnet.getGuides():
        sys.exit(f"Held routing: no guides for {net.getName()} in {guide_source}")
    for guide in gnet.getGuides():
        box = guide.getBox()
        layer = guide.getLayer().getName()
        r = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
        for bx in range(r[0] // BUCKET, r[2] // BUCKET + 1):
            for by in range(r[1] // BUCKET, r[3] // BUCKET + 1):
                buckets.setdefault((layer, bx, by), []).append(r)


def near(layers, x0, y0, x1, y1):
    for layer in layers:
        for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
            for by in range(y0 // BUCKET, y1 // BUCKET + 1):
                for r in buckets.get((layer, bx, by), ()):
                    if x0 < r[2] and r[0] < x1 and y0 < r[3] and r[1] < y1:
                        return True
    return False


# The path iterator leaves out the router's patch rectangles (258,000 on run
# m5, on 104,834 nets), and sign-off then found new wires too close to them.
# Each comes as a rectangle opcode (14) with three operands (11), offsets
# from the last point on the current layer.
DECODER = odb.dbWireDecoder


def patches(wire):
    offsets = []
    for i in range(wire.length()):
        if wire.getOpcode(i) & 0x1F == 14:
            offsets.append(tuple(wire.getData(i + k) for k in range(4)))
    if not offsets:
        return []
    offsets.reverse()
    found = []
    layer = None
    point = None
    decoder = DECODER()
    decoder.begin(wire)
    op = decoder.next()
    while op != DECODER.END_DECODE:
        if op in (DECODER.PATH, DECODER.JUNCTION, DECODER.SHORT):
            layer = decoder.getLayer()
        elif op == DECODER.POINT:
            point = decoder.getPoint()
        elif op == DECODER.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif op in (DECODER.TECH_VIA, DECODER.VIA):
            via = decoder.getTechVia() if op == DECODER.TECH_VIA else decoder.getVia()
            bottom, top = via.getBottomLayer(), via.getTopLayer()
            layer = top if layer is not None and layer.getName() == bottom.getName() else bottom
        elif op == DECODER.RECT:
            dx1, dy1, dx2, dy2 = offsets.pop()
            found.append((layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
        op = decoder.next()
    return found


start = time.time()
held = shapes = 0
ordinary = []
for net in block.getNets():
    if not signal(net):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    boxes = []
    close = False
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layers = (via.getBottomLayer().getName(), via.getTopLayer().getName())
                boxes.append((via, path_shape.point.getX(), path_shape.point.getY()))
            else:
                layers = (shape.getTechLayer().getName(),)
                boxes.append((shape.getTechLayer(), shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
            if margin >= 0 and not close and near(layers, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                close = True
    if close:
        ordinary.append(net)
        continue
    boxes.extend(patches(wire))
    special = odb.dbSWire_create(net, "ROUTED")
    for box in boxes:
        if len(box) == 3:
            odb.dbSBox_create(special, box[0], box[1], box[2], "NONE")
        else:
            odb.dbSBox_create(special, *box, "NONE")
    shapes += len(boxes)
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"Held routing: {len(to_route)} nets to route, {len(ordinary)} wired nets left ordinary (margin {margin_um} um), "
      f"{held} held with {shapes} shapes, in {time.time() - start:.0f} s", flush=True)

guides = target + ".guide"
with open(guides, "w") as out:
    for net in to_route + ordinary:
        out.write(net.getName() + "\n(\n")
        for guide in gblock.findNet(net.getName()).getGuides():
            box = guide.getBox()
            out.write(f"{box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()} {guide.getLayer().getName()}\n")
        out.write(")\n")
design.evalTclString(f"read_guides {guides}")
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"set_routing_layers -signal {bottom_layer}-{top_layer}")
start = time.time()
design.evalTclString(f"detailed_route -output_drc {drc_report} -verbose 1 -droute_end_iter {end_iter}")
try:
    lines = open(drc_report).read().splitlines()
except OSError:
    sys.exit(f"Held routing: the router wrote no report {drc_report}")
violations = sum(1 for line in lines if line.startswith("violation type:"))
print(f"Held routing: routed in {time.time() - start:.0f} s, {violations} violations left", flush=True)
odb.write_db(block.getDb(), target)
print(f"Held routing: written {target}", flush=True)

# Violations that the router cannot clear lie against held wires (7 on run
# m5's timing ECO, from the fourth iteration on). The held nets named in them
# go to TARGET.blockers, and the exit status is 3, so that the caller can
# release them and route again in a new session (a second detailed_route in
# this session changed nothing).
if violations:
    blockers = set()
    for line in lines:
        if line.strip().startswith("srcs:"):
            for source in line.split()[1:]:
                if source.startswith("net:"):
                    net = block.findNet(source[4:])
                    if net is not None and net.isSpecial() and net.getSigType() not in ("POWER", "GROUND"):
                        blockers.add(net.getName())
    with open(target + ".blockers", "w") as out:
        out.write("".join(name + "\n" for name in sorted(blockers)))
    print(f"Held routing: {len(blockers)} held nets in those violations: {', '.join(sorted(blockers)[:10])}",
          flush=True)
    sys.exit(3)
