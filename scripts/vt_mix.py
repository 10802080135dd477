#!/usr/bin/env python3
"""Cells of a placed DEF counted by threshold voltage (ASAP7 master suffix _R, _L or _SL)."""

import argparse
import re
import sys

FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
KIT_CELL = re.compile(r"^(\w+?)_ASAP7_75t_(R|L|SL)$")

# taps, fill and decap carry no logic and are left out of the mix
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def components(path):
    with open(path) as deff:
        inside = False
        text = []
        for line in deff:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                text.append(line)
    for entry in " ".join(text).split(";"):
        words = entry.split()
        if len(words) >= 3 and words[0] == "-":
            yield words[1], words[2]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="deff", required=True)
    parser.add_argument("--max-slvt", type=float, default=32.0, help="percent of cells")
    parser.add_argument("--min-rvt", type=float, default=30.0, help="percent of cells")
    parser.add_argument("--level", default="")
    arguments = parser.parse_args()

    counts = {flavour: 0 for flavour in FLAVOURS.values()}
    excluded = {}
    blocks = {}
    for _, master in components(arguments.deff):
        match = KIT_CELL.match(master)
        if match is None:
            blocks[master] = blocks.get(master, 0) + 1
            continue
        if PHYSICAL.match(master):
            kind = PHYSICAL.match(master).group(1)
            excluded[kind] = excluded.get(kind, 0) + 1
            continue
        counts[FLAVOURS[match.group(2)]] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"vt_mix: FAIL no standard cells in {arguments.deff}")
        sys.exit(1)
    share = {flavour: 100.0 * count / total for flavour, count in counts.items()}
    level = f"{arguments.level} " if arguments.level else ""
    print(f"vt_mix: {level}{arguments.deff}")
    for flavour, count in counts.items():
        print(f"vt_mix: {flavour:4} {count:7d} {share[flavour]:5.1f} %")
    print(f"vt_mix: all  {total:7d}")
    print("vt_mix: left out " + (", ".join(f"{kind} {count}" for kind, count in sorted(excluded.items())) or "nothing")
          + ("; blocks and macros " + ", ".join(f"{name} {count}" for name, count in sorted(blocks.items()))
             if blocks else ""))

    failures = []
    if share["SLVT"] > arguments.max_slvt:
        failures.append(f"SLVT {share['SLVT']:.1f} % above {arguments.max_slvt:g} %")
    if share["RVT"] < arguments.min_rvt:
        failures.append(f"RVT {share['RVT']:.1f} % below {arguments.min_rvt:g} %")
    for failure in failures:
        print(f"vt_mix: FAIL {failure}")
    if not failures:
        print(f"vt_mix: PASS SLVT at most {arguments.max_slvt:g} %, RVT at least {arguments.min_rvt:g} %")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
