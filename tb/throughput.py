#!/usr/bin/env python3
"""Worst cycles per block of the workload runs in a folder, one log per load and seed.

A log is named after its load: mixed_seedN, bonded_seedN, or
supplied_fF_switchP_DEALING_seedN for the supplied loads, whose figure is the
inverse slope of the blocks sampled through the window.
"""
import glob
import os
import re
import sys

FIGURE = re.compile(r'^FIGURE cycles_per_block ([\d.]+)$')
SLOPE = re.compile(r'^FIGURE cycles_per_block_slope ([\d.]+)$')
SAMPLE = re.compile(r'^\s+sample (\d+) cycles ([\d.]+) blocks$')
EDGES = re.compile(r'^\s+blocks under way at the edges ([\d.]+) and ([\d.]+)$')
PHASE = re.compile(r'^\s+phase of (\d+) cycles, ([\d.]+) blocks')
NAME = re.compile(r'^(mixed|bonded|supplied)(?:_f(\d+)_switch(\d+)_(random|turn))?_seed(\d+)$')

# the bench prints the slope to three decimals
SLOPE_AGREEMENT = 0.0011


def read_run(path):
    run = {'figure': None, 'slope': None, 'samples': [], 'blocks': None, 'edges': None, 'verdict': None}
    with open(path) as log:
        for line in log:
            line = line.rstrip('\n')
            if run['figure'] is None and FIGURE.match(line):
                run['figure'] = float(FIGURE.match(line).group(1))
            elif run['slope'] is None and SLOPE.match(line):
                run['slope'] = float(SLOPE.match(line).group(1))
            elif run['figure'] is None and SAMPLE.match(line):
                cycles, blocks = SAMPLE.match(line).groups()
                run['samples'].append((float(cycles), float(blocks)))
            elif run['figure'] is not None and run['blocks'] is None and PHASE.match(line):
                run['blocks'] = float(PHASE.match(line).group(2))
            elif run['figure'] is not None and run['edges'] is None and EDGES.match(line):
                run['edges'] = max(float(value) for value in EDGES.match(line).groups())
            elif line in ('BENCH PASS', 'BENCH FAIL'):
                run['verdict'] = line
    return run


def cycles_per_block(samples):
    count = len(samples)
    mean_x = sum(x for x, _ in samples) / count
    mean_y = sum(y for _, y in samples) / count
    sxx = sum((x - mean_x) ** 2 for x, _ in samples)
    sxy = sum((x - mean_x) * (y - mean_y) for x, y in samples)
    if sxy <= 0.0:
        return None
    return sxx / sxy


def describe(load):
    kind, size, switch, dealing, seed = load
    if kind != 'supplied':
        return '%s load, seed %d' % (kind, seed)
    if switch == 0:
        changes = 'host never changing group inside a frame'
    else:
        changes = 'host changing group at %d%% of the chunk ends' % switch
    return 'supplied load, seed %d, FRAG_SIZE %d, %s, fragments dealt %s' % (
        seed, size, changes, 'at random' if dealing == 'random' else 'in turn')


def main():
    folder = sys.argv[1]
    logs = sorted(glob.glob(os.path.join(folder, '*_seed*.log')))
    if not logs:
        sys.exit('throughput: no logs in %s' % folder)
    results = []
    failed = 0
    print('%-38s %8s %10s %12s  %s' % ('run', 'figure', 'blocks', 'edge share', 'verdict'))
    for path in logs:
        name = os.path.basename(path)[:-4]
        parts = NAME.match(name)
        if not parts:
            print('%-38s not a load of the grid' % name)
            failed += 1
            continue
        kind, size, switch, dealing, seed = parts.groups()
        load = (kind, int(size or 64), int(switch or 100), dealing or 'turn', int(seed))
        run = read_run(path)
        if run['figure'] is None or run['blocks'] is None or run['edges'] is None or run['verdict'] != 'BENCH PASS':
            print('%-38s no figure or no pass' % name)
            failed += 1
            continue
        share = 100.0 * run['edges'] / run['blocks']
        if kind == 'supplied':
            if run['slope'] is None or len(run['samples']) < 3:
                print('%-38s no slope or too few samples' % name)
                failed += 1
                continue
            figure = cycles_per_block(run['samples'])
            if figure is None or abs(figure - run['slope']) > SLOPE_AGREEMENT:
                print('%-38s slope of the samples %s against the bench\'s %.3f' % (name, figure, run['slope']))
                failed += 1
                continue
            print('%-38s %8.3f %10.1f %12s  %s' % (name, figure, run['blocks'], 'slope', run['verdict']))
        else:
            figure = run['figure']
            print('%-38s %8.3f %10.1f %11.3f%%  %s' % (name, figure, run['blocks'], share, run['verdict']))
            if share >= 0.05:
                print('%-38s edges move the figure by 0.05%% or more' % name)
                failed += 1
        results.append((figure, load))

    groups = {}
    for figure, load in results:
        groups.setdefault(load[:4], []).append((figure, load[4]))
    print()
    print('%-9s %5s %7s %8s %6s %8s %8s  %s' % ('load', 'F', 'switch', 'dealing', 'seeds', 'mean', 'worst', 'worst seed'))
    for key in sorted(groups):
        kind, size, switch, dealing = key
        figures = groups[key]
        worst_figure, worst_seed = max(figures)
        print('%-9s %5d %7s %8s %6d %8.3f %8.3f  %d' % (
            kind, size, ('%d%%' % switch) if kind == 'supplied' else '-', dealing if kind == 'supplied' else '-',
            len(figures), sum(f for f, _ in figures) / len(figures), worst_figure, worst_seed))

    if results:
        worst = max(results)
        print()
        print('worst cycles_per_block %.3f (%s), at most 10.0: %s'
              % (worst[0], describe(worst[1]), 'met' if worst[0] <= 10.0 else 'missed'))
    if failed:
        sys.exit('throughput: %d runs gave no usable figure' % failed)
    if worst[0] > 10.0:
        sys.exit(1)


if __name__ == '__main__':
    main()
