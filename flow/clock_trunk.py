"""Clock trunk for core_clk: placed buffers from the southwest root to the field, lanes and east taps."""

import sys

import odb
from openroad import Design, Tech

source, target = sys.argv[1:3]
tech = Tech()
design = Design(tech)
design.readDb(source)
design.evalTclString('source flow/settings.tcl')
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def setting(name):
    return design.evalTclString(f'set {name}')


def to_dbu(value):
    return int(round(value * dbu))


def microns(value):
    return value / dbu


buffer_master = block.getDataBase().findMaster('sg13g2_buf_16')
gate_masters = ('sg13g2_slgcp_1', 'sg13g2_lgcp_1')
gate_move_fanout = 64
gate_reach = to_dbu(300.0)
halo = to_dbu(float(setting('macro_halo')))
site = to_dbu(float(setting('site_width')))
row = to_dbu(float(setting('row_height')))
core = block.getCoreArea()
source_net = block.findBTerm('core_clk').getNet()

# Segments from the root: parent, buffers along the way, and whether the path turns north first.
# The field branch climbs the west strip and splits into the west strip, the two pin channels and
# the bank clock gates. The gates' tap comes early; the tree step delays each gate to its place.
# The south branch feeds the clock gates with the deepest trees first: lane 0, then the tracker,
# then the east tap; the MBIST gate and the registers under the state RAM hang off lane 0's end.
# Stage counts balance the taps and the gates' own trees against each other.
segments = [
    ('field', 'root', 6, True),
    ('west', 'field', 6, True),
    ('channel_a', 'field', 6, True),
    ('channel_b', 'field', 6, True),
    ('field_gates', 'field', 1, True),
    ('lanes', 'root', 4, False),
    ('tracker', 'lanes', 2, False),
    ('east', 'tracker', 2, False),
    ('mbist', 'lanes', 4, False),
    ('state_channel', 'mbist', 3, False),
    ('lane_1', 'root', 4, False),
]
taps = ['west', 'channel_a', 'channel_b', 'field_gates', 'state_channel', 'east']
gates = {'lanes': 'g_lane[0]', 'lane_1': 'g_lane[1]', 'tracker': 'u_tracker', 'mbist': 'u_mbist'}

# Field outline and pin channels from the placed macros
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
banks = [inst for inst in macros if inst.getMaster().getName() == setting('bank_master')]
state_ram = next(inst for inst in macros if inst.getMaster().getName() == setting('state_master'))
field_west = min(inst.getBBox().xMin() for inst in banks) - halo
field_east = max(inst.getBBox().xMax() for inst in banks) + halo
bank_rows = sorted({(inst.getBBox().yMin(), inst.getBBox().yMax()) for inst in banks}, reverse=True)
channels = [(lower[1], upper[0]) for upper, lower in zip(bank_rows, bank_rows[1:])
            if upper[0] - lower[1] > 4 * halo]
if len(channels) != 2:
    sys.exit(f'expected two pin channels between bank rows, found {len(channels)}')
state_box = state_ram.getBBox()

# SRAM clock pins come off the tree here and go back on after it, ahead of their registers
unhooked = 0
for inst in macros:
    for iterm in inst.getITerms():
        if iterm.getSigType() == 'CLOCK' and iterm.getNet() == source_net:
            iterm.disconnect()
            unhooked += 1
print(f'SRAM clock pins taken off core_clk: {unhooked}')


def is_clock_gate(inst):
    return inst.getMaster().getName() in gate_masters


def centre(iterms):
    points = [iterm.getAvgXY()[1:] for iterm in iterms]
    return (sum(p[0] for p in points) // len(points), sum(p[1] for p in points) // len(points))


def inside_macro(x, y):
    return any(inst.getBBox().xMin() - halo <= x <= inst.getBBox().xMax() + halo
               and inst.getBBox().yMin() - halo <= y <= inst.getBBox().yMax() + halo
               for inst in macros)


def snap(x, y):
    x = max(core.xMin(), min(core.xMax() - 40 * site, x))
    y = max(core.yMin(), min(core.yMax() - row, y))
    return (core.xMin() + (x - core.xMin()) // site * site, core.yMin() + (y - core.yMin()) // row * row)


# Large clock gates move to the middle of their own registers
for inst in block.getInsts():
    if not is_clock_gate(inst):
        continue
    net = inst.findITerm('GCLK').getNet()
    sinks = [iterm for iterm in net.getITerms() if iterm.getInst() != inst] if net else []
    if len(sinks) < gate_move_fanout:
        continue
    x, y = centre(sinks)
    if inside_macro(x, y):
        continue
    inst.setLocation(*snap(x, y))
    print(f'gate {inst.getName()} ({len(sinks)} registers) moved to {microns(x):.2f} {microns(y):.2f}')


# A small clock gate gets a copy beside any of its registers that sit far from the rest (a bank's
# valid flag next to its data in the west strip). Clocked through the original, such a register
# needs repeaters and ends 0.3 ns later than its neighbours.
def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


for inst in list(block.getInsts()):
    if not is_clock_gate(inst):
        continue
    net = inst.findITerm('GCLK').getNet()
    sinks = [iterm for iterm in net.getITerms() if iterm.getInst() != inst] if net else []
    if not sinks or len(sinks) >= gate_move_fanout:
        continue
    xs = sorted(iterm.getAvgXY()[1] for iterm in sinks)
    ys = sorted(iterm.getAvgXY()[2] for iterm in sinks)
    middle = (xs[len(xs) // 2], ys[len(ys) // 2])
    far = [iterm for iterm in sinks if distance(iterm.getAvgXY()[1:], middle) > gate_reach]
    if not far:
        continue
    copy = odb.dbInst_create(block, inst.getMaster(), f'{inst.getName()}_far')
    copy.setLocation(*snap(*centre(far)))
    copy.setPlacementStatus('PLACED')
    for pin in ('GATE', 'SCE', 'CLK'):
        copy.findITerm(pin).connect(inst.findITerm(pin).getNet())
    far_net = odb.dbNet_create(block, f'{net.getName()}_far')
    far_net.setSigType('CLOCK')
    copy.findITerm('GCLK').connect(far_net)
    for iterm in far:
        iterm.disconnect()
        iterm.connect(far_net)
    print(f'gate {inst.getName()} copied for {len(far)} far registers')


# Sinks by region
def region(iterm):
    inst = iterm.getInst()
    x, y = iterm.getAvgXY()[1:]
    if is_clock_gate(inst):
        unit = inst.getName().replace('\\', '').split('.')[0]
        for name, prefix in gates.items():
            if unit == prefix:
                return name
        return 'field_gates'
    if x >= field_east:
        return 'east'
    if x >= state_box.xMin() - halo and y < state_box.yMax():
        return 'state_channel'
    if x >= field_west:
        for name, (low, high) in zip(('channel_a', 'channel_b'), channels):
            if low - halo <= y <= high + halo:
                return name
    return 'west'


ends_at = taps + list(gates)
sinks = {name: [] for name in ends_at}
for iterm in source_net.getITerms():
    sinks[region(iterm)].append(iterm)
for name in ends_at:
    if not sinks[name]:
        sys.exit(f'{name} has no sinks')

# Segment end points: taps at their sinks' centre, the field split in the west strip
west_strip_x = (core.xMin() + field_west) // 2
ends = {name: centre(sinks[name]) for name in ends_at}
ends['west'] = (west_strip_x, ends['west'][1])
ends['field'] = (west_strip_x, (channels[1][0] + channels[1][1]) // 2)
ends['field_gates'] = (ends['channel_b'][0], ends['field'][1])
ends['root'] = (core.xMin() + 4 * site, core.yMin() + row)


def path(start, end, north_first):
    corner = (start[0], end[1]) if north_first else (end[0], start[1])
    return [start, corner, end]


def length(points):
    return sum(abs(a[0] - b[0]) + abs(a[1] - b[1]) for a, b in zip(points, points[1:]))


def point_along(points, distance):
    for a, b in zip(points, points[1:]):
        step = abs(a[0] - b[0]) + abs(a[1] - b[1])
        if distance <= step and step > 0:
            share = distance / step
            return (int(a[0] + (b[0] - a[0]) * share), int(a[1] + (b[1] - a[1]) * share))
        distance -= step
    return points[-1]


def add_buffer(name, point, input_net):
    inst = odb.dbInst_create(block, buffer_master, name)
    inst.setLocation(*snap(*point))
    inst.setPlacementStatus('PLACED')
    inst.findITerm('A').connect(input_net)
    output_net = odb.dbNet_create(block, f'{name}_out')
    output_net.setSigType('CLOCK')
    inst.findITerm('X').connect(output_net)
    return output_net


# Buffers from the root out, each segment after its parent
nets = {'root': add_buffer('clock_trunk_root', ends['root'], source_net)}
for name, parent, stages, north_first in segments:
    points = path(ends[parent], ends[name], north_first)
    net = nets[parent]
    for stage in range(1, stages + 1):
        net = add_buffer(f'clock_trunk_{name}_{stage}', point_along(points, length(points) * stage / stages), net)
    nets[name] = net
    print(f'segment {name}: {stages} buffers over {microns(length(points)):.0f} um from {parent}')

for name in ends_at:
    for iterm in sinks[name]:
        iterm.disconnect()
        iterm.connect(nets[name])
    x, y = ends[name]
    print(f'tap {name}: {len(sinks[name])} sinks on {nets[name].getName()} at {microns(x):.2f} {microns(y):.2f}')

design.writeDb(target)
