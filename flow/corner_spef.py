#!/usr/bin/env python3
"""Write the parasitics of one corner from the final extraction.

    corner_spef.py EXTRACTED.spef CORNER CORNERS.tcl OUT.spef

The final stage extracts the routed wires once, with the flow's extraction
rules for the kit. Every timing session of the flow and the timing models read
that file once for each corner with its capacitance scaled by the corner's
factor (wire_capacitance in flow/corners.tcl: sign-off reads the extracted
capacitance higher at the slow corner and lower at the fast one). This script
writes the same scaled copy as a file of its own, for the chip's timing. It
fails if the corner has no factor or the file has no '*C_UNIT 1 PF' line."""
import re
import sys


def factor_of(corners_tcl, corner):
    pattern = re.compile(r"^\s*set wire_capacitance\((\w+)\)\s+([0-9.]+)\s*$")
    factors = {}
    with open(corners_tcl) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                factors[match.group(1)] = match.group(2)
    if corner not in factors:
        raise SystemExit(f"corner_spef: no wire_capacitance({corner}) in {corners_tcl}")
    return factors[corner]


def main(argv):
    if len(argv) != 4:
        raise SystemExit(__doc__)
    source, corner, corners_tcl, target = argv
    factor = factor_of(corners_tcl, corner)
    replaced = 0
    with open(source) as src, open(target, "w") as dst:
        for line in src:
            if line.startswith("*C_UNIT"):
                if line.split() != ["*C_UNIT", "1", "PF"]:
                    raise SystemExit(f"corner_spef: unexpected unit line in {source}: {line.strip()}")
                line = f"*C_UNIT {factor} PF\n"
                replaced += 1
            elif line.startswith("*D_NET") and replaced == 0:
                break
            dst.write(line)
    if replaced != 1:
        raise SystemExit(f"corner_spef: {source} has no '*C_UNIT 1 PF' line before its nets")
    print(f"corner_spef: {target}, corner {corner}, capacitance scaled by {factor}")


if __name__ == "__main__":
    main(sys.argv[1:])
