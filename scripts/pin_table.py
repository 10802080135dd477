#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import sys

SUPPLY_USES = {"POWER", "GROUND"}
BIT = re.compile(r"^(.*)\[(\d+)\]$")


class LefError(Exception):
    pass


def parse_macro(path):
    lines = pathlib.Path(path).read_text().splitlines()
    macro = None
    size = None
    pins = {}
    pin = None
    layer = None
    in_port = False
    for number, raw in enumerate(lines, 1):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword == "MACRO":
            if macro is not None:
                raise LefError(f"{path}:{number}: a second MACRO ({words[1]})")
            macro = words[1]
        elif macro is None:
            continue
        elif keyword == "SIZE" and pin is None:
            size = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "direction": None, "use": "SIGNAL", "shapes": []}
        elif pin is None:
            continue
        elif keyword == "DIRECTION":
            pin["direction"] = words[1]
        elif keyword == "USE":
            pin["use"] = words[1]
        elif keyword == "PORT":
            in_port = True
        elif keyword == "LAYER" and in_port:
            layer = words[1]
        elif keyword == "RECT" and in_port:
            if layer is None:
                raise LefError(f"{path}:{number}: RECT before LAYER in pin {pin['name']}")
            box = tuple(float(value) for value in words[-4:])
            pin["shapes"].append((layer, box))
        elif keyword == "END" and in_port and len(words) == 1:
            in_port = False
            layer = None
        elif keyword == "END" and len(words) == 2 and words[1] == pin["name"]:
            if not pin["shapes"]:
                raise LefError(f"{path}:{number}: pin {pin['name']} has no shape")
            pins[pin["name"]] = pin
            pin = None
    if macro is None or size is None:
        raise LefError(f"{path}: no MACRO with a SIZE")
    if pin is not None:
        raise LefError(f"{path}: pin {pin['name']} is not closed")
    return macro, size, pins


def edge_of(box, size, tolerance=0.2):
    x_low, y_low, x_high, y_high = box
    width, height = size
    touches = []
    if x_low <= tolerance:
        touches.append("west")
    if x_high >= width - tolerance:
        touches.append("east")
    if y_low <= tolerance:
        touches.append("south")
    if y_high >= height - tolerance:
        touches.append("north")
    if len(touches) != 1:
        return None
    return touches[0]


def signal_pins(macro, size, pins):
    placed = []
    for name, pin in pins.items():
        if pin["use"] in SUPPLY_USES:
            continue
        if len(pin["shapes"]) != 1:
            raise LefError(f"{macro}: pin {name} has {len(pin['shapes'])} shapes, one expected")
        layer, box = pin["shapes"][0]
        edge = edge_of(box, size)
        if edge is None:
            raise LefError(f"{macro}: pin {name} does not lie on exactly one edge ({box})")
        along = (box[1] + box[3]) / 2 if edge in ("west", "east") else (box[0] + box[2]) / 2
        match = BIT.match(name)
        bus, bit = (match.group(1), int(match.group(2))) if match else (name, None)
        placed.append({"bus": bus, "bit": bit, "edge": edge, "layer": layer,
                       "direction": (pin["direction"] or "").lower(), "along": along})
    return placed


def group_buses(placed):
    buses = {}
    for pin in placed:
        buses.setdefault((pin["edge"], pin["bus"]), []).append(pin)
    rows = []
    for (edge, bus), members in buses.items():
        layers = {pin["layer"] for pin in members}
        directions = {pin["direction"] for pin in members}
        if len(layers) != 1 or len(directions) != 1:
            raise LefError(f"bus {bus} mixes layers {sorted(layers)} or directions {sorted(directions)}")
        members.sort(key=lambda pin: -1 if pin["bit"] is None else pin["bit"])
        positions = [pin["along"] for pin in members]
        steps = {round(b - a, 3) for a, b in zip(positions, positions[1:])}
        rows.append({
            "edge": edge, "bus": bus, "layer": layers.pop(), "direction": directions.pop(),
            "width": len(members), "bits": [pin["bit"] for pin in members],
            "first": positions[0], "last": positions[-1],
            "step": steps.pop() if len(steps) == 1 else None,
            "low": min(positions),
        })
    return rows


def position_text(row):
    axis = "y" if row["edge"] in ("west", "east") else "x"
    if row["width"] == 1:
        return f"{axis} {row['first']:.3f}"
    bits = row["bits"]
    if bits != list(range(len(bits))):
        raise LefError(f"bus {row['bus']} has bits {bits}, not 0 to {len(bits) - 1}")
    if row["step"] is None:
        raise LefError(f"bus {row['bus']} is not evenly spaced")
    return (f"{axis} {row['first']:.3f} (bit 0) to {row['last']:.3f} "
            f"(bit {len(bits) - 1}), step {row['step']:+.3f}")


def supply_straps(macro, pins):
    straps = []
    for name, pin in sorted(pins.items()):
        if pin["use"] not in SUPPLY_USES:
            continue
        layers = sorted({layer for layer, _ in pin["shapes"]}, key=lambda layer: int(layer[1:]))
        layer = layers[-1]
        boxes = [box for shape_layer, box in pin["shapes"] if shape_layer == layer]
        vertical = all(box[3] - box[1] > box[2] - box[0] for box in boxes)
        if vertical:
            centres = sorted((box[0] + box[2]) / 2 for box in boxes)
            widths = {round(box[2] - box[0], 3) for box in boxes}
            extent = (min(box[1] for box in boxes), max(box[3] for box in boxes))
        else:
            centres = sorted((box[1] + box[3]) / 2 for box in boxes)
            widths = {round(box[3] - box[1], 3) for box in boxes}
            extent = (min(box[0] for box in boxes), max(box[2] for box in boxes))
        if len(widths) != 1:
            raise LefError(f"{macro}: {name} straps on {layer} have widths {sorted(widths)}")
        steps = {round(b - a, 3) for a, b in zip(centres, centres[1:])}
        straps.append({"net": name, "layer": layer, "vertical": vertical, "count": len(boxes),
                       "width": widths.pop(), "centres": centres, "extent": extent,
                       "step": steps.pop() if len(steps) == 1 else None})
    return straps


def strap_text(strap):
    axis, other = ("x", "y") if strap["vertical"] else ("y", "x")
    centres = strap["centres"]
    if strap["step"] is not None and len(centres) > 2:
        where = f"{axis} {centres[0]:.3f} to {centres[-1]:.3f} every {strap['step']:.3f}"
    else:
        where = f"{axis} " + ", ".join(f"{centre:.3f}" for centre in centres)
    return where, f"{other} {strap['extent'][0]:.3f} to {strap['extent'][1]:.3f}"


EDGE_ORDER = {"west": 0, "south": 1, "east": 2, "north": 3}


def table_lines(macro, size, pins, source):
    rows = group_buses(signal_pins(macro, size, pins))
    rows.sort(key=lambda row: (EDGE_ORDER[row["edge"]], row["low"]))
    out = [
        f".. list-table:: ``{macro}`` signal pins, {size[0]:.3f} × {size[1]:.3f} µm "
        f"(``{source}``, µm from the lower left corner)",
        "   :header-rows: 1",
        "   :widths: 10 22 8 8 8 44",
        "",
        "   * - edge",
        "     - pin",
        "     - dir",
        "     - layer",
        "     - bits",
        "     - pin centres along the edge",
    ]
    for row in rows:
        out += [
            f"   * - {row['edge']}",
            f"     - ``{row['bus']}``",
            f"     - {row['direction']}",
            f"     - {row['layer']}",
            f"     - {row['width']}",
            f"     - {position_text(row)}",
        ]
    counts = {}
    for row in rows:
        counts[row["edge"]] = counts.get(row["edge"], 0) + row["width"]
    summary = ", ".join(f"{counts[edge]} on the {edge} edge"
                        for edge in sorted(counts, key=EDGE_ORDER.get))
    out += ["", f"``{macro}`` has {sum(counts.values())} signal pins: {summary}.", ""]

    out += [
        f".. list-table:: ``{macro}`` supply pins (``{source}``, top layer of each net)",
        "   :header-rows: 1",
        "   :widths: 10 8 10 10 32 30",
        "",
        "   * - net",
        "     - layer",
        "     - straps",
        "     - width",
        "     - strap centres",
        "     - extent",
    ]
    for strap in supply_straps(macro, pins):
        where, extent = strap_text(strap)
        out += [
            f"   * - ``{strap['net']}``",
            f"     - {strap['layer']}",
            f"     - {strap['count']}",
            f"     - {strap['width']:.3f}",
            f"     - {where}",
            f"     - {extent}",
        ]
    out.append("")
    return out


parser = argparse.ArgumentParser()
parser.add_argument("lefs", nargs="+")
parser.add_argument("--run", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()

lines = [
    f".. generated by scripts/pin_table.py, do not edit: python3 {shlex.join(sys.argv)}",
    "",
    f"The tables below are generated from the abstracts of the run *{arguments.run}*.",
    "",
]
try:
    for lef in arguments.lefs:
        macro, size, pins = parse_macro(lef)
        lines += table_lines(macro, size, pins, pathlib.Path(lef).name)
except (LefError, OSError, ValueError, IndexError) as error:
    print(f"pin_table: FAIL {error}", file=sys.stderr)
    sys.exit(1)

pathlib.Path(arguments.out).write_text("\n".join(lines))
print(f"pin_table: wrote {arguments.out} from {len(arguments.lefs)} abstracts")
