#!/usr/bin/env python3
import argparse
import glob
import gzip
import json
import os
import re
import sys
from collections import defaultdict

from breakdown_rules import (BreakdownError, is_flop, is_macro, kind_of, match_unit, need, read_netlist,
                             register_unit, sink_unit, TILE_PORTS, TOP_PORTS)

LIBERTY_DIR = "/opt/orfs/flow/platforms/asap7/lib/NLDM"
TOLERANCE = 0.005
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


# inputs

def read_instances(path):
    rows = []
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise BreakdownError(f"{path}:1: header is {header}, expected {expected}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6 or not line.endswith("\n"):
                raise BreakdownError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            try:
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot parse {line.rstrip()!r}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                raise BreakdownError(f"{path}:{number}: parts do not add up to total_w")
            rows.append({"instance": fields[0], "cell": fields[1], "internal": internal,
                         "switching": switching, "leakage": leakage, "total": total})
    if not rows:
        raise BreakdownError(f"{path}: no instances")
    return rows


def read_activity(path):
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    activity = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not line.strip():
                continue
            if line.startswith("foreach "):
                break
            match = pattern.match(line)
            if not match:
                raise BreakdownError(f"{path}:{number}: cannot parse {line!r}")
            name = re.sub(r"\\(.)", r"\1", match.group(1))
            try:
                activity[name] = (float(match.group(2)), float(match.group(3)))
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot parse {line!r}")
    if not activity:
        raise BreakdownError(f"{path}: no activity")
    return activity


def middle(values):
    return values[len(values) // 2]


def clock_pin_energy(cells, directory):
    # opensta adds the VDD and VSS groups and charges rise_power and fall_power once per edge
    energy = {}
    files = sorted(path for path in glob.glob(os.path.join(directory, "*TT*.lib*"))
                   if "FAKE" not in path and "SRAM" not in path)
    if not files:
        raise BreakdownError(f"no TT Liberty in {directory}")
    wanted = set(cells)
    for path in files:
        with open_text(path) as handle:
            text = handle.read()
        for cell in list(wanted):
            start = text.find(f"cell ({cell})")
            if start < 0:
                continue
            body = braced(text, start)
            pin_start = body.find("pin (CLK)")
            if pin_start < 0:
                raise BreakdownError(f"{path}: {cell} has no CLK pin")
            pin = braced(body, pin_start)
            states = defaultdict(float)
            for match in re.finditer(r"internal_power \(\)", pin):
                group = braced(pin, match.start())
                when = re.search(r'when : "([^"]*)"', group)
                for edge in ("rise_power", "fall_power"):
                    table = re.search(edge + r" \([^)]*\) \{[^}]*?values \(\s*\\?\s*\"([^\"]*)\"", group)
                    if not table:
                        raise BreakdownError(f"{path}: {cell} CLK {edge} cannot be parsed")
                    states[when.group(1) if when else ""] += middle([float(v) for v in table.group(1).split(",")])
            if not states:
                raise BreakdownError(f"{path}: {cell} CLK has no internal_power")
            energy[cell] = sum(states.values()) / len(states) * 1e-15
            wanted.discard(cell)
    if wanted:
        raise BreakdownError(f"no CLK internal power in {directory} for {', '.join(sorted(wanted))}")
    return energy


def braced(text, start):
    open_at = text.index("{", start)
    depth = 0
    for position in range(open_at, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at:position + 1]
    raise BreakdownError("unbalanced braces in Liberty")


# fan-out walk

def connectivity(instances):
    drivers = {}
    sinks = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if not is_macro(cell) and pin in OUTPUT_PINS:
                drivers[net] = name
            else:
                sinks[net].append((name, pin))
    return drivers, sinks


def clock_cells(instances, drivers):
    found = set()
    pending = [pins.get("CLK") for cell, pins in instances.values()
               if (is_flop(cell) or cell.startswith("ICG")) and pins.get("CLK")]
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
            pending.extend(net for pin, net in pins.items() if pin not in OUTPUT_PINS and pin != "ENA" and pin != "SE")
    return found


def fanout_units(instances, ports, drivers, sinks, level):
    port_table = TILE_PORTS if level == "tile" else TOP_PORTS
    memo = {}

    def units_of(name):
        if name in memo:
            return memo[name]
        memo[name] = frozenset()
        cell, pins = instances[name]
        found = set()
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                continue
            if ports.get(net) == "output":
                found.add(match_unit(net, port_table) or "other")
            for sink, sink_pin in sinks.get(net, []):
                sink_cell = instances[sink][0]
                if is_flop(sink_cell) or is_macro(sink_cell) or sink_cell.startswith("ICG"):
                    found.add(sink_unit(sink, sink_pin, sink_cell, level))
                else:
                    found |= units_of(sink)
        memo[name] = frozenset(found)
        return memo[name]

    sys.setrecursionlimit(100000)
    return units_of


# tables

def table(title, header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [title, "-" * len(title), "", rule]
    lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    lines.append("")
    return lines


def percent_rows(values, total):
    return [[name, f"{watts * 1e3:.3f}", f"{100 * watts / total:.1f}"] for name, watts in values]


def main():
    parser = argparse.ArgumentParser(description="power breakdown of a signed-off layout")
    parser.add_argument("--config", required=True, help="sign-off folder with power/, activity/, layout/, report.json")
    parser.add_argument("--level", required=True, choices=["tile", "top"])
    parser.add_argument("--tsv", help="write the breakdown rows to this file")
    parser.add_argument("--top", type=int, default=15, help="instances to list by power")
    parser.add_argument("--liberty", default=LIBERTY_DIR, help="folder of the TT Liberty files")
    arguments = parser.parse_args()
    try:
        lines, tsv_rows = breakdown(arguments)
    except BreakdownError as error:
        print(f"power_breakdown: error: {error}", file=sys.stderr)
        return 1
    print("\n".join(lines))
    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            handle.write("table\tname\tpower_mw\tpercent\n")
            for row in tsv_rows:
                handle.write("\t".join(str(field) for field in row) + "\n")
    return 0


def breakdown(arguments):
    config = arguments.config
    level = arguments.level
    with open(need(os.path.join(config, "report.json"))) as handle:
        report = json.load(handle)
    try:
        figures = {key: float(value) for key, value in report["figures"].items() if value is not None}
        total_mw = figures["power_mw"]
        notes = report["checks"]["power"]["notes"]
    except (KeyError, TypeError, ValueError):
        raise BreakdownError(f"{config}/report.json: no power figures")
    rows = read_instances(os.path.join(config, "power", "instances.tsv"))
    activity = read_activity(os.path.join(config, "activity", "activity.tcl"))
    ports, instances = read_netlist(os.path.join(config, "layout", "final.v"))
    total = total_mw * 1e-3

    # macros that the top counts from their own runs
    macro_extra = {}
    tile_note = None
    if level == "top":
        for note in notes:
            match = re.match(r"each pts_tile counts with the ([\d.]+) mW", note)
            if match:
                tile_note = float(match.group(1)) * 1e-3
        if tile_note is None:
            raise BreakdownError(f"{config}/report.json: no note on the tiles' power")
        tiles = [row for row in rows if row["cell"] == "pts_tile"]
        srams = [row for row in rows if is_macro(row["cell"]) and row["cell"] != "pts_tile"]
        for row in tiles:
            macro_extra[row["instance"]] = tile_note
        sram_rows = sum(row["total"] for row in srams)
        sram_extra = figures["macro_power_mw"] * 1e-3 - len(tiles) * tile_note - sram_rows
        if srams and sram_extra < 0:
            raise BreakdownError("macro_power_mw is below the tiles' and SRAMs' own power")
        for row in srams:
            macro_extra[row["instance"]] = sram_extra / len(srams)

    missing = [row["instance"] for row in rows if row["total"] > 0 and row["instance"] not in instances
               and not re.match(r"(FILLER|DECAP|TAP)", row["cell"])]
    if missing:
        raise BreakdownError(f"{len(missing)} powered instances are not in final.v, first {missing[0]}")

    drivers, sinks = connectivity(instances)
    clock = clock_cells(instances, drivers)
    units_of = fanout_units(instances, ports, drivers, sinks, level)

    # clock pins of the flip-flops
    flop_cells = {row["cell"] for row in rows if is_flop(row["cell"])}
    energy = clock_pin_energy(flop_cells, arguments.liberty)
    clock_pin = {}
    for row in rows:
        if is_flop(row["cell"]) and not row["instance"].startswith("spare_"):
            key = row["instance"] + ".CLK"
            if key not in activity:
                raise BreakdownError(f"activity.tcl has no {key}")
            estimate = energy[row["cell"]] * activity[key][0] / 2
            clock_pin[row["instance"]] = min(estimate, row["internal"])

    # by kind and by unit
    by_kind = defaultdict(float)
    by_unit = defaultdict(float)
    other = defaultdict(float)
    for row in rows:
        name, cell = row["instance"], row["cell"]
        watts = row["total"] + macro_extra.get(name, 0.0)
        kind = kind_of(name, cell, clock, level)
        pin_share = clock_pin.get(name, 0.0)
        by_kind[kind] += watts - pin_share
        by_kind["clock network"] += pin_share
        if kind in ("physical cells", "spares and ties"):
            units = {"spares and ties"} if kind == "spares and ties" else {"physical cells"}
        elif kind == "clock network":
            units = {"clock network"}
        elif is_flop(cell) or is_macro(cell):
            units = {register_unit(name, level)}
            by_unit["clock network"] += pin_share
            watts -= pin_share
        else:
            units = units_of(name) or {"other"}
        for unit in units:
            by_unit[unit] += watts / len(units)
            if unit == "other":
                other[re.sub(r"\d+", "N", name)] += watts / len(units)

    by_unit["other"] += 0.0
    kind_sum = sum(by_kind.values())
    if abs(kind_sum - total) > TOLERANCE * total:
        raise BreakdownError(f"rows add up to {kind_sum * 1e3:.3f} mW, report.json has {total_mw:.3f} mW")

    # workload shares
    clock_rate = activity.get("clk", (0, 0))[0]
    if clock_rate <= 0:
        raise BreakdownError("activity.tcl has no toggling clk")
    if level == "tile":
        search_pin = "bc_valid"
        gate_pattern = r"lane\[\d+\]\.u_lane\.product_(ii|real)\[0\]"
        gate_label = "lane[*].u_lane.product_(ii|real)[0]"
    else:
        search_pin = "u_broadcast.bc_valid[0]$_DFF_P_.QN"
        gate_pattern = r"u_average\.u_tail_g[ab]\.word\[\d+\]\[0\]"
        gate_label = "u_average.u_tail_*.word[*][0]"
    if search_pin not in activity:
        raise BreakdownError(f"activity.tcl has no {search_pin}")
    searching = activity[search_pin][1]
    if search_pin.endswith(".QN"):
        searching = 1 - searching
    gate_rates = [activity[f"{name}.CLK"][0] for name in clock_pin
                  if re.match(gate_pattern, name) and f"{name}.CLK" in activity]
    if not gate_rates:
        raise BreakdownError(f"no gated registers matching {gate_pattern} in activity.tcl")
    gate_open = sum(gate_rates) / len(gate_rates) / clock_rate

    # every clock gate, grouped by name
    gates = defaultdict(list)
    for name, (cell, pins) in instances.items():
        if cell.startswith("ICG"):
            try:
                source = activity[f"{name}.CLK"][0]
                gated = activity[f"{name}.GCLK"][0]
            except KeyError:
                raise BreakdownError(f"activity.tcl has no CLK or GCLK of {name}")
            if source > 0:
                gates[re.sub(r"\[\d+\]", "[*]", re.sub(r"_(a|b)_(ga|gb)\.", "_*.", name))].append(gated / source)

    lines = [f"Power of {report.get('name', config)}", "=" * len(f"Power of {report.get('name', config)}"), ""]
    lines.append(f"Read {config}: {total_mw:.3f} mW (power_mw), {len(rows)} instances.")
    lines.append("")
    kinds = ["clock network", "sequential", "combinational logic", "repair buffers", "hold buffers",
             "port buffers", "spares and ties", "physical cells"]
    kinds += sorted(kind for kind in by_kind if kind not in kinds)
    kind_rows = percent_rows([(kind, by_kind[kind]) for kind in kinds], total)
    kind_rows.append(["total", f"{kind_sum * 1e3:.3f}", f"{100 * kind_sum / total:.1f}"])
    lines += table("By kind", ["kind", "mW", "%"], kind_rows)
    lines.append(f"The flip-flops' clock pins ({sum(clock_pin.values()) * 1e3:.3f} mW) are an estimate: "
                 "the CLK pin's internal energy per cycle from the TT Liberty (rise plus fall at 40 ps, "
                 "VDD and VSS groups, averaged over the when states) times the CLK transition rate / 2 "
                 "from activity.tcl, capped at the instance's internal power.")
    if level == "top":
        lines.append(f"Each tile counts with {tile_note * 1e3:.3f} mW from the report's note, and each SRAM "
                     f"with its Liberty power plus {sram_extra / max(len(srams), 1) * 1e3:.3f} mW, "
                     "the rest of macro_power_mw.")
    lines.append("")
    unit_rows = percent_rows(sorted(by_unit.items(), key=lambda item: -item[1]), total)
    lines += table("By unit", ["unit", "mW", "%"], unit_rows)
    lines.append("Cells go to the units of the flip-flops, macros and ports that their fan-out reaches "
                 "through combinational cells, split equally.")
    if any(watts >= 5e-7 for watts in other.values()):
        listed = ", ".join(f"{name} {watts * 1e3:.3f}" for name, watts in
                           sorted(other.items(), key=lambda item: -item[1])[:10])
        lines.append(f"Other holds (mW): {listed}.")
    lines.append("")
    share_rows = [[f"searching ({search_pin} duty)", f"{100 * searching:.1f}"],
                  ["idle", f"{100 * (1 - searching):.1f}"],
                  [f"gate open ({gate_label} CLK / clk)", f"{100 * gate_open:.1f}"]]
    share_rows += [[f"gate open ({name})", f"{100 * sum(shares) / len(shares):.1f}"]
                   for name, shares in sorted(gates.items())]
    lines += table("Workload", ["share", "%"], share_rows)
    ranked = sorted(rows, key=lambda row: -(row["total"] + macro_extra.get(row["instance"], 0.0)))
    top_rows = [[row["instance"], row["cell"], kind_of(row["instance"], row["cell"], clock, level),
                 f"{(row['total'] + macro_extra.get(row['instance'], 0.0)) * 1e3:.3f}"]
                for row in ranked[:arguments.top]]
    lines += table(f"Top {arguments.top} instances", ["instance", "cell", "kind", "mW"], top_rows)

    tsv_rows = [["kind", name, mw, pct] for name, mw, pct in kind_rows]
    tsv_rows += [["unit", name, mw, pct] for name, mw, pct in unit_rows]
    tsv_rows += [["share", name, "", pct] for name, pct in share_rows]
    return lines, tsv_rows


if __name__ == "__main__":
    sys.exit(main())
