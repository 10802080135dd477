#!/usr/bin/env python3
"""Wiring of two DEFs compared layer by layer: the layers whose wires or vias differ, and the nets that differ."""

import argparse
import re
import sys
import tomllib
from collections import defaultdict


def statements(path):
    """(section, statement) for each statement inside the VIAS and NETS sections."""
    section = None
    buffer = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "NETS"):
                    section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                buffer = []
                continue
            buffer.append(line)
            if line.rstrip().endswith(";"):
                yield section, " ".join(buffer)
                buffer = []


def read_nets(path):
    """Each net's wires and vias as a set of shapes, and the via definitions' layers."""
    nets = {}
    vias = {}
    for section, statement in statements(path):
        words = statement.split()
        if words[0] != "-":
            continue
        if section == "VIAS":
            layers = set(re.findall(r"\+ (?:RECT|POLYGON) (\S+)", statement))
            match = re.search(r"\+ LAYERS (\S+) (\S+) (\S+)", statement)
            if match:
                layers.update(match.groups())
            vias[words[1]] = layers
            continue
        shapes = set()
        for part in re.split(r"\+ ROUTED|\bNEW\b", statement)[1:]:
            part = part.split("+ USE")[0].split(";")[0]
            tokens = part.replace("+ SHAPE", "").split()
            if not tokens:
                continue
            layer = tokens[0]
            points = tuple(re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", part))
            names = tuple(token for token in tokens[1:] if re.match(r"^[A-Za-z_]", token)
                          and token not in ("RECT", "MASK", "VIRTUAL", "SHAPE", "STRIPE", "TAPER", "TAPERRULE", "STYLE", "FIXED", "ROUTED", "COVER"))
            shapes.add((layer, points, names))
            for name in names:
                shapes.add(("via:" + name, points[-1:], ()))
        nets[words[1]] = shapes
    return nets, vias


def read_lef_vias(paths):
    vias = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "VIA":
                    name = words[1]
                    vias[name] = set()
                elif name and len(words) >= 2 and words[0] == "LAYER":
                    vias[name].add(words[1])
                elif name and words[:1] == ["END"]:
                    name = None
    return vias


def layers_of(shape, vias):
    layer, points, names = shape
    if layer.startswith("via:"):
        name = layer[4:]
        if name not in vias:
            raise SystemExit(f"eco_layers: via {name} is not defined in the DEFs or the LEF")
        return vias[name]
    return {layer}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--lef", nargs="*", default=[], help="technology LEF with the via definitions")
    parser.add_argument("--config", help="sign-off configuration whose [frozen] layers must not differ")
    args = parser.parse_args()
    frozen = []
    if args.config:
        with open(args.config, "rb") as handle:
            frozen = tomllib.load(handle)["frozen"]["layers"]

    before, vias_before = read_nets(args.start)
    after, vias_after = read_nets(args.final)
    vias = {**read_lef_vias(args.lef), **vias_before, **vias_after}
    changed_layers = defaultdict(set)
    for name in sorted(set(before) | set(after)):
        old = before.get(name, set())
        new = after.get(name, set())
        for shape in old ^ new:
            for layer in layers_of(shape, vias):
                changed_layers[layer].add(name)
    changed_nets = {name for names in changed_layers.values() for name in names}
    print(f"eco_layers: {len(changed_nets)} nets with changed wiring")
    for layer in sorted(changed_layers):
        print(f"eco_layers: layer {layer}: {len(changed_layers[layer])} nets")
    broken = [layer for layer in frozen if layer in changed_layers]
    if broken:
        print(f"eco_layers: FAIL, frozen layers changed: {' '.join(broken)}")
        sys.exit(1)
    print(f"eco_layers: frozen layers unchanged: {' '.join(frozen) if frozen else 'none given'}")


if __name__ == "__main__":
    main()
