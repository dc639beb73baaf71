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

# Segments from the root: parent and whether the path turns north first. The field branch climbs
# the west strip and splits into the west strip and the two pin channels. The south branch feeds
# the clock gates with the deepest trees first: lane 0, then the tracker, then the east taps; the
# MBIST gate and the registers under the state RAM hang off lane 0's end. Each segment gets a
# buffer every 450 um and no more, since every stage adds about 0.11 ns to each sink behind it;
# the tree step delays each tap and gate to the latest.
segments = [
    ('field', 'root', True),
    ('west', 'field', True),
    ('west_north', 'field', True),
    ('channel_a', 'field', True),
    ('channel_b', 'field', True),
    ('south_west', 'root', False),
    ('lanes', 'root', False),
    ('tracker', 'lanes', False),
    ('east', 'tracker', False),
    ('east_north', 'tracker', True),
    ('mbist', 'lanes', False),
    ('state_channel', 'mbist', False),
    ('lane_1', 'root', False),
]
taps = ['west', 'west_north', 'south_west', 'channel_a', 'channel_b', 'state_channel', 'east', 'east_north']
gates = {'lanes': 'g_lane[0]', 'lane_1': 'g_lane[1]', 'tracker': 'u_tracker', 'mbist': 'u_mbist'}

# Field outline and pin channels from the placed macros
macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
banks = [inst for inst in macros if inst.getMaster().getName() == setting('bank_master')]
state_ram = next(inst for inst in macros if inst.getMaster().getName() == setting('state_master'))
field_west = min(inst.getBBox().xMin() for inst in banks) - halo
field_east = max(inst.getBBox().xMax() for inst in banks) + halo
field_south = min(inst.getBBox().yMin() for inst in banks) - halo
east_split = (core.yMin() + core.yMax()) // 2
bank_rows = sorted({(inst.getBBox().yMin(), inst.getBBox().yMax()) for inst in banks}, reverse=True)
channels = [(lower[1], upper[0]) for upper, lower in zip(bank_rows, bank_rows[1:])
            if upper[0] - lower[1] > 4 * halo]
if len(channels) != 2:
    sys.exit(f'expected two pin channels between bank rows, found {len(channels)}')
state_box = state_ram.getBBox()
west_split = (channels[1][0] + channels[1][1]) // 2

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
        return 'small_gates'
    if x >= field_east:
        return 'east_north' if y >= east_split else 'east'
    if x >= state_box.xMin() - halo and y < state_box.yMax():
        return 'state_channel'
    if y < field_south:
        return 'south_west'
    if x >= field_west:
        for name, (low, high) in zip(('channel_a', 'channel_b'), channels):
            if low - halo <= y <= high + halo:
                return name
        # Between macros: the nearest channel, or the south-west tap under the field
        middles = {name: (low + high) // 2 for name, (low, high) in zip(('channel_a', 'channel_b'), channels)}
        middles['south_west'] = field_south
        return min(middles, key=lambda name: abs(middles[name] - y))
    return 'west_north' if y >= west_split else 'west'


# Large clock gates: a copy in each tap region that holds some of its registers, at their middle,
# and the original in the region with the most. A gated tree across the macro field routes its
# upright wires round the macros (three to six times its length), so no gated tree leaves its
# region. Each copy is fed later from the nearest trunk buffer that is not a tap.
region_least = 8
regional_copies = []


def nearest(point, points):
    return min(points, key=lambda other: abs(other[0] - point[0]) + abs(other[1] - point[1]))


def copy_gate(inst, net, suffix, members, x, y):
    """A copy of clock gate inst at (x, y), on the gate's enable and test enable, driving its
    own clock net (the gate's net name with the suffix) to the members, which leave net"""
    copy = odb.dbInst_create(block, inst.getMaster(), f'{inst.getName()}_{suffix}')
    copy.setLocation(*snap(x, y))
    copy.setPlacementStatus('PLACED')
    for pin in ('GATE', 'SCE'):
        copy.findITerm(pin).connect(inst.findITerm(pin).getNet())
    copy_net = odb.dbNet_create(block, f'{net.getName()}_{suffix}')
    copy_net.setSigType('CLOCK')
    copy.findITerm('GCLK').connect(copy_net)
    for iterm in members:
        iterm.disconnect()
        iterm.connect(copy_net)
    regional_copies.append(copy)
    return copy


for inst in list(block.getInsts()):
    if not is_clock_gate(inst):
        continue
    net = inst.findITerm('GCLK').getNet()
    sinks = [iterm for iterm in net.getITerms() if iterm.getInst() != inst] if net else []
    if len(sinks) < gate_move_fanout:
        continue
    groups = {}
    for iterm in sinks:
        groups.setdefault(region(iterm), []).append(iterm)
    small = [name for name in groups if len(groups[name]) < region_least]
    large = {name: members for name, members in groups.items() if name not in small}
    for name in small:
        if large:
            home = min(large, key=lambda other: distance(centre(large[other]), centre(groups[name])))
            large[home] = large[home] + groups[name]
        else:
            large[name] = groups[name]
    for index, name in enumerate(sorted(large, key=lambda name: -len(large[name]))):
        members = large[name]
        x, y = centre(members)
        if inside_macro(x, y):
            x, y = nearest((x, y), [iterm.getAvgXY()[1:] for iterm in members])
        if index == 0:
            inst.setLocation(*snap(x, y))
            print(f'gate {inst.getName()} ({len(members)} of {len(sinks)} registers, {name}) moved to '
                  f'{microns(x):.2f} {microns(y):.2f}')
            continue
        copy_gate(inst, net, name, members, x, y)
        print(f'gate {inst.getName()} copied for {len(members)} registers in {name} at {microns(x):.2f} {microns(y):.2f}')

# A gate whose registers in one region form clusters far apart (no register of one within 200 um
# of the other's) gets a copy for each cluster of eight or more but the largest, at its middle.
# Its tree would otherwise branch across the gap, and the far cluster's branch alone would take
# a repeater: below MBIST's south-west copy (release run R2) two clusters 400 um apart came 0.355
# ns apart at the tree stage, and its latest register set the insertion delay (2.774 ns).
cluster_link = to_dbu(200.0)


def clusters_of(sinks):
    points = [iterm.getAvgXY()[1:] for iterm in sinks]
    label = list(range(len(sinks)))

    def root(index):
        while label[index] != index:
            label[index] = label[label[index]]
            index = label[index]
        return index

    order = sorted(range(len(sinks)), key=lambda index: points[index])
    for position, index in enumerate(order):
        for other in order[position + 1:]:
            if points[other][0] - points[index][0] > cluster_link:
                break
            if distance(points[index], points[other]) <= cluster_link:
                label[root(index)] = root(other)
    groups = {}
    for index, iterm in enumerate(sinks):
        groups.setdefault(root(index), []).append(iterm)
    return sorted(groups.values(), key=lambda members: (-len(members), centre(members)))


for inst in [inst for inst in block.getInsts() if is_clock_gate(inst)]:
    net = inst.findITerm('GCLK').getNet()
    sinks = [iterm for iterm in net.getITerms() if iterm.getInst() != inst] if net else []
    if len(sinks) < 2 * region_least:
        continue
    far = [members for members in clusters_of(sinks)[1:] if len(members) >= region_least]
    for index, members in enumerate(far, start=1):
        x, y = centre(members)
        if inside_macro(x, y):
            x, y = nearest((x, y), [iterm.getAvgXY()[1:] for iterm in members])
        copy_gate(inst, net, f'cluster_{index}', members, x, y)
        print(f'gate {inst.getName()} copied for a cluster of {len(members)} registers at '
              f'{microns(x):.2f} {microns(y):.2f}')

# Registers of a large gate that lie apart from the rest of its registers (no two others within
# 100 um) get copies of their own, one for each group that lies together, since the tree would
# reach them through a chain of repeaters
isolation = to_dbu(100.0)
for inst in [inst for inst in block.getInsts() if is_clock_gate(inst)
             and inst.getName().replace('\\', '').split('.')[0] in gates.values()]:
    net = inst.findITerm('GCLK').getNet()
    sinks = [iterm for iterm in net.getITerms() if iterm.getInst() != inst] if net else []
    points = [iterm.getAvgXY()[1:] for iterm in sinks]
    alone = [iterm for iterm, point in zip(sinks, points)
             if sum(1 for other in points if distance(point, other) <= isolation) <= 2]
    if len(alone) == len(sinks):
        continue
    index = 0
    while alone:
        seed = alone[0].getAvgXY()[1:]
        group = [iterm for iterm in alone if distance(iterm.getAvgXY()[1:], seed) <= 1.5 * isolation]
        alone = [iterm for iterm in alone if iterm not in group]
        index += 1
        copy_gate(inst, net, f'apart_{index}', group, *centre(group))
    if index:
        print(f'gate {inst.getName()}: {index} copies for registers apart')

# Small gates move to the middle of their registers, or beside the nearest register when that
# falls inside a macro; they are fed from the trunk wherever they stand
for inst in block.getInsts():
    if not is_clock_gate(inst) or inst in regional_copies:
        continue
    net = inst.findITerm('GCLK').getNet()
    sinks = [iterm for iterm in net.getITerms() if iterm.getInst() != inst] if net else []
    if not sinks or len(sinks) >= gate_move_fanout:
        continue
    x, y = centre(sinks)
    if inside_macro(x, y):
        x, y = nearest((x, y), [iterm.getAvgXY()[1:] for iterm in sinks])
    inst.setLocation(*snap(x, y))

ends_at = taps + list(gates)
sinks = {name: [] for name in ends_at + ['small_gates']}
for iterm in source_net.getITerms():
    sinks[region(iterm)].append(iterm)
small_gates = [iterm.getInst() for iterm in sinks.pop('small_gates')]
for name in ends_at:
    if not sinks[name]:
        sys.exit(f'{name} has no sinks')

# Segment end points: taps at their sinks' centre, the field split in the west strip
west_strip_x = (core.xMin() + field_west) // 2
ends = {name: centre(sinks[name]) for name in ends_at}
ends['west'] = (west_strip_x, ends['west'][1])
ends['west_north'] = (west_strip_x, ends['west_north'][1])
ends['field'] = (west_strip_x, (channels[1][0] + channels[1][1]) // 2)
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


# Buffers from the root out, each segment after its parent, at most 450 um apart
trunk_stage_length = to_dbu(450.0)
nets = {'root': add_buffer('clock_trunk_root', ends['root'], source_net)}
for name, parent, north_first in segments:
    points = path(ends[parent], ends[name], north_first)
    stages = max(1, -(-length(points) // trunk_stage_length))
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

# Regional copies and the small gates (the banks' own) hang on the nearest trunk buffer that feeds
# no tap. A tree of their own across the macro field routed round the macros, three times its length.
tap_nets = [nets[name] for name in taps]
feeds = [(inst.findITerm('X').getNet(), inst.getLocation()) for inst in block.getInsts()
         if inst.getName().startswith('clock_trunk_') and inst.getName() != 'clock_trunk_root'
         and inst.findITerm('X').getNet() not in tap_nets]
feed_limit = 6
for copy in regional_copies + small_gates:
    location = copy.getLocation()
    open_feeds = [feed for feed in feeds if len(feed[0].getITerms()) <= feed_limit] or feeds
    net, point = min(open_feeds, key=lambda feed: distance(feed[1], location))
    copy.findITerm('CLK').disconnect()
    copy.findITerm('CLK').connect(net)
    print(f'gate {copy.getName()} fed from {net.getName()}, {microns(distance(point, location)):.0f} um away')

design.writeDb(target)
