#!/usr/bin/env python3
"""Hold one abstract LEF to another: the same size, pins with the same shapes, and the same obstructions.

The reference may also be a summary of an abstract (--summary), which keeps the size, a digest of each
pin and of the obstructions, and each pin's edge, layers and rank along its edge, so that a released
abstract can be kept in the repository. With --placement only the pins' names, edges, layers and ranks
are compared, and the size and coordinates may differ, as between two outlines of one pin plan."""

import hashlib
import json
import re
import sys
from pathlib import Path


def digest(text):
    return hashlib.sha256(text.encode()).hexdigest()


def pin_edge(name, body, width, height):
    layers = sorted(set(re.findall(r"^\s*LAYER\s+(\S+)\s*;", body, re.M)))
    rects = [[float(value) for value in rect.split()]
             for rect in re.findall(r"^\s*RECT\s+(.*?)\s*;", body, re.M)]
    if not layers or not rects or any(len(rect) != 4 for rect in rects):
        raise SystemExit(f"compare_abstract: pin {name} has no layer or rectangle that can be read")
    x0 = min(rect[0] for rect in rects)
    y0 = min(rect[1] for rect in rects)
    x1 = max(rect[2] for rect in rects)
    y1 = max(rect[3] for rect in rects)
    touches = [edge for edge, hit in (("west", x0 <= 1e-3), ("east", x1 >= width - 1e-3),
                                      ("south", y0 <= 1e-3), ("north", y1 >= height - 1e-3)) if hit]
    if len(touches) != 1:
        raise SystemExit(f"compare_abstract: pin {name} lies on {touches or 'no edge'}, not on one edge")
    position = (y0 + y1) / 2 if touches[0] in ("west", "east") else (x0 + x1) / 2
    return touches[0], layers, position


def sections(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(.*?)\s*;", text, re.M)
    pins = {}
    bodies = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        pins[match.group(1)] = digest(" ".join(match.group(2).split()))
        bodies[match.group(1)] = match.group(2)
    obstructions = re.search(r"^\s*OBS\s*\n(.*?)^\s*END\s*$", text, re.M | re.S)
    placement = {}
    if size:
        dimensions = re.match(r"(\S+)\s+BY\s+(\S+)$", size.group(1))
        if not dimensions:
            raise SystemExit(f"compare_abstract: cannot read SIZE {size.group(1)!r} in {path}")
        width, height = float(dimensions.group(1)), float(dimensions.group(2))
        edges = {}
        for name, body in bodies.items():
            if re.search(r"^\s*USE\s+(POWER|GROUND)\s*;", body, re.M):
                continue
            edge, layers, position = pin_edge(name, body, width, height)
            edges.setdefault(edge, []).append((position, name, layers))
        for edge, entries in edges.items():
            for rank, (position, name, layers) in enumerate(sorted(entries)):
                placement[name] = {"edge": edge, "layers": layers, "rank": rank}
    return {
        "size": size.group(1) if size else None,
        "pins": pins,
        "obstructions": digest(" ".join(obstructions.group(1).split())) if obstructions else None,
        "placement": placement,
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
    if len(sys.argv) == 4 and sys.argv[1] == "--placement":
        compare_placement(sys.argv[2], sys.argv[3])
        return
    if len(sys.argv) != 3:
        sys.exit("usage: compare_abstract.py [--summary LEF SOURCE | --placement REFERENCE LEF | REFERENCE LEF]")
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


def compare_placement(reference, candidate):
    a = load(reference)
    b = sections(candidate)
    failures = []
    if not a.get("placement"):
        failures.append(f"{reference} holds no pin placement")
    for name in sorted(set(a.get("placement", {})) | set(b["placement"])):
        if name not in b["placement"]:
            failures.append(f"pin {name} is missing")
        elif name not in a.get("placement", {}):
            failures.append(f"pin {name} is new")
        elif a["placement"][name] != b["placement"][name]:
            was, now = a["placement"][name], b["placement"][name]
            failures.append(f"pin {name} is {now['edge']} {'/'.join(now['layers'])} rank {now['rank']}, "
                            f"was {was['edge']} {'/'.join(was['layers'])} rank {was['rank']}")
    for failure in failures[:20]:
        print(f"compare_abstract: FAIL {failure}")
    print(f"compare_abstract: {len(b['placement'])} signal pins, names, edges, layers and order: "
          f"{'FAIL' if failures else 'PASS'} against {reference}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
