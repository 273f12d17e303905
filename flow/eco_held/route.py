# Held ECO routing in a scratch session
#
# Detailed routing of the whole block after an ECO took 48 minutes an
# iteration on run m5 and restarted on every pin-access stop. Here a scratch
# session reads the ECO's database as DEF (read from the .odb, the router
# crashed while writing its access points back), makes every wired net a
# special net with its wires as special shapes, so that the router holds
# them, and routes the other nets on their global-route guides. splice.py
# then copies their wiring into the ECO's database.
# Usage:
#   openroad -python -no_splash -exit route.py DEF GUIDES OUT.odb DRC.rpt THREADS END_ITER LEF...
import sys
import time

import odb
from openroad import Design, Tech

deff, guides, target, drc_report, threads, end_iter = sys.argv[1:7]
lefs = sys.argv[7:]
tech = Tech()
for lef in lefs:
    tech.readLef(lef)
design = Design(tech)
design.readDef(deff)
block = design.getBlock()

start = time.time()
held = shapes = 0
for net in block.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    wire = net.getWire()
    if wire is None:
        continue
    special = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    path_shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                odb.dbSBox_create(special, via, path_shape.point.getX(), path_shape.point.getY(), "NONE")
            else:
                odb.dbSBox_create(special, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            shapes += 1
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
print(f"Held routing: {held} nets held with {shapes} shapes in {time.time() - start:.0f} s", flush=True)

design.evalTclString(f"read_guides {guides}")
design.evalTclString(f"set_thread_count {threads}")
start = time.time()
design.evalTclString(f"detailed_route -output_drc {drc_report} -verbose 1 -droute_end_iter {end_iter}")
try:
    violations = sum(1 for line in open(drc_report) if line.startswith("violation type:"))
except OSError:
    sys.exit(f"Held routing: the router wrote no report {drc_report}")
print(f"Held routing: routed in {time.time() - start:.0f} s, {violations} violations left", flush=True)
if violations:
    sys.exit(f"Held routing: {violations} violations left, listed in {drc_report}")
odb.write_db(block.getDb(), target)
print(f"Held routing: written {target}", flush=True)
