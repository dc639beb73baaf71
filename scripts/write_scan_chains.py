#!/usr/bin/env python3
"""Scan chains of a layout database as built, traced port to port: run with openroad -python -exit."""

import argparse
import collections
import re
import sys
import time

import odb

parser = argparse.ArgumentParser()
parser.add_argument('db', help='layout database, e.g. build/flow/7_final.odb')
parser.add_argument('--output', help='chain definition to write')
parser.add_argument('--compare', metavar='CHAINS', help='chain definition of the stitch stage to compare with')
parser.add_argument('--count', type=int, default=8)
parser.add_argument('--break', dest='broken', metavar='ODB',
                    help='write a copy with one scan input disconnected, and trace nothing')
args = parser.parse_args()
started = time.time()

database = odb.dbDatabase.create()
if odb.read_db(database, args.db) is None:
    sys.exit(f'cannot read {args.db}')
block = database.getChip().getBlock()
clock_ports = ('core_clk', 'fabric_clk', 'tck')


def kind(inst):
    name = inst.getMaster().getName()
    if re.match(r'sg13g2_sdf', name):
        return 'flop'
    if re.match(r'sg13g2_s?df', name):
        return 'plain flop'
    if re.match(r'sg13g2_dl[lh]', name):
        return 'latch'
    if re.match(r'sg13g2_(buf|clkbuf|dlygate|dlyb)', name):
        return 'buffer'
    if re.match(r'sg13g2_(inv|clkinv)', name):
        return 'inverter'
    if re.match(r'sg13g2_s?lgcp', name):
        return 'clock gate'
    return 'other'


def output_net(inst, pin=None):
    outputs = [term for term in inst.getITerms() if term.isOutputSignal()
               and (pin is None or term.getMTerm().getName() == pin)]
    return outputs[0].getNet() if len(outputs) == 1 else None


# Next element on the scan path of a net: a scan input, a lockup latch or a scan output port,
# through buffers and inverters, each with the cells on the way
def scan_targets(net, path=()):
    found = []
    if net is None or len(path) > 32:
        return found
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        pin = term.getMTerm().getName()
        cell = kind(inst)
        if cell == 'flop' and pin == 'SCD':
            found.append(('flop', inst, path))
        elif cell == 'latch' and pin == 'D':
            found.append(('lockup', inst, path))
        elif cell in ('buffer', 'inverter'):
            found += scan_targets(output_net(inst), path + (inst,))
    for term in net.getBTerms():
        if term.getIoType() == 'OUTPUT' and term.getName().startswith('scan_out['):
            found.append(('port', term.getName(), path))
    return found


# A broken copy for the check's own test: the middle flop of chain 3 loses its scan input
if args.broken:
    chain = []
    net = block.findBTerm('scan_in[3]').getNet()
    while len(chain) < 10000:
        targets = scan_targets(net)
        if len(targets) != 1 or targets[0][0] == 'port':
            break
        chain.append(targets[0][1])
        net = output_net(targets[0][1], 'Q')
    flops = [inst for inst in chain if kind(inst) == 'flop']
    if len(flops) < 10:
        sys.exit('chain 3 is too short to break')
    victim = flops[len(flops) // 2]
    victim.findITerm('SCD').disconnect()
    odb.write_db(database, args.broken)
    print(f'{args.broken}: SCD of {victim.getName()} disconnected, flop {len(flops) // 2} of chain 3')
    sys.exit(0)

errors = []


def error(message):
    errors.append(message)
    if len(errors) <= 20:
        print(f'ERROR: {message}')


# Clock tree of every register and lockup latch, with the parity of its inverters
domain_of = {}
inverted = {}
other_clock_loads = collections.Counter()


def trace_clock(net, port, parity, depth=0):
    if net is None or depth > 64:
        return
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        pin = term.getMTerm().getName()
        cell = kind(inst)
        if (cell in ('flop', 'plain flop') and pin == 'CLK') or (cell == 'latch' and pin in ('GATE', 'GATE_N')):
            if inst.getName() in domain_of:
                error(f'{inst.getName()} is clocked from {domain_of[inst.getName()]} and {port}')
            domain_of[inst.getName()] = port
            inverted[inst.getName()] = parity
        elif cell == 'clock gate' and pin == 'CLK':
            trace_clock(output_net(inst), port, parity, depth + 1)
        elif cell == 'buffer':
            trace_clock(output_net(inst), port, parity, depth + 1)
        elif cell == 'inverter':
            trace_clock(output_net(inst), port, not parity, depth + 1)
        else:
            other_clock_loads[inst.getMaster().getName()] += 1


for port in clock_ports:
    trace_clock(block.findBTerm(port).getNet(), port, False)


# Scan enable loads through buffers
def enable_loads(net, seen):
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        if kind(inst) == 'buffer' and output_net(inst) is not None:
            enable_loads(output_net(inst), seen)
        elif term.getMTerm().getName() == 'SCE':
            seen.add(inst.getName())
    return seen


enabled = enable_loads(block.findBTerm('scan_en').getNet(), set())


chains = []
on_chain = {}
for c in range(args.count):
    scan_in = f'scan_in[{c}]'
    scan_out = f'scan_out[{c}]'
    port = block.findBTerm(scan_in)
    if port is None or block.findBTerm(scan_out) is None:
        error(f'no port {scan_in} or {scan_out}')
        chains.append(None)
        continue
    elements = []
    net = port.getNet()
    ended = False
    while not ended:
        targets = scan_targets(net)
        flops = sum(1 for element in elements if element[0] == 'flop')
        where = f'chain {c} after {flops} flops, net {net.getName() if net else "none"}'
        if not targets:
            error(f'{where}: no scan input, lockup latch or scan output follows')
            break
        if len(targets) > 1:
            names = [target[1] if isinstance(target[1], str) else target[1].getName() for target in targets]
            error(f'{where}: the path forks to {names[:4]}')
            break
        target, inst, path = targets[0]
        inverters = [cell.getName() for cell in path if kind(cell) == 'inverter']
        if inverters:
            error(f'{where}: inverters on the scan path, {inverters}')
            break
        elements += [('buffer', buffer) for buffer in path]
        if target == 'port':
            if inst != scan_out:
                error(f'{where}: reaches {inst}, not {scan_out}')
            ended = True
        elif inst.getName() in on_chain:
            error(f'{where}: {inst.getName()} is already on chain {on_chain[inst.getName()]}')
            break
        else:
            on_chain[inst.getName()] = c
            elements.append((target, inst))
            net = output_net(inst, 'Q')
    chains.append(elements if ended else None)

# Every chain flop shifts on scan_en from the clock tree that its segment names
for c, elements in enumerate(chains):
    if elements is None:
        continue
    previous = None
    pending_latch = None
    for element, inst in elements:
        name = inst.getName()
        if element == 'buffer':
            continue
        domain = domain_of.get(name)
        if domain is None:
            error(f'chain {c}: {name} reaches no clock port')
            continue
        if element == 'lockup':
            if previous is None or pending_latch is not None:
                error(f'chain {c}: lockup latch {name} does not follow a flop')
            elif domain != domain_of[previous.getName()]:
                error(f'chain {c}: lockup latch {name} is clocked from {domain}, the flop before it from '
                      f'{domain_of[previous.getName()]}')
            pending_latch = inst
            continue
        if inverted[name]:
            error(f'chain {c}: {name} is clocked on the falling edge of {domain}')
        if name not in enabled:
            error(f'chain {c}: SCE of {name} is not on scan_en')
        if previous is not None:
            change = domain != domain_of[previous.getName()]
            if change and pending_latch is None:
                error(f'chain {c}: no lockup latch from {previous.getName()} ({domain_of[previous.getName()]}) '
                      f'to {name} ({domain})')
            if not change and pending_latch is not None:
                error(f'chain {c}: lockup latch {pending_latch.getName()} between two {domain} flops')
        previous = inst
        pending_latch = None
    if pending_latch is not None:
        error(f'chain {c}: lockup latch {pending_latch.getName()} before scan_out[{c}]')

# Scan flops off the chains must be the TAP's, with their scan enable held off
scan_flops = [inst for inst in block.getInsts() if kind(inst) == 'flop']
plain_flops = [inst.getName() for inst in block.getInsts() if kind(inst) == 'plain flop']
if plain_flops:
    error(f'{len(plain_flops)} flops have no scan input, for example {plain_flops[0]}')
off_chain = [inst for inst in scan_flops if inst.getName() not in on_chain]
for inst in off_chain:
    if domain_of.get(inst.getName()) != 'tck':
        error(f'{inst.getName()} ({domain_of.get(inst.getName(), "no clock")}) is on no chain')
    elif inst.getName() in enabled:
        error(f'TAP flop {inst.getName()} shifts on scan_en')
for name, c in on_chain.items():
    if domain_of.get(name) == 'tck':
        error(f'TAP flop {name} is on chain {c}')
latches = [inst.getName() for inst in block.getInsts() if kind(inst) == 'latch']
stray = [name for name in latches if name not in on_chain]
if stray:
    error(f'{len(stray)} latches on no chain, for example {stray[0]}')

flop_domains = collections.Counter(domain_of.get(inst.getName(), 'none') for inst in scan_flops)
print(f'Scan flops by clock tree: {dict(flop_domains)}, {len(scan_flops) - len(off_chain)} on chains, '
      f'{len(off_chain)} off chains')
if other_clock_loads:
    print(f'Other loads on the clock trees: {dict(other_clock_loads)}')


# Runs of one clock tree along a chain, by flop position from scan_in
def segments(elements):
    found = []
    position = 0
    for element, inst in elements:
        if element != 'flop':
            continue
        domain = domain_of[inst.getName()]
        if found and found[-1][0] == domain:
            found[-1][2] = position
        else:
            found.append([domain, position, position])
        position += 1
    return found


if not errors:
    print('chain  scan_in     scan_out     length  lockups  buffers  segments')
    for c, elements in enumerate(chains):
        counts = collections.Counter(element for element, _ in elements)
        runs = ', '.join(f'{domain} {first}-{last}' for domain, first, last in segments(elements))
        print(f'{c:5d}  {f"scan_in[{c}]":10s}  {f"scan_out[{c}]":11s}  {counts["flop"]:6d}  {counts["lockup"]:7d}  '
              f'{counts["buffer"]:7d}  {runs}')
    buffers = collections.Counter(inst.getMaster().getName() for elements in chains
                                  for element, inst in elements if element == 'buffer')
    print(f'Buffers on the scan paths: {dict(sorted(buffers.items()))}')


# Chain definition of the stitch stage: flops, their trees and the lockup latches by position
def read_chains(path):
    found = {}
    current = None
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith('#'):
                continue
            if words[0] == 'chain':
                current = found[words[1]] = {'ports': (words[2], words[3]), 'length': int(words[5]),
                                             'flops': [], 'lockups': []}
            elif words[0] == 'flop' and current is not None:
                current['flops'].append((words[1], words[2]))
            elif words[0] == 'lockup' and current is not None:
                current['lockups'].append((len(current['flops']), words[1], words[2], words[3]))
            elif words[0] in ('end', 'segment', 'buffer'):
                pass
            else:
                sys.exit(f'{path}:{number}: cannot read "{line.strip()}"')
    return found


if args.compare and not errors:
    stitched = read_chains(args.compare)
    differences = 0
    for c, elements in enumerate(chains):
        name = f'chain{c}'
        traced_flops = [(inst.getName(), domain_of[inst.getName()]) for element, inst in elements if element == 'flop']
        traced_lockups = []
        position = 0
        for index, (element, inst) in enumerate(elements):
            if element == 'flop':
                position += 1
            elif element == 'lockup':
                following = next(domain_of[other.getName()] for kind_, other in elements[index:] if kind_ == 'flop')
                traced_lockups.append((position, inst.getName(), domain_of[inst.getName()], following))
        notes = []
        old = stitched.get(name)
        if old is None:
            notes.append('missing from the stitch-time file')
        else:
            if old['ports'] != (f'scan_in[{c}]', f'scan_out[{c}]'):
                notes.append(f'ports {old["ports"]} at stitch time')
            if old['length'] != len(traced_flops) or len(old['flops']) != len(traced_flops):
                notes.append(f'length {len(traced_flops)}, {old["length"]} at stitch time')
            moved = [k for k, (a, b) in enumerate(zip(old['flops'], traced_flops)) if a[0] != b[0]]
            if moved:
                notes.append(f'{len(moved)} flops in other places, first at {moved[0]}: '
                             f'{traced_flops[moved[0]][0]}, {old["flops"][moved[0]][0]} at stitch time')
            retimed = [k for k, (a, b) in enumerate(zip(old['flops'], traced_flops)) if a[0] == b[0] and a[1] != b[1]]
            if retimed:
                notes.append(f'{len(retimed)} flops on another clock tree, first {traced_flops[retimed[0]][0]}')
            if old['lockups'] != traced_lockups:
                notes.append(f'lockups {traced_lockups}, {old["lockups"]} at stitch time')
        buffers = sum(1 for element, _ in elements if element == 'buffer')
        differences += len(notes)
        print(f'compare {name}: ' + ('; '.join(notes) if notes else 'same ports, length, order, trees and lockups')
              + f'; {buffers} buffers on the path, which the stitch-time file does not list')
    print(f'COMPARE {differences} differences from {args.compare}')

if errors:
    print(f'SCAN_CHAINS FAIL: {len(errors)} errors on {args.db}')
    sys.exit(1)

if args.output:
    with open(args.output, 'w') as out:
        out.write(f'# Generated by scripts/write_scan_chains.py from {args.db}\n')
        out.write('# chain NAME SCAN_IN SCAN_OUT length FLOPS lockups LATCHES buffers BUFFERS segments SEGMENTS, '
                  'then each segment, then from scan_in on every flop, buffer and lockup latch where it sits\n')
        out.write('# segment INDEX TREE first POSITION last POSITION length FLOPS, positions counted from 0 at scan_in\n')
        for c, elements in enumerate(chains):
            counts = collections.Counter(element for element, _ in elements)
            runs = segments(elements)
            out.write(f'chain chain{c} scan_in[{c}] scan_out[{c}] length {counts["flop"]} lockups {counts["lockup"]} '
                      f'buffers {counts["buffer"]} segments {len(runs)}\n')
            for index, (domain, first, last) in enumerate(runs):
                out.write(f'segment {index} {domain} first {first} last {last} length {last - first + 1}\n')
            for position, (element, inst) in enumerate(elements):
                name = inst.getName()
                if element == 'flop':
                    out.write(f'flop {name} {domain_of[name]}\n')
                elif element == 'buffer':
                    out.write(f'buffer {name} {inst.getMaster().getName()}\n')
                else:
                    following = next(domain_of[other.getName()] for kind_, other in elements[position:]
                                     if kind_ == 'flop')
                    out.write(f'lockup {name} {domain_of[name]} {following}\n')
            out.write(f'end chain{c}\n')
    print(f'Written {args.output}')
print(f'SCAN_CHAINS PASS: {args.count} chains traced in {time.time() - started:.0f} s')
