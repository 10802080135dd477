#!/usr/bin/env python3
"""Scan chains of a gate netlist, traced from every scan_in bit to its scan_out bit, and a
testbench that shifts a random pattern through all of them at once.

A chain passes in simulation when every bit comes out at scan_out exactly LENGTH clock
edges after it went in, inverted when the chain holds an odd number of inverting stages
(the scan flops drive their next SI from QN)."""

import argparse
import re
import sys
from collections import deque

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|(\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, name, literal, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif name is not None:
            yield ("name", name)
        elif literal is not None:
            yield ("literal", literal)
        elif number is not None:
            yield ("number", int(number))
        else:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.widths:
            return [name]
        msb, lsb = self.widths[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def port_bits(self, direction):
        return [bit for port, kind in self.ports.items() if kind == direction for bit in self.bits(port)]


class Parser:
    def __init__(self, text):
        self.stream = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.stream[self.position] if self.position < len(self.stream) else (None, None)

    def take(self, value=None):
        token = self.peek()
        if value is not None and token[1] != value:
            raise SyntaxError(f"expected {value!r}, found {token[1]!r} at token {self.position}")
        self.position += 1
        return token

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = self.take()[1]
        self.take(":")
        lsb = self.take()[1]
        self.take("]")
        return msb, lsb

    def expression(self, module):
        """One connection, as a list of net bits from the most significant down."""
        kind, value = self.peek()
        if value == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        if kind == "literal":
            self.take()
            width, digits = value.split("'")
            base, digits = digits[0].lower(), digits[1:].replace("_", "")
            number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
            return [f"1'b{(number >> index) & 1}" for index in reversed(range(int(width)))]
        if value in (")", ","):
            return []
        self.take()
        if self.peek()[1] == "[":
            self.take("[")
            high = self.take()[1]
            if self.peek()[1] == ":":
                self.take(":")
                low = self.take()[1]
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def modules(self):
        found = {}
        while self.peek()[0] is not None:
            if self.take()[1] == "module":
                module = self.module()
                found[module.name] = module
        return found

    def module(self):
        module = Module(self.take()[1])
        if self.peek()[1] == "(":
            while self.take()[1] != ")":
                pass
        self.take(";")
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return module
            if value in ("input", "output", "inout", "wire", "reg"):
                if self.peek()[1] == "wire":
                    self.take()
                width = self.range()
                while True:
                    name = self.take()[1]
                    if width:
                        module.widths[name] = width
                    if value in ("input", "output", "inout"):
                        module.ports[name] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                target = self.expression(module)
                self.take("=")
                source = self.expression(module)
                self.take(";")
                module.assigns += list(zip(target, source))
            elif kind == "name":
                cell = value
                if self.peek()[1] == "#":
                    raise SyntaxError(f"parameters on an instance of {cell} are not read")
                instance = self.take()[1]
                pins = {}
                self.take("(")
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((cell, instance, pins))


def cell_pins(text):
    """Pin directions of every library cell, from the cell models."""
    directions = {}
    for name, body in re.findall(r"\bmodule\s+(\S+?)\s*\(.*?\)\s*;(.*?)\bendmodule", text, flags=re.S):
        pins = {}
        for direction, names in re.findall(r"\b(input|output|inout)\b([^;]*);", body):
            for pin in re.sub(r"\[[^]]*\]|\b(wire|reg|logic)\b", " ", names).replace(",", " ").split():
                pins[pin] = direction
        directions[name] = pins
    return directions


class Design:
    def __init__(self, modules, cells):
        self.modules = modules
        self.cells = cells
        self.loads = {}
        self.drivers = {}
        self.chains = {}
        for module in modules.values():
            loads = {}
            drivers = {}
            for cell, instance, pins in module.instances:
                directions = self.directions(cell)
                for pin, nets in pins.items():
                    bits = self.pin_bits(cell, pin, len(nets))
                    for bit, net in zip(bits, nets):
                        if directions.get(pin) == "input":
                            loads.setdefault(net, []).append((cell, instance, bit))
                        elif directions.get(pin) == "output":
                            drivers[(instance, bit)] = net
            for target, source in module.assigns:
                loads.setdefault(source, []).append(("assign", target, None))
            self.loads[module.name] = loads
            self.drivers[module.name] = drivers

    def directions(self, cell):
        if cell in self.modules:
            return self.modules[cell].ports
        if cell in self.cells:
            return self.cells[cell]
        raise KeyError(f"no model or netlist for cell {cell}")

    def pin_bits(self, cell, pin, count):
        if cell in self.modules:
            bits = self.modules[cell].bits(pin)
            if len(bits) != count:
                raise ValueError(f"{cell}.{pin} has {len(bits)} bits, connected to {count}")
            return bits
        return [pin] * count

    def flops(self, name):
        total = 0
        for cell, instance, _ in self.modules[name].instances:
            # spare flip-flops for metal-only changes stand on no chain, with their inputs tied
            if SCAN_FLOP.match(cell) and not instance.lstrip("\\").startswith("spare_"):
                total += 1
            elif cell in self.modules:
                total += self.flops(cell)
        return total

    def next_stage(self, name, net):
        """The chain element behind a net, through buffers and inverters: a scan flop's SI,
        a block's scan input or a scan output port."""
        module = self.modules[name]
        outputs = set(module.port_bits("output"))
        found = []
        queue = deque([(net, 0)])
        seen = set()
        while queue:
            current, parity = queue.popleft()
            if current in seen:
                continue
            seen.add(current)
            if current in outputs and current.startswith("scan_out"):
                found.append(("port", current, None, parity))
            for cell, instance, pin in self.loads[name].get(current, []):
                if cell == "assign":
                    queue.append((instance, parity))
                elif SCAN_FLOP.match(cell) and pin == "SI":
                    found.append(("flop", instance, cell, parity))
                elif cell in self.modules and pin.startswith("scan_in"):
                    found.append(("block", instance, (cell, pin), parity))
                elif BUFFER.match(cell) and pin == "A":
                    queue.append((self.drivers[name][(instance, "Y")], parity))
                elif INVERTER.match(cell) and pin == "A":
                    queue.append((self.drivers[name][(instance, "Y")], parity ^ 1))
        return found

    def trace(self, name, start):
        """Length, inversion and end port of the chain that starts at input bit start."""
        key = (name, start)
        if key in self.chains:
            return self.chains[key]
        length = 0
        parity = 0
        net = start
        visited = set()
        while True:
            found = self.next_stage(name, net)
            if len(found) != 1:
                where = f"after {length} flops from {start} in {name}"
                if not found:
                    raise ChainError(f"chain open {where} (net {net})")
                raise ChainError(f"chain forks {where}: " + ", ".join(f"{kind} {item}" for kind, item, _, _ in found))
            kind, item, detail, path_parity = found[0]
            parity ^= path_parity
            if kind == "port":
                self.chains[key] = (length, parity, item)
                return self.chains[key]
            if item in visited:
                raise ChainError(f"chain loops at {item} in {name}")
            visited.add(item)
            if kind == "flop":
                length += 1
                output = "QN" if (item, "QN") in self.drivers[name] else "Q"
                parity ^= 1 if output == "QN" else 0
                net = self.drivers[name].get((item, output))
                if net is None:
                    raise ChainError(f"scan flop {item} in {name} drives no net")
            else:
                cell, pin = detail
                inner_length, inner_parity, inner_end = self.trace(cell, pin)
                length += inner_length
                parity ^= inner_parity
                net = self.drivers[name].get((item, inner_end))
                if net is None:
                    raise ChainError(f"{item} {inner_end} drives no net in {name}")


class ChainError(Exception):
    pass


BENCH = """`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CHAINS = {chains};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};
  localparam bit INVERTS [CHAINS] = '{{{inverts}}};
  localparam int CYCLES = {cycles};
  localparam int SEED = {seed};

{declarations}

  // shift clocks at {period_ns} ns
{clocks}

  {top} dut (
{connections}
  );

  bit pattern [CHAINS][CYCLES];
  int errors [CHAINS];
  int compared [CHAINS];
  int failed;

  initial begin
    void'($urandom(SEED));
    foreach (pattern[chain, cycle])
      pattern[chain][cycle] = 1'($urandom);
    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = pattern[chain][0];

    // bit m enters on clock edge m and must be at scan_out after edge m + LENGTH - 1
    for (int cycle = 1; cycle < CYCLES; cycle++) begin
      @(negedge {first_clock});
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain]) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][cycle - LENGTH[chain]] ^ INVERTS[chain])) begin
            if (errors[chain] < 4)
              $display("scan_shift: chain %0d cycle %0d scan_out %b, expected %b", chain, cycle,
                       scan_out[chain], pattern[chain][cycle - LENGTH[chain]] ^ INVERTS[chain]);
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d length %0d inverts %0d: %0d of %0d bits wrong", chain, LENGTH[chain],
               INVERTS[chain], errors[chain], compared[chain]);
      if (errors[chain] != 0 || compared[chain] < 256)
        failed++;
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAIL: %0d chains", failed);
      $error("scan shift failed");
    end else
      $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
"""


def bench(design, top, chains, clocks, holds, period_ns, seed, extra):
    module = design.modules[top]
    declarations = []
    connections = []
    for port, direction in module.ports.items():
        width = module.widths.get(port)
        vector = f" [{width[0]}:{width[1]}]" if width else ""
        if direction == "input":
            value = "1'b0" if port in clocks or port == "scan_in" else f"'{holds.get(port, 0)}"
            declarations.append(f"  logic{vector} {port} = {value};")
        else:
            declarations.append(f"  wire{vector} {port};")
        connections.append(f"    .{port}({port})")
    half = period_ns / 2
    lengths = [length for length, _, _ in chains]
    return BENCH.format(
        chains=len(chains),
        lengths=", ".join(str(length) for length in lengths),
        inverts=", ".join(str(parity) for _, parity, _ in chains),
        cycles=max(lengths) + extra,
        seed=seed,
        declarations="\n".join(declarations),
        period_ns=period_ns,
        clocks="\n".join(f"  always #{half} {clock} = ~{clock};" for clock in clocks),
        top=top,
        connections=",\n".join(connections),
        first_clock=clocks[0],
    )


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, help="level netlist, then its blocks' netlists")
    parser.add_argument("--cells", action="append", required=True, help="Verilog models of the library cells")
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="NAME=VALUE for an input held during shift")
    parser.add_argument("--period-ns", type=float, default=10.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=300, help="cycles compared beyond the longest chain")
    parser.add_argument("--bench", help="testbench to write")
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        with open(path) as netlist:
            modules.update(Parser(netlist.read()).modules())
    cells = {}
    for path in arguments.cells:
        with open(path) as models:
            cells.update(cell_pins(models.read()))
    for name in list(cells):
        if name in modules:
            del cells[name]
    design = Design(modules, cells)
    top = modules[arguments.top]

    scan_inputs = top.bits("scan_in")
    scan_outputs = top.bits("scan_out")
    chains = []
    failures = 0
    for index, start in enumerate(reversed(scan_inputs)):
        try:
            length, parity, end = design.trace(arguments.top, start)
        except ChainError as error:
            print(f"scan_shift: FAIL chain {index}: {error}")
            failures += 1
            continue
        expected = f"scan_out[{index}]"
        if end != expected:
            print(f"scan_shift: FAIL chain {index} ends at {end}, not {expected}")
            failures += 1
        print(f"scan_shift: chain {index} from {start} to {end}: {length} flops, inverts {parity}")
        chains.append((length, parity, end))

    flops = design.flops(arguments.top)
    on_chains = sum(length for length, _, _ in chains)
    print(f"scan_shift: {on_chains} of {flops} scan flops lie on the {len(scan_outputs)} chains")
    if on_chains != flops:
        failures += 1
        print("scan_shift: FAIL not every scan flop lies on a chain")
    if failures:
        sys.exit(1)

    if arguments.bench:
        holds = dict(hold.split("=") for hold in arguments.hold)
        with open(arguments.bench, "w") as output:
            output.write(bench(design, arguments.top, chains, arguments.clock, holds, arguments.period_ns,
                               arguments.seed, arguments.extra))


if __name__ == "__main__":
    main()
