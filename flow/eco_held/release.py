# Nets released for held ECO routing
#
# With every unchanged net held as fixed wiring, wires that pass over or
# beside a new or resized cell's pins block their access (on run m5's timing
# ECO, 11 M2 shorts at such pins stayed after six iterations). Each wired net
# with a shape on one of LAYERS (or a via whose lower layer is one of them)
# within MARGIN um of a changed cell is released: it is routed again with the
# changed nets. Usage:
#   openroad -python -no_splash -exit release.py IN.odb CELLS.txt MARGIN NETS.txt LAYERS
# CELLS.txt names the added, resized and moved cells, one a line; LAYERS is a
# comma-separated list such as M1,M2. NETS.txt gets the released nets, one a
# line.
import sys
import time

import odb

source, cells_file, margin_um, nets_file, layers = sys.argv[1], sys.argv[2], float(sys.argv[3]), sys.argv[4], sys.argv[5]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()
margin = int(margin_um * block.getDbUnitsPerMicron())
names = [line.strip() for line in open(cells_file) if line.strip()]

# Changed cells' outlines grown by the margin, in square buckets
BUCKET = 2000
buckets = {}
for name in names:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"release.py: cell {name} is not in {source}")
    box = inst.getBBox()
    r = (box.xMin() - margin, box.yMin() - margin, box.xMax() + margin, box.yMax() + margin)
    for bx in range(r[0] // BUCKET, r[2] // BUCKET + 1):
        for by in range(r[1] // BUCKET, r[3] // BUCKET + 1):
            buckets.setdefault((bx, by), []).append(r)


def near(x0, y0, x1, y1):
    for bx in range(x0 // BUCKET, x1 // BUCKET + 1):
        for by in range(y0 // BUCKET, y1 // BUCKET + 1):
            for r in buckets.get((bx, by), ()):
                if x0 < r[2] and r[0] < x1 and y0 < r[3] and r[1] < y1:
                    return True
    return False


LOW = set(layers.split(","))
start = time.time()
released = []
wired = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
        continue
    wired += 1
    paths = odb.dbWirePathItr()
    paths.begin(net.getWire())
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    hit = False
    while not hit and paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                layer = via.getBottomLayer().getName()
            else:
                layer = shape.getTechLayer().getName()
            if layer in LOW and near(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()):
                hit = True
                break
    if hit:
        released.append(net.getName())
with open(nets_file, "w") as out:
    out.write("".join(name + "\n" for name in released))
print(f"Held routing: {len(released)} of {wired} wired nets released within {margin_um} um of "
      f"{len(names)} changed cells in {time.time() - start:.0f} s", flush=True)
