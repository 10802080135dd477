#!/usr/bin/env python3
"""Hold slack at FF by path class, from the tables that hold_classes.tcl writes for each mode and grade:
the top's own timing and flat timing, each with the flow's parasitics and with the sign-off extraction.
Fails on a negative slack in any table, and on an endpoint of the top's own timing with the flow's
parasitics under its class margin."""

import argparse
import os
import re
import sys
from collections import defaultdict

CLASSES = ["top flop to flop", "top scan shift", "to tile pins", "from tile pins", "to SRAM pins",
           "from SRAM pins", "ports"]
# the endpoints that a repair pads lie near the margin; a class's margin covers the largest loss among its
# endpoints under NEAR, with ALLOWANCE to spare
# Ports take their budgets from the mean clock arrival at the registers, which flat timing takes over the
# tiles' registers as well, so their flat figures move with that reference: they must pass, and the margin
# follows the extraction alone.
NEAR = 50.0
ALLOWANCE = 2.0
TILE = re.compile(r"^u_tile_\d+/")
SRAM = re.compile(r"^u_ram_\w+\.u_macro/")


def read(path):
    ends, through = {}, {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            fields = line.rstrip("\n").split("\t")
            try:
                if fields[0] == "end" and len(fields) == 4:
                    slack = float(fields[2])
                    if fields[1] not in ends or slack < ends[fields[1]][0]:
                        ends[fields[1]] = (slack, fields[3])
                elif fields[0] == "through" and len(fields) == 5:
                    if fields[2] != "-":
                        through[fields[1]] = (float(fields[2]), fields[3])
                else:
                    raise ValueError
            except ValueError:
                sys.exit(f"hold_classes: FAIL {path}:{number}: unparsed line")
    if not ends:
        sys.exit(f"hold_classes: FAIL {path}: no endpoints")
    return ends, through


def category(end, start):
    if TILE.match(end):
        return "to tile pins"
    if SRAM.match(end):
        return "to SRAM pins"
    if TILE.match(start):
        return "from tile pins"
    if SRAM.match(start):
        return "from SRAM pins"
    if "/" not in end or "/" not in start:
        return "ports"
    return "top scan shift" if end.endswith("/SI") else "top flop to flop"


def slack_of(table, end, kind):
    ends, through = table
    if kind == "to tile pins":
        match = ends.get(end) or through.get(end)
    else:
        match = ends.get(end)
    return None if match is None else match[0]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", required=True)
    parser.add_argument("--combos", default="func_833 func_1000 shift_833 shift_1000")
    parser.add_argument("--default-margin", type=float, required=True)
    parser.add_argument("--margin", action="append", default=[], metavar="CLASS=PS")
    args = parser.parse_args()

    margins = defaultdict(lambda: args.default_margin)
    for item in args.margin:
        kind, value = item.rsplit("=", 1)
        if kind not in CLASSES:
            sys.exit(f"hold_classes: FAIL unknown class '{kind}'")
        margins[kind] = float(value)

    failures = []
    # per class: endpoints, worst slack of each table, largest loss of each comparison
    worst = defaultdict(lambda: defaultdict(lambda: float("inf")))
    loss = defaultdict(lambda: defaultdict(float))
    near = defaultdict(lambda: None)
    counts = defaultdict(lambda: defaultdict(int))
    for combo in args.combos.split():
        tables = {}
        for view in ("own", "flat"):
            for parasitics in ("flow", "signoff"):
                path = os.path.join(args.tables, f"{view}_{combo}_{parasitics}.tsv")
                if not os.path.exists(path):
                    sys.exit(f"hold_classes: FAIL {path} is missing")
                tables[view, parasitics] = read(path)
                for end, (slack, start) in tables[view, parasitics][0].items():
                    if slack < 0:
                        failures.append(f"{view} timing, {parasitics} parasitics, {combo}: {end} negative ({slack:.1f} ps)")

        base = tables["own", "flow"]
        for end, (slack, start) in base[0].items():
            kind = category(end, start)
            counts[kind][combo] += 1
            if slack < margins[kind]:
                failures.append(f"own timing, flow parasitics, {combo}: {end} at {slack:.1f} ps, under its class "
                                f"margin of {margins[kind]:.0f} ps ({kind})")
            row = {}
            for key in tables:
                value = slack_of(tables[key], end, kind)
                if value is None:
                    sys.exit(f"hold_classes: FAIL {combo}: {end} has no match in the {key[0]} timing with "
                             f"{key[1]} parasitics")
                row[key] = value
                worst[kind][key] = min(worst[kind][key], value)
            for name, key in (("view", ("flat", "flow")), ("parasitics", ("own", "signoff")),
                              ("both", ("flat", "signoff"))):
                loss[kind][name] = min(loss[kind][name], row[key] - slack)
                if kind == "ports" and key[0] == "flat":
                    continue
                if slack < NEAR:
                    near[kind] = min(near[kind] if near[kind] is not None else 0.0, row[key] - slack)

    print(f"hold at FF by class over {args.combos} (ps; a loss is the largest drop from the top's own timing "
          "with the flow's parasitics)")
    print(f"{'class':18} {'ends':>6} {'own':>7} {'own so':>7} {'flat':>7} {'flat so':>7} {'view':>6} "
          f"{'extr':>6} {'both':>6} {'near':>6} {'needs':>6} {'margin':>6}")
    for kind in CLASSES:
        if kind not in counts:
            continue
        needed = 0.0 if near[kind] is None else ALLOWANCE - near[kind]
        if margins[kind] < needed:
            failures.append(f"{kind}: margin of {margins[kind]:.0f} ps under the {needed:.1f} ps that its figures need")
        near_text = "-" if near[kind] is None else f"{near[kind]:.1f}"
        print(f"{kind:18} {max(counts[kind].values()):6d} {worst[kind]['own', 'flow']:7.1f} "
              f"{worst[kind]['own', 'signoff']:7.1f} {worst[kind]['flat', 'flow']:7.1f} "
              f"{worst[kind]['flat', 'signoff']:7.1f} {loss[kind]['view']:6.1f} {loss[kind]['parasitics']:6.1f} "
              f"{loss[kind]['both']:6.1f} {near_text:>6} {needed:6.1f} {margins[kind]:6.0f}")
    for line in failures[:20]:
        print(f"hold_classes: FAIL {line}")
    if failures:
        print(f"hold_classes: FAIL {len(failures)} findings")
        sys.exit(1)
    print("hold_classes: pass")


if __name__ == "__main__":
    main()
