#!/usr/bin/env python3
"""Hold-repair cells as a share of the standard-cell area: run with openroad -python -exit."""

import argparse
import os
import re
import sys

import odb

parser = argparse.ArgumentParser()
parser.add_argument('db', help='database, e.g. build/flow/6_final.odb')
parser.add_argument('--limit', type=float, default=10.0, help='largest share in percent (default 10)')
args = parser.parse_args()

if not os.path.isfile(args.db):
    sys.exit(f'hold_buffer_check: cannot read {args.db}: FAIL')
db = odb.dbDatabase.create()
odb.read_db(db, args.db)
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()


def area(master):
    return master.getWidth() * master.getHeight() / dbu / dbu


def physical_only(master):
    return master.getType() in ('CORE_SPACER', 'CORE_WELLTAP', 'ENDCAP') or \
        master.getName().startswith(('sg13g2_fill', 'sg13g2_decap'))


# Hold repair (repair_timing in the clock tree and global route stages) names its buffers
# holdN, and it is the only stage that may use the delay cells, which synthesis leaves out
named = 0
delay_cells = 0
hold_area = 0.0
hold_count = 0
cell_area = 0.0
masters = {}
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock() or physical_only(master):
        continue
    cell_area += area(master)
    is_named = re.fullmatch(r'hold\d+', inst.getName()) is not None
    is_delay = master.getName().startswith('sg13g2_dlygate')
    named += is_named
    delay_cells += is_delay
    if is_named or is_delay:
        hold_count += 1
        hold_area += area(master)
        masters[master.getName()] = masters.get(master.getName(), 0) + 1

if cell_area == 0.0:
    sys.exit('hold_buffer_check: no standard cells in the database: FAIL')
print(f'Hold-repair cells: {hold_count} ({named} named hold*, {delay_cells} delay cells), '
      + ', '.join(f'{count} {name}' for name, count in sorted(masters.items())))
share = 100.0 * hold_area / cell_area
# The clock tree stage always repairs hold with margin, so a database without any hold cell
# means that their names or cells have changed rather than that none were needed
passed = hold_count > 0 and share < args.limit
print(f'Hold-repair area: {hold_area:.0f} um2 of {cell_area:.0f} um2 standard-cell area, {share:.2f}%, '
      f'limit {args.limit:g}%: {"PASS" if passed else "FAIL"}')
print('One netlist serves all five modes, so this figure holds for each of them.')
print(f'hold_buffer_check: {"PASS" if passed else "FAIL"}')
sys.exit(0 if passed else 1)
