"""Macro field: thirteen history banks in three columns and the state RAM, found by master and index."""

import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ['FLOW_BUILD']
tech = Tech()
design = Design(tech)
design.readDb(f'{build}/2_1_floorplan.odb')
design.evalTclString('source flow/settings.tcl')
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def setting(name):
    return design.evalTclString(f'set {name}')


def number(name):
    return float(setting(name))


def to_dbu(microns):
    return int(round(microns * dbu))


def snap(value, grid, origin=0):
    return origin + (value - origin) // grid * grid


def nearest(value, grid, origin=0):
    return origin + (value - origin + grid // 2) // grid * grid


# Banks by master and generate index, state RAM by master
bank_master = setting('bank_master')
state_master = setting('state_master')
banks = {}
state_rams = []
for inst in block.getInsts():
    master = inst.getMaster().getName()
    if master == bank_master:
        path = inst.getName().replace('\\', '').split('.')
        indices = [re.search(r'\[(\d+)\]$|(\d+)$', part) for part in path[1:]]
        indices = [int(m.group(1) or m.group(2)) for m in indices if m]
        index = indices[0] if indices else None
        if index in banks or index is None:
            sys.exit(f'bank index unclear or repeated: {inst.getName()}')
        banks[index] = inst
    elif master == state_master:
        state_rams.append(inst)
if sorted(banks) != list(range(13)) or len(state_rams) != 1:
    sys.exit(f'expected banks 0..12 and one state RAM, found {sorted(banks)} and {len(state_rams)}')
prefixes = {inst.getName().replace('\\', '').split('.')[0] for inst in banks.values()}
if len(prefixes) != 1 or 'history_banks' not in prefixes.pop():
    sys.exit(f'banks are not all inside history_banks: {sorted(prefixes)}')
state_ram = state_rams[0]
if 'tracker' not in state_ram.getName().split('.')[0]:
    sys.exit(f'state RAM is not inside the tracker: {state_ram.getName()}')

# Field geometry, on the site grid in x and the row grid in y
core = block.getCoreArea()
site = to_dbu(number('site_width'))
row = to_dbu(number('row_height'))
bank_width = banks[0].getMaster().getWidth()
bank_height = banks[0].getMaster().getHeight()
state_width = state_ram.getMaster().getWidth()
state_height = state_ram.getMaster().getHeight()

field_x = snap(core.xMin() + to_dbu(number('west_strip')) + site - 1, site)
column_pitch = snap(bank_width + to_dbu(number('column_gap')) + site - 1, site)
columns = [field_x + c * column_pitch for c in range(3)]

channel = to_dbu(number('channel_height'))
back_gap = to_dbu(number('back_gap'))
rows = {}
rows[1] = nearest(core.yMax() - to_dbu(number('north_margin')) - bank_height, row, core.yMin())
rows[2] = nearest(rows[1] - channel - bank_height, row, core.yMin())
rows[3] = nearest(rows[2] - back_gap - bank_height, row, core.yMin())
rows[4] = nearest(rows[3] - channel - bank_height, row, core.yMin())
rows[5] = nearest(rows[4] - back_gap - bank_height, row, core.yMin())
if rows[5] - channel < core.yMin():
    sys.exit('macro field does not fit the core height')
facing = {1: 'R0', 2: 'MX', 3: 'R0', 4: 'MX', 5: 'R0'}


def place(inst, x, y, orient):
    inst.setOrient(orient)
    inst.setLocation(x, y)
    inst.setPlacementStatus('FIRM')
    box = inst.getBBox()
    if (box.xMin(), box.yMin()) != (x, y):
        sys.exit(f'{inst.getName()} landed at {box.xMin()} {box.yMin()}')
    print(f'{inst.getName():50s} {inst.getMaster().getName():32s} {orient:3s} '
          f'{x / dbu:9.2f} {y / dbu:9.2f}')


for bank, inst in sorted(banks.items()):
    field_row = bank // 3 + 1
    column = bank % 3
    place(inst, columns[column], rows[field_row], facing[field_row])

# State RAM under the middle and east columns, top flush with bank 12, pins south
state_x = columns[2] + bank_width - state_width
state_x = snap(state_x, site)
state_y = snap(rows[5] + bank_height - state_height, row, core.yMin())
place(state_ram, state_x, state_y, 'R0')

# Keep-outs: halo, placement blockage, and no signal below Metal5 over a macro
halo = to_dbu(number('macro_halo'))
pin_halo = to_dbu(number('pin_side_halo'))
pin_strip = to_dbu(number('pin_strip'))
route_block = setting('macro_route_block').split()
layers = block.getTech()
for inst in list(banks.values()) + [state_ram]:
    odb.dbBox_create(inst, halo, pin_halo, halo, halo)
    box = inst.getBBox()
    pins_up = inst.getOrient() == 'MX'
    odb.dbBlockage_create(
        block, box.xMin() - halo, box.yMin() - (halo if pins_up else pin_halo),
        box.xMax() + halo, box.yMax() + (pin_halo if pins_up else halo), inst)
    low = box.yMin() + (0 if pins_up else pin_strip)
    high = box.yMax() - (pin_strip if pins_up else 0)
    for layer in route_block:
        odb.dbObstruction_create(block, layers.findLayer(layer), box.xMin(), low, box.xMax(), high)

# Slivers above the field and between macro backs take no cells
field_east = columns[2] + bank_width + halo
odb.dbBlockage_create(block, field_x - halo, rows[1] + bank_height, field_east, core.yMax())
odb.dbBlockage_create(block, field_x - halo, rows[3] + bank_height, field_east, rows[2])
odb.dbBlockage_create(block, field_x - halo, rows[5] + bank_height, field_east, rows[4])

channels = {'A': (rows[2] + bank_height, rows[1]), 'B': (rows[4] + bank_height, rows[3])}
for name, (low, high) in channels.items():
    print(f'channel {name}: {low / dbu:.2f} .. {high / dbu:.2f} um, {(high - low) / dbu:.2f} um tall')
print(f'channel C: below {rows[5] / dbu:.2f} um, south strip {(rows[5] - core.yMin()) / dbu:.2f} um')

# Read-data registers at the DOUT pins: each output's single flop load goes in the first two
# free rows on the pin side, even bits in one row and odd bits in the other, and stays put.
orient_at = {row.getOrigin()[1]: row.getOrient() for row in block.getRows()}
for inst in list(banks.values()) + [state_ram]:
    box = inst.getBBox()
    pins_up = inst.getOrient() == 'MX'
    if pins_up:
        first = snap(box.yMax() + pin_halo + row - 1, row, core.yMin())
        levels = [first, first + row]
    else:
        first = snap(box.yMin() - pin_halo, row, core.yMin()) - row
        levels = [first, first - row]
    placed = 0
    skipped = 0
    for iterm in inst.getITerms():
        if not iterm.isOutputSignal() or iterm.getNet() is None:
            continue
        loads = [i for i in iterm.getNet().getITerms() if i.isInputSignal()]
        if len(loads) != 1 or not loads[0].getInst().getMaster().isSequential() \
                or loads[0].getMTerm().getName() != 'D':
            skipped += 1
            continue
        flop = loads[0].getInst()
        bit = int(re.search(r'\[(\d+)\]', iterm.getMTerm().getName()).group(1))
        pin_x = iterm.getAvgXY()[1]
        x = snap(pin_x - flop.getMaster().getWidth() // 2, site, core.xMin())
        y = levels[bit % 2]
        flop.setOrient(orient_at[y])
        flop.setLocation(x, y)
        flop.setPlacementStatus('FIRM')
        placed += 1
    print(f'{inst.getName():50s} {placed} read-data registers at the pins, '
          f'{skipped} outputs without a single register load')

design.writeDb(f'{build}/2_2_macro_place.odb')
