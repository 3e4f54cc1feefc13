#!/usr/bin/env python3
"""Cells in the fan-in cones of given pins, in two gate-level netlists.

usage: eco_cones.py BEFORE.v AFTER.v INSTANCE/PIN...

Each cone is traced back from the pin through combinational cells up to
registers, clock gates, memories and ports. The union of the cones is
counted in each netlist by cell type, with the registers it reads.
"""
import re
import sys
from collections import Counter

OUTPUT_PINS = {"Y", "X", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
STOP_TYPES = re.compile(r"dfrbp|sdfrbp|dlh|dll|lgcp|RM_IHPSG13")
INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+ |\S+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+ |[^()\s]+)\s*\)")


def plain(name):
    name = name.strip()
    return name[1:] if name.startswith("\\") else name


def read_netlist(path):
    text = open(path).read()
    body = text[text.index("module "):]
    cells = {}
    driver = {}
    for match in INSTANCE.finditer(body):
        cell_type, name, pins = match.group(1), plain(match.group(2)), match.group(3)
        if cell_type in ("module", "input", "output", "wire", "assign"):
            continue
        connections = {pin: plain(net) for pin, net in CONNECTION.findall(pins)}
        cells[name] = (cell_type, connections)
        for pin, net in connections.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    if not cells:
        sys.exit(f"eco_cones: no cells read from {path}")
    return cells, driver


def cone(cells, driver, instance, pin):
    if instance not in cells:
        sys.exit(f"eco_cones: no instance {instance}")
    cell_type, connections = cells[instance]
    if pin not in connections:
        sys.exit(f"eco_cones: {instance} has no pin {pin}")
    inside = set()
    sources = set()
    pending = [connections[pin]]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        name = driver.get(net)
        if name is None:
            sources.add(net)
            continue
        cell_type, pins = cells[name]
        if STOP_TYPES.search(cell_type):
            sources.add(name)
            continue
        inside.add(name)
        pending.extend(net_in for pin_in, net_in in pins.items() if pin_in not in OUTPUT_PINS)
    return inside, sources


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    pins = [argument.rsplit("/", 1) for argument in sys.argv[3:]]
    for label, path in (("before", sys.argv[1]), ("after", sys.argv[2])):
        cells, driver = read_netlist(path)
        inside = set()
        sources = set()
        for instance, pin in pins:
            cells_in, sources_in = cone(cells, driver, instance, pin)
            inside |= cells_in
            sources |= sources_in
        types = Counter(cells[name][0] for name in inside)
        registers = sorted(name for name in sources if name in cells)
        print(f"{label}: {path}: {len(inside)} cells in {len(pins)} cones, reading {len(registers)} registers "
              f"and {len(sources) - len(registers)} ports or undriven nets")
        print(f"{label}: cells " + ", ".join(f"{count} {cell}" for cell, count in sorted(types.items())))
        print(f"{label}: registers " + " ".join(registers))


if __name__ == "__main__":
    main()
