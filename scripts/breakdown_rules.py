import os
import re


class BreakdownError(Exception):
    pass


def need(path):
    if not os.path.isfile(path):
        raise BreakdownError(f"missing file {path}")
    return path


# kinds

def is_flop(cell):
    return re.match(r"(SDF|DFF|DHL|DLL|ASYNC_DFF)", cell) is not None


def is_macro(cell):
    return "ASAP7" not in cell


def is_clock_gate(cell):
    return cell.startswith("ICG")


def kind_of(name, cell, clock_cells, level):
    if is_macro(cell):
        if cell == "pts_tile":
            return "macro: tiles"
        return "macro: SRAMs" if level == "top" else "macros"
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell):
        return "physical cells"
    if name.startswith("spare_") or cell.startswith("TIE"):
        return "spares and ties"
    if is_flop(cell):
        return "sequential"
    if is_clock_gate(cell) or name.startswith(("clkbuf_", "clkload")) or name in clock_cells:
        return "clock network"
    if re.match(r"hold\d+$", name):
        return "hold buffers"
    if re.match(r"(rebuffer|split|wire|load_slew|max_length|max_cap|fanout|repeater)\d+$", name):
        return "repair buffers"
    if re.match(r"(input|output)\d+$", name) or name.startswith(("scan_in_buffer", "scan_out_buffer")):
        return "port buffers"
    return "combinational logic"


# units, by the names of registers, clock gates and macros; the first match wins

TILE_UNITS = [
    (r"(group\[\d+\]\.)?u_gate_\w+\.u_icg$", "clock gates"),
    (r"lane\[\d+\]\.u_lane\.product_(ii|qq|qi|iq|real|imag)\[", "lane products"),
    (r"lane\[\d+\]\.u_lane\.(accumulator_[iq]\[|product_first)|group\[\d+\]\.(live|start)\b", "lane accumulators"),
    (r"lane\[\d+\]\.u_lane\.(round|square)_", "lane post stages"),
    (r"lane\[\d+\]\.u_lane\.(radicand|remainder|root|magnitude)", "lane root"),
    (r"lane\[\d+\]\.(data|tag|valid)", "chain"),
    (r"group\[\d+\]\.", "broadcast group copies"),
    (r"bc_\w+_q", "broadcast input registers"),
    (r"(quarter|west_half|east_half|total|psum_data)\[", "adder tree"),
    (r"(reset|position|valid_at|last_at|pass_at|psum_valid)\b", "control"),
]

TOP_UNITS = [
    (r"u_average\.", "averaging lanes"),
    (r"u_feeder\.", "feeder"),
    (r"u_ram_", "SRAMs"),
    (r"u_broadcast\.chain_", "chain head"),
    (r"u_broadcast\.", "broadcast"),
    (r"u_result\.(u_gate_)?capture", "partial registers"),
    (r"u_result\.(u_gate_)?(level\d|total|best_|position)", "adder tree and comparator"),
    (r"u_result\.", "result path"),
    (r"u_register(s|_port)\.", "register file"),
    (r"u_input\.", "input stage"),
    (r"u_packet\.", "packet control"),
    (r"u_reset\.", "reset and test"),
    (r"u_tile_\d+$", "tiles"),
]

TILE_PORTS = [(r"chain_out_", "chain"), (r"psum_", "adder tree"), (r"scan_", "scan")]
TOP_PORTS = [(r"res_", "result path"), (r"cfg_", "register file"), (r"scan_", "reset and test")]
TILE_PINS = [(r"bc_", "broadcast"), (r"chain_in_", "chain head"), (r"(rst_n|scan_)", "reset and test"),
             (r"clk", "clock network")]


def unit_table(level):
    return TILE_UNITS if level == "tile" else TOP_UNITS


def port_table(level):
    return TILE_PORTS if level == "tile" else TOP_PORTS


def match_unit(name, table):
    for pattern, unit in table:
        if re.match(pattern, name):
            return unit
    return None


def register_unit(name, level):
    if name.startswith("spare_"):
        return "spares and ties"
    return match_unit(name, unit_table(level)) or "other"


def sink_unit(instance, pin, cell, level):
    if is_macro(cell):
        if cell == "pts_tile":
            return match_unit(pin, TILE_PINS) or "tiles"
        if pin in ("wclk", "rclk"):
            return "clock network"
        return "averaging lanes" if pin.startswith("w") else "feeder"
    if pin == "CLK":
        return "clock network"
    if pin in ("SE", "SI"):
        return "scan" if level == "tile" else "reset and test"
    return register_unit(instance, level)


# gate-level netlist

def read_netlist(path):
    with open(need(path)) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    ports = {}
    instances = {}
    token = r"(\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+)"
    pin_pattern = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|" + token + r")?\s*\)")
    head_pattern = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*)\)\s*$", re.S)
    for statement in text.split(";"):
        body = statement.strip()
        if not body or body.startswith("module") or body == "endmodule":
            continue
        word = body.split()[0]
        if word in ("input", "output", "inout"):
            declaration = body.split(None, 1)[1]
            width = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration, re.S)
            if width:
                high, low, names = int(width.group(1)), int(width.group(2)), width.group(3)
                for name in names.split(","):
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f"{name.strip()}[{bit}]"] = word
            else:
                for name in declaration.split(","):
                    ports[name.strip()] = word
            continue
        if word in ("wire", "endmodule"):
            continue
        if word == "assign":
            raise BreakdownError(f"{path}: assign statements are not handled: {body[:80]!r}")
        match = head_pattern.match(body)
        if not match:
            raise BreakdownError(f"{path}: cannot parse statement {body[:80]!r}")
        cell, name, connections = match.groups()
        name = name.lstrip("\\")
        pins = {}
        for pin, net, _ in pin_pattern.findall(connections):
            if net.startswith("{"):
                bits = [bit.strip() for bit in net[1:-1].split(",")]
                for index, bit in enumerate(reversed(bits)):
                    if bit and "'" not in bit:
                        pins[f"{pin}[{index}]"] = bit.lstrip("\\")
            elif net and "'" not in net:
                pins[pin] = net.lstrip("\\")
        instances[name] = (cell, pins)
    if not instances:
        raise BreakdownError(f"{path}: no instances")
    return ports, instances
