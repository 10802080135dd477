#!/usr/bin/env python3
"""Spare cells of a placed or final DEF: type, name and location, for the integration notes."""

import argparse
import collections
import re
import sys

COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(?:[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?[^;]*;")


def spares(path):
    text = open(path).read()
    units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        raise SystemExit(f"spare_list: {path} has no COMPONENTS")
    cells = []
    for name, master, x, y, orientation in COMPONENT.findall(section.group(1)):
        if not name.startswith("spare_") or "_tie_" in name:
            continue
        if not x:
            raise SystemExit(f"spare_list: {name} is not placed")
        cells.append((master, name, int(x) / units, int(y) / units, orientation))
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--rst", action="store_true", help="a list-table for the documents")
    args = parser.parse_args()

    cells = sorted(spares(args.def_file), key=lambda cell: (cell[0], int(cell[1].rsplit("_", 1)[1])))
    if not cells:
        raise SystemExit(f"spare_list: no spare cell in {args.def_file}")
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - type\n     - name\n     - x (um)\n     - y (um)")
        for master, name, x, y, _ in cells:
            print(f"   * - {master}\n     - {name}\n     - {x:.3f}\n     - {y:.3f}")
    else:
        print(f"{'type':<22} {'name':<18} {'x (um)':>10} {'y (um)':>10}  orient")
        for master, name, x, y, orientation in cells:
            print(f"{master:<22} {name:<18} {x:>10.3f} {y:>10.3f}  {orientation}")
    counts = collections.Counter(master for master, *_ in cells)
    summary = ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))
    print(f"{len(cells)} spares: {summary}", file=sys.stderr)


if __name__ == "__main__":
    main()
