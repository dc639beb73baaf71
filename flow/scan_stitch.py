"""Scan chains stitched by placement, with lockup latches where a chain changes clock tree."""

import argparse
import collections
import itertools
import re
import sys
import time

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument('--input', default='build/flow/3_place.odb')
parser.add_argument('--output', default='build/flow/3_scan.odb')
parser.add_argument('--chains', default='build/flow/scan_chains.txt')
parser.add_argument('--sdc', default='constraints/shift.sdc')
parser.add_argument('--count', type=int, default=8)
parser.add_argument('--max-hop', type=float, default=250.0)
args = parser.parse_args()
started = time.time()

tech = Tech()
design = Design(tech)
design.evalTclString('source flow/settings.tcl')
design.evalTclString('set_thread_count 3')
design.evalTclString('read_libraries')
design.evalTclString(f'read_db {args.input}')
block = design.getBlock()
database = block.getDataBase()
dbu = block.getDbUnitsPerMicron()


def setting(name):
    return design.evalTclString(f'set {name}')


def master(name):
    found = database.findMaster(name)
    if found is None:
        sys.exit(f'no master {name}')
    return found


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def port_point(name):
    box = block.findBTerm(name).getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def is_flop(inst):
    return re.match(r'sg13g2_s?df', inst.getMaster().getName()) is not None


def is_buffer(inst):
    return re.match(r'sg13g2_(buf|clkbuf|dlygate)', inst.getMaster().getName()) is not None


def output_net(inst):
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()]
    return outputs[0].getNet() if len(outputs) == 1 else None


# Clock tree of every flop, traced from the clock ports through buffers, inverters and clock gates
domain_of = {}
clock_net_of = {}


def trace_clock(net, port):
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        name = inst.getMaster().getName()
        pin = term.getMTerm().getName()
        if is_flop(inst) and pin == 'CLK':
            if inst.getName() in domain_of:
                sys.exit(f'{inst.getName()} is reached from {domain_of[inst.getName()]} and {port}')
            domain_of[inst.getName()] = port
            clock_net_of[inst.getName()] = net
        elif re.match(r'sg13g2_s?lgcp', name) and pin == 'CLK':
            trace_clock(inst.findITerm('GCLK').getNet(), port)
        elif re.match(r'sg13g2_(buf|clkbuf|inv|clkinv)', name):
            trace_clock(output_net(inst), port)


for port in ('core_clk', 'fabric_clk', 'tck'):
    trace_clock(block.findBTerm(port).getNet(), port)

scan_flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith('sg13g2_sdf')]
plain_flops = [inst for inst in block.getInsts() if is_flop(inst) and inst not in scan_flops]
if plain_flops:
    sys.exit(f'{len(plain_flops)} flops have no scan input, for example {plain_flops[0].getName()}')
unclocked = [inst.getName() for inst in scan_flops if inst.getName() not in domain_of]
if unclocked:
    sys.exit(f'{len(unclocked)} flops reach no clock port, for example {unclocked[0]}')
tap_flops = [inst for inst in scan_flops if domain_of[inst.getName()] == 'tck']
stray = [inst.getName() for inst in tap_flops if not inst.getName().startswith('u_tap.')]
stray += [inst.getName() for inst in scan_flops
          if inst.getName().startswith('u_tap.') and domain_of[inst.getName()] != 'tck']
if stray:
    sys.exit(f'tck domain and TAP differ: {stray[:5]}')
chain_flops = [inst for inst in scan_flops if domain_of[inst.getName()] != 'tck']
counts = collections.Counter(domain_of[inst.getName()] for inst in scan_flops)
print(f'Flops by clock tree: {dict(counts)}, {len(chain_flops)} on chains')

# A chain must not end on the first flop of a synchronizer, where crossings would see the
# scan output as a second fan-out of the first stage.
first_stage = re.compile(r'(^|\.)stage1($|\$)')
first_stages = [inst.getName() for inst in chain_flops if first_stage.search(inst.getName())]
print(f'Synchronizer first stages: {len(first_stages)}')


# Nearest neighbours by square bins
class Bins:
    def __init__(self, points, size=25.0):
        self.points = points
        self.size = size
        self.bins = collections.defaultdict(list)
        for index, (x, y) in enumerate(points):
            self.bins[int(x // size), int(y // size)].append(index)

    def nearest(self, index, count):
        x, y = self.points[index]
        column, row = int(x // self.size), int(y // self.size)
        found = []
        for radius in itertools.count():
            for i in range(column - radius, column + radius + 1):
                for j in range(row - radius, row + radius + 1):
                    if max(abs(i - column), abs(j - row)) != radius:
                        continue
                    found += [(distance(self.points[index], self.points[other]), other)
                              for other in self.bins.get((i, j), ()) if other != index]
            found.sort()
            if len(found) >= count and found[count - 1][0] <= radius * self.size or \
                    len(found) == len(self.points) - 1:
                return [other for _, other in found[:count]]


# Start order: a spanning tree walked with even depths on entry and odd depths on exit, so that
# consecutive flops are at most three tree edges apart. A plain nearest-neighbour tour left hops
# of 400 um here, where it jumped between the two channels of the macro field.
def tree_order(points, domains, root, neighbours=12, crossing=5000.0):
    edges = []
    for group in set(domains):
        members = [i for i in range(len(points)) if domains[i] == group]
        bins = Bins([points[i] for i in members])
        for a, i in enumerate(members):
            edges += [(distance(points[i], points[members[b]]), min(i, members[b]), max(i, members[b]))
                      for b in bins.nearest(a, min(neighbours, len(members) - 1))]
    bins = Bins(points)
    for i in range(len(points)):
        edges += [(distance(points[i], points[j]) + crossing, min(i, j), max(i, j))
                  for j in bins.nearest(i, 4) if domains[i] != domains[j]]
    parent = list(range(len(points)))

    def find(a):
        while parent[a] != a:
            parent[a] = parent[parent[a]]
            a = parent[a]
        return a

    adjacent = [[] for _ in points]
    components = len(points)
    for _, i, j in sorted(set(edges)):
        if find(i) != find(j):
            parent[find(i)] = find(j)
            adjacent[i].append(j)
            adjacent[j].append(i)
            components -= 1
    while components > 1:
        groups = collections.defaultdict(list)
        for i in range(len(points)):
            groups[find(i)].append(i)
        smallest = min(groups.values(), key=len)
        inside = set(smallest)
        _, i, j = min((distance(points[i], points[j]) + (crossing if domains[i] != domains[j] else 0), i, j)
                      for i in smallest for j in range(len(points)) if j not in inside)
        parent[find(i)] = find(j)
        adjacent[i].append(j)
        adjacent[j].append(i)
        components -= 1

    order = []
    stack = [(root, -1, 0, False)]
    while stack:
        node, above, depth, leaving = stack.pop()
        if leaving:
            if depth % 2:
                order.append(node)
            continue
        if depth % 2 == 0:
            order.append(node)
        stack.append((node, above, depth, True))
        children = sorted((c for c in adjacent[node] if c != above), key=lambda c: -distance(points[node], points[c]))
        stack += [(child, node, depth + 1, False) for child in children]
    return order


# Local improvement: 2-opt and moves of one to three flops. Hops over 100 um and clock tree
# changes are priced high, so neither grows.
def improve(order, points, domains, neighbours=10, long_hop=100.0, crossing=5000.0):
    def cost(a, b):
        if a is None or b is None:
            return 0.0
        length = distance(points[a], points[b])
        if length > long_hop:
            length += 20 * (length - long_hop)
        return length + (crossing if domains[a] != domains[b] else 0.0)

    bins = Bins(points)
    near = [bins.nearest(i, neighbours) for i in range(len(points))]
    size = len(order)
    position = [0] * size

    def renumber(low=0, high=size - 1):
        for p in range(low, high + 1):
            position[order[p]] = p

    def at(p):
        return order[p] if 0 <= p < size else None

    renumber()
    while True:
        moves = 0
        for a in range(size):
            for step in (1, -1):
                i = position[a]
                b = at(i + step)
                if b is None:
                    continue
                for c in near[a]:
                    j = position[c]
                    d = at(j + step)
                    gain = cost(a, b) + cost(c, d) - cost(a, c) - cost(b, d)
                    if gain <= 1e-6:
                        continue
                    if step == 1:
                        low, high = (i + 1, j) if i < j else (j + 1, i)
                    else:
                        low, high = (j, i - 1) if j < i else (i, j - 1)
                    if low >= high:
                        continue
                    order[low:high + 1] = order[low:high + 1][::-1]
                    renumber(low, high)
                    moves += 1
                    break
        for a in range(size):
            for length in (1, 2, 3):
                i = position[a]
                j = i + length - 1
                if j >= size:
                    break
                segment = order[i:j + 1]
                removed = cost(at(i - 1), order[i]) + cost(order[j], at(j + 1)) - cost(at(i - 1), at(j + 1))
                if removed <= 1e-6:
                    continue
                best = None
                for c in set(near[order[i]] + near[order[j]]):
                    for q in (position[c] - 1, position[c]):
                        if i - 1 <= q <= j or q >= size:
                            continue
                        u, v = at(q), at(q + 1)
                        for first, last, reverse in ((segment[0], segment[-1], False), (segment[-1], segment[0], True)):
                            gain = removed - cost(u, first) - cost(last, v) + cost(u, v)
                            if gain > 1e-6 and (best is None or gain > best[0]):
                                best = (gain, q, reverse)
                if best:
                    _, q, reverse = best
                    rest = order[:i] + order[j + 1:]
                    q = q if q < i else q - length
                    order[:] = rest[:q + 1] + (segment[::-1] if reverse else segment) + rest[q + 1:]
                    renumber()
                    moves += 1
                    break
        if moves == 0:
            return order


points = [centre(inst) for inst in chain_flops]
domains = [domain_of[inst.getName()] for inst in chain_flops]
root = min(range(len(points)), key=lambda i: points[i][0] + points[i][1])
order = improve(tree_order(points, domains, root), points, domains)
print(f'Order: {time.time() - started:.0f} s')

# Equal pieces of the one path, each given the ports and direction that keep its port wires short
count = args.count
sizes = [len(order) // count + (1 if i < len(order) % count else 0) for i in range(count)]
pieces = []
for size in sizes:
    start = sum(len(piece) for piece in pieces)
    pieces.append(order[start:start + size])
ports = [(port_point(f'scan_in[{c}]'), port_point(f'scan_out[{c}]')) for c in range(count)]


def port_wire(piece, chain):
    forward = distance(ports[chain][0], points[piece[0]]) + distance(points[piece[-1]], ports[chain][1])
    backward = distance(ports[chain][0], points[piece[-1]]) + distance(points[piece[0]], ports[chain][1])
    return min(forward, backward), forward <= backward


assignment = min(itertools.permutations(range(count)),
                 key=lambda targets: sum(port_wire(pieces[p], c)[0] for p, c in enumerate(targets)))
chains = [None] * count
for p, c in enumerate(assignment):
    forward = port_wire(pieces[p], c)[1]
    chains[c] = [chain_flops[i] for i in (pieces[p] if forward else pieces[p][::-1])]

# Chain ends off first stages and on core_clk flops. The scan outputs are timed against core_clk;
# a chain of run A that ended on a fabric snapshot register failed crossings (scan_out[0] took
# u_config_ahb.snapshot with no synchronizer). The end trades places with the nearest core_clk
# flop of any chain that does not end a chain, so both stand among near neighbours. Swapping it
# with the last core_clk flop in its own chain's order, as before, put a fabric flop between two
# core flops 455 um away on the trial floorplan of the fixed outline, over the longest hop
# allowed, and the nearest core_clk flop of that chain stood 443 um off.
def may_end(inst):
    return not first_stage.search(inst.getName()) and domain_of[inst.getName()] == 'core_clk'


for c, chain in enumerate(chains):
    end = chain[-1]
    if not may_end(end):
        d, k = min(((d, k) for d, other in enumerate(chains) for k, inst in enumerate(other[:-1])
                    if may_end(inst)),
                   key=lambda dk: distance(centre(chains[dk[0]][dk[1]]), centre(end)))
        other = chains[d][k]
        print(f'Chain {c} ended on {end.getName()}; now ends on {other.getName()} of chain {d}, '
              f'{distance(centre(other), centre(end)):.1f} um from it, which takes its place {k}')
        chains[d][k], chain[-1] = end, other


# Connections
scan_enable = block.findBTerm('scan_en').getNet()
tie_low = setting('tie_lo').split()
tie_high = setting('tie_hi').split()
buffer_cell = setting('pass_buffer').split()
new_cells = []


def place_near(inst, anchor):
    box = anchor.getBBox()
    inst.setLocation(box.xMin(), box.yMin())
    inst.setPlacementStatus('PLACED')
    new_cells.append(inst)


def make_cell(master_name, name, anchor):
    inst = odb.dbInst_create(block, master(master_name), name)
    if inst is None:
        sys.exit(f'cannot create {name}')
    place_near(inst, anchor)
    return inst


def make_net(name):
    net = odb.dbNet_create(block, name)
    if net is None:
        sys.exit(f'cannot create net {name}')
    return net


def release(term):
    """Takes a pin off its net, and removes a tie cell left without loads."""
    net = term.getNet()
    term.disconnect()
    if net is None:
        return
    drivers = [t for t in net.getITerms() if t.isOutputSignal()]
    loads = [t for t in net.getITerms() if t.isInputSignal()]
    if not loads and not net.getBTerms() and all(t.getInst().getMaster().getName() in (tie_low[0], tie_high[0])
                                                 for t in drivers):
        for driver in drivers:
            odb.dbInst_destroy(driver.getInst())
        odb.dbNet_destroy(net)


def hook(term, net):
    release(term)
    term.connect(net)


def tie(kind, name, anchor):
    cell, pin = kind
    inst = make_cell(cell, name, anchor)
    net = make_net(f'{name}_net')
    inst.findITerm(pin).connect(net)
    return net


# TAP flops keep their function while the chains shift, so their scan pins are tied low
for k, inst in enumerate(tap_flops):
    net = tie(tie_low, f'scan_tap_tie_{k}', inst)
    hook(inst.findITerm('SCE'), net)
    hook(inst.findITerm('SCD'), net)

lockups = []
for c, chain in enumerate(chains):
    # A buffer beside the first flop takes the port, so that no scan input meets a flop directly.
    # Without it, run D's sign-off found scan_in[0] and scan_in[2] on logic with no buffer between
    # (port_buffers), where the hold repair had put no delay cell.
    buffer = make_cell(buffer_cell[0], f'scan_in_buffer_{c}', chain[0])
    buffer.findITerm(buffer_cell[1]).connect(block.findBTerm(f'scan_in[{c}]').getNet())
    net = make_net(f'scan_in_buffer_{c}_out')
    buffer.findITerm(buffer_cell[2]).connect(net)
    previous = None
    for inst in chain:
        hook(inst.findITerm('SCE'), scan_enable)
        if previous is not None and domain_of[previous.getName()] != domain_of[inst.getName()]:
            # The latch opens while the launching clock is low, so the capturing tree sees the
            # launched bit half a period later and any skew between the trees is covered.
            name = f'scan_lockup_{c}_{len(lockups)}'
            latch = make_cell('sg13g2_dllrq_1', name, previous)
            latch.findITerm('D').connect(net)
            latch.findITerm('GATE_N').connect(clock_net_of[previous.getName()])
            latch.findITerm('RESET_B').connect(tie(tie_high, f'{name}_tie', previous))
            net = make_net(f'{name}_q')
            latch.findITerm('Q').connect(net)
            lockups.append((c, name, previous.getName(), inst.getName()))
        hook(inst.findITerm('SCD'), net)
        net = inst.findITerm('Q').getNet()
        previous = inst

    # The RTL ties scan_out low: that tie goes, and a buffer beside the last flop drives the port
    port_net = block.findBTerm(f'scan_out[{c}]').getNet()
    for term in list(port_net.getITerms()):
        if term.isOutputSignal():
            driver = term.getInst()
            if driver.getMaster().getName() != tie_low[0]:
                sys.exit(f'scan_out[{c}] is driven by {driver.getName()}, not by a tie cell')
            term.disconnect()
            odb.dbInst_destroy(driver)
    buffer = make_cell(buffer_cell[0], f'scan_out_buffer_{c}', previous)
    buffer.findITerm(buffer_cell[1]).connect(net)
    buffer.findITerm(buffer_cell[2]).connect(port_net)
print(f'New cells: {len(new_cells)}, lockup latches: {len(lockups)}')

# Legal places, supplies and electrical repair of the new nets (scan_en, long port wires)
design.evalTclString('global_connect')
design.evalTclString(f'read_sdc {args.sdc}')
design.evalTclString('source $platform_dir/setRC.tcl')
design.evalTclString('set_dont_use $place_dont_use')
design.evalTclString('set_routing_layers -signal $min_signal_layer-$max_signal_layer')
design.evalTclString('estimate_parasitics -placement')
before = len(block.getInsts())
design.evalTclString('repair_design')
print(f'repair_design added {len(block.getInsts()) - before} cells')
design.evalTclString('detailed_placement')
design.evalTclString('check_placement -verbose')
design.evalTclString('global_connect')
design.evalTclString(f'check_supplies {args.output.removesuffix(".odb")}')


# Chains as built, traced from scan_in through buffers and lockup latches to scan_out
def scan_loads(net, seen=None):
    found = []
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        pin = term.getMTerm().getName()
        if pin == 'SCD' or (inst.getMaster().getName() == 'sg13g2_dllrq_1' and pin == 'D'):
            found.append(inst)
        elif is_buffer(inst):
            found += scan_loads(output_net(inst))
    return found


def reaches_port(net, port):
    if any(term.getName() == port for term in net.getBTerms()):
        return True
    return any(reaches_port(output_net(term.getInst()), port) for term in net.getITerms()
               if term.isInputSignal() and is_buffer(term.getInst()))


def enable_loads(net):
    found = set()
    for term in net.getITerms():
        if term.isInputSignal():
            if is_buffer(term.getInst()):
                found |= enable_loads(output_net(term.getInst()))
            elif term.getMTerm().getName() == 'SCE':
                found.add(term.getInst().getName())
    return found


enabled = enable_loads(scan_enable)
missing = [inst.getName() for inst in chain_flops if inst.getName() not in enabled]
if missing:
    sys.exit(f'{len(missing)} chain flops have SCE off scan_en, for example {missing[0]}')
for c, chain in enumerate(chains):
    built = []
    net = block.findBTerm(f'scan_in[{c}]').getNet()
    while True:
        loads = scan_loads(net)
        if not loads:
            break
        if len(loads) != 1:
            sys.exit(f'chain {c} forks after {len(built)} cells: {[inst.getName() for inst in loads]}')
        built.append(loads[0])
        net = loads[0].findITerm('Q').getNet()
    flops = [inst for inst in built if inst.getMaster().getName() != 'sg13g2_dllrq_1']
    if flops != chain or not reaches_port(net, f'scan_out[{c}]'):
        sys.exit(f'chain {c} as built differs from its order')
    if first_stage.search(chain[-1].getName()):
        sys.exit(f'chain {c} ends on a first stage: {chain[-1].getName()}')

# Hops after legalization
hops = []
summary = []
for c, chain in enumerate(chains):
    places = [centre(inst) for inst in chain]
    steps = [(distance(places[k], places[k + 1]), chain[k].getName(), chain[k + 1].getName())
             for k in range(len(chain) - 1)]
    hops += steps
    summary.append((c, len(chain), sum(1 for lockup in lockups if lockup[0] == c),
                    sum(step[0] for step in steps), max(steps)[0],
                    distance(port_point(f'scan_in[{c}]'), places[0]),
                    distance(places[-1], port_point(f'scan_out[{c}]'))))
longest = max(hops)
print('chain  length  lockups  wire_um  longest_hop_um  scan_in_um  scan_out_um')
for c, length, latches, wire, hop, wire_in, wire_out in summary:
    print(f'{c:5d}  {length:6d}  {latches:7d}  {wire:7.0f}  {hop:14.1f}  {wire_in:10.0f}  {wire_out:11.0f}')
print(f'Longest hop: {longest[0]:.1f} um (Manhattan, cell centres), {longest[1]} to {longest[2]}')
if longest[0] > args.max_hop:
    sys.exit(f'a hop exceeds {args.max_hop} um')

# Chain definition
with open(args.chains, 'w') as out:
    out.write(f'# Generated by flow/scan_stitch.py from {args.input}\n')
    out.write('# chain NAME SCAN_IN SCAN_OUT length FLOPS lockups LATCHES, then flops from scan_in on, '
              'and each lockup latch where it sits\n')
    for c, chain in enumerate(chains):
        latches = {lockup[3]: lockup for lockup in lockups if lockup[0] == c}
        out.write(f'chain chain{c} scan_in[{c}] scan_out[{c}] length {len(chain)} lockups {len(latches)}\n')
        for inst in chain:
            if inst.getName() in latches:
                lockup = latches[inst.getName()]
                out.write(f'lockup {lockup[1]} {domain_of[lockup[2]]} {domain_of[lockup[3]]}\n')
            out.write(f'flop {inst.getName()} {domain_of[inst.getName()]}\n')
        out.write(f'end chain{c}\n')

design.evalTclString(f'write_db {args.output}')
print(f'Scan stitched in {time.time() - started:.0f} s')
