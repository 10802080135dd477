#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys

FIGURES = [
    ("utilisation_pct", "utilization", "%", 1.0),
    ("clock_skew_ns", "clock skew", "ps", 1000.0),
    ("clock_latency_ns", "insertion delay", "ps", 1000.0),
    ("clock_slew_ps", "clock-pin slew (TT)", "ps", 1.0),
]

parser = argparse.ArgumentParser()
parser.add_argument("levels", nargs="+")
parser.add_argument("--root", default="build/signoff")
arguments = parser.parse_args()

missing = 0
for level in arguments.levels:
    report = pathlib.Path(arguments.root) / level / "report.json"
    if not report.is_file():
        print(f"clock_report: {level}: no sign-off report at {report}")
        missing += 1
        continue
    data = json.loads(report.read_text())
    figures = data.get("figures", {})
    print(f"clock_report: {level} ({data.get('verdict')}, {report})")
    for key, label, unit, scale in FIGURES:
        if key not in figures:
            print(f"clock_report:   {label}: missing ({key})")
            missing += 1
            continue
        print(f"clock_report:   {label:22s} {figures[key] * scale:9.1f} {unit}")

sys.exit(1 if missing else 0)
