# ECO routing trial: every routed net that the ECO left alone is held as special wiring
#
# Detailed routing of the whole block after a timing ECO took 48 minutes an
# iteration on run m5 and restarted on every pin-access stop. Here the
# unchanged nets become special nets with their wires as special shapes and
# without their guides, so the router sees them as fixed and routes only the
# nets that the ECO left without wires. Usage:
#   openroad -python -no_splash -exit route_held.py IN.odb OUT.odb DRC.rpt THREADS
import sys
import time

import odb
from openroad import Design, Tech

source, target, drc_report, threads = sys.argv[1:5]
tech = Tech()
design = Design(tech)
design.readDb(source)
block = design.getBlock()

# Hold
start = time.time()
held = 0
shapes = 0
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
    net.clearGuides()
    held += 1
print(f"Held {held} nets with {shapes} shapes in {time.time() - start:.0f} s", flush=True)

# Route
start = time.time()
design.evalTclString(f"set_thread_count {threads}")
design.evalTclString(f"detailed_route -output_drc {drc_report} -verbose 1 -droute_end_iter 6")
print(f"Routed in {time.time() - start:.0f} s", flush=True)
odb.write_db(block.getDb(), target)
