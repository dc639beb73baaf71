# Unit membership of every standard cell of the flat netlist, for the placement's region guides
# (flow/unit_regions.tcl) and the layout picture. Usage: unit_members.py DB OUT
#
# Synthesis flattens the design, so only registers keep their unit's name. A combinational cell
# belongs to the unit whose registers its output cone reaches: the cones are walked backwards
# from each unit register's inputs through combinational cells, and a cell reached from the
# registers of one unit only is that unit's. Cells that feed several units, registers outside
# the units and every cell reached from none stay free. Writes one line per member:
# UNIT INSTANCE. Clock pins and clock nets are not walked, so the clock tree's cells stay free.
import sys
from collections import deque

from openroad import Design, Tech

UNITS = {
    "lane0": "g_lane[0].u_lane.",
    "lane1": "g_lane[1].u_lane.",
    "tracker": "u_tracker.",
}

if len(sys.argv) != 3:
    sys.exit("usage: unit_members.py DB OUT")
tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()


def is_register(inst):
    master = inst.getMaster()
    return master.isBlock() or master.isSequential()


def unit_of_name(inst):
    name = inst.getName().replace("\\", "")
    for unit, prefix in UNITS.items():
        if name.startswith(prefix):
            return unit
    return None


labels = {}
queue = deque()
registers = 0
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not is_register(inst):
        continue
    unit = unit_of_name(inst)
    if unit is None:
        continue
    registers += 1
    labels.setdefault(inst.getName(), set()).add(unit)
    queue.append((inst, unit))

# Backwards through combinational drivers, each unit once per cell
seen = set()
while queue:
    inst, unit = queue.popleft()
    for iterm in inst.getITerms():
        if not iterm.isInputSignal() or iterm.getMTerm().getSigType() == "CLOCK":
            continue
        net = iterm.getNet()
        if net is None or net.getSigType() in ("POWER", "GROUND", "CLOCK"):
            continue
        for driver in net.getITerms():
            if not driver.isOutputSignal():
                continue
            source = driver.getInst()
            if is_register(source) or source.getMaster().getName().startswith(("sg13g2_slgcp", "sg13g2_lgcp")):
                continue
            key = (source.getName(), unit)
            if key in seen:
                continue
            seen.add(key)
            labels.setdefault(source.getName(), set()).add(unit)
            queue.append((source, unit))

members = {unit: [] for unit in UNITS}
areas = {unit: 0.0 for unit in UNITS}
dbu = block.getDbUnitsPerMicron()
for inst in block.getInsts():
    units = labels.get(inst.getName())
    if not units or len(units) != 1:
        continue
    unit = next(iter(units))
    master = inst.getMaster()
    if master.isBlock():
        continue
    members[unit].append(inst.getName())
    areas[unit] += master.getWidth() * master.getHeight() / dbu / dbu

if registers == 0 or any(not names for names in members.values()):
    sys.exit("unit_members: a unit has no cells")
with open(sys.argv[2], "w") as out:
    for unit, names in members.items():
        for name in names:
            out.write(f"{unit} {name}\n")
for unit in UNITS:
    print(f"Unit {unit}: {len(members[unit])} cells, {areas[unit]:.0f} um2")
shared = sum(1 for units in labels.values() if len(units) > 1)
print(f"Cells shared by several units (left free): {shared}")
