# Writes the outline, instances by unit, pins and top supply straps of a database as boxes.
# Usage: layout_boxes.py DB BOXES [MEMBERS]. Registers are drawn by their unit's name; with
# MEMBERS (the unit_members.txt of the placement stage) a combinational cell is drawn by the
# unit that flow/unit_members.py gives it.
import sys

from openroad import Design, Tech

UNITS = [
    ("g_lane[0]", "lane0"),
    ("g_lane[1]", "lane1"),
    ("u_tracker", "tracker"),
    ("u_history_banks", "banks"),
]

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()


members = {}
if len(sys.argv) > 3:
    for line in open(sys.argv[3]):
        unit, name = line.split()
        members[name] = unit


def unit_of(inst):
    master = inst.getMaster()
    if master.isBlock():
        return "macro"
    if inst.getPlacementStatus() == "FIRM":
        return "fixed"
    if inst.getName() in members:
        return members[inst.getName()]
    name = inst.getName().replace("\\", "")
    for prefix, unit in UNITS:
        if name.startswith(prefix):
            return unit
    return "cell"


with open(sys.argv[2], "w") as out:
    die = block.getDieArea()
    core = block.getCoreArea()
    out.write(f"die {die.xMin()} {die.yMin()} {die.xMax()} {die.yMax()}\n")
    out.write(f"core {core.xMin()} {core.yMin()} {core.xMax()} {core.yMax()}\n")

    for inst in block.getInsts():
        if inst.getMaster().getName().startswith(("sg13g2_fill", "sg13g2_decap")):
            continue
        box = inst.getBBox()
        out.write(f"{unit_of(inst)} {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")

    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        for pin in term.getBPins():
            for box in pin.getBoxes():
                out.write(f"pin {box.xMin()} {box.yMin()} {box.xMax()} {box.yMax()}\n")

    for net_name in ("VDD", "VSS"):
        for swire in block.findNet(net_name).getSWires():
            for wire in swire.getWires():
                if wire.isVia():
                    continue
                layer = wire.getTechLayer().getName()
                if layer in ("TopMetal1", "TopMetal2"):
                    out.write(f"{layer} {wire.xMin()} {wire.yMin()} {wire.xMax()} {wire.yMax()}\n")
