#!/usr/bin/env python3
"""Check a level's hand-off Vt-mix report against whether its flow ran Vt recovery.

A level ran recovery when its results folder holds the database that the recovery stage keeps from
before its swaps (--before-db). The report of such a level must give the cell shares and the leakage at
TT of the final layout and of the database before recovery, and must not say that no recovery ran. The
report of a level without recovery must give the final figures and say that they hold before and after.
Every line of the report must parse. With --summary, the lines that compare the two states are printed
in the report's own form, for the hand-off to append; a report that already holds them must agree.
"""

import argparse
import os
import re
import sys

BEFORE = "before Vt recovery: "
NO_RECOVERY = ("vt_mix: no recovery step runs in the flow, so the leakage at TT above holds before and "
               "after recovery")
FLAVOURS = ("RVT", "LVT", "SLVT")

PATTERNS = [
    ("header", re.compile(r"^(?P<level>\S+) (?P<path>\S+)$")),
    ("share", re.compile(r"^(?P<flavour>RVT|LVT|SLVT) +(?P<count>\d+) +(?P<share>\d+\.\d) %$")),
    ("all", re.compile(r"^all +(?P<count>\d+)$")),
    ("left", re.compile(r"^left out .*$")),
    ("verdict", re.compile(r"^(?P<verdict>PASS|FAIL) .*$")),
    ("flavour_leakage", re.compile(r"^leakage (?P<flavour>RVT|LVT|SLVT|other) +(?P<uw>-?\d+\.\d+) uW$")),
    ("leakage", re.compile(r"^leakage at TT (?P<uw>-?\d+\.\d+) uW$")),
]
SUMMARY_LEAKAGE = re.compile(r"^vt_mix: Vt recovery: leakage at TT (?P<before>\d+\.\d+) uW before, "
                             r"(?P<after>\d+\.\d+) uW after \((?P<saved>-?\d+\.\d+) uW, (?P<percent>-?\d+\.\d) %\)$")
SUMMARY_SHARES = re.compile(r"^vt_mix: Vt recovery: (RVT|LVT|SLVT) .*$")


def parse(path):
    """The report's two states, each a dict of what was found; and the problems met."""
    states = {"after": {}, "before": {}}
    problems = []
    summary = []
    no_recovery = False
    with open(path) as report:
        lines = report.read().splitlines()
    if not lines:
        problems.append(f"{path} is empty")
    for number, line in enumerate(lines, 1):
        if line == NO_RECOVERY:
            no_recovery = True
            continue
        if SUMMARY_LEAKAGE.match(line) or SUMMARY_SHARES.match(line):
            summary.append(line)
            continue
        if not line.startswith("vt_mix: "):
            problems.append(f"line {number} not understood: {line!r}")
            continue
        body = line[len("vt_mix: "):]
        state = "after"
        if body.startswith(BEFORE):
            state = "before"
            body = body[len(BEFORE):]
        for kind, pattern in PATTERNS:
            match = pattern.match(body)
            if match:
                break
        else:
            problems.append(f"line {number} not understood: {line!r}")
            continue
        found = states[state]
        if kind == "share":
            found.setdefault("shares", {})[match.group("flavour")] = float(match.group("share"))
        elif kind == "leakage":
            found["leakage"] = float(match.group("uw"))
        elif kind in ("header", "verdict", "all"):
            found[kind] = match.groupdict()
    return states, no_recovery, summary, problems


def complete(state, name):
    """What a state lacks for the report to give its figures."""
    missing = []
    if "header" not in state:
        missing.append(f"the report lacks the layout that the figures {name} are of")
    shares = state.get("shares", {})
    for flavour in FLAVOURS:
        if flavour not in shares:
            missing.append(f"the report lacks the share of {flavour} cells {name}")
    if "leakage" not in state:
        missing.append(f"the report lacks the leakage at TT {name}")
    return missing


def summary_lines(states):
    before, after = states["before"], states["after"]
    saved = after["leakage"] - before["leakage"]
    percent = 100.0 * saved / before["leakage"] if before["leakage"] else 0.0
    lines = [f"vt_mix: Vt recovery: leakage at TT {before['leakage']:.3f} uW before, {after['leakage']:.3f} uW "
             f"after ({saved:.3f} uW, {percent:.1f} %)"]
    lines.append("vt_mix: Vt recovery: " + "; ".join(
        f"{flavour} {before['shares'][flavour]:.1f} % before, {after['shares'][flavour]:.1f} % after"
        for flavour in FLAVOURS))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--before-db", required=True,
                        help="database that the recovery stage keeps; the level ran recovery if it exists")
    parser.add_argument("--summary", action="store_true", help="print the comparison lines for the report")
    arguments = parser.parse_args()

    recovered = os.path.exists(arguments.before_db)
    states, no_recovery, summary, problems = parse(arguments.report)
    failures = list(problems)
    failures += complete(states["after"], "after recovery" if recovered else "of the final layout")
    if states["after"].get("verdict") is None:
        failures.append("the report lacks the PASS or FAIL line of the final layout's mix")
    if recovered:
        failures += complete(states["before"], "before recovery")
        if no_recovery:
            failures.append("the report says that no recovery ran, but the flow kept "
                            f"{os.path.basename(arguments.before_db)} from its recovery stage")
        header = states["before"].get("header")
        if header and header["level"] != arguments.level:
            failures.append(f"the figures before recovery are of {header['level']}, not {arguments.level}")
    else:
        if states["before"]:
            failures.append("the report gives figures before recovery, but the flow ran none")
        if not no_recovery:
            failures.append("the report does not say that the figures hold before and after recovery")
    header = states["after"].get("header")
    if header and header["level"] != arguments.level:
        failures.append(f"the final figures are of {header['level']}, not {arguments.level}")

    lines = []
    if recovered and not failures:
        lines = summary_lines(states)
        if summary and summary != lines:
            failures.append("the report's comparison lines disagree with its figures")

    for failure in failures:
        print(f"vt_report: FAIL {arguments.level}: {failure}")
    if failures:
        sys.exit(1)
    if arguments.summary:
        for line in lines:
            print(line)
    state = "ran Vt recovery, figures before and after" if recovered else "ran no Vt recovery, final figures"
    print(f"vt_report: PASS {arguments.level} {state} in {arguments.report}", file=sys.stderr)


if __name__ == "__main__":
    main()
