#!/usr/bin/env python3
# Judges the routed top of the route trial: every feed net routed and joined from pin to pin, and
# no violation in the router's own DRC report.
import argparse
import os
import re
import sys

from floorplan_outline import abstract_pins, nanometres


def def_statements(path, section):
    """The statements of one DEF section, as word lists, and the DEF's units."""
    with open(path) as handle:
        text = handle.read()
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    body = re.search(rf"^{section}\s+\d+\s*;(.*?)^END\s+{section}\s*$", text, re.M | re.S)
    if not units:
        raise SystemExit(f"{path}: no UNITS")
    if not body:
        return int(units.group(1)), None
    statements = [statement.split() for statement in body.group(1).split(";")]
    return int(units.group(1)), [words for words in statements if words]


def via_layers(tech_lef, vias):
    """The metal layers that each via joins, from the technology LEF's VIA blocks and the DEF's
    VIAS statements."""
    layers = {}
    with open(tech_lef) as handle:
        text = handle.read()
    routing = set(re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING", text, re.M))
    for name, body in re.findall(r"^VIA\s+(\S+).*?$(.*?)^END\s+\1", text, re.M | re.S):
        layers[name] = [layer for layer in re.findall(r"LAYER\s+(\S+)\s*;", body) if layer in routing]
    for words in vias or []:
        if "LAYERS" in words:
            index = words.index("LAYERS")
            layers[words[1]] = [words[index + 1], words[index + 3]]
        else:
            layers[words[1]] = sorted({words[index + 1] for index, word in enumerate(words)
                                       if word in ("RECT", "POLYGON") and words[index + 1] in routing})
    return layers


def net_routing(words, scale, widths, vias, where):
    """The shapes of one net's routing as (layers, box) in nanometres, its length in nanometres and
    its via count. A via is one shape on both its metal layers."""
    shapes = []
    length = count = 0
    index = words.index("ROUTED") if "ROUTED" in words else len(words)
    while index < len(words):
        if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER"):
            index += 1
            continue
        layer = words[index + 1]
        index += 2
        if layer not in widths:
            raise SystemExit(f"{where}: wire on {layer}, which has no width in the technology LEF")
        half = widths[layer] / 2
        point = None
        while index < len(words) and words[index] not in ("NEW", "+"):
            word = words[index]
            if word == "(":
                end = words.index(")", index)
                values = words[index + 1:end]
                x = point[0] if values[0] == "*" else round(int(values[0]) * scale)
                y = point[1] if values[1] == "*" else round(int(values[1]) * scale)
                extension = half if len(values) < 3 else round(int(values[2]) * scale)
                if point is not None:
                    if x != point[0] and y != point[1]:
                        raise SystemExit(f"{where}: diagonal wire to ({x}, {y})")
                    length += abs(x - point[0]) + abs(y - point[1])
                    horizontal = y == point[1]
                    low = (min(x, point[0]) - (extension if horizontal else half),
                           min(y, point[1]) - (half if horizontal else extension))
                    high = (max(x, point[0]) + (extension if horizontal else half),
                            max(y, point[1]) + (half if horizontal else extension))
                    shapes.append(({layer}, (*low, *high)))
                point = (x, y)
                index = end + 1
            elif word == "RECT":
                values = [round(int(value) * scale) for value in words[index + 2:index + 6]]
                shapes.append(({layer}, (point[0] + values[0], point[1] + values[1], point[0] + values[2], point[1] + values[3])))
                index += 7
            elif word == "MASK":
                index += 2
            elif word in ("TAPER", "VIRTUAL"):
                index += 1
            elif word in ("TAPERRULE", "STYLE", "SHAPE"):
                index += 2
            else:
                if word not in vias:
                    raise SystemExit(f"{where}: unknown via {word}")
                if point is None:
                    raise SystemExit(f"{where}: via {word} without a point")
                shapes.append((set(vias[word]), (point[0], point[1], point[0], point[1])))
                count += 1
                layer = next((name for name in vias[word] if name != layer), layer)
                index += 1
                if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    index += 1
        if index < len(words) and words[index] == "+":
            break
    return shapes, length, count


def joined(shapes, pieces=()):
    """How many connected groups the shapes form. Shapes join where they overlap or touch on a
    layer that both have, and the shapes of each piece (lists of indices) count as joined."""
    parent = list(range(len(shapes)))

    def root(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    for piece in pieces:
        for index in piece[1:]:
            parent[root(index)] = root(piece[0])
    for first in range(len(shapes)):
        for second in range(first + 1, len(shapes)):
            (layer, a), (other, b) = shapes[first], shapes[second]
            if layer & other and a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]:
                parent[root(first)] = root(second)
    return len({root(index) for index in range(len(shapes))})


def main():
    parser = argparse.ArgumentParser(description="Judge the routed top of the route trial.")
    parser.add_argument("top", help="the unrouted top DEF with the nets that must be routed")
    parser.add_argument("routed", help="the routed top DEF")
    parser.add_argument("--lef", nargs="+", required=True, help="the abstracts placed in the top")
    parser.add_argument("--tech", required=True)
    parser.add_argument("--drc", required=True, help="the router's violation report")
    parser.add_argument("--status", required=True, help="the trial's status file")
    arguments = parser.parse_args()
    failures = []

    def judge(ok, text):
        print(("pass " if ok else "FAIL ") + text)
        if not ok:
            failures.append(text)

    for path in (arguments.top, arguments.routed, arguments.status, arguments.drc):
        if not os.path.isfile(path):
            raise SystemExit(f"check_route_trial: {path} is missing, so the trial did not run to its end")
    with open(arguments.status) as handle:
        status = dict(line.rstrip("\n").split(" ", 1) for line in handle if line.strip())
    judge(status.get("router") == "completed", f"router {status.get('router', 'gave no status')}")

    masters = {}
    for path in arguments.lef:
        name, _, pins = abstract_pins(path)
        masters[name] = pins
    _, expected = def_statements(arguments.top, "NETS")
    if not expected:
        raise SystemExit(f"{arguments.top}: no NETS")
    expected = {words[1] for words in expected}
    units, components = def_statements(arguments.routed, "COMPONENTS")
    scale = 1000 / units
    _, nets = def_statements(arguments.routed, "NETS")
    _, via_statements = def_statements(arguments.routed, "VIAS")
    if components is None or nets is None:
        raise SystemExit(f"{arguments.routed}: no COMPONENTS or NETS")
    vias = via_layers(arguments.tech, via_statements)
    with open(arguments.tech) as handle:
        widths = {layer: nanometres(width) for layer, width in
                  re.findall(r"^LAYER\s+(\S+)\s*\n\s*TYPE\s+ROUTING\s*;.*?^\s*WIDTH\s+(\S+)\s*;", handle.read(), re.M | re.S)}

    # PLACEMENT
    places = {}
    for words in components:
        status_index = next((index for index, word in enumerate(words) if word in ("FIXED", "PLACED")), None)
        if status_index is None or words[status_index + 5] != "N":
            raise SystemExit(f"{arguments.routed}: component {words[1]} is not placed unrotated")
        if words[2] not in masters:
            raise SystemExit(f"{arguments.routed}: no abstract for {words[2]}")
        places[words[1]] = (words[2], round(int(words[status_index + 2]) * scale), round(int(words[status_index + 3]) * scale))

    # NETS
    routed = wire = via_count = 0
    unrouted = []
    opens = []
    seen = set()
    for words in nets:
        name = words[1]
        seen.add(name)
        if name not in expected:
            continue
        shapes, length, count = net_routing(words, scale, widths, vias, f"{arguments.routed}: net {name}")
        if not shapes:
            unrouted.append(name)
            continue
        routed += 1
        wire += length
        via_count += count
        terminals = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", " ".join(words[2:words.index("+") if "+" in words else len(words)]))
        pieces = []
        for instance, pin in terminals:
            master, x, y = places[instance]
            boxes = [({layer}, (x + r[0], y + r[1], x + r[2], y + r[3])) for pin_name, _, _, layer, r in masters[master]
                     if pin_name == pin]
            if not boxes:
                raise SystemExit(f"{arguments.routed}: {master} has no pin {pin}")
            pieces.append(list(range(len(shapes), len(shapes) + len(boxes))))
            shapes = shapes + boxes
        if len(pieces) < 2 or joined(shapes, pieces) != 1:
            opens.append(name)
    missing = sorted(expected - seen)
    judge(not missing, f"every feed net of the top is in the routed DEF ({len(expected)})"
          + (f"; missing: {', '.join(missing[:10])}" if missing else ""))
    judge(not unrouted, f"{routed} of {len(expected)} feed nets routed"
          + (f"; unrouted: {', '.join(sorted(unrouted)[:10])}" if unrouted else ""))
    judge(not opens, "every routed net joins its pins" + (f"; open: {', '.join(sorted(opens)[:10])}" if opens else ""))

    # VIOLATIONS
    with open(arguments.drc) as handle:
        report = handle.read()
    kinds = {}
    for kind in re.findall(r"^\s*violation type:\s*(.*?)\s*$", report, re.M):
        kinds[kind] = kinds.get(kind, 0) + 1
    unread = [line for line in report.splitlines()
              if line.strip() and not re.match(r"^\s*(violation type:|srcs:|bbox\s*=|congestion information:)", line)]
    judge(not unread, "violation report read" + (f"; unread line: {unread[0]}" if unread else ""))
    violations = sum(kinds.values())
    judge(not violations, f"{violations} violations in the router's report"
          + "".join(f"; {count} {kind}" for kind, count in sorted(kinds.items())))

    print(f"FIGURE nets routed {routed} of {len(expected)}")
    print(f"FIGURE wire length {wire / 1000:.3f} um")
    print(f"FIGURE vias {via_count}")
    print(f"FIGURE violations {violations}")
    print(f"FIGURE router run time {status.get('seconds', '?')} s")
    if failures:
        print(f"check_route_trial: {len(failures)} failed")
        return 1
    print("check_route_trial: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
