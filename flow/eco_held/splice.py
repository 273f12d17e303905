# Copies the wires of the nets routed with the others held (route_held.py)
# into the ECO's own database, whose other wires stay as they were. Usage:
#   openroad -python -no_splash -exit splice.py ROUTED.odb ECO.odb OUT.odb
import sys

import odb

scratch_path, target_path, out_path = sys.argv[1:4]
sdb = odb.dbDatabase.create(); odb.read_db(sdb, scratch_path)
tdb = odb.dbDatabase.create(); odb.read_db(tdb, target_path)
sblock = sdb.getChip().getBlock(); tblock = tdb.getChip().getBlock()
ttech = tdb.getTech()
D = odb.dbWireDecoder
copied = 0
missing = []
for tnet in tblock.getNets():
    if tnet.isSpecial() or tnet.getSigType() in ("POWER", "GROUND") or tnet.getWire() is not None:
        continue
    if len(tnet.getITerms()) + len(tnet.getBTerms()) < 2:
        continue
    snet = sblock.findNet(tnet.getName())
    swire = snet.getWire() if snet else None
    if swire is None:
        missing.append(tnet.getName()); continue
    twire = odb.dbWire_create(tnet)
    dec = odb.dbWireDecoder(); dec.begin(swire)
    enc = odb.dbWireEncoder(); enc.begin(twire)
    ids = {}
    op = dec.next()
    while op != D.END_DECODE:
        if op == D.PATH:
            layer = ttech.findLayer(dec.getLayer().getName())
            enc.newPath(layer, dec.getWireType())
        elif op == D.JUNCTION:
            layer = ttech.findLayer(dec.getLayer().getName())
            enc.newPath(ids[dec.getJunctionValue()], dec.getWireType())
        elif op == D.SHORT:
            layer = ttech.findLayer(dec.getLayer().getName())
            enc.newPathShort(ids[dec.getJunctionValue()], layer, dec.getWireType())
        elif op == D.VWIRE:
            layer = ttech.findLayer(dec.getLayer().getName())
            enc.newPathVirtualWire(ids[dec.getJunctionValue()], layer, dec.getWireType())
        elif op == D.POINT:
            p = dec.getPoint()
            ids[dec.getJunctionId()] = enc.addPoint(p[0], p[1])
        elif op == D.POINT_EXT:
            p = dec.getPoint_ext()
            ids[dec.getJunctionId()] = enc.addPoint(p[0], p[1], p[2])
        elif op == D.TECH_VIA:
            ids[dec.getJunctionId()] = enc.addTechVia(ttech.findVia(dec.getTechVia().getName()))
        elif op == D.VIA:
            ids[dec.getJunctionId()] = enc.addVia(tblock.findVia(dec.getVia().getName()))
        elif op == D.RECT:
            r = dec.getRect()
            enc.addRect(r[0], r[1], r[2], r[3])
        elif op == D.ITERM:
            sit = dec.getITerm()
            tinst = tblock.findInst(sit.getInst().getName())
            enc.addITerm(tinst.findITerm(sit.getMTerm().getName()))
        elif op == D.BTERM:
            enc.addBTerm(tblock.findBTerm(dec.getBTerm().getName()))
        elif op == D.RULE:
            pass
        else:
            raise RuntimeError(f"opcode {op}")
        op = dec.next()
    enc.end()
    copied += 1
print(f"Splice: copied {copied} nets, missing {len(missing)}: {missing[:5]}")
odb.write_db(tdb, out_path)
