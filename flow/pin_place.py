"""Pins by edge: pilot and core clock west, report and AHB east, test and resets south."""

import os
import re
import sys

import odb
from openroad import Design, Tech

build = os.environ['FLOW_BUILD']
tech = Tech()
design = Design(tech)
design.readDb(f'{build}/2_2_macro_place.odb')
design.evalTclString('source flow/settings.tcl')
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def number(name):
    return float(design.evalTclString(f'set {name}'))


def to_dbu(microns):
    return int(round(microns * dbu))


def bit_order(name):
    match = re.match(r'(.*)\[(\d+)\]$', name)
    return (match.group(1), int(match.group(2))) if match else (name, -1)


terms = {term.getName(): term for term in block.getBTerms()}


def group(*patterns):
    """Ports matching the patterns, in pattern order, bus bits from the highest down."""
    names = []
    for pattern in patterns:
        matched = sorted((n for n in terms if re.fullmatch(pattern, n) and n not in names),
                         key=bit_order, reverse=True)
        if not matched:
            sys.exit(f'no port matches {pattern}')
        names += matched
    return names


horizontal = block.getTech().findLayer(design.evalTclString('set horizontal_pin_layer'))
vertical = block.getTech().findLayer(design.evalTclString('set vertical_pin_layer'))
x_pitch = to_dbu(number('track_x_pitch'))
y_pitch = to_dbu(number('track_y_pitch'))
length = to_dbu(number('pin_length'))
placed = {}


def put(name, edge, position):
    """Pin on the track nearest position along its edge."""
    term = terms[name]
    if edge in ('west', 'east'):
        y = (position + y_pitch // 2) // y_pitch * y_pitch
        half = horizontal.getWidth() // 2
        x = die.xMin() if edge == 'west' else die.xMax() - length
        box = (horizontal, x, y - half, x + length, y + half)
    else:
        x = (position + x_pitch // 2) // x_pitch * x_pitch
        half = vertical.getWidth() // 2
        box = (vertical, x - half, die.yMin(), x + half, die.yMin() + length)
    for pin in term.getBPins():
        odb.dbBPin_destroy(pin)
    pin = odb.dbBPin_create(term)
    odb.dbBox_create(pin, *box)
    pin.setPlacementStatus('FIRM')
    placed[name] = (edge, box[1] + box[3] >> 1, box[2] + box[4] >> 1)


def row(names, edge, center, pitch):
    """A group of pins at a fixed pitch, centered on center, north to south or west to east."""
    step = to_dbu(pitch)
    start = center + (len(names) - 1) * step // 2 if edge in ('west', 'east') \
        else center - (len(names) - 1) * step // 2
    for i, name in enumerate(names):
        put(name, edge, start - i * step if edge in ('west', 'east') else start + i * step)


middle_y = (die.yMin() + die.yMax()) // 2
width = die.xMax() - die.xMin()

# West: pilot stream in the middle, core clock at the south end
row(group(r'pil_valid', r'pil_ready', r'pil_first', r'pil_bin\[\d+\]', r'pil_i\[\d+\]', r'pil_q\[\d+\]'),
    'west', middle_y, number('pin_pitch_west'))
put('core_clk', 'west', core.yMin() + to_dbu(10))

# East, middle third: AHB with its clock, then the report stream
row(group(r'ahb_hsel', r'ahb_htrans\[\d+\]', r'ahb_hwrite', r'ahb_hsize\[\d+\]', r'ahb_hburst\[\d+\]',
          r'ahb_hprot\[\d+\]', r'ahb_hready', r'ahb_haddr\[\d+\]', r'fabric_clk', r'ahb_hwdata\[\d+\]',
          r'ahb_hreadyout', r'ahb_hresp', r'ahb_hrdata\[\d+\]',
          r'rpt_tvalid', r'rpt_tready', r'rpt_tlast', r'rpt_tdata\[\d+\]'),
    'east', middle_y, number('pin_pitch_east'))

# South: resets near their domains, TAP in the middle, scan pairs spread for stitching by location
south_pitch = number('pin_pitch_south')
put('core_rst_n', 'south', core.xMin() + to_dbu(40))
put('fabric_rst_n', 'south', core.xMax() - to_dbu(40))
row(group(r'tck', r'tap_trst_n', r'tap_tms', r'tap_tdi', r'tap_tdo', r'tap_tdo_en', r'scan_en'),
    'south', die.xMin() + width // 2, south_pitch)
chains = len(group(r'scan_in\[\d+\]'))
for chain in range(chains):
    row([f'scan_in[{chain}]', f'scan_out[{chain}]'], 'south',
        die.xMin() + width * (2 * chain + 1) // (2 * chains), south_pitch)

unplaced = sorted(set(terms) - set(placed))
if unplaced:
    sys.exit(f'ports without an edge: {unplaced}')
for edge in ('west', 'east', 'south'):
    spots = sorted(p[1] if edge == 'south' else p[2] for p in placed.values() if p[0] == edge)
    if any(b - a < 2 * min(x_pitch, y_pitch) for a, b in zip(spots, spots[1:])):
        sys.exit(f'pins crowd on the {edge} edge')
    print(f'{edge}: {len(spots)} pins, {spots[0] / dbu:.2f} .. {spots[-1] / dbu:.2f} um')

design.writeDb(f'{build}/2_3_pin_place.odb')
