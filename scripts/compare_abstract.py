#!/usr/bin/env python3
"""Hold one abstract LEF to another: the same size, pins with the same shapes, and the same obstructions.

The reference may also be a summary of an abstract (--summary), which keeps the size and a digest of each
pin and of the obstructions, so that a released abstract can be kept in the repository."""

import hashlib
import json
import re
import sys
from pathlib import Path


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


def sections(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match.group(1)] = digest(" ".join(match.group(2).split()))
    obstructions = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    return {
        "size": size.group(1) if size else None,
        "pins": pins,
        "obstructions": digest(" ".join(obstructions.group(1).split())) if obstructions else None,
    }


def load(path):
    if path.endswith(".json"):
        return json.loads(Path(path).read_text())
    return sections(path)


def main():
    if len(sys.argv) == 4 and sys.argv[1] == "--summary":
        summary = sections(sys.argv[2])
        if summary["size"] is None or summary["obstructions"] is None or not summary["pins"]:
            sys.exit(f"compare_abstract: {sys.argv[2]} has no SIZE, OBS or PIN")
        summary["generated"] = f"by scripts/compare_abstract.py --summary from {sys.argv[3]}"
        print(json.dumps(summary, indent=1, sort_keys=True))
        return
    reference, candidate = sys.argv[1], sys.argv[2]
    a = load(reference)
    b = sections(candidate)
    failures = []
    if a["size"] is None or a["obstructions"] is None or not a["pins"]:
        failures.append(f"{reference} has no SIZE, OBS or PIN")
    if a["size"] != b["size"]:
        failures.append(f"size {b['size']} differs from {a['size']}")
    for name in sorted(set(a["pins"]) | set(b["pins"])):
        if a["pins"].get(name) != b["pins"].get(name):
            failures.append(f"pin {name} differs")
    if a["obstructions"] != b["obstructions"]:
        failures.append("obstructions differ")
    for failure in failures[:20]:
        print(f"compare_abstract: FAIL {failure}")
    print(f"compare_abstract: {len(a['pins'])} pins, size {a['size']}: {'FAIL' if failures else 'PASS'} against {reference}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
