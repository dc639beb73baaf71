#!/usr/bin/env python3
"""Outline, pins, feed points and obstructions of the block's LEF abstract: run with python3."""

import argparse
import fnmatch
import os
import re
import sys
import tomllib

parser = argparse.ArgumentParser()
parser.add_argument('lef', help='abstract, e.g. build/flow/views/notchback_ddt.lef')
parser.add_argument('--netlist', required=True, help='routed Verilog netlist, for the port list')
parser.add_argument('--def', dest='def_file', required=True, help='final DEF, for the die area')
parser.add_argument('--config', default='signoff/notchback_ddt.toml',
                    help='sign-off configuration with the feed points')
parser.add_argument('--break', dest='broken', metavar='LEF',
                    help='write a copy with a feed point moved, a pin left out and a pin obstructed, and check nothing')
args = parser.parse_args()

# Edges of the integration notes, section Pins, and the layer of each edge
EDGES = {
    'west': ['pil_*', 'core_clk'],
    'east': ['rpt_*', 'ahb_*', 'fabric_clk'],
    'south': ['tck', 'tap_*', 'scan_*', 'core_rst_n', 'fabric_rst_n'],
}
EDGE_LAYERS = {'west': 'Metal3', 'east': 'Metal3', 'south': 'Metal2', 'north': 'Metal2'}
OBSTRUCTED_LAYERS = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']


def fail(message):
    print(message)
    print('abstract_lef_check: FAIL')
    sys.exit(1)


for path in (args.lef, args.netlist, args.def_file, args.config):
    if not os.path.isfile(path):
        fail(f'cannot read {path}')

with open(args.lef) as lef_file:
    lines = lef_file.read().splitlines()
units = next((line.split()[2] for line in lines if line.split()[:2] == ['DATABASE', 'MICRONS']), None)
if units is None:
    fail(f'no DATABASE MICRONS in {args.lef}')
DBU = int(units)

# LEF, as the abstract writer lays it out
size = None
pins = {}
obstructions = []
pin = None
layer = None
in_obstructions = False
for number, line in enumerate(lines, 1):
    words = line.replace(';', ' ').split()
    if not words:
        continue
    if words[0] == 'SIZE' and len(words) == 4:
        size = (round(float(words[1]) * DBU), round(float(words[3]) * DBU))
    elif words[0] == 'PIN' and len(words) == 2:
        pin = pins.setdefault(words[1], {'direction': None, 'use': None, 'ports': []})
    elif words[0] == 'DIRECTION' and pin is not None:
        pin['direction'] = words[1]
    elif words[0] == 'USE' and pin is not None:
        pin['use'] = words[1]
    elif words[0] == 'PORT' and pin is not None:
        pin['ports'].append([])
    elif words[0] == 'OBS':
        in_obstructions = True
        pin = None
    elif words[0] == 'LAYER':
        layer = words[1]
    elif words[0] == 'RECT':
        rect = tuple(round(float(value) * DBU) for value in words[1:5])
        if in_obstructions:
            obstructions.append((layer, rect))
        elif pin is not None and pin['ports']:
            pin['ports'][-1].append((layer, rect))
        else:
            fail(f'{args.lef}:{number}: RECT outside a port or the obstructions')
    elif words[0] == 'END' and len(words) == 2 and pin is not None and words[1] in pins:
        pin = None
    elif words[0] == 'POLYGON':
        fail(f'{args.lef}:{number}: POLYGON, which this check does not read')

if args.broken:
    signal_names = [name for name, info in pins.items() if info['use'] == 'SIGNAL']
    dropped = signal_names[0]
    covered_name, covered = next((name, rect) for name in signal_names[1:] for port in pins[name]['ports']
                                 for layer, rect in port if layer == 'Metal3')
    out = []
    skip = moved = in_vdd = in_obstructions = False
    for line in lines:
        words = line.replace(';', ' ').split()
        if words[:2] == ['PIN', dropped]:
            skip = True
        if skip:
            skip = words[:2] != ['END', dropped]
            continue
        if words[:1] == ['PIN']:
            in_vdd = words[1] == 'VDD'
        if in_vdd and not moved and words[:1] == ['RECT']:
            x_low, y_low, x_high, y_high = (float(value) for value in words[1:5])
            line = f'        RECT  {x_low + 10:g} {y_low:g} {x_high + 10:g} {y_high:g} ;'
            moved = True
        out.append(line)
        in_obstructions = in_obstructions or words[:1] == ['OBS']
        if in_obstructions and words[:2] == ['LAYER', 'Metal3']:
            out.append('     RECT  ' + ' '.join(f'{value / DBU:g}' for value in covered) + ' ;')
    with open(args.broken, 'w') as broken:
        broken.write('\n'.join(out) + '\n')
    print(f'wrote {args.broken}: the first VDD feed point 10 um east, {dropped} left out, {covered_name} obstructed')
    sys.exit(0)

# Expected ports, directions and die
ports = {}
with open(args.netlist) as netlist:
    text = netlist.read()
header = re.search(r'\bmodule\s+notchback_ddt\b.*?;(.*?)\bendmodule\b', text, re.S)
if header is None:
    fail(f'no module notchback_ddt in {args.netlist}')
for direction, msb, lsb, names in re.findall(r'^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^;]+);',
                                             header.group(1), re.M):
    for name in (name.strip() for name in names.split(',')):
        if msb:
            low, high = sorted((int(msb), int(lsb)))
            ports.update({f'{name}[{bit}]': direction for bit in range(low, high + 1)})
        else:
            ports[name] = direction

die = None
def_units = DBU
with open(args.def_file) as def_file:
    for line in def_file:
        units_match = re.match(r'\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)', line)
        if units_match:
            def_units = int(units_match.group(1))
        match = re.match(r'\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)', line)
        if match:
            x_low, y_low, x_high, y_high = (int(value) * DBU // def_units for value in match.groups())
            die = (x_high - x_low, y_high - y_low)
            break
        if line.startswith('COMPONENTS'):
            break
if die is None:
    fail(f'no DIEAREA in {args.def_file}')

with open(args.config, 'rb') as config_file:
    sources = tomllib.load(config_file)['power']['sources']

results = []


def report(item, problems, summary):
    results.append(not problems)
    for problem in problems[:10]:
        print(f'  {problem}')
    if len(problems) > 10:
        print(f'  ... {len(problems) - 10} more')
    print(f'{item}: {summary}: {"PASS" if not problems else "FAIL"}')


# Outline
report('Outline', [] if size == die else [f'SIZE {size} against the die {die}'],
       f'{size[0] / DBU:g} x {size[1] / DBU:g} um' if size else 'no SIZE')

# Signal pins: one on each port, on its edge and layer
signal = {name: info for name, info in pins.items() if info['use'] == 'SIGNAL'}
problems = [f'{name}: no pin' for name in sorted(set(ports) - set(signal))]
problems += [f'{name}: no such port' for name in sorted(set(signal) - set(ports))]
counts = dict.fromkeys(EDGES, 0)
for name in sorted(set(signal) & set(ports)):
    info = signal[name]
    shapes = [shape for port in info['ports'] for shape in port]
    expected = ports[name].upper()
    if info['direction'] != expected:
        problems.append(f'{name}: DIRECTION {info["direction"]}, port is {expected}')
    edge = next((edge for edge, patterns in EDGES.items()
                 if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)), None)
    if len(shapes) != 1:
        problems.append(f'{name}: {len(shapes)} shapes')
        continue
    layer, (x_low, y_low, x_high, y_high) = shapes[0]
    touches = [side for side, hit in (('west', x_low == 0), ('east', x_high == die[0]),
                                      ('south', y_low == 0), ('north', y_high == die[1])) if hit]
    if touches != [edge]:
        problems.append(f'{name}: on {", ".join(touches) or "no edge"}, expected {edge}')
    elif layer != EDGE_LAYERS[edge]:
        problems.append(f'{name}: on {layer}, expected {EDGE_LAYERS[edge]}')
    else:
        counts[edge] += 1
report('Signal pins', problems,
       f'{len(signal)} pins for {len(ports)} ports, ' + ', '.join(f'{count} {edge}' for edge, count in counts.items()))

# Feed points: exactly the configured ones, each a port of its rail on its layer
problems = []
uses = {'VDD': 'POWER', 'VSS': 'GROUND'}
for net, points in sources.items():
    info = pins.get(net)
    if info is None:
        problems.append(f'{net}: no pin')
        continue
    if info['use'] != uses.get(net, info['use']):
        problems.append(f'{net}: USE {info["use"]}')
    found = sorted((layer, (rect[0] + rect[2]) / 2, (rect[1] + rect[3]) / 2)
                   for port in info['ports'] for layer, rect in port)
    wanted = sorted((layer, round(x * DBU), round(y * DBU)) for layer, x, y in points)
    if found != wanted:
        extra = [point for point in found if point not in wanted]
        missing = [point for point in wanted if point not in found]
        problems.append(f'{net}: centres not configured {[(l, x / DBU, y / DBU) for l, x, y in extra]}, '
                        f'configured points without a pin {[(l, x / DBU, y / DBU) for l, x, y in missing]}')
others = sorted(name for name, info in pins.items() if info['use'] != 'SIGNAL' and name not in sources)
problems += [f'{name}: USE {pins[name]["use"]} with no feed points configured' for name in others]
layers = {net: '/'.join(sorted({point[0] for point in points})) for net, points in sources.items()}
report('Feed points', problems, ', '.join(f'{net} {len(points)} on {layers[net]}' for net, points in sources.items()))

# Obstructions on every routing layer, inside the die and clear of every pin
problems = [f'no obstruction on {layer}' for layer in OBSTRUCTED_LAYERS
            if not any(shape[0] == layer for shape in obstructions)]
problems += [f'{layer} {rect} outside the die' for layer, rect in obstructions
             if rect[0] < 0 or rect[1] < 0 or rect[2] > die[0] or rect[3] > die[1]]
pin_shapes = [(name, layer, rect) for name, info in pins.items() for port in info['ports'] for layer, rect in port]
by_layer = {}
for layer, rect in obstructions:
    by_layer.setdefault(layer, []).append(rect)
for name, layer, rect in pin_shapes:
    for other in by_layer.get(layer, []):
        if rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]:
            problems.append(f'{name} on {layer} under the obstruction {tuple(value / DBU for value in other)}')
            break
report('Obstructions', problems,
       f'{len(obstructions)} rectangles on ' + ', '.join(layer for layer in OBSTRUCTED_LAYERS if layer in by_layer))

print(f'abstract_lef_check: {"PASS" if all(results) else "FAIL"}')
sys.exit(0 if all(results) else 1)
