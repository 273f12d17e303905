# Copies the wires of the nets that route.py left ordinary (those it routed
# and those it checked beside them) into the ECO's own database, whose held
# wires stay as they were. A via that the router made is copied into the
# database first. Fails on a net with two or more pins that has no wire.
# Usage:
#   openroad -python -no_splash -exit splice.py ROUTED.odb ECO.odb OUT.odb
import sys

import odb

scratch_path, target_path, out_path = sys.argv[1:4]
sdb = odb.dbDatabase.create(); odb.read_db(sdb, scratch_path)
tdb = odb.dbDatabase.create(); odb.read_db(tdb, target_path)
sblock = sdb.getChip().getBlock(); tblock = tdb.getChip().getBlock()
ttech = tdb.getTech()
D = odb.dbWireDecoder


def block_via(svia):
    via = tblock.findVia(svia.getName())
    if via is not None:
        return via
    via = odb.dbVia_create(tblock, svia.getName())
    if svia.hasParams():
        rule = svia.getViaGenerateRule()
        if rule is not None:
            via.setViaGenerateRule(ttech.findViaGenerateRule(rule.getName()))
        via.setViaParams(svia.getViaParams())
    else:
        for box in svia.getBoxes():
            odb.dbBox_create(via, ttech.findLayer(box.getTechLayer().getName()),
                             box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return via


# Every net that the scratch session left ordinary (routed there, or
# checked there beside the routed ones) takes its wiring from it; the held
# ones keep their own.
copied = 0
missing = []
for tnet in tblock.getNets():
    if tnet.isSpecial() or tnet.getSigType() in ("POWER", "GROUND"):
        continue
    snet = sblock.findNet(tnet.getName())
    if snet is None:
        sys.exit(f"Held routing: {tnet.getName()} is not in {scratch_path}")
    if snet.isSpecial():
        continue
    swire = snet.getWire()
    if swire is None:
        if len(tnet.getITerms()) + len(tnet.getBTerms()) >= 2:
            missing.append(tnet.getName())
        continue
    if tnet.getWire() is not None:
        odb.dbWire_destroy(tnet.getWire())
    twire = odb.dbWire_create(tnet)
    # The decoder's getRect takes references that the Python binding cannot
    # fill, so the router's patch rectangles are read from the raw wire: a
    # rectangle opcode (14) with its first offset, then three operands (11).
    rects = []
    for i in range(swire.length()):
        if swire.getOpcode(i) & 0x1F == 14:
            if [swire.getOpcode(i + k) & 0x1F for k in (1, 2, 3)] != [11, 11, 11]:
                sys.exit(f"Held routing: unexpected rectangle encoding in {tnet.getName()}")
            rects.append(tuple(swire.getData(i + k) for k in range(4)))
    rects.reverse()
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
            ids[dec.getJunctionId()] = enc.addVia(block_via(dec.getVia()))
        elif op == D.RECT:
            enc.addRect(*rects.pop())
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
    if rects:
        sys.exit(f"Held routing: rectangles of {tnet.getName()} left over")
    copied += 1
print(f"Held routing: {copied} nets spliced, {len(missing)} without wire", flush=True)
if missing:
    sys.exit(f"Held routing: no wire for {', '.join(missing[:10])}")
odb.write_db(tdb, out_path)
