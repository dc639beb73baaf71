#!/usr/bin/env python3
"""Core utilization and outline of a database: run with openroad -python -exit."""

import argparse
import os
import sys

import odb

# Outline as built (Notchback-DDT specification, section Floorplan)
DIE = (2291.52, 1538.46)
CORE = (2271.36, 1515.78)

parser = argparse.ArgumentParser()
parser.add_argument('db', help='database, e.g. build/flow/6_final.odb')
parser.add_argument('--limit', type=float, default=None,
                    help='largest utilization as a fraction; the specification sets none for the final layout')
args = parser.parse_args()

if not os.path.isfile(args.db):
    sys.exit(f'utilization_check: cannot read {args.db}: FAIL')
db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
core = block.getCoreArea()


def um(value):
    return value / dbu


def physical_only(master):
    return master.getType() in ('CORE_SPACER', 'CORE_WELLTAP', 'ENDCAP') or \
        master.getName().startswith(('sg13g2_fill', 'sg13g2_decap'))


cell_area = 0.0
macro_area = 0.0
cells = 0
macros = 0
for inst in block.getInsts():
    master = inst.getMaster()
    footprint = um(master.getWidth()) * um(master.getHeight())
    if master.isBlock():
        macro_area += footprint
        macros += 1
    elif not physical_only(master):
        cell_area += footprint
        cells += 1

failures = []
die_size = (um(die.dx()), um(die.dy()))
core_size = (um(core.dx()), um(core.dy()))
core_area = core_size[0] * core_size[1]
print(f'Die {die_size[0]:.2f} x {die_size[1]:.2f} um ({die_size[0] * die_size[1] / 1e6:.3f} mm2), '
      f'core {core_size[0]:.2f} x {core_size[1]:.2f} um ({core_area:.0f} um2)')
for name, size, planned in (('die', die_size, DIE), ('core', core_size, CORE)):
    if max(abs(a - b) for a, b in zip(size, planned)) > 0.005:
        failures.append(f'{name} is {size[0]:.2f} x {size[1]:.2f} um, the specification has '
                        f'{planned[0]:.2f} x {planned[1]:.2f} um')
if cells == 0 or macros == 0 or core_area == 0.0:
    failures.append(f'{cells} standard cells and {macros} macros in a core of {core_area:.0f} um2')

utilization = (cell_area + macro_area) / core_area if core_area else 0.0
limit = f'limit {args.limit:.4f}' if args.limit is not None else 'no limit in the specification'
print(f'Standard cells {cells} ({cell_area:.0f} um2, without fill and decap), macros {macros} '
      f'({macro_area:.0f} um2): utilization {utilization:.4f}, {limit}')
if args.limit is not None and utilization > args.limit:
    failures.append(f'utilization {utilization:.4f} is over {args.limit:.4f}')

for failure in failures:
    print(failure)
print(f'utilization_check: {"FAIL" if failures else "PASS"}')
sys.exit(1 if failures else 0)
