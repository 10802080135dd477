#!/usr/bin/env python3
"""Write the [frozen] table of release 1.1's sign-off from the functional ECO's report."""

import argparse
import re
from pathlib import Path


def quoted(names):
    return ",\n".join(f"    '{name}'" for name in names)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="eco_function.rpt")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    added = []
    removed = []
    for line in Path(arguments.report).read_text().splitlines():
        match = re.match(r"eco_function: added (\S+) (SDFH\S+)$", line)
        if match:
            added.append(match.group(1))
        match = re.match(r"eco_function: removed (\S+) (\S+)$", line)
        if match:
            removed.append(match.group(1))
    if not added or not removed:
        raise SystemExit(f"eco_frozen: {arguments.report} lists {len(added)} added registers and {len(removed)} removed cells")

    text = f"""# written by scripts/eco_frozen.py from the functional ECO's report (make eco-frozen-update)
[frozen]
start = "build/pts_top/results/asap7/pts_top/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "M9", "V8"]
reason = "release 1.1 adds OCCURRENCES and REVISION by a functional ECO on release 1.0's routed top; the {len(added)} new registers join the clock tree, and the {len(removed)} cells of the replaced read-data cones and their hold buffers are removed"
except = [
{quoted(sorted(added) + sorted(removed))}
]
"""
    Path(arguments.out).write_text(text)


if __name__ == "__main__":
    main()
