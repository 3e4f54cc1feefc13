#!/usr/bin/env python3
"""Cells and flops of each unit: unit_sizes.py UNIT_PLAN UNIT_DIR BLOCK_DIR"""
import csv
import re
import sys


def netlist_counts(path):
    text = open(path).read()
    masters = re.findall(r'^\s*(sg13g2_\w+)\s+\S+\s*\(', text, re.M)
    flops = sum(1 for master in masters if re.match(r'sg13g2_s?df', master))
    return len(masters), flops


plan_path, unit_dir, block_dir = sys.argv[1:4]
plan = list(csv.DictReader(open(plan_path)))

# flops of the block by instance path
kept = []
with open(block_dir + '/registers.tsv') as record:
    for line in record:
        fields = line.rstrip('\n').split('\t')
        if line.startswith('#') or len(fields) < 3 or fields[1] != 'kept':
            continue
        kept.append(fields[2])

rows = []
unit_flops = 0
for entry in plan:
    unit = entry['unit']
    if unit == 'others':
        cells, alone = netlist_counts('%s/others/shendi_bef.v' % unit_dir)
        rows.append([unit, '-', cells, alone, None])
        continue
    cells, alone = netlist_counts('%s/%s/%s.v' % (unit_dir, unit, unit))
    prefix = entry['instance'] + '.'
    flops = sum(1 for name in kept if name.startswith(prefix))
    unit_flops += flops
    rows.append([unit, entry['instance'], cells, alone, flops])

# the rest of the block's flops are those of the others
for row in rows:
    if row[0] == 'others':
        row[4] = len(kept) - unit_flops

block_cells, block_flops = netlist_counts(block_dir + '/shendi_bef.v')
sum_cells = sum(row[2] for row in rows)
sum_flops = sum(row[4] for row in rows)

writer = csv.writer(sys.stdout, lineterminator='\n')
writer.writerow(['unit', 'instance', 'cells', 'flops alone', 'flops'])
writer.writerows(rows)
writer.writerow(['sum of units', '-', sum_cells, sum(row[3] for row in rows), sum_flops])
writer.writerow(['block', 'shendi_bef', block_cells, block_flops, len(kept)])

print('sum of units: %d cells, %d flops' % (sum_cells, sum_flops), file=sys.stderr)
print('block: %d cells, %d flops (%+.1f%% cells against the sum)'
      % (block_cells, len(kept), 100.0 * (block_cells - sum_cells) / sum_cells), file=sys.stderr)
