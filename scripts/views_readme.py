#!/usr/bin/env python3
"""README.txt of the hand-off views, from the views and the logs of make views: run with python3."""

import argparse
import os
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument('--views', required=True, help='views folder, e.g. build/flow/views')
parser.add_argument('--logs', required=True, help='logs of make views')
parser.add_argument('--final', required=True, help='final database the views come from')
args = parser.parse_args()

MODES = {
    'func': 'function: core_clk 120 MHz, fabric_clk 50 MHz, tck 20 MHz, scan_en 0',
    'shift': 'scan shift: core_clk and fabric_clk 25 MHz from one source, test mode on, scan_en free',
    'capture': 'scan capture: as shift, scan_en 0',
    'mbist': 'MBIST through the TAP: function clocks, MBIST enable on, scan_en 0',
    'tap': 'scan set-up through the TAP: function clocks, test mode free, scan_en 0',
}
MODEL_MODES = ['func', 'shift', 'capture', 'tap']
CORNERS = {
    'slow': ('1.08 V, 125 C', 'wire capacitance x 1.12'),
    'fast': ('1.32 V, -40 C (SRAM macros -55 C)', 'wire capacitance x 0.88'),
    'typ': ('', 'the extraction as written, for the typical corner'),
}


def fail(message):
    sys.exit(f'views_readme: {message}')


def read(path):
    if not os.path.isfile(path):
        fail(f'cannot read {path}')
    with open(path) as stream:
        return stream.read()


def size(path):
    count = os.path.getsize(path)
    for unit, scale in (('MB', 1e6), ('kB', 1e3)):
        if count >= scale:
            return f'{count / scale:.1f} {unit}'
    return f'{count} B'


def table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    line = '  '.join('-' * width for width in widths)
    text = [line, '  '.join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), line]
    text += ['  '.join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return '\n'.join(text + [line])


def verdict(path):
    lines = [line for line in read(path).splitlines() if line.strip()]
    return lines[-1] if lines else 'empty log'


view = os.path.join(args.views, 'notchback_ddt')
rows = [
    ('GDS', 'notchback_ddt.gds', '', '', 'with fill, as DRC and LVS read it'),
    ('netlist', 'notchback_ddt.v', '', '', 'routed, no physical-only cell but the diodes'),
    ('netlist', 'notchback_ddt_pwr.v', '', '', 'with VDD and VSS, all but fillers, for LVS'),
    ('LEF', 'notchback_ddt.lef', '', '', 'abstract: pins, feed points, obstructions'),
]
rows += [('SPEF', f'notchback_ddt_{corner}.spef', '', corner, 'extracted parasitics') for corner in CORNERS]
rows += [('SDC', f'notchback_ddt_{mode}.sdc', mode, 'slow, fast', 'stand-alone, budgets as numbers') for mode in MODES]
model_views = [(mode, corner) for mode in MODEL_MODES for corner in ('slow', 'fast')]
models = [f'{view}_{mode}_{corner}.lib' for mode, corner in model_views]
rows += [('Liberty', f'notchback_ddt_{mode}_{corner}.lib', mode, corner, 'timing model of the extracted layout')
         for mode, corner in model_views]
modes_table = table(('mode', 'clocks and test controls'), list(MODES.items()))
corners_table = table(('corner', 'Liberty', 'SPEF'), [(corner, *values) for corner, values in CORNERS.items()])
views_table = table(('view', 'file', 'mode', 'corner', 'content', 'size'),
                    [row[:4] + (row[4], size(os.path.join(args.views, row[1]))) for row in rows])

# Models: arcs and the clock-to-output range at the smallest load
model_rows = []
for path in models:
    text = read(path)
    arcs = len(re.findall(r'\btiming\s*\(\s*\)', text))
    delays = []
    for group in re.finditer(r'timing_type\s*:\s*(rising|falling)_edge\s*;(.*?)\n\s{6}\}', text, re.S):
        delays += [float(values.split(',')[0])
                   for values in re.findall(r'cell_(?:rise|fall)\(\w+\)\s*\{[^}]*?values\("([^"]*)"\)', group.group(2))]
    dropped = re.search(r'^Driving cells left out: (\d+)', read(os.path.join(
        args.logs, 'model_' + os.path.basename(path)[len('notchback_ddt_'):-len('.lib')] + '.log')), re.M)
    model_rows.append((os.path.basename(path), arcs,
                       f'{min(delays):.3f} to {max(delays):.3f}' if delays else 'none',
                       dropped.group(1) if dropped else 'not logged'))
models_table = table(('model', 'timing arcs', 'clock to output, ns', 'driving cells left out'), model_rows)

# SDC: reference registers and read-back
reference_rows = []
readback_rows = []
for mode in MODES:
    text = read(f'{view}_{mode}.sdc')
    pairs = sorted(set(re.findall(r'-clock \[get_clocks \{(\w+)\}\].*?-reference_pin \[get_pins \{([^}]*)\}\]', text)))
    reference_rows += [(mode, clock, pin) for clock, pin in pairs]
    log = read(os.path.join(args.logs, f'readback_{mode}.log'))
    delays = re.search(r'^Port delays: (.*)$', log, re.M)
    readback_rows.append((mode, delays.group(1) if delays else 'no comparison', verdict(os.path.join(
        args.logs, f'readback_{mode}.log')).rsplit(': ', 1)[-1]))
references_table = table(('mode', 'clock', 'reference pin'), reference_rows)
readback_table = table(('SDC', 'port delays', 'read-back'), readback_rows)
bad_inputs = '\n'.join(f'  {line}' for line in read(os.path.join(args.logs, 'readback_bad.log')).splitlines())

lef_log = read(os.path.join(args.logs, 'lef.log'))
feed = '\n'.join(f'  {line}' for line in lef_log.splitlines() if re.match(r'^(VDD|VSS): ', line))
lef_check = '\n'.join(f'  {line}' for line in read(os.path.join(args.logs, 'lef_check.log')).splitlines()
                      if re.search(r': (PASS|FAIL)', line))

print(f'''Generated by make views (scripts/views_readme.py) from {args.final}

Notchback-DDT hand-off views
============================

The views of the routed block notchback_ddt are written by make views from the final
database {args.final} and its extraction, for chip integration. Every file below
comes from that one database, so that the GDS, netlists, abstract, parasitics, constraints and
timing models describe the same layout.

{views_table}

The constraints and models follow the modes and corners of sign-off:

{modes_table}

{corners_table}

Netlists
--------

The plain netlist leaves out the physical-only cells, but keeps the antenna diodes, whose pins
the SPEF connects. The netlist with supply pins is for LVS and lists every cell that holds
devices, so it leaves out only the filler cells.

Timing models
-------------

Each model is written by write_timing_model in an OpenROAD session of its own, with only its
corner loaded: the Liberty files of that corner, the SPEF of that corner and propagated clocks.
With both corners loaded the fast model takes the slow corner's clock-to-output arcs, which
would hide hold misses at the chip level. The session reads the mode's SDC from this folder
without its set_driving_cell commands, because the clock ports' driving cells would otherwise
go into the insertion delay of every arc. write_timing_model leaves the SDC's derates (0.95
early, 1.05 late) out of the arcs, so the chip applies its own derates to the block's arcs. The
model of func at the fast corner comes out the same without them. The test modes in which the
chip times the block's ports are shift and capture at 25 MHz and tap. The mbist mode has an SDC
but no model.

{models_table}

Constraints
-----------

The SDC files are written by write_sdc from the mode files of constraints/, read on the
extracted layout with propagated clocks, so that they need no helper of the sign-off tool. The
port budgets stand as plain numbers. Each counts from the clock's arrival at one register's
clock pin (-reference_pin), the register nearest the mean arrival at the slow and fast corners
together, which is how the constraints define the budgets. The reference pins and the case
analysis on the test-mode and MBIST enable registers are inner pins, so the files are read on
the routed netlist.

{references_table}

Each SDC was read back once in a fresh OpenSTA session on notchback_ddt.v with the slow Liberty
files. Any message of the read fails it, and the port delays read must equal those that the
mode file gives on the layout.

{readback_table}

The read-back failed, as it must, on two bad inputs:
{bad_inputs}

Abstract
--------

The signal pins sit on the die edge, on Metal3 at the west and east edges and on Metal2 at the
south edge. The abstract writer gives each supply every one of its TopMetal2 stripes and bars
as the pin, and obstructs TopMetal2 over all of them. The abstract here gives each rail the six
feed points of the IR analysis instead, each a square as tall as the TopMetal2 bar under it,
and cuts every pin out of the writer's obstructions, which covered most pins:
{feed}

Check of the abstract (and its broken copy, which must fail):
{lef_check}

Not among these views
---------------------

The scan chain definition and the TAP sequences for the tester are not written by make views.
''')
