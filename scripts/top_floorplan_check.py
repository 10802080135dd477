#!/usr/bin/env python3
"""Holds a placed pts_top DEF and its flow settings to the floorplan of the specification."""

import argparse
import re

import m6_band
import sys

TOLERANCE = 0.2
CHANNEL_MAX = 12.0
LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_macro(path):
    """Size and signal-pin side (west or east) of the one macro in a LEF."""
    with open(path) as lef:
        text = lef.read()
    width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text).groups())
    pin_x = []
    for pin in re.finditer(r"PIN\s+(\S+)(.*?)END\s+\1", text, re.S):
        if "USE SIGNAL" not in pin.group(2):
            continue
        for rect in re.finditer(r"RECT\s+([\d.]+)\s+[\d.]+\s+([\d.]+)", pin.group(2)):
            pin_x.append((float(rect.group(1)) + float(rect.group(2))) / 2)
    side = "west" if max(pin_x) < width / 2 else "east" if min(pin_x) > width / 2 else "both"
    return width, height, side


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / dbu for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    components = {}
    section = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.S | re.M).group(0)
    for match in re.finditer(r"- (\S+) (\S+)\s+\+ (?:FIXED|PLACED|FIRM) \( (\S+) (\S+) \) (\S+)", section):
        name, master, x, y, orient = match.groups()
        components[name] = (master, float(x) / dbu, float(y) / dbu, orient)
    pins = {}
    section = re.search(r"^PINS.*?^END PINS", text, re.S | re.M)
    if section:
        for match in re.finditer(r"- (\S+) .*?\+ LAYER (\S+) .*?\+ (?:FIXED|PLACED) \( (\S+) (\S+) \)", section.group(0), re.S):
            name, layer, x, y = match.groups()
            pins[name] = (layer, float(x) / dbu, float(y) / dbu)
    blockages = []
    section = re.search(r"^BLOCKAGES.*?^END BLOCKAGES", text, re.S | re.M)
    if section:
        for match in re.finditer(r"- LAYER (\S+) RECT \( (\S+) (\S+) \) \( (\S+) (\S+) \)", section.group(0)):
            layer = match.group(1)
            blockages.append((layer, *[float(v) / dbu for v in match.groups()[1:]]))
    try:
        tracks = m6_band.read_tracks(text)
    except ValueError as error:
        raise SystemExit(f"top_floorplan_check: FAIL {path}: {error}")
    return die, components, pins, blockages, (dbu, *tracks)


def routed_m6(path):
    """Every M6 shape of the routed DEF's nets and supply nets, as (net, x0, y0, x1, y1) in um."""
    with open(path) as handle:
        text = handle.read()
    dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    m6_vias = {"VIA56", "VIA67"}
    section = re.search(r"^VIAS.*?^END VIAS", text, re.S | re.M)
    if section:
        for via in re.finditer(r"^\s*- (\S+)(.*?);", section.group(0), re.S | re.M):
            if re.search(r"\bM6\b", via.group(2)):
                m6_vias.add(via.group(1))
    shapes = []
    for kind in ("SPECIALNETS", "NETS"):
        section = re.search(rf"^{kind} \d+ ;(.*?)^END {kind}", text, re.S | re.M)
        if not section:
            continue
        for net in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
            name, tokens = net.group(1), net.group(2).replace("(", " ( ").replace(")", " ) ").split()
            layer, half, point, index = None, 0.0, None, 0
            while index < len(tokens):
                token = tokens[index]
                if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                    layer = tokens[index + 1]
                    index += 2
                    half = 0.032
                    if kind == "SPECIALNETS" and re.fullmatch(r"\d+", tokens[index]):
                        half = float(tokens[index]) / dbu / 2
                        index += 1
                    point = None
                    continue
                if token == "(":
                    values = tokens[index + 1:tokens.index(")", index)]
                    index = tokens.index(")", index) + 1
                    if layer is None:
                        continue
                    if point is not None and index - len(values) - 2 > 0 and tokens[index - len(values) - 3] == "RECT":
                        x0, y0, x1, y1 = (float(v) / dbu for v in values[:4])
                        if layer == "M6":
                            shapes.append((name, point[0] + x0, point[1] + y0, point[0] + x1, point[1] + y1))
                        continue
                    x = point[0] if values[0] == "*" else float(values[0]) / dbu
                    y = point[1] if values[1] == "*" else float(values[1]) / dbu
                    if point is not None and layer == "M6":
                        shapes.append((name, min(point[0], x) - half, min(point[1], y) - half,
                                       max(point[0], x) + half, max(point[1], y) + half))
                    elif layer == "M6":
                        shapes.append((name, x - half, y - half, x + half, y + half))
                    point = (x, y)
                    continue
                if token in m6_vias and point is not None:
                    shapes.append((name, point[0] - 0.05, point[1] - 0.05, point[0] + 0.05, point[1] + 0.05))
                index += 1
    return shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--tile-lef", required=True)
    parser.add_argument("--sram-lef", required=True)
    parser.add_argument("--routed-def", help="routed DEF whose M6 wires and straps are held to the bands")
    args = parser.parse_args()

    config = read_config(args.config)
    tile_width, tile_height, _ = read_macro(args.tile_lef)
    sram_width, sram_height, sram_side = read_macro(args.sram_lef)
    die, components, pins, blockages, (dbu, m6_first, m6_pitch, _) = read_def(args.def_file)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + message)
        if not condition:
            failures.append(message)

    # die from the tile outline
    channel = float(config["TOP_CHANNEL"])
    spine = float(config["TOP_SPINE"])
    margin_x = float(config["TOP_MARGIN_X"])
    margin_y = float(config["TOP_MARGIN_Y"])
    planned_width = 4 * tile_width + 3 * channel + 2 * margin_x
    planned_height = 2 * tile_height + spine + 2 * margin_y
    check(abs(die_width - planned_width) < TOLERANCE and abs(die_height - planned_height) < TOLERANCE,
          f"die {die_width:.3f} x {die_height:.3f} um, planned {planned_width:.3f} x {planned_height:.3f} "
          f"for a tile of {tile_width:.3f} x {tile_height:.3f}")
    check(channel <= CHANNEL_MAX, f"planned channel {channel} um, at most {CHANNEL_MAX}")

    # tiles: 0 to 3 north in R0 west to east, 4 to 7 south in R180 east to west
    tiles = {}
    for name, (master, x, y, orient) in components.items():
        if master == "pts_tile":
            tiles[int(re.search(r"tile\D*?(\d+)", name).group(1))] = (x, y, orient)
    check(sorted(tiles) == list(range(8)), f"tile instances {sorted(tiles)}")
    if sorted(tiles) != list(range(8)):
        return 1
    north = [tiles[i] for i in range(4)]
    south = [tiles[7 - column] for column in range(4)]
    check(all(orient == "N" for _, _, orient in north), "north row tiles 0 to 3 in R0")
    check(all(orient == "S" for _, _, orient in south), "south row tiles 4 to 7 in R180")
    check(len({round(y, 1) for _, y, _ in north}) == 1 and len({round(y, 1) for _, y, _ in south}) == 1,
          "each row at one height")
    check(all(abs(north[c][0] - south[c][0]) < TOLERANCE for c in range(4)), "tile i and tile 7 - i share a column")
    for row_name, row in (("north", north), ("south", south)):
        gaps = [row[c + 1][0] - row[c][0] - tile_width for c in range(3)]
        check(all(0 < gap <= CHANNEL_MAX for gap in gaps),
              f"{row_name} channels {', '.join(f'{gap:.3f}' for gap in gaps)} um, at most {CHANNEL_MAX}")
    south_top = south[0][1] + tile_height
    north_bottom = north[0][1]
    margins = (north[0][0] - die[0], die[2] - north[3][0] - tile_width, south[0][1] - die[1],
               die[3] - north_bottom - tile_height)
    check(all(margin >= 0 for margin in margins),
          "margins west {:.3f}, east {:.3f}, south {:.3f}, north {:.3f} um".format(*margins))
    check(abs(north_bottom - south_top - spine) < 1.0, f"spine {north_bottom - south_top:.3f} um high, planned {spine}")

    # SRAM pairs in the spine, pins toward the shared channel of the pair
    srams = {}
    for name, (master, x, y, orient) in components.items():
        if master == "fakeregfile_128x64":
            match = re.search(r"u_ram_([ab])_(ga|gb)", name)
            flipped = orient in ("FN", "S")
            side = sram_side if not flipped else {"west": "east", "east": "west"}.get(sram_side, sram_side)
            srams[match.groups()] = (x, y, side)
    check(len(srams) == 4, f"{len(srams)} SRAMs")
    for (bank, span), (x, y, side) in sorted(srams.items()):
        check(south_top <= y and y + sram_height <= north_bottom, f"SRAM {bank} {span} inside the spine")
    # the pairs stand apart, Ga west of Gb, and every macro's pins face the logic between the pairs
    if len(srams) == 4:
        order = [srams[key][0] for key in (("a", "ga"), ("a", "gb"), ("b", "ga"), ("b", "gb"))]
        check(order == sorted(order), "SRAMs from west to east: bank A Ga, bank A Gb, bank B Ga, bank B Gb")
        gap = order[2] - order[1] - sram_width
        check(gap >= float(config.get("TOP_SRAM_PAIR_GAP", "0")) - TOLERANCE,
              f"logic between the pairs {gap:.3f} um wide, planned {config.get('TOP_SRAM_PAIR_GAP')}")
        for bank, side in (("a", "east"), ("b", "west")):
            faces = [srams[(bank, span)][2] for span in ("ga", "gb")]
            check(faces == [side, side], f"bank {bank} pins face {side}, toward the logic between the pairs")

    # M6 bands over the middle third of each row, west die edge to east
    # each band ends on whole M6 track pitches and holds a third of the tracks over its row
    bands = {}
    for row_name, bottom in (("south", south[0][1]), ("north", north_bottom)):
        row_low, row_high = round(bottom * dbu), round((bottom + tile_height) * dbu)
        low, high = m6_band.band(row_low, row_high, m6_first, m6_pitch)
        bands[row_name] = (low / dbu, high / dbu)
        middle = (row_low + row_high) / 2 / dbu
        found = [(y0, y1) for layer, x0, y0, x1, y1 in blockages
                 if layer == "M6" and x0 <= die[0] + 0.01 and x1 >= die[2] - 0.01 and y0 < middle < y1]
        check(any(abs(y0 - low / dbu) < 0.001 and abs(y1 - high / dbu) < 0.001 for y0, y1 in found),
              f"{row_name} M6 band from y {low / dbu:.3f} to {high / dbu:.3f} um across the die")
        held = max([m6_band.tracks_within(round(y0 * dbu), round(y1 * dbu), m6_first, m6_pitch) for y0, y1 in found],
                   default=0)
        needed = -(-m6_band.tracks_over(row_low, row_high, m6_first, m6_pitch) // 3)
        check(held >= needed, f"{row_name} M6 band holds {held} whole M6 tracks, a third of its row's is {needed}")

    # routed M6 wires and straps outside the bands
    if args.routed_def:
        shapes = routed_m6(args.routed_def)
        for row_name, (low, high) in bands.items():
            inside = [shape for shape in shapes if shape[2] < high and shape[4] > low]
            nets = sorted({shape[0] for shape in inside})
            check(not inside, f"{row_name} M6 band holds {len(inside)} routed shapes of {len(nets)} nets"
                  + (f" ({', '.join(nets[:5])}{' ...' if len(nets) > 5 else ''})" if nets else "")
                  + f", of {len(shapes)} M6 shapes in the layout")

    # pins: sample, marker and register port west, result east, none above M7
    west_ports = [n for n in pins if re.match(r"(smp_|mrk_|cfg_)", n)]
    east_ports = [n for n in pins if n.startswith("res_")]
    check(bool(west_ports) and all(abs(pins[n][1] - die[0]) < 0.1 for n in west_ports),
          f"{len(west_ports)} sample, marker and register pins on the west edge")
    check(bool(east_ports) and all(abs(pins[n][1] - die[2]) < 0.1 for n in east_ports),
          f"{len(east_ports)} result pins on the east edge")
    check(all(LAYERS.index(layer) <= LAYERS.index("M7") for layer, _, _ in pins.values()), "pins on M7 or below")

    # routing layers of the flow
    check(config.get("MAX_ROUTING_LAYER") == "M7", f"signals routed up to {config.get('MAX_ROUTING_LAYER')}")

    print(f"top floorplan: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
