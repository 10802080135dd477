#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan of the plan.

Exits 1 and lists every miss when the layout departs from the plan.
"""

import argparse
import glob
import math
import re

import m6_band
import sys

# the plan by level: pin sides and layers, band, top routing layer, macro orientations
PLANS = {
    "pts_tile": {
        "west": (r"chain_in_", "M4"),
        "east": (r"chain_out_", "M4"),
        "south_layer": "M5",
        "chain_height_um": (1.0, 12.0),
        "band_layer": "M6",
        "top_routing_layer": "M6",
        "placed_utilization_max": 0.75,
        "macro_orientations": ("R0", "MX", "MY", "R180"),
    },
}

UTILIZATION_TOLERANCE = 0.01
ASPECT_TOLERANCE = 0.02


def read_config(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(lef_dir):
    sizes, classes = {}, {}
    for path in glob.glob(f"{lef_dir}/*.lef"):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:1] == ["CLASS"]:
                    classes[macro] = words[1]
                elif macro and words[:1] == ["END"] and words[1:2] == [macro]:
                    macro = None
    return sizes, classes


def read_def(path):
    design = {"pins": {}, "components": {}, "blockages": [], "special": [], "nets": {}}
    section = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(n) for n in re.findall(r"-?\d+", line)]
                design["die"] = numbers[:4]
            elif words[0] == "TRACKS" and words[1] == "Y" and words[-2] == "M6":
                design["m6_tracks"] = (int(words[2]), int(words[6]), int(words[4]))
            elif words[0] == "ROW":
                design.setdefault("rows", []).append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
            elif words[0] in ("PINS", "COMPONENTS", "BLOCKAGES", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and words[1:2] == [section]:
                section = None
            elif section:
                statement += " " + line.strip()
                if statement.rstrip().endswith(";"):
                    take_statement(design, section, statement.strip())
                    statement = ""
    return design


def take_statement(design, section, text):
    if section == "COMPONENTS":
        text = text.replace("\\", "")
        match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text)
        if match:
            name, master, x, y, orient = match.groups()
            design["components"][name] = (master, int(x), int(y), orient, "FIXED" in text)
        else:
            name, master = text.split()[1:3]
            design["components"][name] = (master, None, None, None, False)
    elif section == "PINS":
        name = text.split()[1]
        layers = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        placed = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
        design["pins"][name] = {
            "layers": [layer[0] for layer in layers],
            "shape": [int(v) for v in layers[0][1:]] if layers else None,
            "at": (int(placed.group(1)), int(placed.group(2))) if placed else None,
            "supply": "USE POWER" in text or "USE GROUND" in text,
        }
    elif section == "BLOCKAGES":
        match = re.match(r"- LAYER (\S+) .*RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        if match:
            design["blockages"].append((match.group(1), *[int(v) for v in match.groups()[1:]]))
    elif section == "SPECIALNETS":
        for layer, width, points in re.findall(r"(?:NEW|ROUTED) (\S+) (\d+) (?:\+ SHAPE \S+ )?((?:\( [-\d* ]+ \) ?)+)", text):
            coordinates = re.findall(r"\( (-?\d+|\*) (-?\d+|\*)", points)
            design["special"].append((layer, int(width), coordinates))
    elif section == "NETS":
        name = text.split()[1]
        design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])


def netlist_area(path, sizes):
    """Synthesized cell area, every flop counted at its scan twin."""
    area = 0.0
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(\w+_ASAP7_75t_\w+)\s", line)
            if not match:
                continue
            cell = match.group(1)
            twin = re.match(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$", cell)
            if twin:
                cell = f"SDFHx{twin.group(1)}_ASAP7_75t_{twin.group(2)}"
            width, height = sizes[cell]
            area += width * height
    return area


def layer_number(name):
    return int(re.sub(r"\D", "", name))


def check(arguments):
    failures = []
    settings = read_config(arguments.config)
    sizes, classes = read_lef_sizes(arguments.lef_dir)
    design = read_def(arguments.def_file)
    plan = PLANS[settings["DESIGN_NAME"]]
    dbu = design["dbu"]
    die_x0, die_y0, die_x1, die_y1 = design["die"]
    die_width, die_height = (die_x1 - die_x0) / dbu, (die_y1 - die_y0) / dbu

    # outline and utilization
    rows = design["rows"]
    core_x0 = min(row[0] for row in rows)
    core_y0 = min(row[1] for row in rows)
    core_x1 = max(row[0] + row[2] * row[3] for row in rows)
    row_height = rows[1][1] - rows[0][1] if len(rows) > 1 else 0
    core_y1 = max(row[1] for row in rows) + row_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0) / dbu ** 2
    aspect = float(settings["OUTLINE_ASPECT"])
    if abs(die_width / die_height - aspect) > ASPECT_TOLERANCE * aspect:
        failures.append(f"die {die_width:.3f} x {die_height:.3f} um is not {aspect}:1")
    target = float(settings["OUTLINE_UTILIZATION"])
    if arguments.netlist:
        start = netlist_area(arguments.netlist, sizes) / core_area
        print(f"starting utilization {100 * start:.2f}% (target {100 * target:.0f}%)")
        # a frozen outline stands while the cells would give no larger one at the target
        if settings.get("DIE_AREA"):
            if start > target + UTILIZATION_TOLERANCE:
                failures.append(f"starting utilization {100 * start:.2f}% is over {100 * target:.0f}% in the frozen outline")
        elif abs(start - target) > UTILIZATION_TOLERANCE:
            failures.append(f"starting utilization {100 * start:.2f}% is not {100 * target:.0f}%")
    placed = 0.0
    for name, (master, x, y, orient, fixed) in design["components"].items():
        if x is None:
            failures.append(f"cell {name} is not placed")
            continue
        width, height = sizes[master]
        placed += width * height
    placed /= core_area
    print(f"placed utilization {100 * placed:.2f}%")
    if placed > plan["placed_utilization_max"]:
        failures.append(f"placed utilization {100 * placed:.2f}% over {100 * plan['placed_utilization_max']:.0f}%")

    # pin sides and layers
    heights = {}
    for name, pin in design["pins"].items():
        if pin["supply"]:
            if set(pin["layers"]) != {plan["band_layer"]}:
                failures.append(f"supply pin {name} on {pin['layers']}, not {plan['band_layer']}")
            continue
        if pin["at"] is None:
            failures.append(f"pin {name} is not placed")
            continue
        x, y = pin["at"]
        left, bottom, right, top_edge = (pin["shape"][0] + x, pin["shape"][1] + y, pin["shape"][2] + x, pin["shape"][3] + y)
        for side in ("west", "east"):
            pattern, layer = plan[side]
            if re.match(pattern, name):
                touches = left == die_x0 if side == "west" else right == die_x1
                low, high = plan["chain_height_um"]
                if not touches or pin["layers"] != [layer]:
                    failures.append(f"pin {name} not on the {side} edge on {layer}")
                elif not low <= (y - die_y0) / dbu <= high:
                    failures.append(f"pin {name} at {(y - die_y0) / dbu:.3f} um above the south edge")
                heights[(side, re.sub(pattern, "", name))] = y
                break
        else:
            if bottom != die_y0 or pin["layers"] != [plan["south_layer"]]:
                failures.append(f"pin {name} not on the south edge on {plan['south_layer']}")
            elif not die_width / 3 <= (x - die_x0) / dbu <= 2 * die_width / 3:
                failures.append(f"pin {name} outside the middle third of the south edge")
    for (side, bit), y in heights.items():
        if side == "west" and heights.get(("east", bit)) != y:
            failures.append(f"chain bit {bit} sits at different heights on the west and east edges")

    # band: a blockage over the middle third of the height, and no straps in it
    band = plan["band_layer"]
    band_low = die_y0 + (die_y1 - die_y0) / 3
    band_high = die_y0 + 2 * (die_y1 - die_y0) / 3
    slack = 0.1 * dbu
    covered = [b for b in design["blockages"] if b[0] == band and b[1] <= die_x0 and b[3] >= die_x1
               and b[2] <= band_low + slack and b[4] >= band_high - slack]
    if not covered:
        failures.append(f"no {band} blockage over the middle third of the height")
    elif "m6_tracks" not in design:
        failures.append(f"no {band} tracks in the DEF, so the band's tracks cannot be counted")
    else:
        first, pitch, _ = design["m6_tracks"]
        low, high = covered[0][2], covered[0][4]
        if (low, high) != m6_band.band(die_y0, die_y1, first, pitch, extra=1):
            failures.append(f"{band} band from y {low / dbu:.3f} to {high / dbu:.3f} um is not the tile's band rule")
        held, needed = m6_band.third_held(low, high, die_y0, die_y1, first, pitch)
        if held < needed:
            failures.append(f"{band} band holds {held} whole {band} tracks, fewer than a third of the tile's ({needed})")
    for layer, width, points in design["special"]:
        if layer != band:
            continue
        ys = [int(y) for x, y in points if y != "*"]
        if ys and min(ys) + width / 2 > band_low + slack and max(ys) - width / 2 < band_high - slack:
            failures.append(f"{band} strap at y {ys[0] / dbu:.3f} um inside the band")

    # routing layers
    top = layer_number(plan["top_routing_layer"])
    if layer_number(settings["MAX_ROUTING_LAYER"]) > top:
        failures.append(f"MAX_ROUTING_LAYER {settings['MAX_ROUTING_LAYER']} above {plan['top_routing_layer']}")
    for name, pin in design["pins"].items():
        if any(layer_number(layer) > top for layer in pin["layers"]):
            failures.append(f"pin {name} above {plan['top_routing_layer']}")

    # macros: orientation, fixed, and keep-out halo free of other cells
    halo = float(settings.get("MACRO_PLACE_HALO", "0 0").split()[0]) * dbu
    macros = [(name, c) for name, c in design["components"].items() if classes.get(c[0]) == "BLOCK"]
    for name, (master, x, y, orient, fixed) in macros:
        if orient not in plan["macro_orientations"] or not fixed:
            failures.append(f"macro {name} is {orient}{'' if fixed else ', not fixed'}")
        width, height = (v * dbu for v in sizes[master])
        for other, (other_master, ox, oy, _, _) in design["components"].items():
            if other == name or ox is None or classes.get(other_master) == "BLOCK":
                continue
            ow, oh = (v * dbu for v in sizes[other_master])
            if ox < x + width + halo and ox + ow > x - halo and oy < y + height + halo and oy + oh > y - halo:
                failures.append(f"cell {other} inside the keep-out of {name}")
                break
    print(f"{len(macros)} macros")

    # scan chains: from each scan_in to its scan_out through every scan flop once
    loads, nets_of = {}, {}
    for net, pins in design["nets"].items():
        for instance, pin in pins:
            key = (instance.replace("\\", ""), pin)
            loads.setdefault(net, []).append(key)
            nets_of[key] = net
    masters = {name: c[0] for name, c in design["components"].items()}
    # spare flops stay off the chains
    scan_flops = {n for n, m in masters.items() if m.startswith("SDFH") and not n.startswith("spare_")}
    seen = set()
    lengths = []
    for port in sorted(p for p in design["pins"] if p.startswith("scan_in")):
        end = ("PIN", port.replace("scan_in", "scan_out"))
        net = nets_of.get(("PIN", port))
        length = 0
        while net is not None:
            links = [k for k in loads[net] if k[1] == "SI"]
            buffers = [k for k in loads[net] if k[1] == "A" and masters.get(k[0], "").startswith("BUF")]
            if any(end in loads.get(nets_of.get((b[0], "Y")), []) for b in buffers):
                break
            if links:
                instance = links[0][0]
                if instance in seen:
                    failures.append(f"{instance} is on two chains")
                    break
                seen.add(instance)
                length += 1
                net = nets_of.get((instance, "QN"))
            elif len(buffers) == 1:
                net = nets_of.get((buffers[0][0], "Y"))
            else:
                failures.append(f"chain from {port} ends at net {net}")
                break
        else:
            failures.append(f"chain from {port} stops after {length} flops")
        lengths.append(length)
    print(f"scan chains {lengths}, {len(scan_flops)} scan flops")
    if scan_flops - seen:
        failures.append(f"{len(scan_flops - seen)} scan flops on no chain")
    if lengths and max(lengths) - min(lengths) > 1:
        failures.append(f"chains unbalanced: {lengths}")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef-dir", required=True)
    parser.add_argument("--netlist")
    arguments = parser.parse_args()
    failures = check(arguments)
    for failure in failures:
        print(f"FAIL: {failure}")
    print("floorplan check " + ("failed" if failures else "passed"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
