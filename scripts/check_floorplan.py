#!/usr/bin/env python3
"""Floorplan and scan targets on a placed database: run with openroad -python -exit."""

import argparse
import os
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument('db', help='placed database, e.g. build/flow/3_place.odb')
parser.add_argument('--netlist', default=None, help='synthesized netlist (default: 1_synth.v beside the database)')
parser.add_argument('--break', dest='broken', metavar='ODB',
                    help='write a copy with a rotated macro and a misplaced pin, and check nothing')
args = parser.parse_args()

tech = Tech()
design = Design(tech)
design.readDb(args.db)
design.evalTclString('source flow/settings.tcl')
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()
core_box = (core.xMin(), core.yMin(), core.xMax(), core.yMax())


def setting(name):
    return design.evalTclString(f'set {name}')


def number(name):
    return float(setting(name))


def um(value):
    return value / dbu


failures = []


def check(condition, message):
    if not condition:
        failures.append(message)
    return condition


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def inside(inner, outer):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def overlaps(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


def bank_index(inst):
    path = inst.getName().replace('\\', '').split('.')
    for part in path[1:]:
        match = re.search(r'\[(\d+)\]$|(\d+)$', part)
        if match:
            return int(match.group(1) or match.group(2))
    return None


macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
banks = {bank_index(inst): inst for inst in macros if inst.getMaster().getName() == setting('bank_master')}
state_rams = [inst for inst in macros if inst.getMaster().getName() == setting('state_master')]

if args.broken:
    banks[0].setPlacementStatus('PLACED')
    banks[0].setOrient('R90')
    banks[0].setPlacementStatus('FIRM')
    pin = block.findBTerm('pil_valid').getBPins()[0]
    box = pin.getBoxes()[0]
    layer = box.getTechLayer()
    odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(block.findBTerm('pil_valid'))
    y = (die.yMin() + die.yMax()) // 2 // 420 * 420
    odb.dbBox_create(pin, layer, die.xMax() - 1000, y - 100, die.xMax(), y + 100)
    pin.setPlacementStatus('FIRM')
    design.writeDb(args.broken)
    print(f'wrote {args.broken}: bank 0 turned R90, pil_valid on the east edge')
    sys.exit(0)

# Outline: 3:2 core at the starting utilization of the synthesized cells
netlist = args.netlist or os.path.join(os.path.dirname(args.db), '1_synth.v')
masters = {m.getName(): m for lib in design.getDb().getLibs() for m in lib.getMasters()}
synth_area = 0.0
macro_area = 0.0
with open(netlist) as verilog:
    for line in verilog:
        match = re.match(r'\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\($', line)
        if not match:
            continue
        master = masters[match.group(1)]
        area = um(master.getWidth()) * um(master.getHeight())
        if master.isBlock():
            macro_area += area
        elif not re.fullmatch(r'sg13g2_buf_\d+', master.getName()):
            synth_area += area
core_width = um(core.dx())
core_height = um(core.dy())
core_area = core_width * core_height
start = (synth_area + macro_area) / core_area
target = number('core_utilization')
check(abs(core_width / core_height - number('core_aspect')) < 0.01,
      f'core is {core_width:.2f} x {core_height:.2f} um, not 3:2')
check(abs(start - target) < 0.005,
      f'starting utilization {start:.4f}, target {target}')
cell_area = sum(um(i.getMaster().getWidth()) * um(i.getMaster().getHeight())
                for i in block.getInsts() if not i.getMaster().isBlock()
                and not i.getMaster().getName().startswith(('sg13g2_fill', 'sg13g2_decap')))
placed = (cell_area + macro_area) / core_area
print(f'outline: core {core_width:.2f} x {core_height:.2f} um, synthesized cells {synth_area:.0f} um2, '
      f'macros {macro_area:.0f} um2, starting utilization {start:.4f}, placed {placed:.4f}')

# Macros: inside the core, on the grid, apart, never turned by 90 degrees
check(sorted(banks) == list(range(13)) and len(state_rams) == 1,
      f'expected banks 0..12 and one state RAM, found {sorted(banks)} and {len(state_rams)}')
grid = block.getTech().getManufacturingGrid()
site = round(number('site_width') * dbu)
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    check(inst.getPlacementStatus() in ('FIRM', 'LOCKED', 'COVER'), f'{name} is not fixed')
    check(inst.getOrient() in ('R0', 'MX'), f'{name} is oriented {inst.getOrient()}')
    check(inside(rect(box), core_box), f'{name} lies outside the core')
    check(box.xMin() % grid == 0 and box.yMin() % grid == 0, f'{name} is off the manufacturing grid')
    check(box.xMin() % site == 0, f'{name} is off the site grid')
    for other in macros:
        if other is not inst:
            check(not overlaps(rect(box), rect(other.getBBox())), f'{name} overlaps {other.getName()}')

# Field: rows facing their channels, columns apart, bank 12 west in row 5, state RAM under it all
facing = {1: 'R0', 2: 'MX', 3: 'R0', 4: 'MX', 5: 'R0'}
if len(banks) == 13 and len(state_rams) == 1:
    state_ram = state_rams[0]
    for bank, inst in banks.items():
        check(inst.getOrient() == facing[bank // 3 + 1],
              f'bank {bank} is {inst.getOrient()}, row {bank // 3 + 1} wants {facing[bank // 3 + 1]}')
        check(inst.getBBox().xMin() == banks[bank % 3].getBBox().xMin(), f'bank {bank} is out of its column')
        check(inst.getBBox().yMin() == banks[bank // 3 * 3].getBBox().yMin(), f'bank {bank} is out of its row')
    columns = [banks[c].getBBox() for c in range(3)]
    for left, right in zip(columns, columns[1:]):
        gap = um(right.xMin() - left.xMax())
        check(abs(gap - number('column_gap')) < 1.0, f'column gap {gap:.2f} um')
    strip = um(columns[0].xMin() - core.xMin())
    check(abs(strip - number('west_strip')) < 1.0, f'west strip {strip:.2f} um')
    for name, upper, lower in (('A', 0, 3), ('B', 6, 9)):
        height = um(banks[upper].getBBox().yMin() - banks[lower].getBBox().yMax())
        check(abs(height - number('channel_height')) < 4.0, f'channel {name} is {height:.2f} um tall')
    check(banks[12].getBBox().xMin() == columns[0].xMin(), 'bank 12 is not in the west column')
    check(banks[12].getBBox().yMax() < banks[9].getBBox().yMin(), 'bank 12 is not below row 4')
    state = state_ram.getBBox()
    check(state_ram.getOrient() == 'R0', 'state RAM pins do not face south')
    check(state.xMin() >= columns[1].xMin() and state.xMax() <= columns[2].xMax(),
          'state RAM is not under the middle and east columns')
    check(abs(state.yMax() - banks[12].getBBox().yMax()) <= round(number('row_height') * dbu),
          'state RAM is not at the row 5 level')

# Keep-outs: halo, placement blockage and Metal1..Metal4 obstruction on every macro
signal_layers = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5']


def own_cover(master, layer):
    """Share of a macro's area that its own obstructions and pins fill on a layer."""
    shapes = list(master.getObstructions())
    for mterm in master.getMTerms():
        for mpin in mterm.getMPins():
            shapes += list(mpin.getGeometry())
    area = sum(b.getDX() * b.getDY() for b in shapes if b.getTechLayer().getName() == layer)
    return area / (master.getWidth() * master.getHeight())


halo = round(number('macro_halo') * dbu)
pin_halo = round(number('pin_side_halo') * dbu)
blockages = [b for b in block.getBlockages()]
obstructions = {}
for obstruction in block.getObstructions():
    obstructions.setdefault(obstruction.getBBox().getTechLayer().getName(), []).append(obstruction.getBBox())
keep_outs = []
for inst in macros:
    name = inst.getName()
    box = inst.getBBox()
    own = inst.getHalo()
    if not check(own is not None, f'{name} has no halo'):
        continue
    check(own.xMin() >= halo and own.xMax() >= halo and own.yMax() >= halo and own.yMin() >= pin_halo,
          f'{name} halo is {um(own.xMin())} {um(own.yMin())} {um(own.xMax())} {um(own.yMax())} um')
    pins_up = inst.getOrient() == 'MX'
    keep_out = (box.xMin() - halo, box.yMin() - (halo if pins_up else pin_halo),
                box.xMax() + halo, box.yMax() + (pin_halo if pins_up else halo))
    keep_outs.append((name, keep_out))
    check(any(inside(keep_out, rect(b.getBBox())) for b in blockages),
          f'{name} has no placement blockage over its keep-out')
    inner = (box.xMin(), box.yMin() + (0 if pins_up else pin_halo // 2),
             box.xMax(), box.yMax() - (pin_halo // 2 if pins_up else 0))
    for layer in signal_layers[:4]:
        check(any(inside(inner, rect(o)) for o in obstructions.get(layer, []))
              or own_cover(inst.getMaster(), layer) > 0.9, f'{name} is open to signals on {layer}')
for inst in block.getInsts():
    if inst.getMaster().isBlock() or not inst.isPlaced():
        continue
    cell = rect(inst.getBBox())
    for name, keep_out in keep_outs:
        check(not overlaps(cell, keep_out), f'{inst.getName()} sits in the keep-out of {name}')

# Pins by edge
sides = [
    (r'pil_.*|core_clk', 'west', None),
    (r'rpt_.*|ahb_.*|fabric_clk', 'east', (1 / 3, 2 / 3)),
    (r'tap_.*|tck|scan_.*|.*_rst_n', 'south', None),
]
for term in block.getBTerms():
    name = term.getName()
    if term.getSigType() in ('POWER', 'GROUND'):
        continue
    pins = term.getBPins()
    if not check(len(pins) == 1 and len(pins[0].getBoxes()) >= 1, f'port {name} has no pin'):
        continue
    box = pins[0].getBoxes()[0]
    check(box.getTechLayer().getName() in signal_layers, f'port {name} is on {box.getTechLayer().getName()}')
    edges = {'west': box.xMin() == die.xMin(), 'east': box.xMax() == die.xMax(),
             'south': box.yMin() == die.yMin(), 'north': box.yMax() == die.yMax()}
    for pattern, edge, span in sides:
        if re.fullmatch(pattern, name):
            check(edges[edge], f'port {name} is not on the {edge} edge')
            if span:
                middle = ((box.yMin() + box.yMax()) / 2 - die.yMin()) / die.dy()
                check(span[0] <= middle <= span[1], f'port {name} is outside the middle third')
            break
    else:
        check(False, f'port {name} has no edge rule')
clock = block.findBTerm('core_clk')
if clock and clock.getBPins():
    low = clock.getBPins()[0].getBoxes()[0].yMin()
    check(low - die.yMin() < die.dy() / 10, 'core_clk is not at the south end of the west edge')

# Signal layers Metal1..Metal5
low_layer = block.getMinRoutingLayer()
high_layer = block.getMaxRoutingLayer()
layer_names = {layer.getRoutingLevel(): layer.getName() for layer in block.getTech().getLayers()
               if layer.getRoutingLevel() > 0}
check(layer_names.get(high_layer) == 'Metal5' and layer_names.get(low_layer) in signal_layers,
      f'signal layers are {layer_names.get(low_layer)}..{layer_names.get(high_layer)}')
check(setting('max_signal_layer') == 'Metal5' and setting('min_signal_layer') in signal_layers,
      'the flow\'s signal layers leave Metal1..Metal5')

# Scan flops and clock gates
masters_used = [inst.getMaster().getName() for inst in block.getInsts()]
scan_flops = sum(1 for m in masters_used if m.startswith('sg13g2_sdf'))
plain_flops = sum(1 for m in masters_used if re.match(r'sg13g2_df', m))
gates = [inst for inst in block.getInsts() if inst.getMaster().getName() == 'sg13g2_slgcp_1']
check(scan_flops > 0 and plain_flops == 0, f'{scan_flops} scan flops and {plain_flops} plain flops')
check(len(gates) >= 17, f'{len(gates)} clock gates, expected one per bank, lane, tracker and MBIST')


def source_port(net):
    """The port behind a net, through buffers."""
    for _ in range(32):
        if net is None:
            return None
        if net.getBTerms():
            return net.getBTerms()[0].getName()
        drivers = [i for i in net.getITerms() if i.isOutputSignal()]
        if len(drivers) != 1 or not re.match(r'sg13g2_buf_', drivers[0].getInst().getMaster().getName()):
            return None
        net = drivers[0].getInst().findITerm('A').getNet()
    return None


for gate in gates:
    check(source_port(gate.findITerm('SCE').getNet()) == 'scan_en',
          f'clock gate {gate.getName()} test enable is not scan_en')

# Supplies
for inst in block.getInsts():
    for iterm in inst.getITerms():
        if iterm.getSigType() in ('POWER', 'GROUND') and iterm.getNet() is None:
            check(False, f'{inst.getName()}/{iterm.getMTerm().getName()} has no supply')

print(f'scan: {scan_flops} scan flops, {plain_flops} plain, {len(gates)} clock gates')
for message in failures[:50]:
    print('FAIL', message)
if len(failures) > 50:
    print(f'FAIL ... and {len(failures) - 50} more')
print('check_floorplan:', 'FAIL' if failures else 'PASS', args.db)
sys.exit(1 if failures else 0)
