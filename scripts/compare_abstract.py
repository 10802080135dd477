#!/usr/bin/env python3
"""Hold one abstract LEF to another: the same size, pins with the same shapes, and the same obstructions."""

import re
import sys
from pathlib import Path


def sections(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match.group(1)] = " ".join(match.group(2).split())
    obstructions = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    return (size.group(1) if size else None, pins, " ".join(obstructions.group(1).split()) if obstructions else None)


def main():
    reference, candidate = sys.argv[1], sys.argv[2]
    size_a, pins_a, obstructions_a = sections(reference)
    size_b, pins_b, obstructions_b = sections(candidate)
    failures = []
    if size_a is None or obstructions_a is None or not pins_a:
        failures.append(f"{reference} has no SIZE, OBS or PIN")
    if size_a != size_b:
        failures.append(f"size {size_b} differs from {size_a}")
    for name in sorted(set(pins_a) | set(pins_b)):
        if pins_a.get(name) != pins_b.get(name):
            failures.append(f"pin {name} differs")
    if obstructions_a != obstructions_b:
        failures.append("obstructions differ")
    for failure in failures[:20]:
        print(f"compare_abstract: FAIL {failure}")
    print(f"compare_abstract: {len(pins_a)} pins, size {size_a}: {'FAIL' if failures else 'PASS'} against {reference}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
