#!/usr/bin/env python3
"""Registers, changed endpoints and new gates of a functional change, from the old and the new netlist."""

import argparse
import gzip
import hashlib
import random
import subprocess
import re
import sys
from pathlib import Path

sys.setrecursionlimit(200000)

SIZE_SUFFIX = re.compile(r"x\d+(p\d+)?_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\[\d+\]|\d+'[bh][0-9a-fA-F]+|\d+|[(){},.;:\[\]]")


def read_liberty(paths):
    directions = {}
    functions = {}
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            pin = None
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match:
                    pin = match.group(2)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin:
                    functions[(cell, pin)] = match.group(1)
    return directions, functions


# patterns in five parts, each with its own chance of a one (1/2, 1/8, 7/8, 1/32, 31/32), so that wide
# ANDs and ORs and equality compares are seen both ways
PART = 4096
PATTERNS = 5 * PART
MASK = (1 << PATTERNS) - 1


def leaf_value(leaf):
    generator = random.Random(hashlib.sha1(leaf.encode()).digest())
    words = [generator.getrandbits(PART) for _ in range(5)]
    half = words[0]
    eighth = words[1] & words[2] & words[3]
    seven_eighths = words[1] | words[2] | words[3]
    thirty_second = words[0] & words[1] & words[2] & words[3] & words[4]
    almost_all = words[0] | words[1] | words[2] | words[3] | words[4]
    value = 0
    for part in (half, eighth, seven_eighths, thirty_second, almost_all):
        value = (value << PART) | part
    return value


COMPILED = {}


def evaluate(function, inputs):
    if function not in COMPILED:
        text = function.replace("!", "~").replace("*", "&").replace("+", "|")
        text = re.sub(r"\b1\b", "-1", text)
        COMPILED[function] = compile(text, function, "eval")
    return eval(COMPILED[function], {}, dict(inputs)) & MASK


def liberty_to_smt(function, inputs):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!*+^()01]", function)
    position = 0

    def expression():
        nonlocal position
        terms = [term()]
        while position < len(tokens) and tokens[position] in "+^":
            operator = "or" if tokens[position] == "+" else "xor"
            position += 1
            terms = [f"({operator} {terms[0]} {term()})"]
        return terms[0]

    def term():
        nonlocal position
        factors = [factor()]
        while position < len(tokens) and (tokens[position] == "*" or tokens[position] in "!(" or tokens[position] in inputs):
            if tokens[position] == "*":
                position += 1
            factors.append(factor())
        return factors[0] if len(factors) == 1 else f"(and {' '.join(factors)})"

    def factor():
        nonlocal position
        token = tokens[position]
        position += 1
        if token == "!":
            return f"(not {factor()})"
        if token == "(":
            inner = expression()
            position += 1
            return inner
        if token == "0":
            return "false"
        if token == "1":
            return "true"
        return inputs[token]

    result = expression()
    if position != len(tokens):
        raise SystemExit(f"eco_cones: can't read the function {function}")
    return result


class Solver:
    """Equality queries on nets of both netlists, answered by z3 in one batch."""

    def __init__(self):
        self.names = {}
        self.leaves = {}
        self.lines = []
        self.queries = []

    def leaf(self, text):
        if text not in self.leaves:
            self.leaves[text] = f"l{len(self.leaves)}"
            self.lines.append(f"(declare-const {self.leaves[text]} Bool)")
        return self.leaves[text]

    def define(self, body):
        name = f"d{len(self.names)}"
        self.lines.append(f"(define-fun {name} () Bool {body})")
        return name

    def ask(self, first, second):
        self.queries.append((first, second))
        return len(self.queries) - 1

    def run(self, path, seconds):
        with open(path, "w") as handle:
            handle.write(f"(set-option :timeout {seconds * 1000})\n")
            handle.write("\n".join(self.lines) + "\n")
            for first, second in self.queries:
                handle.write(f"(push)\n(assert (not (= {first} {second})))\n(check-sat)\n(pop)\n")
        if not self.queries:
            return []
        result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True)
        answers = result.stdout.split()
        if len(answers) != len(self.queries) or any(a not in ("sat", "unsat", "unknown") for a in answers):
            raise SystemExit(f"eco_cones: z3 gave {len(answers)} answers to {len(self.queries)} queries: "
                             f"{result.stdout[:200]} {result.stderr[:200]}")
        return answers


class Netlist:
    def __init__(self, path, directions, functions):
        self.path = path
        self.directions = directions
        self.functions = functions
        self.ports = {}
        self.instances = {}
        self.driver = {}
        self.loads = {}
        self.parse(Path(path).read_text())
        self.values = {}
        self.supports = {}
        self.structures = {}

    def parse(self, text):
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        statements = text.split(";")
        for statement in statements:
            tokens = TOKEN.findall(statement)
            if not tokens:
                continue
            if tokens[0] in ("input", "output"):
                self.parse_port(tokens)
            elif tokens[0] in ("module", "endmodule", "wire", "assign"):
                if tokens[0] == "assign":
                    raise SystemExit(f"eco_cones: {self.path}: assign statements are not handled")
                continue
            elif len(tokens) > 2 and tokens[2] == "(":
                self.parse_instance(tokens)

    def parse_port(self, tokens):
        direction = tokens[0]
        rest = tokens[1:]
        if rest and rest[0] == "[":
            high, low = int(rest[1]), int(rest[3])
            names = [name for name in rest[5:] if name != ","]
            for name in names:
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{name}[{bit}]"] = direction
        else:
            for name in rest:
                if name != ",":
                    self.ports[name] = direction

    @staticmethod
    def net_tokens(tokens):
        nets = []
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("{", "}", ","):
                index += 1
                continue
            name = token[1:] if token.startswith("\\") else token
            if index + 1 < len(tokens) and re.fullmatch(r"\[\d+\]", tokens[index + 1]):
                name += tokens[index + 1]
                index += 1
            nets.append(name)
            index += 1
        return nets

    def parse_instance(self, tokens):
        cell = tokens[0]
        name = tokens[1][1:] if tokens[1].startswith("\\") else tokens[1]
        pins = {}
        index = 3
        while index < len(tokens):
            if tokens[index] == ".":
                pin = tokens[index + 1]
                depth = 0
                start = index + 2
                end = start
                while True:
                    if tokens[end] == "(":
                        depth += 1
                    elif tokens[end] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                nets = self.net_tokens(tokens[start + 1:end])
                if len(nets) == 1:
                    pins[pin] = nets[0]
                else:
                    for offset, net in enumerate(nets):
                        pins[f"{pin}[{len(nets) - 1 - offset}]"] = net
                index = end + 1
            else:
                index += 1
        self.instances[name] = (cell, pins)
        for pin, net in pins.items():
            if self.pin_direction(cell, pin) == "output":
                if net in self.driver:
                    raise SystemExit(f"eco_cones: {self.path}: net {net} has two drivers")
                self.driver[net] = (name, pin)
            else:
                self.loads.setdefault(net, []).append((name, pin))

    def pin_direction(self, cell, pin):
        pins = self.directions.get(cell)
        if pins is None:
            raise SystemExit(f"eco_cones: no Liberty view of {cell}")
        if pin in pins:
            return pins[pin]
        bus = re.sub(r"\[\d+\]$", "", pin)
        if bus in pins:
            return pins[bus]
        raise SystemExit(f"eco_cones: {cell} has no pin {pin}")

    def kind(self, name):
        cell = self.instances[name][0]
        if cell.startswith(("DFF", "SDF")):
            return "register"
        if cell.startswith("ICG"):
            return "clock_gate"
        if cell.startswith("TIE"):
            return "tie"
        if SIZE_SUFFIX.search(cell):
            return "gate"
        return "macro"

    def value(self, net):
        """Simulated value of a net over the patterns, and the leaves it depends on."""
        if net in self.values:
            return self.values[net], self.supports[net]
        if self.ports.get(net) == "input":
            leaf = f"P:{net}"
            value, support = leaf_value(leaf), frozenset([leaf])
        elif net not in self.driver:
            raise SystemExit(f"eco_cones: {self.path}: net {net} has no driver")
        else:
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            kind = self.kind(name)
            if kind in ("gate", "tie"):
                function = self.functions.get((cell, pin))
                if function is None:
                    raise SystemExit(f"eco_cones: {cell} has no function for {pin}")
                inputs = {}
                support = frozenset()
                for input_pin, input_net in pins.items():
                    if self.pin_direction(cell, input_pin) != "output":
                        inputs[input_pin], input_support = self.value(input_net)
                        support = support | input_support
                value = evaluate(function, inputs)
            else:
                leaf = f"R:{name}:{pin}"
                value, support = leaf_value(leaf), frozenset([leaf])
        self.values[net] = value
        self.supports[net] = support
        return value, support

    def structure(self, net):
        """Hash of the cone's gates and leaves, sizes and threshold voltages aside."""
        if net in self.structures:
            return self.structures[net]
        if self.ports.get(net) == "input":
            text = f"P:{net}"
        else:
            name, pin = self.driver[net]
            cell, pins = self.instances[name]
            if self.kind(name) in ("gate", "tie"):
                inputs = sorted((p, self.structure(n)) for p, n in pins.items()
                                if self.pin_direction(cell, p) != "output")
                text = f"G:{SIZE_SUFFIX.sub('', cell)}:{pin}:{inputs}"
            else:
                text = f"R:{name}:{pin}"
        value = hashlib.sha1(text.encode()).hexdigest()
        self.structures[net] = value
        return value

    def smt(self, net, solver):
        """Name of the net's definition in the solver's input, written with those of its cone."""
        key = (id(self), net)
        if key in solver.names:
            return solver.names[key]
        if self.ports.get(net) == "input":
            name = solver.leaf(f"P:{net}")
        else:
            driver, pin = self.driver[net]
            cell, pins = self.instances[driver]
            if self.kind(driver) in ("gate", "tie"):
                inputs = {p: self.smt(n, solver) for p, n in pins.items() if self.pin_direction(cell, p) != "output"}
                name = solver.define(liberty_to_smt(self.functions[(cell, pin)], inputs))
            else:
                name = solver.leaf(f"R:{driver}:{pin}")
        solver.names[key] = name
        return name

    def endpoints(self):
        found = {}
        for name, (cell, pins) in self.instances.items():
            kind = self.kind(name)
            if kind in ("gate", "tie"):
                continue
            for pin, net in pins.items():
                if self.pin_direction(cell, pin) != "output":
                    found[(name, pin)] = net
        for port, direction in self.ports.items():
            if direction == "output":
                found[("port", port)] = port
        return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist the layout was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--tcl", required=True, help="lists for the layout's ECO script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--smt", required=True, help="queries for z3")
    parser.add_argument("--seconds", type=int, default=60, help="z3's limit for each query")
    arguments = parser.parse_args()

    directions, functions = read_liberty(arguments.liberty)
    old = Netlist(arguments.old, directions, functions)
    new = Netlist(arguments.new, directions, functions)

    if set(old.ports) != set(new.ports) or any(old.ports[p] != new.ports[p] for p in old.ports):
        raise SystemExit("eco_cones: the ports differ")

    old_endpoints = old.endpoints()
    new_endpoints = new.endpoints()
    removed = sorted(key for key in old_endpoints if key not in new_endpoints)
    if removed:
        raise SystemExit(f"eco_cones: {len(removed)} endpoints of the old netlist are gone, first {removed[0]}")

    # nets of the old netlist by cone structure, and by simulated function and support, with the
    # object that the layout finds them by
    old_by_structure = {}
    old_by_function = {}
    for net in list(old.driver) + [p for p, d in old.ports.items() if d == "input"]:
        if old.ports.get(net) == "input":
            found = ["port", net]
        else:
            name, pin = old.driver[net]
            if old.kind(name) == "tie":
                continue
            found = ["pin", name, pin]
        old_by_structure.setdefault(old.structure(net), (net, found))
        old_by_function.setdefault(old.value(net), (net, found))

    new_registers = sorted(name for name in new.instances
                           if new.kind(name) in ("register", "clock_gate", "macro") and name not in old.instances)
    if any(new.kind(name) != "register" for name in new_registers):
        raise SystemExit("eco_cones: the change adds a clock gate or macro, which the ECO does not place")

    # endpoints: equal structure is unchanged, a simulated difference is a change, and the rest goes to z3
    solver = Solver()
    changed = []
    asked = {}
    for key, net in sorted(new_endpoints.items()):
        if key[0] in new_registers:
            continue
        if key not in old_endpoints:
            changed.append(key)
            continue
        old_net = old_endpoints[key]
        if old.structure(old_net) == new.structure(net):
            continue
        if old.value(old_net)[0] != new.value(net)[0]:
            changed.append(key)
            continue
        asked[key] = solver.ask(old.smt(old_net, solver), new.smt(net, solver))

    # nets of the new cones that an old net may supply: equal structure is taken, equal function goes to z3
    roots = [new_endpoints[key] for key in changed]
    for name in new_registers:
        roots.append(new.instances[name][1]["D"])
        roots.append(new.instances[name][1]["CLK"])
    offered = {}
    seen = set()
    stack = list(roots)
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if new.structure(net) in old_by_structure:
            continue
        if new.value(net) in old_by_function:
            old_net, found = old_by_function[new.value(net)]
            offered[net] = (solver.ask(old.smt(old_net, solver), new.smt(net, solver)), found)
        if new.ports.get(net) == "input":
            continue
        name, pin = new.driver[net]
        if new.kind(name) in ("gate", "tie"):
            cell, pins = new.instances[name]
            stack.extend(n for p, n in pins.items() if new.pin_direction(cell, p) != "output")

    answers = solver.run(arguments.smt, arguments.seconds)
    undecided = 0
    for key, index in asked.items():
        if answers[index] != "unsat":
            changed.append(key)
            undecided += answers[index] == "unknown"
    changed.sort()
    proved_equal = sum(1 for index in asked.values() if answers[index] == "unsat")
    reused = {net: found for net, (index, found) in offered.items() if answers[index] == "unsat"}

    gates = {}
    references = {}

    def reference(net):
        if net in references:
            return references[net]
        structure = new.structure(net)
        if structure in old_by_structure:
            value = old_by_structure[structure][1]
        elif net in reused:
            value = reused[net]
        else:
            name, pin = new.driver[net]
            kind = new.kind(name)
            if kind == "register" and name in new_registers:
                value = ["new", net]
            elif kind in ("gate", "tie"):
                value = ["new", net]
                cell, pins = new.instances[name]
                gates[name] = None
                connections = []
                for gate_pin, gate_net in sorted(pins.items()):
                    if new.pin_direction(cell, gate_pin) == "output":
                        connections.append([gate_pin, ["new", gate_net]])
                    else:
                        connections.append([gate_pin, reference(gate_net)])
                gates[name] = [cell, connections]
            else:
                raise SystemExit(f"eco_cones: net {net} comes from {name}, which the old netlist lacks")
        references[net] = value
        return value

    endpoint_lines = []
    for key in changed:
        if key[0] == "port":
            raise SystemExit(f"eco_cones: output port {key[1]} changes, which the ECO must not do")
        endpoint_lines.append([key[0], key[1], reference(new_endpoints[key])])

    register_lines = []
    for name in new_registers:
        cell, pins = new.instances[name]
        if set(pins) != {"D", "CLK", "QN"}:
            raise SystemExit(f"eco_cones: register {name} has pins {sorted(pins)}")
        clock_net = pins["CLK"]
        clock = reference(clock_net)
        if clock[0] == "new":
            raise SystemExit(f"eco_cones: register {name} is clocked by new logic")
        register_lines.append([name, cell, ["new", pins["QN"]], reference(pins["D"]), clock])

    def tcl(value):
        if isinstance(value, list):
            return "{" + " ".join(tcl(item) for item in value) + "}"
        text = str(value)
        if re.fullmatch(r"[A-Za-z0-9_.$\[\]:/-]+", text) and "[" not in text and "$" not in text:
            return text
        return "{" + text + "}"

    with open(arguments.tcl, "w") as handle:
        handle.write(f"# written by scripts/eco_cones.py from {arguments.old} and {arguments.new}\n")
        handle.write("set eco_registers {\n")
        for line in register_lines:
            handle.write(f"    {tcl(line)}\n")
        handle.write("}\nset eco_gates {\n")
        for name, (cell, connections) in sorted(gates.items()):
            handle.write(f"    {tcl([name, cell, connections])}\n")
        handle.write("}\nset eco_endpoints {\n")
        for line in endpoint_lines:
            handle.write(f"    {tcl(line)}\n")
        handle.write("}\n")

    # gates of the old netlist that the change leaves without loads
    reused_pins = {(value[1], value[2]) for value in references.values() if value[0] == "pin"}
    dropped_loads = {key for key in changed}
    swept = set()
    pending = [old_endpoints[key] for key in changed if key in old_endpoints]
    while pending:
        net = pending.pop()
        if net not in old.driver or old.ports.get(net):
            continue
        name, pin = old.driver[net]
        if name in swept or old.kind(name) not in ("gate", "tie") or (name, pin) in reused_pins:
            continue
        cell, pins = old.instances[name]
        outputs = [n for p, n in pins.items() if old.pin_direction(cell, p) == "output"]
        if any(old.ports.get(n) or any(load not in dropped_loads and load[0] not in swept for load in old.loads.get(n, []))
               for n in outputs):
            continue
        if any((name, p) in reused_pins for p, n in pins.items() if old.pin_direction(cell, p) == "output"):
            continue
        swept.add(name)
        for input_pin, input_net in pins.items():
            if old.pin_direction(cell, input_pin) != "output":
                pending.append(input_net)

    changed_registers = sorted({key[0] for key in changed})
    cells = {}
    for cell, _ in gates.values():
        cells[cell] = cells.get(cell, 0) + 1
    lines = [
        f"eco_cones: old {arguments.old}: {len(old.instances)} cells, {len(old_endpoints)} endpoints",
        f"eco_cones: new {arguments.new}: {len(new.instances)} cells, {len(new_endpoints)} endpoints",
        f"eco_cones: {len(new_registers)} new registers, {len(changed)} changed endpoints on "
        f"{len(changed_registers)} existing cells, {len(gates)} new gates",
        f"eco_cones: {len(swept)} gates of the old netlist are left without loads",
        f"eco_cones: z3 proved {proved_equal} of {len(asked)} endpoints of another structure unchanged "
        f"({undecided} undecided, taken as changed), and {len(reused)} of {len(offered)} nets of the new cones "
        f"equal to old ones",
    ]
    lines += [f"eco_cones: new register {name}" for name in new_registers]
    lines += [f"eco_cones: changed endpoint {key[0]}/{key[1]}" for key in changed]
    lines += [f"eco_cones: new gates {cell} {count}" for cell, count in sorted(cells.items())]
    Path(arguments.report).write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:3]))


if __name__ == "__main__":
    main()
