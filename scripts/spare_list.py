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


def used_spares(path):
    """Spares with a pin on a net other than their own tie nets (named after the spare and pin)."""
    text = open(path).read()
    section = re.search(r"^NETS\s+\d+\s*;(.*?)^END NETS", text, re.S | re.M)
    if section is None:
        raise SystemExit(f"spare_list: {path} has no NETS")
    used = set()
    for statement in section.group(1).split(";"):
        match = re.match(r"\s*-\s+(\S+)", statement)
        if not match:
            continue
        net = match.group(1)
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement.split("+")[0]):
            if instance.startswith("spare_") and "_tie_" not in instance and not net.startswith(instance + "_"):
                used.add(instance)
    return used


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--rst", action="store_true", help="a list-table for the documents")
    parser.add_argument("--used", action="store_true", help="a column that tells the spares in use from the free ones")
    args = parser.parse_args()

    cells = sorted(spares(args.def_file), key=lambda cell: (cell[0], int(cell[1].rsplit("_", 1)[1])))
    if not cells:
        raise SystemExit(f"spare_list: no spare cell in {args.def_file}")
    used = used_spares(args.def_file) if args.used else set()
    if args.rst:
        print(".. list-table::\n   :header-rows: 1\n")
        print("   * - type\n     - name\n     - x (um)\n     - y (um)" + ("\n     - state" if args.used else ""))
        for master, name, x, y, _ in cells:
            state = ("\n     - used" if name in used else "\n     - free") if args.used else ""
            print(f"   * - {master}\n     - {name}\n     - {x:.3f}\n     - {y:.3f}{state}")
    else:
        print(f"{'type':<22} {'name':<18} {'x (um)':>10} {'y (um)':>10}  orient")
        for master, name, x, y, orientation in cells:
            print(f"{master:<22} {name:<18} {x:>10.3f} {y:>10.3f}  {orientation}" + ("  used" if name in used else ""))
    counts = collections.Counter(master for master, name, *_ in cells if name not in used)
    summary = ", ".join(f"{count} {master}" for master, count in sorted(counts.items()))
    print(f"{len(cells) - len(used)} spares free of {len(cells)}: {summary}", file=sys.stderr)


if __name__ == "__main__":
    main()
