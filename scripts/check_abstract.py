#!/usr/bin/env python3
"""Holds the abstract LEF of pts_tile or pts_top, and optionally its GDS, to the M6 bands of the floorplan."""

import argparse
import re
import sys

import m6_band

# the plan by level: layers that the abstract closes over the die, the band layer and its GDS layer
PLAN = {
    "pts_tile": {"layers": ["M1", "M2", "M3", "M4", "M5", "M6"]},
    "pts_top": {"layers": ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]},
}
BAND_LAYER = "M6"
BAND_GDS_LAYER = 60
TOLERANCE = 0.05


def read_config(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*:?=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


def read_vias(text, path):
    """Metal rectangles of each via defined in the LEF, by layer, about the via's origin."""
    vias = {}
    for via in re.finditer(r"^VIA\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M):
        name, body = via.groups()
        fields = {}
        rects = []
        layer = None
        for line in body.splitlines():
            words = line.replace(";", " ").split()
            if not words:
                continue
            if words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                values = [word for word in words[1:] if word != "MASK"]
                x0, y0, x1, y1 = map(float, values[-4:])
                rects.append((layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
            elif words[0] == "POLYGON":
                raise SystemExit(f"check_abstract: FAIL POLYGON in via {name} is not read ({path})")
            else:
                fields[words[0]] = words[1:]
        if "VIARULE" in fields:
            cut_width, cut_height = map(float, fields["CUTSIZE"])
            bottom, _, top = fields["LAYERS"]
            spacing_x, spacing_y = map(float, fields["CUTSPACING"])
            enclosure = list(map(float, fields["ENCLOSURE"]))
            rows, columns = map(int, fields.get("ROWCOL", ["1", "1"]))
            origin_x, origin_y = map(float, fields.get("ORIGIN", ["0", "0"]))
            offset = list(map(float, fields.get("OFFSET", ["0", "0", "0", "0"])))
            half_width = (columns * cut_width + (columns - 1) * spacing_x) / 2
            half_height = (rows * cut_height + (rows - 1) * spacing_y) / 2
            for layer, (grow_x, grow_y), (shift_x, shift_y) in (
                    (bottom, enclosure[0:2], offset[0:2]), (top, enclosure[2:4], offset[2:4])):
                x = origin_x + shift_x
                y = origin_y + shift_y
                rects.append((layer, x - half_width - grow_x, y - half_height - grow_y,
                              x + half_width + grow_x, y + half_height + grow_y))
        vias[name] = rects
    return vias


def read_lef(path):
    """Name, size, and the rectangles of the pins and obstructions by layer, in um."""
    with open(path) as lef:
        text = lef.read()
    vias = read_vias(text, path)
    macro = re.search(r"^MACRO\s+(\S+)(.*?)^END\s+\1\s*$", text, re.S | re.M)
    if not macro:
        raise SystemExit(f"check_abstract: FAIL no MACRO in {path}")
    name, body = macro.groups()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
    if not size:
        raise SystemExit(f"check_abstract: FAIL no SIZE in {path}")
    width, height = map(float, size.groups())
    pins = []
    obstructions = []
    owner, target, layer = None, None, None
    for line in body.splitlines():
        words = line.replace(";", " ").split()
        if not words:
            continue
        if owner is None:
            if words[0] == "PIN":
                owner, target, layer = words[1], pins, None
            elif words[0] == "OBS":
                owner, target, layer = "OBS", obstructions, None
            continue
        if words[0] == "END":
            if owner == "OBS" or words[1:] == [owner]:
                owner = None
            layer = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            values = [word for word in words[1:] if word != "MASK"]
            if len(values) < 4 or layer is None:
                raise SystemExit(f"check_abstract: FAIL unread line in {path}: {line.strip()}")
            x0, y0, x1, y1 = map(float, values[-4:])
            target.append((owner, layer, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        elif words[0] == "VIA":
            x, y = map(float, words[1:3])
            if words[-1] not in vias:
                raise SystemExit(f"check_abstract: FAIL via {words[-1]} not defined in {path}")
            for via_layer, x0, y0, x1, y1 in vias[words[-1]]:
                target.append((owner, via_layer, x + x0, y + y0, x + x1, y + y1))
        elif words[0] in ("POLYGON", "PATH"):
            raise SystemExit(f"check_abstract: FAIL {words[0]} shapes are not read: {line.strip()}")
    if owner is not None:
        raise SystemExit(f"check_abstract: FAIL {owner} not closed in {path}")
    return name, width, height, pins, obstructions


def covered(region, rects):
    """True when the rectangles together cover the region."""
    x0, y0, x1, y1 = region
    xs = sorted({x0, x1} | {x for r in rects for x in (r[0], r[2]) if x0 < x < x1})
    ys = sorted({y0, y1} | {y for r in rects for y in (r[1], r[3]) if y0 < y < y1})
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            x, y = (left + right) / 2, (bottom + top) / 2
            if not any(r[0] <= x <= r[2] and r[1] <= y <= r[3] for r in rects):
                return False
    return True


def overlaps(rect, low, high):
    """True when a LEF rectangle (owner, layer, x0, y0, x1, y1) reaches into the band."""
    return rect[3] < high - TOLERANCE and rect[5] > low + TOLERANCE


def bands_of(name, height, args):
    """M6 bands as (low, high) in um, with each band's tracks as (held, needed) where the level's DEF gives
    them: by the band rule on the DEF's M6 tracks and tile rows, else the middle third of each row."""
    if args.def_file:
        return rule_bands(name, args)
    if name == "pts_tile":
        return [(height / 3, 2 * height / 3, None)]
    if not args.tile_lef or not args.config:
        raise SystemExit("check_abstract: FAIL the top's bands need --tile-lef and --config")
    tile_height = read_lef(args.tile_lef)[2]
    config = read_config(args.config)
    south = float(config["TOP_MARGIN_Y"])
    north = south + tile_height + float(config["TOP_SPINE"])
    return [(row + tile_height / 3, row + 2 * tile_height / 3, None) for row in (south, north)]


def rule_bands(name, args):
    with open(args.def_file) as handle:
        text = handle.read()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    try:
        first, pitch, _ = m6_band.read_tracks(text)
    except ValueError as error:
        raise SystemExit(f"check_abstract: FAIL {args.def_file}: {error}")
    die = [int(v) for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    if name == "pts_tile":
        rows = [(die[1], die[3])]
    else:
        if not args.tile_lef:
            raise SystemExit("check_abstract: FAIL the top's bands need --tile-lef")
        tile_height = round(read_lef(args.tile_lef)[2] * dbu)
        bottoms = {int(y) for y in re.findall(r"- \S+ pts_tile\s+\+ (?:FIXED|PLACED|FIRM) \( \S+ (\S+) \)", text)}
        if len(bottoms) != 2:
            raise SystemExit(f"check_abstract: FAIL {args.def_file} holds tile rows at {sorted(bottoms)}, not two")
        rows = [(bottom, bottom + tile_height) for bottom in sorted(bottoms)]
    bands = []
    for row_low, row_high in rows:
        low, high = m6_band.band(row_low, row_high, first, pitch, extra=1 if name == "pts_tile" else 0)
        held = m6_band.third_held(low, high, row_low, row_high, first, pitch)
        bands.append((low / dbu, high / dbu, held))
    return bands


def gds_metal(path, cell_name, bands, width):
    """M6 shapes of the flattened GDS that reach into a band, as (band, count, bounding box) in um."""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(cell_name)
    if cell is None:
        raise SystemExit(f"check_abstract: FAIL no cell {cell_name} in {path}")
    metal = db.Region()
    for index in layout.layer_indexes():
        if layout.get_info(index).layer == BAND_GDS_LAYER:
            metal += db.Region(cell.begin_shapes_rec(index))
    found = []
    for low, high, _ in bands:
        box = db.DBox(-1.0, low + TOLERANCE, width + 1.0, high - TOLERANCE).to_itype(layout.dbu)
        inside = metal & db.Region(box)
        found.append(((low, high), inside.count(), inside.bbox().to_dtype(layout.dbu), metal.count()))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--tile-lef", help="the tile abstract, for the top's band rows")
    parser.add_argument("--config", help="the top's flow settings, for the top's band rows")
    parser.add_argument("--gds", help="the level's GDS, whose own M6 metal must stay out of the bands")
    parser.add_argument("--def", dest="def_file",
                        help="the level's DEF, whose M6 tracks and tile rows give the bands by the band rule")
    args = parser.parse_args()

    name, width, height, pins, obstructions = read_lef(args.lef)
    if name not in PLAN:
        raise SystemExit(f"check_abstract: FAIL unknown macro {name} in {args.lef}")
    bands = bands_of(name, height, args)
    failures = []

    def check(condition, message):
        print(("pass  " if condition else "FAIL  ") + f"{name} " + message)
        if not condition:
            failures.append(message)

    # bands free of obstructions and pins, each holding a third of its row's tracks
    for low, high, held in bands:
        if held is not None:
            check(held[0] >= held[1], f"{BAND_LAYER} band y {low:.3f} to {high:.3f} um holds {held[0]} whole tracks, "
                  f"a third of its row's is {held[1]}")
        blocking = [r for r in obstructions if r[1] == BAND_LAYER and overlaps(r, low, high)]
        check(not blocking, f"{BAND_LAYER} band y {low:.3f} to {high:.3f} um free of obstructions"
              + "".join(f" (covered by {r[2]:.3f} {r[3]:.3f} {r[4]:.3f} {r[5]:.3f})" for r in blocking[:3]))
        blocking = [r for r in pins if r[1] == BAND_LAYER and overlaps(r, low, high)]
        check(not blocking, f"{BAND_LAYER} band y {low:.3f} to {high:.3f} um free of pins"
              + "".join(f" ({r[0]} at {r[2]:.3f} {r[3]:.3f} {r[4]:.3f} {r[5]:.3f})" for r in blocking[:3]))

    # every layer closed over the die, the band layer outside its bands
    for layer in PLAN[name]["layers"]:
        rects = [r[2:] for r in obstructions if r[1] == layer]
        if layer != BAND_LAYER:
            check(covered((0.0, 0.0, width, height), rects), f"{layer} obstructed over the die")
            continue
        edges = [0.0] + [y for low, high, _ in sorted(bands) for y in (low - TOLERANCE, high + TOLERANCE)] + [height]
        strips = [(bottom, top) for bottom, top in zip(edges[::2], edges[1::2]) if top > bottom]
        check(all(covered((0.0, bottom, width, top), rects) for bottom, top in strips),
              f"{layer} obstructed over the die outside the bands")

    # the level's own metal
    if args.gds:
        for (low, high), count, box, total in gds_metal(args.gds, name, bands, width):
            check(count == 0, f"{BAND_LAYER} metal of {args.gds} in band y {low:.3f} to {high:.3f} um: {count} of {total} shapes"
                  + (f" within {box.left:.3f} {box.bottom:.3f} {box.right:.3f} {box.top:.3f}" if count else ""))

    print(f"check_abstract: {name} {args.lef}: {len(failures)} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
