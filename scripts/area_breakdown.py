#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from breakdown_rules import (BreakdownError, is_clock_gate, is_flop, is_macro, kind_of, match_unit, need,
                             port_table, read_netlist, register_unit, sink_unit, unit_table, TILE_PINS)

TOLERANCE = 1e-9
SCAN_TWIN = re.compile(r"DFFHQNx(\d)_ASAP7_75t_(\w+)$")
KINDS = ["flip-flops", "logic", "clock buffers", "clock gates", "repair buffers", "hold buffers", "port buffers",
         "ties", "spares", "taps", "fill and decap", "tiles", "SRAMs"]


# cell library

def read_lef(paths):
    masters = {}
    sites = {}
    for path in paths:
        macro = pin = site = None
        with open(need(path)) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if macro is None and site is None:
                    if words[0] == "MACRO" and len(words) == 2:
                        macro = words[1]
                        if macro in masters:
                            raise BreakdownError(f"{path}:{number}: master {macro} defined twice")
                        masters[macro] = {"size": None, "pins": {}, "file": path}
                    elif words[0] == "SITE" and len(words) == 2:
                        site = words[1]
                    continue
                if site is not None:
                    if words[0] == "SIZE":
                        sites[site] = size_of(words, path, number)
                    elif words[:2] == ["END", site]:
                        site = None
                    continue
                if pin is not None:
                    if words[0] == "DIRECTION":
                        masters[macro]["pins"][pin] = words[1]
                    elif words[:2] == ["END", pin]:
                        pin = None
                    continue
                if words[0] == "SIZE":
                    masters[macro]["size"] = size_of(words, path, number)
                elif words[0] == "PIN" and len(words) == 2:
                    pin = words[1]
                    masters[macro]["pins"][pin] = "INPUT"
                elif words[:2] == ["END", macro]:
                    if masters[macro]["size"] is None:
                        raise BreakdownError(f"{path}:{number}: master {macro} has no SIZE")
                    macro = None
        if macro is not None or pin is not None:
            raise BreakdownError(f"{path}: ends inside MACRO {macro}")
    return masters, sites


def size_of(words, path, number):
    try:
        if words[2] != "BY":
            raise ValueError
        return float(words[1]), float(words[3])
    except (IndexError, ValueError):
        raise BreakdownError(f"{path}:{number}: cannot parse {' '.join(words)!r}")


def area_of(masters, cell, where):
    if cell not in masters:
        raise BreakdownError(f"{where}: unknown master {cell}")
    width, height = masters[cell]["size"]
    return width * height


def scan_area(masters, cell, where):
    match = SCAN_TWIN.match(cell)
    if not match:
        return area_of(masters, cell, where)
    twin = f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}"
    if twin not in masters:
        raise BreakdownError(f"{where}: no scan twin {twin} for {cell} in the LEFs")
    return area_of(masters, twin, where)


# layout

def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def statements(handle, path, first_number):
    buffer = []
    start = first_number
    for number, line in enumerate(handle, first_number):
        text = line.strip()
        if text.startswith("END "):
            if buffer:
                raise BreakdownError(f"{path}:{start}: statement not closed before {text!r}")
            return text, number
        if not text:
            continue
        if not buffer:
            start = number
        buffer.append(text)
        if text.endswith(";"):
            yield " ".join(buffer)[:-1].strip(), start
            buffer = []
    raise BreakdownError(f"{path}: ends inside a section")


def read_def(path):
    design = {"components": {}, "rows": [], "pins": {}, "nets": [], "blockages": [], "die": None, "dbu": None}
    component_pattern = re.compile(r"^- (\S+) (\S+)((?: \+ [^+]*)*)$")
    place_pattern = re.compile(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)")
    row_pattern = re.compile(r"^ROW (\S+) (\S+) (-?\d+) (-?\d+) (\w+) DO (\d+) BY (\d+) STEP (\d+) (\d+) ;$")
    rect_pattern = re.compile(r"^- PLACEMENT(?: \+ \w+(?: \d+)?)* RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$")
    connection_pattern = re.compile(r"\( (\S+) (\S+) \)")
    with open(need(path)) as handle:
        number = 0
        for line in handle:
            number += 1
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = int(words[3])
            elif words[0] == "DIEAREA":
                match = re.match(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;$", line.strip())
                if not match:
                    raise BreakdownError(f"{path}:{number}: cannot parse {line.strip()!r}")
                design["die"] = tuple(int(value) for value in match.groups())
            elif words[0] == "ROW":
                match = row_pattern.match(line.strip())
                if not match:
                    raise BreakdownError(f"{path}:{number}: cannot parse {line.strip()!r}")
                name, site, x, y, orient, count_x, count_y, step_x, step_y = match.groups()
                design["rows"].append((site, int(x), int(y), int(count_x), int(count_y), int(step_x), int(step_y)))
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES") and len(words) == 3:
                section = words[0]
                declared = int(words[1])
                found = 0
                body = statements(handle, path, number + 1)
                while True:
                    try:
                        text, start = next(body)
                    except StopIteration as stop:
                        end, number = stop.value
                        break
                    found += 1
                    where = f"{path}:{start}"
                    if section == "COMPONENTS":
                        match = component_pattern.match(text)
                        place = place_pattern.search(text)
                        if not match:
                            raise BreakdownError(f"{where}: cannot parse {text[:100]!r}")
                        name = unescape(match.group(1))
                        if name in design["components"]:
                            raise BreakdownError(f"{where}: component {name} placed twice")
                        location = (int(place.group(2)), int(place.group(3)), place.group(4)) if place else None
                        design["components"][name] = (match.group(2), location, where)
                    elif section == "PINS":
                        match = re.match(r"^- (\S+) ", text)
                        direction = re.search(r"\+ DIRECTION (\w+)", text)
                        if not match:
                            raise BreakdownError(f"{where}: cannot parse {text[:100]!r}")
                        design["pins"][unescape(match.group(1))] = direction.group(1) if direction else "INPUT"
                    elif section == "NETS":
                        head = re.split(r" \+ ", text, maxsplit=1)[0]
                        match = re.match(r"^- (\S+)((?: \( \S+ \S+ \))*)\s*$", head)
                        if not match:
                            raise BreakdownError(f"{where}: cannot parse {text[:100]!r}")
                        design["nets"].append([(unescape(inst), unescape(pin))
                                               for inst, pin in connection_pattern.findall(match.group(2))])
                    elif section == "BLOCKAGES":
                        if text.startswith("- PLACEMENT"):
                            match = rect_pattern.match(text)
                            if not match:
                                raise BreakdownError(f"{where}: cannot parse {text[:100]!r}")
                            design["blockages"].append(tuple(int(value) for value in match.groups()))
                        elif not text.startswith("- LAYER"):
                            raise BreakdownError(f"{where}: cannot parse {text[:100]!r}")
                if end != f"END {section}":
                    raise BreakdownError(f"{path}:{number}: {end!r} closes {section}")
                if found != declared:
                    raise BreakdownError(f"{path}: {section} declares {declared} and holds {found}")
    for key, label in (("dbu", "UNITS"), ("die", "DIEAREA")):
        if design[key] is None:
            raise BreakdownError(f"{path}: no {label}")
    for key in ("components", "rows", "nets"):
        if not design[key]:
            raise BreakdownError(f"{path}: no {key}")
    return design


def box_of(masters, design, name):
    cell, location, where = design["components"][name]
    if location is None:
        raise BreakdownError(f"{where}: {name} is not placed")
    width, height = masters[cell]["size"]
    scale = design["dbu"]
    x, y, orient = location
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x / scale, y / scale, x / scale + width, y / scale + height)


# connectivity

def def_instances(design):
    instances = {name: (cell, {}) for name, (cell, location, where) in design["components"].items()}
    output_ports = {}
    for index, connections in enumerate(design["nets"]):
        net = f"net{index}"
        for inst, pin in connections:
            if inst == "PIN":
                if design["pins"].get(pin) == "OUTPUT":
                    output_ports.setdefault(net, []).append(pin)
                continue
            if inst not in instances:
                raise BreakdownError(f"net {index} connects {inst}, which is not a component")
            instances[inst][1][pin] = net
    return instances, output_ports


def netlist_output_ports(ports):
    return {net: [net] for net, direction in ports.items() if direction == "output"}


def connectivity(instances, masters, where):
    drivers = {}
    sinks = defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell not in masters:
            raise BreakdownError(f"{where}: unknown master {cell} of {name}")
        directions = masters[cell]["pins"]
        for pin, net in pins.items():
            if pin not in directions:
                raise BreakdownError(f"{where}: {name} ({cell}) has no pin {pin} in the LEFs")
            if directions[pin] == "OUTPUT":
                drivers[net] = name
            else:
                sinks[net].append((name, pin))
    return drivers, sinks


def clock_cells(instances, masters, drivers):
    found = set()
    pending = [pins.get("CLK") for cell, pins in instances.values()
               if (is_flop(cell) or is_clock_gate(cell)) and pins.get("CLK")]
    seen = set()
    while pending:
        net = pending.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = drivers.get(net)
        if driver is None:
            continue
        cell, pins = instances[driver]
        if cell.startswith(("BUF", "INV", "ICG", "HB")):
            found.add(driver)
            pending.extend(net for pin, net in pins.items()
                           if masters[cell]["pins"][pin] != "OUTPUT" and pin not in ("ENA", "SE"))
    return found


def fanout_units(instances, masters, output_ports, sinks, level):
    ports = port_table(level)
    memo = {}

    def units_of(name):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        cell, pins = instances[name]
        found = set()
        for pin, net in pins.items():
            if masters[cell]["pins"][pin] != "OUTPUT":
                continue
            for port in output_ports.get(net, []):
                found.add(match_unit(port, ports) or "other")
            for sink, sink_pin in sinks.get(net, []):
                sink_cell = instances[sink][0]
                if is_flop(sink_cell) or is_macro(sink_cell) or is_clock_gate(sink_cell):
                    found.add(sink_unit(sink, sink_pin, sink_cell, level))
                else:
                    found |= units_of(sink)
        memo[name] = frozenset(found)
        return memo[name]

    sys.setrecursionlimit(100000)
    return units_of


# classification

def area_kind(name, cell, clock, level):
    kind = kind_of(name, cell, clock, level)
    if kind == "macro: tiles":
        return "tiles"
    if kind.startswith("macro"):
        return "SRAMs"
    if kind == "physical cells":
        return "taps" if cell.startswith("TAPCELL") else "fill and decap"
    if kind == "spares and ties":
        return "spares" if name.startswith("spare_") else "ties"
    if kind == "clock network":
        return "clock gates" if is_clock_gate(cell) else "clock buffers"
    return {"sequential": "flip-flops", "combinational logic": "logic"}.get(kind, kind)


def breakdown_units(instances, masters, output_ports, level, where):
    drivers, sinks = connectivity(instances, masters, where)
    clock = clock_cells(instances, masters, drivers)
    units_of = fanout_units(instances, masters, output_ports, sinks, level)
    rows = defaultdict(lambda: defaultdict(float))
    kinds = defaultdict(lambda: [0, 0.0])
    other = defaultdict(float)
    total = 0.0
    total_scan = 0.0
    shares = 0.0
    for name, (cell, pins) in instances.items():
        area = area_of(masters, cell, f"{where}: {name}")
        scan = scan_area(masters, cell, f"{where}: {name}") if is_flop(cell) else area
        total += area
        total_scan += scan
        kind = area_kind(name, cell, clock, level)
        kinds[kind][0] += 1
        kinds[kind][1] += area
        if kind in ("taps", "fill and decap"):
            units = ["physical cells"]
        elif kind in ("spares", "ties"):
            units = ["spares and ties"]
        elif kind == "clock buffers":
            units = ["clock network"]
        elif is_flop(cell) or is_macro(cell) or is_clock_gate(cell):
            units = [register_unit(name, level)]
        else:
            units = sorted(units_of(name)) or ["other"]
        for unit in units:
            share = 1.0 / len(units)
            row = rows[unit]
            row["cells"] += share
            shares += share
            if is_flop(cell):
                row["flops"] += share
                row["flop_area"] += area * share
                row["flop_scan"] += scan * share
            elif is_macro(cell):
                row["macro_area"] += area * share
            else:
                row["logic_area"] += area * share
            row["total"] += area * share
            row["total_scan"] += scan * share
            if unit == "other":
                other[re.sub(r"\d+", "N", name)] += area * share
    check_sum("units", sum(row["total"] for row in rows.values()), total)
    check_sum("units with scan flops", sum(row["total_scan"] for row in rows.values()), total_scan)
    check_sum("kinds", sum(area for count, area in kinds.values()), total)
    if abs(shares - len(instances)) > 1e-6 * len(instances):
        raise BreakdownError(f"{where}: {shares:.3f} instance shares for {len(instances)} instances")
    return {"rows": rows, "kinds": kinds, "other": other, "total": total, "total_scan": total_scan,
            "count": len(instances), "clock": clock}


def check_sum(label, found, expected):
    if abs(found - expected) > TOLERANCE * max(1.0, abs(expected)) + 1e-9:
        raise BreakdownError(f"the {label} add up to {found:.6f} um2, the cells to {expected:.6f} um2")


# regions of the top

def clip(box, region):
    width = min(box[2], region[2]) - max(box[0], region[0])
    height = min(box[3], region[3]) - max(box[1], region[1])
    return width * height if width > 0 and height > 0 else 0.0


def rect_area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def row_boxes(design, sites, path):
    boxes = []
    scale = design["dbu"]
    for site, x, y, count_x, count_y, step_x, step_y in design["rows"]:
        if site not in sites:
            raise BreakdownError(f"{path}: row site {site} is in no LEF")
        width, height = sites[site]
        box_width = (count_x - 1) * step_x / scale + width if count_x > 1 else width
        box_height = (count_y - 1) * step_y / scale + height if count_y > 1 else height
        boxes.append((x / scale, y / scale, x / scale + box_width, y / scale + box_height))
    return boxes


def layout_figures(design, masters, sites, path):
    scale = design["dbu"]
    die = tuple(value / scale for value in design["die"])
    rows = row_boxes(design, sites, path)
    core = (min(box[0] for box in rows), min(box[1] for box in rows),
            max(box[2] for box in rows), max(box[3] for box in rows))
    cells = {"standard": 0.0, "fill": 0.0, "macros": 0.0}
    for name, (cell, location, where) in design["components"].items():
        area = area_of(masters, cell, where)
        if is_macro(cell):
            cells["macros"] += area
        elif re.match(r"(FILLER|DECAP)", cell):
            cells["fill"] += area
        else:
            cells["standard"] += area
    return {"die": die, "core": core, "rows": rows, "row_area": sum(rect_area(box) for box in rows), "cells": cells}


def top_regions(design, masters, figures, path):
    die = figures["die"]
    tiles = sorted((box_of(masters, design, name), name) for name, (cell, _, _) in design["components"].items()
                   if cell == "pts_tile")
    srams = sorted((box_of(masters, design, name), name) for name, (cell, _, _) in design["components"].items()
                   if is_macro(cell) and cell != "pts_tile")
    if not tiles:
        raise BreakdownError(f"{path}: no pts_tile instance")

    # tile rows, south to north, by their vertical spans
    bands = []
    for box, name in sorted(tiles, key=lambda item: item[0][1]):
        if bands and box[1] < bands[-1]["span"][1]:
            band = bands[-1]
            band["span"] = (min(band["span"][0], box[1]), max(band["span"][1], box[3]))
            band["tiles"].append(box)
        else:
            bands.append({"span": (box[1], box[3]), "tiles": [box]})
    if len(bands) != 2:
        raise BreakdownError(f"{path}: the tiles stand in {len(bands)} rows, not 2")
    south, north = bands

    regions = defaultdict(list)
    for band in bands:
        low, high = band["span"]
        columns = sorted(band["tiles"])
        for box in columns:
            regions["tiles"].append(box)
            if box[1] > low:
                regions["beside tiles in a row"].append((box[0], low, box[2], box[1]))
            if box[3] < high:
                regions["beside tiles in a row"].append((box[0], box[3], box[2], high))
        regions["west margin"].append((die[0], low, columns[0][0], high))
        regions["east margin"].append((columns[-1][2], low, die[2], high))
        for left, right in zip(columns, columns[1:]):
            if right[0] < left[2]:
                raise BreakdownError(f"{path}: tiles overlap at x {right[0]:.3f}")
            regions["channels"].append((left[2], low, right[0], high))
    regions["south margin"].append((die[0], die[1], die[2], south["span"][0]))
    regions["spine"].append((die[0], south["span"][1], die[2], north["span"][0]))
    regions["north margin"].append((die[0], north["span"][1], die[2], die[3]))

    # halos: the placement blockage around each macro
    def halo_of(box):
        scale = design["dbu"]
        around = [tuple(value / scale for value in blockage) for blockage in design["blockages"]]
        around = [rect for rect in around if rect[0] <= box[0] + 1e-6 and rect[1] <= box[1] + 1e-6
                  and rect[2] >= box[2] - 1e-6 and rect[3] >= box[3] - 1e-6]
        return min(around, key=rect_area) if around else box

    spine = regions["spine"][0]
    sram_boxes = [box for box, name in srams]
    for box in sram_boxes:
        if clip(box, spine) < rect_area(box) - 1e-6:
            raise BreakdownError(f"{path}: an SRAM at ({box[0]:.3f}, {box[1]:.3f}) is not inside the spine")
    halo_boxes = [halo_of(box) for box in sram_boxes]
    return regions, tiles, srams, sram_boxes, halo_boxes


def region_figures(design, masters, figures, regions, path):
    standard = defaultdict(float)
    fill = defaultdict(float)
    rows = defaultdict(float)
    seen_standard = 0.0
    seen_fill = 0.0
    for name, (cell, location, where) in design["components"].items():
        if is_macro(cell):
            continue
        box = box_of(masters, design, name)
        is_fill = re.match(r"(FILLER|DECAP)", cell) is not None
        for region, boxes in regions.items():
            for rect in boxes:
                area = clip(box, rect)
                if area:
                    (fill if is_fill else standard)[region] += area
                    if is_fill:
                        seen_fill += area
                    else:
                        seen_standard += area
    for region, boxes in regions.items():
        for rect in boxes:
            rows[region] += sum(clip(row, rect) for row in figures["rows"])
    check_sum("standard cells by region", seen_standard, figures["cells"]["standard"])
    check_sum("fill and decap by region", seen_fill, figures["cells"]["fill"])
    check_sum("regions", sum(rect_area(rect) for boxes in regions.values() for rect in boxes),
              rect_area(figures["die"]))
    check_sum("rows by region", sum(rows.values()), figures["row_area"])
    return standard, fill, rows


# report

def simple_table(title, header, rows, underline="-"):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, underline * len(title), "", rule]
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines += [rule, ""]
    return lines


def number(value, digits=1):
    return f"{value:,.{digits}f}"


def percent(value, total):
    return f"{100 * value / total:.1f}" if total else "-"


UNIT_ORDER = {
    "tile": ["lane products", "lane accumulators", "lane post stages", "lane root", "chain",
             "broadcast group copies", "broadcast input registers", "adder tree", "control", "clock gates",
             "clock network", "scan", "spares and ties", "physical cells", "other"],
    "top": ["tiles", "SRAMs", "averaging lanes", "feeder", "broadcast", "chain head", "partial registers",
            "adder tree and comparator", "result path", "register file", "input stage", "packet control",
            "reset and test", "clock network", "spares and ties", "physical cells", "other"],
}


def unit_section(title, result, level, scan, tsv, table_name):
    rows = result["rows"]
    order = UNIT_ORDER[level] + sorted(unit for unit in rows if unit not in UNIT_ORDER[level])
    header = ["unit", "cells", "flip-flops", "flip-flops µm²"]
    if scan:
        header.append("as scan µm²")
    header += ["other cells µm²", "total µm²"]
    if scan:
        header.append("with scan µm²")
    header.append("%")
    physical = rows["physical cells"]["total"] if "physical cells" in rows else 0.0
    own = result["total"] - sum(row["macro_area"] for row in rows.values()) - physical
    header.append("% of own cells")
    lines_rows = []
    for unit in order + ["total"]:
        if unit == "total":
            row = defaultdict(float)
            for values in rows.values():
                for key, value in values.items():
                    row[key] += value
        elif unit in rows:
            row = rows[unit]
        else:
            continue
        other_area = row["logic_area"] + row["macro_area"]
        line = [unit, number(row["cells"], 0), number(row["flops"], 0), number(row["flop_area"])]
        if scan:
            line.append(number(row["flop_scan"]))
        line += [number(other_area), number(row["total"])]
        if scan:
            line.append(number(row["total_scan"]))
        line.append(percent(row["total"], result["total"]))
        if unit == "physical cells" or not row["logic_area"] + row["flop_area"]:
            line.append("-")
        elif unit == "total":
            line.append("100.0")
        else:
            line.append(percent(row["total"] - row["macro_area"], own))
        lines_rows.append(line)
        tsv.append([table_name, unit, f"{row['cells']:.2f}", f"{row['flops']:.2f}", f"{row['flop_area']:.4f}",
                    f"{row['flop_scan']:.4f}", f"{other_area:.4f}", f"{row['total']:.4f}",
                    f"{row['total_scan']:.4f}", f"{100 * row['total'] / result['total']:.2f}"])
    lines = simple_table(title, header, lines_rows)
    lines.append("Own cells are all but macros, fill, decap and taps.")
    lines.append("")
    return lines


def other_note(result):
    other = {name: area for name, area in result["other"].items() if area > 0}
    if not other:
        return ["Nothing is left in other.", ""]
    listed = ", ".join(f"``{name}`` {area:.2f}" for name, area in sorted(other.items(), key=lambda item: -item[1]))
    return [f"Other holds (µm², digits as N): {listed}.", ""]


def pattern_section(level):
    rows = [[unit, f"``{pattern}``"] for pattern, unit in unit_table(level)]
    rows.append(["spares and ties", "``spare_*`` instances and ``TIE*`` masters"])
    rows.append(["physical cells", "``FILLER*``, ``DECAP*`` and ``TAPCELL*`` masters"])
    rows.append(["clock network", "clock buffers: ``clkbuf_*``, ``clkload*`` and the buffers and inverters "
                                  "found upstream of every CLK pin"])
    lines = simple_table("Unit patterns", ["unit", "instance name (regular expression, from the start)"], rows)
    lines.append("Flip-flops, clock gates and macros belong to the unit of their own name, the first pattern that "
                 "matches. Instance names carry the hierarchy only for those cells, so every other cell "
                 "(logic, buffers, ties) goes to the units of the flip-flops, clock gates, macro pins and output "
                 "ports that its fan-out reaches through other such cells, its area split equally among them. "
                 "A CLK pin counts as clock network, and an SE or SI pin as "
                 + ("scan" if level == "tile" else "reset and test") + ".")
    if level == "tile":
        ports = ", ".join(f"``{pattern}*`` {unit}" for pattern, unit in port_table(level))
        lines.append(f"Output ports: {ports}.")
    else:
        ports = ", ".join(f"``{pattern}*`` {unit}" for pattern, unit in port_table(level))
        pins = ", ".join(f"``{pattern}*`` {unit}" for pattern, unit in TILE_PINS)
        lines.append(f"Output ports: {ports}. Tile pins: {pins}, any other tiles. SRAM pins: ``wclk`` and ``rclk`` "
                     "clock network, other ``w*`` averaging lanes, the rest feeder.")
    lines.append("A cell whose fan-out reaches none of these, and a register that matches no pattern, "
                 "counts as other.")
    lines.append("")
    return lines


def kind_section(result, figures, tsv):
    kinds = result["kinds"]
    core_area = rect_area(figures["core"])
    rows = []
    for kind in KINDS + sorted(kind for kind in kinds if kind not in KINDS):
        if kind not in kinds:
            continue
        count, area = kinds[kind]
        rows.append([kind, f"{count:,}", number(area), percent(area, core_area), percent(area, result["total"])])
        tsv.append(["layout kind", kind, str(count), "", "", "", "", f"{area:.4f}", "",
                    f"{100 * area / result['total']:.2f}"])
    rows.append(["total", f"{result['count']:,}", number(result["total"]), percent(result["total"], core_area),
                 "100.0"])
    tsv.append(["layout kind", "total", str(result["count"]), "", "", "", "", f"{result['total']:.4f}", "", "100.00"])
    return simple_table("By kind after layout", ["kind", "cells", "µm²", "% of core", "% of cells"], rows)


def utilization_lines(figures, tsv):
    die = figures["die"]
    core = figures["core"]
    cells = figures["cells"]
    core_area = rect_area(core)
    placed = cells["standard"] + cells["macros"]
    lines = [f"The die is {die[2] - die[0]:.3f} × {die[3] - die[1]:.3f} µm ({number(rect_area(die))} µm²) and the "
             f"core, the box of the rows, {core[2] - core[0]:.3f} × {core[3] - core[1]:.3f} µm "
             f"({number(core_area)} µm²), with {number(figures['row_area'])} µm² of rows. "
             f"Cells other than fill and decap take {number(placed)} µm², a utilization of the core of "
             f"{100 * placed / core_area:.1f}%."]
    if cells["macros"]:
        lines[-1] += (f" Standard cells alone take {number(cells['standard'])} µm², "
                      f"{100 * cells['standard'] / figures['row_area']:.1f}% of the rows.")
    lines.append("")
    tsv.append(["utilization", "core", "", "", "", "", "", f"{core_area:.4f}", "", f"{100 * placed / core_area:.2f}"])
    tsv.append(["utilization", "rows", "", "", "", "", "", f"{figures['row_area']:.4f}", "",
                f"{100 * cells['standard'] / figures['row_area']:.2f}"])
    return lines


def region_sections(design, masters, figures, path, tsv):
    regions, tiles, srams, sram_boxes, halo_boxes = top_regions(design, masters, figures, path)
    standard, fill, rows = region_figures(design, masters, figures, regions, path)
    die_area = rect_area(figures["die"])
    order = ["tiles", "channels", "west margin", "east margin", "south margin", "north margin", "spine",
             "beside tiles in a row"]
    table_rows = []
    for region in order:
        if region not in regions:
            continue
        area = sum(rect_area(rect) for rect in regions[region])
        if region == "beside tiles in a row" and area < 1e-6:
            continue
        widths = sorted({round(rect[2] - rect[0], 3) for rect in regions[region]})
        heights = sorted({round(rect[3] - rect[1], 3) for rect in regions[region]})
        shape = f"{len(regions[region])} × " + "/".join(f"{width:.3f}" for width in widths) + " by " + \
            "/".join(f"{height:.3f}" for height in heights)
        used = standard[region]
        table_rows.append([region, shape, number(area), percent(area, die_area), number(rows[region]),
                           number(used), percent(used, rows[region])])
        tsv.append(["region", region, str(len(regions[region])), "", "", "", "", f"{area:.4f}", "",
                    f"{100 * area / die_area:.2f}"])
    table_rows.append(["die", "", number(die_area), "100.0", number(figures["row_area"]),
                       number(figures["cells"]["standard"]),
                       percent(figures["cells"]["standard"], figures["row_area"])])
    lines = simple_table("By region", ["region", "boxes (µm)", "µm²", "% of die", "rows µm²", "cells µm²",
                                       "% of rows"], table_rows)
    lines.append("Regions come from the DEF: the die, and the placed boxes of the tiles, which stand in two rows. "
                 "The north and south margins and the spine run the width of the die, and the west and east "
                 "margins and the channels are as high as a row of tiles. Cells are standard cells other than "
                 "fill and decap, taps included, clipped to each region.")
    lines.append("")

    spine = regions["spine"][0]
    spine_area = rect_area(spine)
    sram_area = sum(rect_area(box) for box in sram_boxes)
    halo_area = sum(rect_area(box) for box in halo_boxes) - sram_area
    spine_rows = rows["spine"]
    used = standard["spine"]
    filled = fill["spine"]
    empty = spine_rows - used - filled
    if abs(empty) < 1e-6:
        empty = 0.0
    outside = spine_area - sram_area - halo_area - spine_rows
    halos = sorted({round(min(box[0] - halo[0], box[1] - halo[1], halo[2] - box[2], halo[3] - box[3]), 3)
                    for box, halo in zip(sram_boxes, halo_boxes)})
    parts = [
        (f"SRAMs ({len(sram_boxes)})", sram_area),
        ("SRAM halos (" + "/".join(f"{value:.3f}" for value in halos) + " µm)", halo_area),
        ("rows used by standard cells", used),
        ("rows left empty: fill and decap", filled),
        ("rows left empty: no cell", empty),
        ("outside the rows (tile halos, core edge)", outside),
    ]
    part_rows = [[name, number(area), percent(area, spine_area), percent(area, spine_rows) if name.startswith("rows")
                  else ""] for name, area in parts]
    part_rows.append(["spine", number(spine_area), "100.0", ""])
    for name, area in parts + [("spine", spine_area)]:
        tsv.append(["spine", name, "", "", "", "", "", f"{area:.4f}", "", f"{100 * area / spine_area:.2f}"])
    lines += simple_table(f"Spine ({spine[2] - spine[0]:.3f} × {spine[3] - spine[1]:.3f} µm)",
                          ["part", "µm²", "% of spine", "% of spine rows"], part_rows)
    check_sum("spine parts", sram_area + halo_area + used + filled + empty + outside, spine_area)
    lines.append(f"The spine holds {number(spine_rows)} µm² of rows, of which standard cells use "
                 f"{100 * used / spine_rows:.1f}% and {100 * (filled + empty) / spine_rows:.1f}% is left empty. "
                 "Each halo is the placement blockage around its SRAM.")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description="area breakdown of a level from its synthesis and its final DEF")
    parser.add_argument("--level", required=True, choices=["tile", "top"])
    parser.add_argument("--netlist", help="synthesized netlist")
    parser.add_argument("--def", dest="def_file", help="final DEF")
    parser.add_argument("--lef-dir", required=True, help="folder of the platform LEFs, all read")
    parser.add_argument("--lef", action="append", default=[], help="more LEFs, such as the tile abstract")
    parser.add_argument("--name", help="name of the build in the title")
    parser.add_argument("--out", help="write the report here instead of to stdout")
    parser.add_argument("--tsv", help="write the table rows to this file")
    arguments = parser.parse_args()
    try:
        if not arguments.netlist and not arguments.def_file:
            raise BreakdownError("give --netlist, --def or both")
        lines, tsv = breakdown(arguments)
    except BreakdownError as error:
        print(f"area_breakdown: error: {error}", file=sys.stderr)
        return 1
    text = "\n".join(lines) + "\n"
    if arguments.out:
        with open(arguments.out, "w") as handle:
            handle.write(text)
    else:
        sys.stdout.write(text)
    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            handle.write("table\tname\tcells\tflip_flops\tflip_flop_um2\tflip_flop_scan_um2\tother_um2\t"
                         "total_um2\ttotal_scan_um2\tpercent\n")
            for row in tsv:
                handle.write("\t".join(row) + "\n")
    return 0


def breakdown(arguments):
    level = arguments.level
    if not os.path.isdir(arguments.lef_dir):
        raise BreakdownError(f"missing LEF folder {arguments.lef_dir}")
    lef_files = sorted(glob.glob(os.path.join(arguments.lef_dir, "*.lef"))) + arguments.lef
    masters, sites = read_lef(lef_files)
    design_name = f"pts_{level}"
    title = f"Area of {design_name}" + (f" ({arguments.name})" if arguments.name else "")
    lines = [title, "=" * len(title), ""]
    read = []
    if arguments.netlist:
        read.append(f"the synthesized netlist {arguments.netlist}")
    if arguments.def_file:
        read.append(f"the final DEF {arguments.def_file}")
    lines.append(f"Read {' and '.join(read)}, with cell sizes from {len(lef_files)} LEFs "
                 f"({arguments.lef_dir}" + "".join(f", {path}" for path in arguments.lef) + ").")
    lines.append("")
    tsv = []

    if arguments.netlist:
        ports, instances = read_netlist(arguments.netlist)
        result = breakdown_units(instances, masters, netlist_output_ports(ports), level, arguments.netlist)
        lines += unit_section("By unit after synthesis", result, level, True, tsv, "synthesis unit")
        macros = sum(row["macro_area"] for row in result["rows"].values())
        lines.append(f"{result['count']:,} cells, {number(result['total'], 3)} µm², or "
                     f"{number(result['total_scan'], 3)} µm² with every DFFHQNx flip-flop counted as the "
                     "SDFHx of its drive and Vt, as the outline rule counts it."
                     + (f" Without the macros the top's own cells take {number(result['total'] - macros, 3)} µm² "
                        f"({number(result['total_scan'] - macros, 3)} µm² with scan flops)." if macros else ""))
        lines.append("")
        lines += other_note(result)

    if arguments.def_file:
        design = read_def(arguments.def_file)
        if design["dbu"] <= 0:
            raise BreakdownError(f"{arguments.def_file}: UNITS DISTANCE MICRONS is {design['dbu']}")
        for name, (cell, location, where) in design["components"].items():
            area_of(masters, cell, f"{where}: {name}")
        instances, output_ports = def_instances(design)
        result = breakdown_units(instances, masters, output_ports, level, arguments.def_file)
        figures = layout_figures(design, masters, sites, arguments.def_file)
        check_sum("layout cells", sum(figures["cells"].values()), result["total"])
        lines += unit_section("By unit after layout", result, level, False, tsv, "layout unit")
        lines.append(f"{result['count']:,} cells, {number(result['total'], 3)} µm². Repair, hold and port "
                     "buffers go with the logic, to the units that their fan-out reaches.")
        lines.append("")
        lines += other_note(result)
        lines += kind_section(result, figures, tsv)
        lines += utilization_lines(figures, tsv)
        if level == "top":
            lines += region_sections(design, masters, figures, arguments.def_file, tsv)

    lines += pattern_section(level)
    return lines, tsv


if __name__ == "__main__":
    sys.exit(main())
