#!/usr/bin/env python3
"""Largest changes of the timing tables between two Liberty views of the block:
lib_delta.py BEFORE.lib AFTER.lib

Tables are matched by pin, related pin, timing type and table name, since the
template names are numbered anew in each view. Prints the count of tables,
those missing on either side, and the largest differences in ns or pF.
"""
import re
import sys

GROUP = re.compile(r'^\s*(\w+)\s*\(([^)]*)\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(related_pin|timing_type|timing_sense)\s*:\s*"?([^";]+)"?\s*;')
VALUES = re.compile(r'values\s*\((.*?)\)\s*;', re.S)


def tables(path):
    text = open(path).read()
    found = {}
    stack = []
    position = 0
    lines = text.split('\n')
    index = 0
    while index < len(lines):
        line = lines[index]
        group = GROUP.match(line)
        if group:
            stack.append([group.group(1), group.group(2).strip().strip('"'), {}])
        attribute = ATTRIBUTE.match(line)
        if attribute and stack:
            stack[-1][2][attribute.group(1)] = attribute.group(2).strip()
        if 'values' in line and stack:
            chunk = line
            while ');' not in chunk:
                index += 1
                chunk += lines[index]
            numbers = [float(value) for value in re.findall(r'-?\d+\.?\d*(?:[eE]-?\d+)?', VALUES.search(chunk).group(1))]
            key = []
            for kind, name, attributes in stack:
                if kind in ('cell', 'library'):
                    continue
                if kind == 'timing':
                    key.append('timing(%s,%s,%s)' % (attributes.get('related_pin', ''), attributes.get('timing_type', ''),
                                                    attributes.get('timing_sense', '')))
                elif kind in ('bus', 'pin'):
                    key.append('%s(%s)' % (kind, name))
                else:
                    key.append(kind)
            found.setdefault('/'.join(key), []).append(numbers)
        closes = line.count('}') - line.count('{') + (1 if group else 0)
        for _ in range(max(closes, 0)):
            if stack:
                stack.pop()
        index += 1
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    before = tables(sys.argv[1])
    after = tables(sys.argv[2])
    if not before or not after:
        sys.exit('lib_delta: no timing table read')
    differences = []
    for key in sorted(set(before) & set(after)):
        for old, new in zip(before[key], after[key]):
            if len(old) != len(new):
                differences.append((float('inf'), key))
                continue
            differences.append((max(abs(a - b) for a, b in zip(old, new)), key))
    changed = [item for item in differences if item[0] > 0]
    print('lib_delta: %d tables compared, %d differ, %d only before, %d only after' % (
        len(differences), len(changed), len(set(before) - set(after)), len(set(after) - set(before))))
    for size, key in sorted(set(changed), reverse=True)[:6]:
        print('lib_delta: %.4f %s' % (size, key))


if __name__ == '__main__':
    main()
