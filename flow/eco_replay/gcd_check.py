# ECO replay check: BEFORE and ROUTED have the same netlist, and ROUTED has a wire on every net
# Usage:
#   openroad -python -no_splash -exit gcd_check.py BEFORE.odb ROUTED.odb
import sys

import odb


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db.getChip().getBlock()


def netlist(block):
    cells = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()
             if inst.getMaster().getType() not in ("CORE_SPACER", "CORE_WELLTAP")}
    nets = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        pins = sorted(f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in net.getITerms())
        nets[net.getName()] = pins + sorted(b.getName() for b in net.getBTerms())
    return cells, nets


before, routed = load(sys.argv[1]), load(sys.argv[2])
cells, nets = netlist(before)
routed_cells, routed_nets = netlist(routed)
errors = []
if cells != routed_cells:
    errors.append(f"cells differ: {sorted(set(cells.items()) ^ set(routed_cells.items()))[:10]}")
if nets != routed_nets:
    errors.append(f"nets differ: {sorted(n for n in set(nets) | set(routed_nets) if nets.get(n) != routed_nets.get(n))[:10]}")
unrouted = [net.getName() for net in routed.getNets()
            if not net.isSpecial() and net.getSigType() not in ("POWER", "GROUND")
            and len(net.getITerms()) + len(net.getBTerms()) > 1 and net.getWire() is None]
if unrouted:
    errors.append(f"{len(unrouted)} nets without wire: {unrouted[:10]}")
print(f"Replay check: {len(cells)} cells, {len(nets)} nets, {len(unrouted)} unrouted")
if errors:
    sys.exit("Replay check: " + "; ".join(errors))
