#!/usr/bin/env python3
"""Every input of a spare gate that is not in use tied straight to a tie cell,
at most eight inputs to a tie net: check_spare_ties.py NETLIST CELL_LEF

A spare gate whose output drives a net has been taken into use by an ECO;
its inputs are counted but not checked."""
import re
import sys

FANOUT = 8


def pin_directions(lef_path):
    directions = {}
    macro = pin = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if not words:
                continue
            if words[0] == 'MACRO':
                macro = words[1]
                directions[macro] = {}
            elif words[0] == 'PIN' and macro:
                pin = words[1]
            elif words[0] == 'DIRECTION' and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == 'END' and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def instances(netlist_path):
    with open(netlist_path) as netlist:
        text = netlist.read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    name = r'(\\\S+|[A-Za-z_][\w$]*)'
    for match in re.finditer(r'^\s*([A-Za-z_]\w*)\s+' + name + r'\s*\((.*?)\)\s*;', text, flags=re.M | re.S):
        cell, inst, body = match.groups()
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(((?:\\\S+\s)|[^()]*?)\s*\)', body):
            pins[pin] = net.strip()
        yield cell, inst.strip(), pins


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    directions = pin_directions(sys.argv[2])
    if not directions:
        sys.exit(f'check spare_ties: FAIL, no cells in {sys.argv[2]}')

    drivers = {}
    spare_inputs = []
    used = []
    for cell, inst, pins in instances(sys.argv[1]):
        if cell not in directions:
            continue
        spare = re.match(r'spare_\d+_', inst) and not cell.startswith('sg13g2_tie')
        if spare and any(net and directions[cell].get(pin) == 'OUTPUT' for pin, net in pins.items()):
            used.append(inst)
            spare = False
        for pin, net in pins.items():
            if not net:
                continue
            if directions[cell].get(pin) == 'OUTPUT':
                drivers[net] = (inst, cell)
            elif directions[cell].get(pin) == 'INPUT' and spare:
                spare_inputs.append((inst, pin, net))

    if not spare_inputs:
        sys.exit(f'check spare_ties: FAIL, no spare gate input found in {sys.argv[1]}')

    wrong = []
    loads = {}
    for inst, pin, net in spare_inputs:
        driver = drivers.get(net)
        if driver is None:
            wrong.append(f'{inst}/{pin} on {net} with no driver')
        elif not driver[1].startswith('sg13g2_tie'):
            wrong.append(f'{inst}/{pin} on {net} driven by {driver[0]} ({driver[1]})')
        else:
            loads.setdefault(net, []).append(inst)
    for net, readers in sorted(loads.items()):
        if len(readers) > FANOUT:
            wrong.append(f'tie net {net} drives {len(readers)} inputs')

    if wrong:
        print(f'check spare_ties: FAIL, {len(wrong)} of {len(spare_inputs)} spare inputs or tie nets wrong')
        for line in wrong[:10]:
            print(f'  {line}')
        sys.exit(1)
    most = max(len(readers) for readers in loads.values())
    print(f'check spare_ties: ok, {len(spare_inputs)} spare inputs on {len(loads)} tie nets, '
          f'each driven by its tie cell, at most {most} inputs a net; {len(used)} spare gates in use')


if __name__ == '__main__':
    main()
