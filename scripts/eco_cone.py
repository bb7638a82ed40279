#!/usr/bin/env python3
"""Finds the logic that a functional change adds to a routed database, and writes it as a patch.

The changed endpoints are the new registers' inputs and every register input or clock-gate enable
that the new registers reach in the netlist synthesized from the patched RTL. The patch holds the
fan-in cones of those endpoints, cut wherever a net of the cone computes a function of the old
registers that a net of the database already computes. Such nets are found by simulation and
proved equal with an SMT solver before they are used.
"""
import argparse
import gzip
import math
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

import numpy

from check_scan import OUTPUT_PINS, SEQUENTIAL, Netlist

MACRO = re.compile(r"^fakeram")
CLOCK_PINS = {"CLK", "clk"}
BUFFER_LIKE = re.compile(r"^(BUF|HB)")
WORDS = 64
CANDIDATES_TRIED = 6


# LIBERTY FUNCTIONS
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!*+^()']", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def unary():
        token = take()
        if token == "!":
            return ("not", unary())
        if token == "(":
            node = expression()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            return postfix(node)
        if token in ("0", "1"):
            return ("const", int(token))
        return postfix(("pin", token))

    def postfix(node):
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    # Binding from loosest to tightest: OR, AND, XOR; each level joins the terms of the next.
    levels = (("+", "or"), ("*", "and"), ("^", "xor"))

    def expression(level=0):
        if level == len(levels):
            return unary()
        symbol, kind = levels[level]
        node = expression(level + 1)
        while peek() == symbol:
            take()
            node = (kind, node, expression(level + 1))
        return node

    node = expression()
    if position != len(tokens):
        raise ValueError(f"unread function {text}")
    return node


def load_functions(paths):
    functions = defaultdict(dict)
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                match = re.match(r"\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    cell, pin = match.group(1), None
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([^\s\")]+)\"?\s*\)", line)
                if match:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]+)\"", line)
                if match and cell and pin:
                    functions[cell][pin] = parse_function(match.group(1))
    return functions


def evaluate(node, values):
    kind = node[0]
    if kind == "pin":
        return values[node[1]]
    if kind == "const":
        return numpy.full(WORDS, ~numpy.uint64(0) if node[1] else numpy.uint64(0), dtype=numpy.uint64)
    if kind == "not":
        return ~evaluate(node[1], values)
    first, second = evaluate(node[1], values), evaluate(node[2], values)
    return {"and": first & second, "or": first | second, "xor": first ^ second}[kind]


def smt(node, names):
    kind = node[0]
    if kind == "pin":
        return names[node[1]]
    if kind == "const":
        return "true" if node[1] else "false"
    if kind == "not":
        return f"(not {smt(node[1], names)})"
    return f"({kind} {smt(node[1], names)} {smt(node[2], names)})"


# NETLISTS
def is_output(pin):
    return pin.split("[")[0] in OUTPUT_PINS or pin.startswith("rd_out")


def is_state(cell):
    return bool(SEQUENTIAL.search(cell) or MACRO.search(cell))


class Design:
    def __init__(self, path, top, functions, label):
        self.netlist = Netlist(path, top)
        self.functions = functions
        self.label = label
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(dict)
        self.outputs = defaultdict(dict)
        for instance, pins in self.netlist.pins.items():
            for pin, bits in pins.items():
                for position, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                    net = self.netlist.resolve(bit)
                    if is_output(name):
                        self.driver[net] = (instance, name)
                        self.outputs[instance][name] = net
                    else:
                        self.loads[net].append((instance, name))
                        self.inputs[instance][name] = net
        self.signatures = {}

    def cell(self, instance):
        return self.netlist.cells[instance]

    def source_key(self, net):
        """The name of a net that the comparison takes as a free input, or None for logic."""
        if net.startswith("const:"):
            return None
        driver = self.driver.get(net)
        if driver is None:
            return f"port:{net}" if net in self.netlist.inputs else f"undriven:{self.label}:{net}"
        instance, pin = driver
        if is_state(self.cell(instance)) or pin not in self.functions.get(self.cell(instance), {}):
            return f"state:{instance}/{pin}"
        return None

    def signature(self, net, patterns):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current.startswith("const:"):
                value = int(re.sub(r"^const:(\d+'[bdh])?", "", current) or "0", 16 if "'h" in current else 10)
                self.signatures[current] = numpy.full(WORDS, ~numpy.uint64(0) if value else numpy.uint64(0),
                                                      dtype=numpy.uint64)
                stack.pop()
                continue
            key = self.source_key(current)
            if key is not None:
                self.signatures[current] = patterns(key)
                stack.pop()
                continue
            instance, pin = self.driver[current]
            pending = [source for source in self.inputs[instance].values() if source not in self.signatures]
            if pending:
                if len(stack) > 200000:
                    raise SystemExit(f"eco_cone: a loop through {instance} in {self.label}")
                stack.extend(pending)
                continue
            values = {name: self.signatures[source] for name, source in self.inputs[instance].items()}
            self.signatures[current] = evaluate(self.functions[self.cell(instance)][pin], values)
            stack.pop()
        return self.signatures[net]

    def smt_cone(self, net, prefix, declared, lines):
        """Defines net and its cone as SMT terms; returns the term's name."""
        order = []
        seen = set()
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if expanded:
                order.append(current)
                continue
            if current in seen:
                continue
            seen.add(current)
            stack.append((current, True))
            if current.startswith("const:") or self.source_key(current) is not None:
                continue
            instance, _pin = self.driver[current]
            stack.extend((source, False) for source in self.inputs[instance].values())
        names = {}
        for current in order:
            term = f"{prefix}{len(names)}"
            names[current] = term
            if current.startswith("const:"):
                lines.append(f"(define-fun {term} () Bool {'true' if self.signatures[current][0] else 'false'})")
                continue
            key = self.source_key(current)
            if key is not None:
                variable = f"v{len(declared)}"
                if key not in declared:
                    declared[key] = variable
                    lines.append(f"(declare-const {variable} Bool)")
                lines.append(f"(define-fun {term} () Bool {declared[key]})")
                continue
            instance, pin = self.driver[current]
            pin_terms = {name: names[source] for name, source in self.inputs[instance].items()}
            lines.append(f"(define-fun {term} () Bool {smt(self.functions[self.cell(instance)][pin], pin_terms)})")
        return names[net]


def make_patterns(seed):
    generator = numpy.random.default_rng(seed)
    cache = {}

    def patterns(key):
        if key not in cache:
            words = generator.integers(0, 2**63, size=(3, WORDS), dtype=numpy.uint64) * numpy.uint64(2) \
                + generator.integers(0, 2, size=(3, WORDS), dtype=numpy.uint64)
            # a third of the words lean to 1, a third to 0, so that wide AND and OR terms take both values
            value = words[0].copy()
            third = WORDS // 3
            value[third:2 * third] |= words[1][third:2 * third] | words[2][third:2 * third]
            value[2 * third:] &= words[1][2 * third:] & words[2][2 * third:]
            cache[key] = value
        return cache[key]

    return patterns


def proved_equal(patched, patched_net, base, base_net, work):
    lines = ["(set-logic QF_UF)"]
    declared = {}
    left = patched.smt_cone(patched_net, "a", declared, lines)
    right = base.smt_cone(base_net, "b", declared, lines)
    lines.append(f"(assert (not (= {left} {right})))")
    lines.append("(check-sat)")
    with tempfile.NamedTemporaryFile("w", suffix=".smt2", dir=work, delete=False) as handle:
        handle.write("\n".join(lines) + "\n")
        path = handle.name
    result = subprocess.run(["z3", "-T:60", path], capture_output=True, text=True)
    answer = result.stdout.strip().splitlines()[-1] if result.stdout.strip() else result.stderr.strip()
    if answer not in ("sat", "unsat"):
        raise SystemExit(f"eco_cone: the solver gave '{answer}' on {path}")
    return answer == "unsat"


# PLACEMENT OF THE DATABASE
def read_locations(path):
    locations = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    locations[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return locations


# CHANGE
def dependent_cells(design, new_registers):
    cells = set()
    frontier = [net for register in new_registers for net in design.outputs[register].values()]
    seen = set()
    endpoints = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in design.netlist.outputs:
            raise SystemExit(f"eco_cone: the new registers reach output port {net}; not handled")
        for instance, pin in design.loads.get(net, []):
            if is_state(design.cell(instance)):
                if MACRO.search(design.cell(instance)):
                    raise SystemExit(f"eco_cone: the new registers reach macro pin {instance}/{pin}; not handled")
                endpoints.add((instance, pin))
            elif instance not in cells:
                cells.add(instance)
                frontier.extend(design.outputs[instance].values())
    for register in new_registers:
        for pin in design.inputs[register]:
            if pin not in CLOCK_PINS:
                endpoints.add((register, pin))
    return cells, endpoints


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("patched", help="netlist synthesized from the patched RTL")
    parser.add_argument("base", help="final netlist of the routed database")
    parser.add_argument("--def", dest="layout", required=True, help="final DEF of the routed database")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--top", default="gridasm")
    parser.add_argument("--prefix", required=True, help="prefix of new instance and net names")
    parser.add_argument("--patch", required=True, help="Tcl data file for the layout script")
    parser.add_argument("--report", required=True)
    parser.add_argument("--work", default=tempfile.gettempdir(), help="folder for the solver's files")
    arguments = parser.parse_args()

    functions = load_functions(arguments.liberty)
    patched = Design(arguments.patched, arguments.top, functions, "patched")
    base = Design(arguments.base, arguments.top, functions, "base")
    locations = read_locations(arguments.layout)

    missing = sorted({cell for design in (patched, base) for cell in design.netlist.cells.values()
                      if not is_state(cell) and cell not in functions})
    if missing:
        raise SystemExit(f"eco_cone: no Liberty function for {missing[:5]}")

    registers = {name for name, cell in patched.netlist.cells.items() if SEQUENTIAL.search(cell)}
    new_registers = sorted(name for name in registers if name not in base.netlist.cells)
    if not new_registers:
        raise SystemExit("eco_cone: the patched netlist has no new register")
    for name in new_registers:
        if not re.match(r"^DFFHQNx\d+_ASAP7_75t_", patched.cell(name)):
            raise SystemExit(f"eco_cone: new register {name} is a {patched.cell(name)}, not a DFFHQN")
    gone = sorted(name for name, cell in base.netlist.cells.items()
                  if re.match(r"^(SDF|DFF)", cell) and name not in patched.netlist.cells)
    if gone:
        raise SystemExit(f"eco_cone: registers of the database are missing from the patched netlist: {gone[:5]}")

    dependent, endpoints = dependent_cells(patched, new_registers)

    # Both netlists are simulated from the same values of registers, macro outputs and ports.
    patterns = make_patterns(1)
    for net in base.driver:
        base.signature(net, patterns)
    by_signature = defaultdict(list)
    for net, value in base.signatures.items():
        if net.startswith("const:") or base.source_key(net) is not None:
            continue
        if not value.any() or not (~value).any():
            continue
        by_signature[value.tobytes()].append(net)

    anchor_points = [locations[instance] for instance, _pin in endpoints if instance in locations]
    anchor = (sum(x for x, _ in anchor_points) / len(anchor_points), sum(y for _, y in anchor_points) / len(anchor_points))

    def distance(net):
        instance, _pin = base.driver[net]
        x, y = locations.get(instance.replace("\\", ""), (math.inf, math.inf))
        return abs(x - anchor[0]) + abs(y - anchor[1])

    # Walk back from the endpoints; take an old net wherever one is proved equal.
    cells = set()
    mapped = {}
    sources = {}
    proofs = {"proved": 0, "refuted": 0}
    frontier = [patched.inputs[instance][pin] for instance, pin in endpoints]
    seen = set()
    while frontier:
        net = frontier.pop()
        if net in seen:
            continue
        seen.add(net)
        key = patched.source_key(net)
        if key is not None:
            if key.startswith("undriven"):
                raise SystemExit(f"eco_cone: net {net} of the patched netlist has no driver")
            sources[net] = key
            continue
        if net.startswith("const:"):
            raise SystemExit(f"eco_cone: constant {net} in a cone; synthesis should give a tie cell")
        instance, pin = patched.driver[net]
        if instance not in dependent:
            value = patched.signature(net, patterns)
            candidates = sorted(by_signature.get(value.tobytes(), []),
                                key=lambda name: (bool(BUFFER_LIKE.search(base.cell(base.driver[name][0]))), distance(name)))
            match = None
            for candidate in candidates[:CANDIDATES_TRIED]:
                if proved_equal(patched, net, base, candidate, arguments.work):
                    proofs["proved"] += 1
                    match = candidate
                    break
                proofs["refuted"] += 1
            if match is not None:
                mapped[net] = match
                continue
        cells.add(instance)
        frontier.extend(patched.inputs[instance].values())

    # Sources outside the patch must exist in the database with the same pin.
    errors = []
    for net, key in sorted(sources.items()):
        if key.startswith("port:"):
            if key[5:] not in base.netlist.inputs:
                errors.append(f"source port {key[5:]} is not a port of the database")
            continue
        instance, pin = key[6:].rsplit("/", 1)
        if instance in new_registers:
            continue
        if instance not in base.netlist.cells:
            errors.append(f"source {instance} is not in the database")
        elif pin not in base.outputs.get(instance, {}) and not pin.startswith("rd_out"):
            errors.append(f"source {instance}/{pin} has no such output in the database")
    for instance, pin in sorted(endpoints):
        if instance not in new_registers and instance not in base.netlist.cells:
            errors.append(f"endpoint {instance}/{pin} is not in the database")
    if errors:
        for error in errors:
            print(f"FAIL {error}")
        return 1

    def net_name(net):
        return arguments.prefix + "net_" + re.sub(r"[^A-Za-z0-9_]", "_", net.strip("_"))

    def cell_name(instance):
        return arguments.prefix + re.sub(r"[^A-Za-z0-9_]", "_", instance.strip("_"))

    inside = {}
    for instance in sorted(cells) + new_registers:
        for pin, net in patched.outputs[instance].items():
            inside[net] = net_name(net)

    def target(net):
        if net in inside:
            return tcl_word(inside[net])
        if net in mapped:
            return tcl_word(mapped[net])
        if net in sources:
            return tcl_word(net_name(net))
        raise SystemExit(f"eco_cone: net {net} is neither in the patch nor in the database")

    lines = ["# Generated by scripts/eco_cone.py from the patched synthesis netlist; do not edit.", ""]
    lines.append("# new registers: name, master")
    lines.append("set patch_registers {")
    lines.extend(f"  {{{tcl_word(name)} {patched.cell(name)}}}" for name in new_registers)
    lines.append("}")
    lines.append("")
    lines.append("# new logic cells: name, master")
    lines.append("set patch_cells {")
    lines.extend(f"  {{{cell_name(instance)} {patched.cell(instance)}}}" for instance in sorted(cells))
    lines.append("}")
    lines.append("")
    lines.append("# new nets: name, and for a net that an old pin drives, that instance and pin")
    lines.append("set patch_nets {")
    lines.extend(f"  {{{tcl_word(inside[net])}}}" for net in sorted(inside))
    for net, key in sorted(sources.items()):
        if key.startswith("port:"):
            lines.append(f"  {{{tcl_word(net_name(net))} {tcl_word('PORT')} {tcl_word(key[5:])}}}")
            continue
        instance, pin = key[6:].rsplit("/", 1)
        if instance not in new_registers:
            lines.append(f"  {{{tcl_word(net_name(net))} {tcl_word(instance)} {tcl_word(pin)}}}")
    lines.append("}")
    lines.append("")
    lines.append("# pins of new cells and registers: instance, pin, net (an old net where one computes the same)")
    lines.append("set patch_pins {")
    for instance in sorted(cells) + new_registers:
        name = instance if instance in new_registers else cell_name(instance)
        for pin, net in sorted(list(patched.inputs[instance].items()) + list(patched.outputs[instance].items())):
            if pin in CLOCK_PINS and instance in new_registers:
                continue
            lines.append(f"  {{{tcl_word(name)} {pin} {target(net)}}}")
    lines.append("}")
    lines.append("")
    lines.append("# old endpoints that the patch drives: instance, pin, net")
    lines.append("set patch_endpoints {")
    for instance, pin in sorted(endpoints):
        if instance not in new_registers:
            lines.append(f"  {{{tcl_word(instance)} {pin} {target(patched.inputs[instance][pin])}}}")
    lines.append("}")
    with open(arguments.patch, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    changed = dependent & cells
    counts = Counter(patched.cell(instance) for instance in cells)
    with open(arguments.report, "w") as handle:
        handle.write(f"new registers: {len(new_registers)}\n")
        handle.writelines(f"  {name} {patched.cell(name)}\n" for name in new_registers)
        handle.write(f"changed endpoints: {len(endpoints)}\n")
        handle.writelines(f"  {instance}/{pin}\n" for instance, pin in sorted(endpoints))
        handle.write(f"old nets taken over, each proved equal: {len(mapped)} "
                     f"({proofs['proved']} proofs, {proofs['refuted']} candidates refuted)\n")
        handle.writelines(f"  {mapped[net]}\n" for net in sorted(mapped))
        handle.write(f"register, macro and port sources: {len(sources)}\n")
        handle.writelines(f"  {key}\n" for key in sorted(set(sources.values())))
        handle.write(f"logic cells: {len(cells)} ({len(changed)} in the new registers' fan-out)\n")
        handle.writelines(f"  {cell} {count}\n" for cell, count in sorted(counts.items()))
        handle.write(f"FIGURE eco_changed_logic_cells {len(dependent)}\n")
        handle.write(f"FIGURE eco_estimate_cells {len(dependent) + len(new_registers)}\n")
        handle.write(f"FIGURE eco_patch_cells {len(cells) + len(new_registers)}\n")
    print(f"eco_cone: {len(new_registers)} new registers, {len(endpoints)} changed endpoints, "
          f"{len(dependent)} cells in their fan-out, patch of {len(cells)} cells and {len(mapped)} old nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
