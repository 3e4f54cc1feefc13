#!/usr/bin/env python3
"""Worst cycles per block of the workload runs in a folder, one log per load and seed."""
import glob
import os
import re
import sys

FIGURE = re.compile(r'^FIGURE cycles_per_block ([\d.]+)$')
EDGES = re.compile(r'^\s+blocks under way at the edges ([\d.]+) and ([\d.]+)$')
PHASE = re.compile(r'^\s+phase of (\d+) cycles, ([\d.]+) blocks')


def read_run(path):
    figure = None
    blocks = None
    edges = None
    verdict = None
    with open(path) as log:
        for line in log:
            line = line.rstrip('\n')
            if figure is None and FIGURE.match(line):
                figure = float(FIGURE.match(line).group(1))
            elif figure is not None and blocks is None and PHASE.match(line):
                blocks = float(PHASE.match(line).group(2))
            elif figure is not None and edges is None and EDGES.match(line):
                edges = max(float(value) for value in EDGES.match(line).groups())
            elif line in ('BENCH PASS', 'BENCH FAIL'):
                verdict = line
    return figure, blocks, edges, verdict


def main():
    folder = sys.argv[1]
    logs = sorted(glob.glob(os.path.join(folder, '*_seed*.log')))
    if not logs:
        sys.exit('throughput: no logs in %s' % folder)
    worst = None
    failed = 0
    print('%-24s %10s %10s %12s  %s' % ('run', 'cycles', 'blocks', 'edge share', 'verdict'))
    for path in logs:
        name = os.path.basename(path)[:-4]
        figure, blocks, edges, verdict = read_run(path)
        if figure is None or blocks is None or edges is None or verdict != 'BENCH PASS':
            print('%-24s no figure or no pass' % name)
            failed += 1
            continue
        share = 100.0 * edges / blocks
        print('%-24s %10.3f %10.1f %11.3f%%  %s' % (name, figure, blocks, share, verdict))
        if share >= 0.05:
            print('%-24s edges move the figure by 0.05%% or more' % name)
            failed += 1
        if worst is None or figure > worst[0]:
            worst = (figure, name)
    if worst is not None:
        print('worst cycles_per_block %.3f (%s), at most 10.0: %s'
              % (worst[0], worst[1], 'met' if worst[0] <= 10.0 else 'missed'))
    if failed:
        sys.exit('throughput: %d runs gave no usable figure' % failed)
    if worst[0] > 10.0:
        sys.exit(1)


if __name__ == '__main__':
    main()
