#!/usr/bin/env python3
"""TopMetal2 spacing of the power grid in a GDS, by the kit's TM2.b and TM2.bR: run with $PYTHON_EXE."""

import argparse
import json
import os
import sys

import klayout.db as kdb

tech = os.path.join(os.environ.get('PDK_ROOT', '/opt/pdk'), 'ihp-sg13g2/libs.tech/klayout/tech')
parser = argparse.ArgumentParser()
parser.add_argument('gds', help='layout, e.g. build/flow/6_final.gds')
parser.add_argument('--rules', default=os.path.join(tech, 'drc/rule_decks/sg13g2_tech_default.json'),
                    help="the kit's rule values")
parser.add_argument('--layer-map', default=os.path.join(tech, 'sg13g2.map'), help="the kit's layer map")
parser.add_argument('--break', dest='broken', metavar='GDS',
                    help='write the TopMetal2 shapes with one wide line 1 um too close to another, and check nothing')
args = parser.parse_args()


def fail(message):
    print(message)
    print('tm2_spacing_check: FAIL')
    sys.exit(1)


for path in (args.gds, args.rules, args.layer_map):
    if not os.path.isfile(path):
        fail(f'cannot read {path}')

# Drawn TopMetal2 is the layer that carries routing (NET) in the kit's map
drawn = None
with open(args.layer_map) as layer_map:
    for line in layer_map:
        fields = line.split()
        if len(fields) == 4 and fields[0] == 'TopMetal2' and 'NET' in fields[1].split(','):
            drawn = (int(fields[2]), int(fields[3]))
if drawn is None:
    fail(f'no TopMetal2 NET line in {args.layer_map}')

with open(args.rules) as rules_file:
    rules = json.load(rules_file)
values = {}
for section in rules.values() if isinstance(rules, dict) else []:
    if isinstance(section, dict):
        values.update({key: value for key, value in section.items() if key.startswith('TM2_')})
missing = [key for key in ('TM2_b', 'TM2_bR', 'TM2_bR_w', 'TM2_bR_cr') if key not in values]
if missing:
    fail(f'{", ".join(missing)} not in {args.rules}')
space = float(values['TM2_b'])
wide_space = float(values['TM2_bR'])
wide_width = float(values['TM2_bR_w'])
wide_run = float(values['TM2_bR_cr'])

layout = kdb.Layout()
layout.read(args.gds)
tops = layout.top_cells()
if len(tops) != 1:
    fail(f'{len(tops)} top cells in {args.gds}')
top = tops[0]
dbu = layout.dbu
layer = layout.find_layer(*drawn)
metal = kdb.Region() if layer is None else kdb.Region(top.begin_shapes_rec(layer))
metal.merge()
if metal.is_empty():
    fail(f'no TopMetal2 ({drawn[0]}/{drawn[1]}) shapes in {args.gds}')


def dbu_of(value):
    return int(round(value / dbu))


# Lines wider than TM2_bR_w survive shrinking by half that width and growing back
half = dbu_of(wide_width / 2)
wide = metal.sized(-half).sized(half)

if args.broken:
    bar = max(wide.each(), key=lambda polygon: polygon.area()).bbox()
    if bar.width() >= bar.height():
        copy = bar.moved(0, bar.height() + dbu_of(wide_space - 1.0))
    else:
        copy = bar.moved(bar.width() + dbu_of(wide_space - 1.0), 0)
    out = kdb.Layout()
    out.dbu = dbu
    cell = out.create_cell(top.name)
    target = out.layer(*drawn)
    cell.shapes(target).insert(metal)
    cell.shapes(target).insert(copy)
    out.write(args.broken)
    print(f'wrote {args.broken}: TopMetal2 only, with a copy of the line at {bar.to_dtype(dbu)} um '
          f'{wide_space - 1.0:g} um beside it')
    sys.exit(0)

narrow_pairs = metal.space_check(dbu_of(space))

# Wide parts against all of the metal, unshielded: each wide part is also in the metal, and
# with shielding its neighbor's own edge there hides the neighbor
run = dbu_of(wide_run) + 1


def beside_wide(distance):
    return wide.separation_check(metal, dbu_of(distance), False, kdb.Metrics.Euclidian, None, run, None, False)


wide_pairs = beside_wide(wide_space)
nearby = beside_wide(2 * wide_space)
closest = min((pair.distance() for pair in nearby.each()), default=None)


def where(pairs):
    return [f'({pair.bbox().center().x * dbu:.2f}, {pair.bbox().center().y * dbu:.2f}) '
            f'{pair.distance() * dbu:.3f} um' for pair in list(pairs.each())[:10]]


print(f'TopMetal2 {drawn[0]}/{drawn[1]} in {top.name}: {metal.count()} merged shapes, '
      f'{wide.count()} parts wider than {wide_width:g} um')
print(f'TM2.b, space at least {space:g} um: {narrow_pairs.count()} edge pairs closer: '
      f'{"PASS" if narrow_pairs.is_empty() else "FAIL"}')
for text in where(narrow_pairs):
    print(f'  {text}')
closest_text = 'none' if closest is None else f'{closest * dbu:.3f} um'
print(f'TM2.bR, space at least {wide_space:g} um beside a line wider than {wide_width:g} um over more '
      f'than {wide_run:g} um: {wide_pairs.count()} edge pairs closer, closest such neighbor {closest_text}: '
      f'{"PASS" if wide_pairs.is_empty() else "FAIL"}')
for text in where(wide_pairs):
    print(f'  {text}')
passed = narrow_pairs.is_empty() and wide_pairs.is_empty()
print(f'tm2_spacing_check: {"PASS" if passed else "FAIL"}')
sys.exit(0 if passed else 1)
