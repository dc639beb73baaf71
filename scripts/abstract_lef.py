#!/usr/bin/env python3
"""LEF abstract of the final database with each rail's feed points as its pins: run with openroad -python -exit."""

import argparse
import os
import re
import sys
import tempfile
import tomllib

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument('db', help='final database, e.g. build/flow/7_final.odb')
parser.add_argument('--config', default='signoff/notchback_ddt.toml',
                    help='sign-off configuration with the feed points')
parser.add_argument('--output', required=True, help='LEF to write')
args = parser.parse_args()

with open(args.config, 'rb') as config_file:
    sources = tomllib.load(config_file)['power']['sources']

tech = Tech()
design = Design(tech)
design.readDb(args.db)
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()

# Feed points
#
# The database gives each rail every one of its TopMetal2 stripes and bars as the pin. The
# abstract offers only the points where sign-off's IR analysis feeds the rail, each a square as
# tall as the bar under it, so the pins are replaced here and the database is never written back.
for net, points in sources.items():
    bterm = block.findBTerm(net)
    if bterm is None:
        sys.exit(f'no supply port {net} in {args.db}')
    shapes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
              for bpin in bterm.getBPins() for box in bpin.getBoxes()]
    squares = []
    for layer, x_um, y_um in points:
        x, y = round(x_um * dbu), round(y_um * dbu)
        under = [shape for shape in shapes
                 if shape[0] == layer and shape[1] <= x <= shape[3] and shape[2] <= y <= shape[4]]
        if not under:
            sys.exit(f'{net} feed point ({x_um}, {y_um}) lies on no {layer} shape of the rail')
        bar = max(under, key=lambda shape: min(shape[3] - shape[1], shape[4] - shape[2]))
        half = min(bar[3] - bar[1], bar[4] - bar[2]) // 2
        squares.append((layer, x - half, y - half, x + half, y + half))
    for bpin in list(bterm.getBPins()):
        odb.dbBPin.destroy(bpin)
    for layer, x_low, y_low, x_high, y_high in squares:
        bpin = odb.dbBPin.create(bterm)
        odb.dbBox.create(bpin, tech.getDB().getTech().findLayer(layer), x_low, y_low, x_high, y_high)
        bpin.setPlacementStatus('FIRM')
    print(f'{net}: {len(squares)} feed points on {", ".join(sorted({square[0] for square in squares}))}, '
          f'{(squares[0][3] - squares[0][1]) / dbu:g} um squares, in place of {len(shapes)} shapes')

with tempfile.TemporaryDirectory() as scratch:
    written = os.path.join(scratch, 'abstract.lef')
    design.evalTclString(f'write_abstract_lef {written}')
    with open(written) as lef_file:
        lines = lef_file.read().splitlines()

# Obstructions clear of the pins
#
# The writer's obstructions cover every shape of the layout, pins included, and a router does
# not reach a pin under an obstruction of its own layer. Each pin is cut out of them.
rect_line = re.compile(r'^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;')
layer_line = re.compile(r'^\s*LAYER\s+(\S+)\s*;')


def rect_of(line):
    return tuple(round(float(value) * dbu) for value in rect_line.match(line).groups())


pins = {}
layer = None
start = next(index for index, line in enumerate(lines) if line.strip() == 'OBS')
end = next(index for index in range(start, len(lines)) if lines[index].strip() == 'END')
for line in lines[:start]:
    if layer_line.match(line):
        layer = layer_line.match(line).group(1)
    elif rect_line.match(line):
        pins.setdefault(layer, []).append(rect_of(line))


def subtract(rects, cut):
    kept = []
    for x_low, y_low, x_high, y_high in rects:
        if cut[0] >= x_high or cut[2] <= x_low or cut[1] >= y_high or cut[3] <= y_low:
            kept.append((x_low, y_low, x_high, y_high))
            continue
        if cut[1] > y_low:
            kept.append((x_low, y_low, x_high, cut[1]))
        if cut[3] < y_high:
            kept.append((x_low, cut[3], x_high, y_high))
        middle_low, middle_high = max(y_low, cut[1]), min(y_high, cut[3])
        if cut[0] > x_low:
            kept.append((x_low, middle_low, cut[0], middle_high))
        if cut[2] < x_high:
            kept.append((cut[2], middle_low, x_high, middle_high))
    return kept


obstructions = {}
order = []
for line in lines[start + 1:end]:
    if layer_line.match(line):
        layer = layer_line.match(line).group(1)
        order.append(layer)
    elif rect_line.match(line):
        obstructions.setdefault(layer, []).append(rect_of(line))
    elif line.strip():
        sys.exit(f'unexpected line in the obstructions: {line.strip()}')


FILLED = ['Metal1', 'Metal2', 'Metal3', 'Metal4', 'Metal5', 'TopMetal1', 'TopMetal2']


def um(value):
    return f'{value / dbu:.3f}'.rstrip('0').rstrip('.')


def overlaps(rect, other):
    return rect[0] < other[2] and other[0] < rect[2] and rect[1] < other[3] and other[1] < rect[3]


# The GDS carries density fill on every routing layer across the block (flow/fill.py), which
# the database does not hold: each of these layers is obstructed over the whole die, but the pins
die = block.getDieArea()
for layer in FILLED:
    if layer not in order:
        order.append(layer)
    obstructions[layer] = [(die.xMin(), die.yMin(), die.xMax(), die.yMax())]

body = ['  OBS']
for layer in order:
    rects = obstructions.get(layer, [])
    covered = 0
    for pin in pins.get(layer, []):
        covered += any(overlaps(rect, pin) for rect in rects)
        rects = subtract(rects, pin)
    body.append(f'    LAYER {layer} ;')
    body.extend(f'     RECT  {" ".join(um(value) for value in rect)} ;' for rect in rects)
    print(f'{layer}: {len(pins.get(layer, []))} pin shapes, {covered} of them under the writer\'s obstructions, '
          f'{len(rects)} obstruction rectangles')
body.append('  END')

with open(args.output, 'w') as output:
    output.write('\n'.join(lines[:start] + body + lines[end + 1:]) + '\n')
print(f'wrote {args.output}')
