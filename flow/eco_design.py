#!/usr/bin/env python3
"""Design description of a patched copy: eco_design.py DESIGN_JSON COPY_DIR

Writes DESIGN_JSON to stdout with every RTL and bench file that exists in
COPY_DIR taken from there. Data, documents and the rest stay as they are.
"""
import json
import os
import sys


def moved(path, copy_dir):
    copy = os.path.join(copy_dir, path)
    if not os.path.isfile(copy):
        sys.exit(f"eco_design: {copy} is missing")
    return copy


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    design_path, copy_dir = sys.argv[1:]
    with open(design_path) as text:
        design = json.load(text)
    design["files"] = [moved(path, copy_dir) for path in design["files"]]
    design["bench"]["files"] = [moved(path, copy_dir) for path in design["bench"]["files"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")


if __name__ == "__main__":
    main()
