#!/usr/bin/env python3
# The abstract writer can't emit an OVERLAP outline and blocks the whole box, notch included, on
# every layer it uses. This script edits its output: the outline becomes the L on the OVERLAP
# layer, the signal layers and those below them are blocked over the L but for an opening in front
# of each feed pin, the layers above keep only the writer's shapes of the supply grid within the L,
# and the pins stay as written.
import argparse
import re
import sys

from floorplan_outline import l_outline, nanometres, notch_box, notch_face, obstruction_spacing, settings


def microns(value):
    return f"{value / 1000:.3f}".rstrip("0").rstrip(".")


def obstruction_layers(lines, path):
    """The OBS section's rectangles by layer, in the order written, and where the section lies."""
    start = next((index for index, line in enumerate(lines) if line.strip() == "OBS"), None)
    if start is None:
        raise SystemExit(f"{path}: no OBS section")
    layers = {}
    layer = None
    for index in range(start + 1, len(lines)):
        line = lines[index].strip()
        if line == "END":
            return layers, start, index
        match = re.match(r"^LAYER\s+(\S+)\s*;$", line)
        if match:
            layer = match.group(1)
            layers.setdefault(layer, [])
            continue
        match = re.match(r"^RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;$", line)
        if match and layer is not None:
            layers[layer].append(tuple(nanometres(value) for value in match.groups()))
            continue
        raise SystemExit(f"{path}:{index + 1}: unread line in OBS: {line}")
    raise SystemExit(f"{path}: OBS section without END")


def inside_notch(rect, notch):
    x1, y1, x2, y2 = rect
    return x1 < notch[2] and x2 > notch[0] and y1 < notch[3] and y2 > notch[1]


def clip(rect, notch):
    """The parts of a rectangle that lie in the L: below the notch, and west of it above."""
    if not inside_notch(rect, notch):
        return [rect]
    x1, y1, x2, y2 = rect
    corner_x, corner_y = notch[0], notch[1]
    parts = []
    if y1 < corner_y:
        parts.append((x1, y1, x2, corner_y))
    if x1 < corner_x and y2 > corner_y:
        parts.append((x1, max(y1, corner_y), corner_x, y2))
    return parts


def subtract(rect, holes):
    """A rectangle without the holes inside it, as rectangles: slabs between the holes' x edges,
    with equal neighbours joined."""
    x1, y1, x2, y2 = rect
    holes = [hole for hole in holes if hole[0] < x2 and hole[2] > x1 and hole[1] < y2 and hole[3] > y1]
    edges = sorted({x1, x2} | {min(max(value, x1), x2) for hole in holes for value in (hole[0], hole[2])})
    slabs = []
    for left, right in zip(edges, edges[1:]):
        cuts = sorted((max(hole[1], y1), min(hole[3], y2)) for hole in holes if hole[0] < right and hole[2] > left)
        spans = []
        bottom = y1
        for low, high in cuts:
            if low > bottom:
                spans.append((bottom, low))
            bottom = max(bottom, high)
        if bottom < y2:
            spans.append((bottom, y2))
        if slabs and slabs[-1][1] == left and slabs[-1][2] == spans:
            slabs[-1][1] = right
        else:
            slabs.append([left, right, spans])
    return [(left, low, right, high) for left, right, spans in slabs for low, high in spans]


def main():
    parser = argparse.ArgumentParser(description="Redraw an abstract's obstructions as the L.")
    parser.add_argument("blocked", help="abstract written with the occupied layers blocked")
    parser.add_argument("shapes", help="abstract written with shapes")
    parser.add_argument("config", help="layout settings with the outline, the notch and the top signal layer")
    parser.add_argument("output")
    parser.add_argument("--tech", required=True, help="technology LEF with the spacing of the pin layers")
    arguments = parser.parse_args()

    with open(arguments.blocked) as handle:
        lines = handle.read().splitlines()
    with open(arguments.shapes) as handle:
        shape_layers, _, _ = obstruction_layers(handle.read().splitlines(), arguments.shapes)

    size = next((re.match(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", line) for line in lines
                 if re.match(r"^\s*SIZE\s", line)), None)
    if size is None:
        raise SystemExit(f"{arguments.blocked}: no SIZE")
    width, height = nanometres(size.group(1)), nanometres(size.group(2))
    outline = l_outline(arguments.config, [(0, 0), (width, height)])
    notch = notch_box(outline)
    values = settings(arguments.config)
    top_signal_layer = values.get("MAX_ROUTING_LAYER")
    gap = nanometres(values.get("FEED_PIN_GAP", "0"))

    blocked_layers, start, end = obstruction_layers(lines, arguments.blocked)

    # PINS
    # Pins may touch the notch's faces but not reach into it.
    layer = None
    pin_shapes = []
    for number, line in enumerate(lines[:start], 1):
        match = re.match(r"^\s*LAYER\s+(\S+)\s*;", line)
        if match:
            layer = match.group(1)
        match = re.match(r"^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", line)
        if match:
            rect = tuple(nanometres(value) for value in match.groups())
            if inside_notch(rect, notch):
                raise SystemExit(f"{arguments.blocked}:{number}: a pin shape on {layer} reaches into the notch")
            pin_shapes.append((layer, rect))

    # FEED PIN OPENINGS
    # The pin's layer opens from the pin's end to the face, as wide as the pin with one spacing on
    # each side. The kit sets USEMINSPACING OBS OFF, so the router spaces a wire from an obstruction
    # as from wide metal (0.072 um on M4 and M5), and the plain minimum spacing left two faults at
    # each pin.
    openings = {}
    for layer, rect in pin_shapes:
        face = notch_face(rect, notch, gap)
        if face is None:
            continue
        spacing = obstruction_spacing(arguments.tech, layer)
        x1, y1, x2, y2 = rect
        if face == "west":
            opening = (x2, y1 - spacing, notch[0], y2 + spacing)
        else:
            opening = (x1 - spacing, y2, x2 + spacing, notch[1])
        openings.setdefault(layer, []).append(opening)

    order = list(blocked_layers)
    if top_signal_layer not in order:
        raise SystemExit(f"{arguments.blocked}: the top signal layer {top_signal_layer} has no obstruction")
    covered = order[:order.index(top_signal_layer) + 1]

    arms = [(0, 0, width, notch[1]), (0, notch[1], notch[0], height)]
    section = ["  OBS", "    LAYER OVERLAP ;",
               "      POLYGON " + " ".join(f"{microns(x)} {microns(y)}" for x, y in outline) + " ;"]
    for name in order:
        if name in covered:
            rects = [part for arm in arms for part in subtract(arm, openings.get(name, []))]
        else:
            rects = [part for rect in shape_layers.get(name, []) for part in clip(rect, notch)]
            if not rects:
                continue
        section.append(f"    LAYER {name} ;")
        section.extend("      RECT " + " ".join(microns(value) for value in rect) + " ;" for rect in rects)
    section.append("  END")
    unopened = sorted(set(openings) - set(covered))
    if unopened:
        raise SystemExit(f"{arguments.blocked}: feed pins on {', '.join(unopened)}, which is no blocked signal layer")
    upper = [name for name in order if name not in covered]
    dropped = [name for name in upper if not any(line == f"    LAYER {name} ;" for line in section)]

    head = ["# Outline and obstructions redrawn as the L by scripts/lef_overlap.py: the abstract writer"
            " gives no OVERLAP outline and blocks the notch."]
    edited = head + lines[:start] + section + lines[end + 1:]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(edited) + "\n")
    print(f"lef_overlap: L outline {microns(width)} x {microns(height)} um without the notch from "
          f"({microns(notch[0])}, {microns(notch[1])}); {', '.join(covered)} blocked over the L; "
          f"{', '.join(name for name in upper if name not in dropped)} from the shapes; "
          f"{', '.join(dropped) or 'no layer'} left without obstruction; opened in front of the feed pins: "
          + (", ".join(f"{len(rects)} on {name}, {microns(rects[0][2] - rects[0][0])} x "
                       f"{microns(rects[0][3] - rects[0][1])} um" for name, rects in sorted(openings.items())) or "none"))
    return 0


if __name__ == "__main__":
    sys.exit(main())
