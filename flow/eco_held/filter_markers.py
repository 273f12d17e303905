# Held ECO routing: the router's markers that the ECO made
#
# The router's check, run on a routed database in tiles (markers.tcl), also
# reports markers that sign-off's routing check does not: on run m11's routed
# database before its ECO, which passed sign-off, one 80 um square gave 110
# end-of-line keep-out, 28 metal spacing and 14 corner spacing markers, nearly
# all on one net each, and their number followed the check's GCell grid. Of
# the markers in RAW, this keeps those between two or more objects of which
# at least one is a net that the ECO touched: a net that REFERENCE (the
# database before the ECO) does not have, whose wire differs from
# REFERENCE's, or that has a pin on a cell added, resized or moved since.
# Usage:
#   openroad -python -no_splash -exit filter_markers.py REFERENCE.odb ECO.odb RAW.rpt OUT.rpt
import sys
import time

import odb

reference_path, eco_path, raw_path, out_path = sys.argv[1:5]
start = time.time()
rdb = odb.dbDatabase.create(); odb.read_db(rdb, reference_path)
edb = odb.dbDatabase.create(); odb.read_db(edb, eco_path)
rblock = rdb.getChip().getBlock(); eblock = edb.getChip().getBlock()


def wire_data(net):
    wire = net.getWire()
    if wire is None:
        return None
    n = wire.length()
    return [wire.getOpcode(i) for i in range(n)] + [wire.getData(i) for i in range(n)]


touched = set()
for net in eblock.getNets():
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
        continue
    rnet = rblock.findNet(net.getName())
    if rnet is None or wire_data(rnet) != wire_data(net):
        touched.add(net.getName())
cells = 0
for inst in eblock.getInsts():
    rinst = rblock.findInst(inst.getName())
    if (rinst is None or rinst.getMaster().getName() != inst.getMaster().getName()
            or rinst.getLocation() != inst.getLocation()):
        cells += 1
        for iterm in inst.getITerms():
            if iterm.getNet() is not None:
                touched.add(iterm.getNet().getName())

try:
    text = open(raw_path).read()
except OSError:
    sys.exit(f"filter_markers.py: no report {raw_path}")
blocks = []
for line in text.splitlines():
    if line.startswith("violation type:"):
        blocks.append([line])
    elif line.strip():
        if not blocks:
            sys.exit(f"filter_markers.py: unparsed line '{line}' in {raw_path}")
        blocks[-1].append(line)
kept = []
for block_lines in blocks:
    sources = set()
    for line in block_lines:
        if line.strip().startswith("srcs:"):
            sources.update(line.split()[1:])
    if not any(line.strip().startswith("bbox =") for line in block_lines) or not sources:
        sys.exit(f"filter_markers.py: marker without bbox or sources in {raw_path}: {block_lines[0]}")
    nets = {source[4:] for source in sources if source.startswith("net:")}
    if len(sources) >= 2 and nets & touched:
        kept.append(block_lines)
with open(out_path, "w") as out:
    for block_lines in kept:
        out.write("\n".join(block_lines) + "\n")
print(f"Held routing: {len(kept)} of {len(blocks)} markers lie between two or more objects with a net that the "
      f"ECO touched ({len(touched)} nets, {cells} cells changed), in {time.time() - start:.0f} s", flush=True)
