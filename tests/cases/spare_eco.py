# Revision databases for the spare-cell map

import sys

import odb

if len(sys.argv) != 4 or sys.argv[3] not in ("use", "move"):
    sys.exit("usage: openroad -python spare_eco.py BASE.odb REVISION.odb use|move")
source, target, mode = sys.argv[1:]
database = odb.read_db(odb.dbDatabase.create(), source)
block = database.getChip().getBlock()


def inst(name):
    found = block.findInst(name)
    if found is None:
        sys.exit(f"spare_eco: no {name} in {source}")
    return found


# Wire a NAND2, an inverter and the flop of group spare_05 as an ECO would
# The NAND2 takes a functional net on A and the group's TIEHI on B and drives the inverter, and the
# flop takes the same net on D.
if mode == "use":
    nand = inst("spare_05_0")
    inverter = inst("spare_05_12")
    flop = inst("spare_05_17")
    tie_high = block.findNet("spare_05_one")
    signal = next(net for net in block.getNets()
                  if net.getSigType() == "SIGNAL" and not net.getName().startswith("spare_")
                  and len(net.getITerms()) >= 2 and not net.getBTerms())
    print(f"spare_eco: using net {signal.getName()}")

    # Release the held cells and tie nets first, because the spare stage marks them dont_touch
    held = [nand, inverter, flop, tie_high, block.findNet("spare_05_zero")]
    for item in held:
        item.setDoNotTouch(False)
    for iterm in nand.getITerms():
        if iterm.getMTerm().getName() == "A":
            iterm.disconnect()
            iterm.connect(signal)
        if iterm.getMTerm().getName() == "B":
            iterm.disconnect()
            iterm.connect(tie_high)
    fresh = odb.dbNet.create(block, "spare_eco_out")
    for iterm in nand.getITerms():
        if iterm.getMTerm().getName() == "Y":
            iterm.connect(fresh)
    for iterm in inverter.getITerms():
        if iterm.getMTerm().getName() == "A":
            iterm.disconnect()
            iterm.connect(fresh)
    for iterm in flop.getITerms():
        if iterm.getMTerm().getName() == "D":
            iterm.disconnect()
            iterm.connect(signal)
    for item in held:
        item.setDoNotTouch(True)
    print("spare_eco: spare_05_0 (A Y), spare_05_12 (A) and spare_05_17 (D) in use, spare_05_15 feeds spare_05_0 B")

# Move one spare gate by a site, which a metal-only revision must never do
if mode == "move":
    gate = inst("spare_10_3")
    x, y = gate.getLocation()
    gate.setPlacementStatus("PLACED")
    gate.setLocation(x + 54, y)
    print(f"spare_eco: moved spare_10_3 from {x} {y} to {x + 54} {y}")

odb.write_db(database, target)
print(f"spare_eco: wrote {target}")
