#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

from spare_table import read_used_spares

CHAIN_COUNT = 16
TREES = ("core", "rf", "ring", "full", "eco")
TREE_ROOTS = (
    ("core", re.compile(r"^u_clock_switch\.u_root_mux\.")),
    ("full", re.compile(r"^u_clock_switch\.u_full_mux\.")),
    ("eco", re.compile(r"^u_clock_switch\.u_eco_mux\.")),
    ("rf", re.compile(r"^u_rf_clock_mux\.")),
    ("ring", re.compile(r"^u_ring_clock_mux\.")),
)
RESET_SYNCHRONIZERS = re.compile(r"^(u_core_reset_sync|u_rf_reset_sync|u_ring_reset_sync)\.")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "IQ", "CON", "SN", "H", "L"}
SCAN_FLOP = re.compile(r"^SDF([HL])x\d+_ASAP7_75t_")
PLAIN_FLOP = re.compile(r"^DFF")
LOCKUP_LATCH = re.compile(r"^DLLx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
SEQUENTIAL = re.compile(r"^(SDF|DFF|DLL|DHL|ICG)")
TIE = re.compile(r"^TIE(HI|LO)")
SPARE_NAME = re.compile(r"^spare_")
SPARE_TIED_PINS = ("CLK", "SE", "SI", "D")


# NETLIST
TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for match in TOKEN.finditer(text):
        escaped, word, number, symbol = match.groups()
        if escaped is not None:
            yield ("name", escaped)
        elif word is not None:
            yield ("name", word)
        elif number is not None:
            yield ("number", number)
        else:
            yield ("symbol", symbol)


class Netlist:
    def __init__(self, path, top):
        self.cells = {}
        self.pins = {}
        self.inputs = set()
        self.outputs = set()
        self.alias = {}
        self.drivers = {}
        self.loads = defaultdict(list)
        self.roots = None
        self.read(path, top)
        self.index()

    def read(self, path, top):
        with open(path) as handle:
            tokens = list(tokenize(handle.read()))
        position = 0
        found = False
        while position < len(tokens):
            if tokens[position] == ("name", "module") and tokens[position + 1][1] == top:
                found = True
                position = self.read_module(tokens, position + 2)
                break
            position += 1
        if not found:
            raise SystemExit(f"check_scan: module {top} not found in {path}")

    def read_bits(self, tokens, position):
        kind, value = tokens[position]
        if value == "{":
            bits = []
            position += 1
            while tokens[position][1] != "}":
                if tokens[position][1] == ",":
                    position += 1
                    continue
                part, position = self.read_bits(tokens, position)
                bits.extend(part)
            return bits, position + 1
        if kind == "number":
            return [f"const:{value}"], position + 1
        if kind == "name":
            if position + 3 < len(tokens) and tokens[position + 1][1] == "[" and tokens[position + 3][1] == "]":
                return [f"{value}[{tokens[position + 2][1]}]"], position + 4
            if value in self.buses:
                high, low = self.buses[value]
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)], position + 1
            return [value], position + 1
        raise SystemExit(f"check_scan: cannot read the netlist near '{value}'")

    def read_module(self, tokens, position):
        self.buses = {}
        while tokens[position][1] != ";":
            position += 1
        position += 1
        while tokens[position][1] != "endmodule":
            word = tokens[position][1]
            if word in ("input", "output", "wire", "inout"):
                position += 1
                bus = None
                if tokens[position][1] == "[":
                    bus = (int(tokens[position + 1][1]), int(tokens[position + 3][1]))
                    position += 5
                while tokens[position][1] != ";":
                    if tokens[position][0] == "name":
                        name = tokens[position][1]
                        if bus:
                            self.buses[name] = bus
                            step = -1 if bus[0] >= bus[1] else 1
                            bits = [f"{name}[{index}]" for index in range(bus[0], bus[1] + step, step)]
                        else:
                            bits = [name]
                        if word == "input":
                            self.inputs.update(bits)
                        elif word == "output":
                            self.outputs.update(bits)
                    position += 1
                position += 1
            elif word == "assign":
                left, position = self.read_bits(tokens, position + 1)
                position += 1
                right, position = self.read_bits(tokens, position)
                for target, source in zip(left, right):
                    self.alias[target] = source
                position += 1
            else:
                cell = word
                name = tokens[position + 1][1]
                position += 2
                if tokens[position][1] != "(":
                    raise SystemExit(f"check_scan: cannot read instance {name}")
                position += 1
                pins = {}
                while tokens[position][1] != ")":
                    if tokens[position][1] == ".":
                        pin = tokens[position + 1][1]
                        position += 3
                        if tokens[position][1] == ")":
                            bits = []
                        else:
                            bits, position = self.read_bits(tokens, position)
                        pins[pin] = bits
                        position += 1
                    else:
                        position += 1
                position += 2
                self.cells[name] = cell
                self.pins[name] = pins
        return position

    def resolve(self, net):
        seen = 0
        while net in self.alias and seen < 100:
            net = self.alias[net]
            seen += 1
        return net

    def index(self):
        for name, pins in self.pins.items():
            for pin, bits in pins.items():
                for bit in bits:
                    net = self.resolve(bit)
                    if pin in OUTPUT_PINS or pin.startswith("rd_out"):
                        self.drivers[net] = (name, pin)
                    else:
                        self.loads[net].append((name, pin))

    def net(self, instance, pin):
        bits = self.pins[instance].get(pin, [])
        return self.resolve(bits[0]) if len(bits) == 1 else None

    def port_net(self, port):
        return self.resolve(port)


def plain(name):
    return name.replace("\\", "").replace("/", ".")


def key(name):
    return re.sub(r"\$.*$", "", plain(name))


def source(netlist, net):
    inverted = False
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            break
        instance, _pin = driver
        cell = netlist.cells[instance]
        if BUFFER.search(cell):
            net = netlist.net(instance, "A")
        elif INVERTER.search(cell):
            inverted = not inverted
            net = netlist.net(instance, "A")
        else:
            break
    return net, inverted


def input_signature(netlist, instance):
    cell = re.sub(r"x\d+(p\d+)?_ASAP7_75t_\w+$", "", netlist.cells[instance])
    inputs = sorted((pin, source(netlist, netlist.net(instance, pin)))
                    for pin in netlist.pins[instance] if pin not in OUTPUT_PINS)
    return cell, tuple(inputs)


def root_signatures(netlist):
    signatures = {}
    for instance in netlist.cells:
        for tree, pattern in TREE_ROOTS:
            if pattern.search(plain(instance)) and any(pin in OUTPUT_PINS for pin in netlist.pins[instance]):
                signatures[input_signature(netlist, instance)] = tree
    return signatures


def clock_tree(netlist, net):
    inverted = False
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return (f"port:{net}" if net in netlist.inputs else "undriven"), inverted
        instance, _pin = driver
        for tree, pattern in TREE_ROOTS:
            if pattern.search(plain(instance)):
                return tree, inverted
        # The tree builder may clone a test mux, and a clone takes the same inputs as its original.
        if netlist.roots is None:
            netlist.roots = root_signatures(netlist)
        tree = netlist.roots.get(input_signature(netlist, instance))
        if tree is not None:
            return tree, inverted
        cell = netlist.cells[instance]
        if BUFFER.search(cell):
            net = netlist.net(instance, "A")
        elif INVERTER.search(cell):
            inverted = not inverted
            net = netlist.net(instance, "A")
        elif CLOCK_GATE.search(cell):
            net = netlist.net(instance, "CLK")
        else:
            return f"cell:{instance}", inverted
    return "too deep", inverted


def trace_back(netlist, net, target):
    """Walks from net back through buffers and inverters; returns the inversion count if target is reached."""
    inversions = 0
    for _ in range(64):
        if net == target:
            return inversions
        driver = netlist.drivers.get(net)
        if driver is None:
            return None
        instance, _pin = driver
        cell = netlist.cells[instance]
        if BUFFER.search(cell):
            net = netlist.net(instance, "A")
        elif INVERTER.search(cell):
            inversions += 1
            net = netlist.net(instance, "A")
        else:
            return None
    return None


def spare_faults(netlist, name):
    """Why a spare_* flop is not a spare: each of its four inputs on a tie cell, its output open."""
    faults = []
    for pin in SPARE_TIED_PINS:
        net = netlist.net(name, pin)
        driver = netlist.drivers.get(net) if net else None
        if driver is None or not TIE.search(netlist.cells[driver[0]]):
            faults.append(f"{pin} is not tied")
    output = netlist.net(name, "QN")
    if output is not None and (netlist.loads.get(output) or output in netlist.outputs):
        faults.append("QN is not open")
    return faults


def partner_key(name):
    name_key = key(name)
    match = re.match(r"^(.*)sync_stage1_reg(.*)$", name_key)
    if match:
        return f"{match.group(1)}sync_stage2_reg{match.group(2)}"
    match = re.match(r"^(u_clock_switch\.u_(full|eco)_sync)1$", name_key)
    if match:
        return f"{match.group(1)}2"
    return None


# CHAIN FILE
def read_chains(path):
    chains = defaultdict(list)
    errors = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 7:
                errors.append(f"{path}:{number}: expected 7 fields, found {len(fields)}")
                continue
            chain, position, kind, instance, tree, edge, inversion = fields
            try:
                entry = {
                    "chain": int(chain), "position": int(position), "kind": kind, "instance": instance,
                    "tree": tree, "edge": edge, "inversion": int(inversion), "line": number,
                }
            except ValueError:
                errors.append(f"{path}:{number}: chain, position and inversion must be integers")
                continue
            if kind not in ("flop", "lockup") or (kind == "flop" and edge not in ("rise", "fall")) \
                    or (kind == "lockup" and edge != "low") or inversion not in ("0", "1"):
                errors.append(f"{path}:{number}: unreadable entry: {line}")
                continue
            chains[entry["chain"]].append(entry)
    return chains, errors


# CHECKS
def check(netlist, chains, max_enable_fanout, used=()):
    errors = []
    notes = []

    if sorted(chains) != list(range(CHAIN_COUNT)):
        errors.append(f"chains {sorted(chains)} instead of 0..{CHAIN_COUNT - 1}")
    for chain, entries in chains.items():
        positions = [entry["position"] for entry in entries]
        if positions != list(range(len(entries))):
            errors.append(f"chain {chain}: positions are not 0..{len(entries) - 1} in order")

    lengths = {chain: sum(entry["kind"] == "flop" for entry in entries) for chain, entries in chains.items()}
    if lengths and max(lengths.values()) - min(lengths.values()) > 1:
        errors.append(f"chain lengths {min(lengths.values())} to {max(lengths.values())} differ by more than one")

    # every scan flop in exactly one chain
    listed = defaultdict(list)
    for chain, entries in chains.items():
        for entry in entries:
            listed[entry["instance"]].append(chain)
    scan_flops = {name for name, cell in netlist.cells.items() if SCAN_FLOP.search(cell)}
    # Spare flops stay out of the chains; a flop named as one that is wired otherwise is no spare.
    # A spare that a metal change put to use is a functional flop like any other.
    spares = set()
    used_flops = {name for name in scan_flops if plain(name) in used}
    cells = {plain(name) for name in netlist.cells}
    for name in sorted(used):
        if name not in cells:
            errors.append(f"used spare {name} is not in the netlist")
    for name in sorted(scan_flops - used_flops):
        if not SPARE_NAME.search(plain(name)):
            continue
        faults = spare_faults(netlist, name)
        if faults:
            errors.append(f"spare flop {name}: {', '.join(faults)}, so it is no spare")
        else:
            spares.add(name)
    for name in sorted(spares & set(listed)):
        errors.append(f"spare flop {name} is listed in a chain")
    scan_flops -= spares
    for name in sorted(scan_flops - set(listed)):
        errors.append(f"{'used spare' if name in used_flops else 'scan'} flop {name} is in no chain")
    for name, where in sorted(listed.items()):
        if len(where) > 1:
            errors.append(f"{name} is listed {len(where)} times")
        if name not in netlist.cells:
            errors.append(f"{name} is listed but not in the netlist")
    for name, cell in sorted(netlist.cells.items()):
        if PLAIN_FLOP.search(cell) and not RESET_SYNCHRONIZERS.search(plain(name)):
            errors.append(f"{name} ({cell}) is no scan flop and lies outside the reset synchronizers")

    enable = netlist.port_net("scan_en")
    flops_by_key = {key(name): name for name in scan_flops}
    lockup_count = 0

    for chain in sorted(chains):
        entries = chains[chain]
        source = netlist.port_net(f"scan_in[{chain}]")
        source_clock = None
        inversion = 0
        previous_flop = None
        pending_lockup = None
        for index, entry in enumerate(entries):
            name = entry["instance"]
            where = f"chain {chain} position {entry['position']} ({name})"
            if name not in netlist.cells:
                source = None
                continue
            cell = netlist.cells[name]

            if entry["kind"] == "lockup":
                lockup_count += 1
                if not LOCKUP_LATCH.search(cell):
                    errors.append(f"{where}: lockup is a {cell}, not a transparent-low latch")
                data_pin, output_pin = "D", "Q"
                if previous_flop is None:
                    errors.append(f"{where}: lockup latch without a flop before it")
                elif previous_flop["edge"] == "fall":
                    errors.append(f"{where}: lockup latch behind falling-edge flop {previous_flop['instance']}")
                elif clock_tree(netlist, netlist.net(name, "CLK")) != source_clock:
                    errors.append(f"{where}: lockup latch is not clocked on {previous_flop['instance']}'s tree")
                pending_lockup = entry
            else:
                scan = SCAN_FLOP.search(cell)
                if not scan:
                    errors.append(f"{where}: {cell} is no scan flop")
                    source = None
                    continue
                data_pin, output_pin = "SI", "QN"
                tree, inverted = clock_tree(netlist, netlist.net(name, "CLK"))
                edge = "rise" if (scan.group(1) == "H") != inverted else "fall"
                if tree not in TREES:
                    errors.append(f"{where}: clock not traced to a test mux ({tree})")
                if tree != entry["tree"] or edge != entry["edge"]:
                    errors.append(f"{where}: file says {entry['tree']}/{entry['edge']}, netlist gives {tree}/{edge}")
                enable_inversions = trace_back(netlist, netlist.net(name, "SE"), enable)
                if enable_inversions is None or enable_inversions % 2:
                    errors.append(f"{where}: SE is not driven from scan_en")

                # A chain changes trees from a rising-edge flop through a lockup latch to a
                # rising-edge flop, or from a falling-edge flop straight to a rising-edge flop.
                if previous_flop is not None:
                    crossing = previous_flop["tree"] != tree
                    if crossing and edge == "fall":
                        errors.append(f"{where}: falling-edge flop on tree {tree} follows "
                                      f"{previous_flop['edge']}-edge {previous_flop['instance']} of tree {previous_flop['tree']}")
                    elif crossing and previous_flop["edge"] == "rise" and pending_lockup is None:
                        errors.append(f"{where}: tree changes from {previous_flop['tree']} to {tree} after a rising-edge "
                                      f"flop without a lockup latch")
                    if not crossing and pending_lockup is not None:
                        errors.append(f"{where}: lockup latch within tree {tree}")
                    if previous_flop["edge"] == "fall" and edge == "rise" and not crossing:
                        errors.append(f"{where}: rising-edge flop follows falling-edge {previous_flop['instance']} on one tree")
                    if pending_lockup is not None and pending_lockup["tree"] != previous_flop["tree"]:
                        errors.append(f"{where}: lockup latch is listed on tree {pending_lockup['tree']}")

                if previous_flop is not None and partner_key(previous_flop["instance"]) is not None:
                    expected = partner_key(previous_flop["instance"])
                    if key(name) != expected or pending_lockup is not None:
                        errors.append(f"{where}: follows first stage {previous_flop['instance']}, whose second stage is {expected}")
                previous_flop = dict(entry, tree=tree, edge=edge)
                source_clock = (tree, inverted)
                pending_lockup = None

            # connection from the previous element
            if source is not None:
                inversions = trace_back(netlist, netlist.net(name, data_pin), source)
                if inversions is None:
                    errors.append(f"{where}: {data_pin} is not driven by the previous element of the chain")
                else:
                    inversion ^= inversions & 1
            if entry["kind"] == "flop":
                inversion ^= 1
            if entry["inversion"] != inversion:
                errors.append(f"{where}: file gives inversion {entry['inversion']}, the chain gives {inversion}")
                inversion = entry["inversion"]
            source = netlist.net(name, output_pin)

        if previous_flop is not None and partner_key(previous_flop["instance"]) is not None:
            errors.append(f"chain {chain} ends on first stage {previous_flop['instance']}")
        if entries and entries[-1]["kind"] != "flop":
            errors.append(f"chain {chain} ends on a lockup latch")
        if source is not None:
            inversions = trace_back(netlist, netlist.port_net(f"scan_out[{chain}]"), source)
            if inversions is None:
                errors.append(f"chain {chain}: scan_out[{chain}] is not driven by the last flop")
            elif inversions & 1:
                errors.append(f"chain {chain}: an inverter stands between the last flop and scan_out[{chain}]")

    # first stages also feed nothing but their own second stage
    for name in sorted(scan_flops):
        expected = partner_key(name)
        if expected is None:
            continue
        if expected not in flops_by_key:
            errors.append(f"first stage {name}: second stage {expected} not found")
            continue
        # Scan paths from a first stage reach its own second stage only. Functional fanout beyond that
        # stage is the crossing check's matter, so it is printed as a note.
        frontier = [(netlist.net(name, "QN"), True)]
        visited = set()
        while frontier:
            net, direct = frontier.pop()
            if net in visited or net is None:
                continue
            visited.add(net)
            if net in netlist.outputs:
                errors.append(f"first stage {name} drives output {net}")
            for instance, pin in netlist.loads.get(net, []):
                cell = netlist.cells[instance]
                through = BUFFER.search(cell) or INVERTER.search(cell)
                if SEQUENTIAL.search(cell) or cell.startswith("fakeram"):
                    if instance == flops_by_key[expected]:
                        continue
                    if direct and (pin == "SI" or LOCKUP_LATCH.search(cell)):
                        errors.append(f"first stage {name} feeds the scan input {instance}/{pin}")
                    else:
                        notes.append(f"first stage {name} also feeds {instance}/{pin}")
                else:
                    frontier.extend((netlist.net(instance, output), direct and bool(through))
                                    for output in netlist.pins[instance] if output in OUTPUT_PINS)

    # scan_en buffer tree
    if max_enable_fanout:
        worst = 0
        frontier = [enable]
        visited = set()
        while frontier:
            net = frontier.pop()
            if net in visited:
                continue
            visited.add(net)
            loads = netlist.loads.get(net, [])
            worst = max(worst, len(loads))
            for instance, _pin in loads:
                if BUFFER.search(netlist.cells[instance]) or INVERTER.search(netlist.cells[instance]):
                    frontier.append(netlist.net(instance, "Y"))
        if worst > max_enable_fanout:
            errors.append(f"scan_en tree has a net with {worst} loads (limit {max_enable_fanout})")

    return errors, notes, lengths, lockup_count, len(spares), len(used_flops)


def main():
    parser = argparse.ArgumentParser(description="Hold the stitched scan chains to their rules.")
    parser.add_argument("netlist", help="netlist written after stitching")
    parser.add_argument("chains", help="chain file written by the stitch step")
    parser.add_argument("--top", default="gridasm")
    parser.add_argument("--max-enable-fanout", type=int, default=0,
                        help="also require a buffer tree on scan_en with at most this many loads a net")
    parser.add_argument("--used-spares", help="the spares that a metal change wired in; their flops must be on a chain")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)
    chains, errors = read_chains(arguments.chains)
    used = {}
    if arguments.used_spares:
        used, used_errors = read_used_spares(arguments.used_spares)
        errors += used_errors
    if not errors:
        found, notes, lengths, lockups, spares, used_flops = check(netlist, chains, arguments.max_enable_fanout, used)
        errors.extend(found)
        for note in notes:
            print(f"note: {note}")
    if errors:
        for error in errors[:200]:
            print(f"FAIL {error}")
        if len(errors) > 200:
            print(f"FAIL ... and {len(errors) - 200} more")
        print(f"check_scan: {len(errors)} errors")
        return 1
    flops = sum(lengths.values())
    print(f"check_scan: {len(chains)} chains, {flops} scan flops, lengths {min(lengths.values())} to "
          f"{max(lengths.values())}, {lockups} lockup latches, {spares} spare flops outside the chains"
          + (f", {used_flops} used spare flops on them" if used else ""))
    print("check_scan: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
