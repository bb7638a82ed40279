#!/usr/bin/env python3
import re
import sys

import klayout.db as db

from floorplan_outline import nanometres, notch_box, obstruction_spacing, outline_arguments, read_abstract, settings


def abstract_polygons(path):
    """SIZE, the pins (name, use, layer, polygon) and the obstructions (layer, polygon) of one macro."""
    _, size, pins, obstructions = read_abstract(path)
    return size, [(name, use, layer, polygon(shape)) for name, _, use, layer, shape in pins], \
        [(layer, polygon(shape)) for layer, shape in obstructions]


def polygon(shape):
    if isinstance(shape, tuple):
        return db.Polygon(db.Box(*shape))
    return db.Polygon([db.Point(x, y) for x, y in shape])


def main():
    arguments, outline = outline_arguments("Hold the abstract to the floorplan's L.", "lef",
                                           [("--tech", "technology LEF with the spacing of the pin layers")])
    corner_x, corner_y, right, top = notch_box(outline)
    l_region = db.Region(db.Polygon([db.Point(x, y) for x, y in outline]))
    notch = db.Region(db.Box(corner_x, corner_y, right, top))
    values = settings(arguments.config)
    top_signal_layer = values.get("MAX_ROUTING_LAYER", "")
    gap = nanometres(values.get("FEED_PIN_GAP", "0"))
    size, pins, obstructions = abstract_polygons(arguments.lef)
    failures = []

    def judge(ok, text):
        print(("pass " if ok else "FAIL ") + text)
        if not ok:
            failures.append(text)

    box = l_region.bbox()
    judge(size == (box.width(), box.height()),
          f"SIZE {size[0] / 1000} x {size[1] / 1000} um against the die's box {box.width() / 1000} x {box.height() / 1000} um")

    overlap = db.Region([polygon for layer, polygon in obstructions if layer == "OVERLAP"])
    difference = overlap ^ l_region
    judge(not overlap.is_empty() and difference.is_empty(),
          f"OVERLAP outline equals the L of the floorplan {outline} nm"
          + ("" if difference.is_empty() else f"; they differ over {difference.area() / 1e6:.3f} um2"))

    in_notch = {}
    for layer, polygon in obstructions:
        area = (db.Region(polygon) & notch).area()
        if area:
            in_notch[layer] = in_notch.get(layer, 0) + area
    judge(not in_notch, "no obstruction in the notch" + "".join(
        f"; {layer} covers {area / 1e6:.3f} um2 of it" for layer, area in in_notch.items()))

    stray = sorted({name for name, _, _, polygon in pins if (db.Region(polygon) & notch).area()})
    judge(not stray, "no pin reaches into the notch" + (f": {', '.join(stray)}" if stray else ""))
    sides = {}
    loose = set()
    openings = {}
    for name, use, layer, polygon in pins:
        if use in ("POWER", "GROUND"):
            continue
        box = polygon.bbox()
        if box.left <= gap and box.right > 0:
            side = "west edge"
        elif box.bottom <= gap and box.top > 0:
            side = "south edge"
        elif corner_x - gap <= box.right <= corner_x and box.bottom >= corner_y:
            side = "west face of the notch"
            spacing = obstruction_spacing(arguments.tech, layer)
            openings.setdefault(layer, []).append(db.Box(box.right, box.bottom - spacing, corner_x, box.top + spacing))
        elif corner_y - gap <= box.top <= corner_y and box.left >= corner_x:
            side = "south face of the notch"
            spacing = obstruction_spacing(arguments.tech, layer)
            openings.setdefault(layer, []).append(db.Box(box.left - spacing, box.top, box.right + spacing, corner_y))
        else:
            loose.add(name)
            continue
        sides.setdefault(side, set()).add(name)

    # Open only in front of the feed pins: on the pin's layer from its end to the face, one spacing
    # to an obstruction wider than the pin on each side.
    match = re.match(r"^M(\d+)$", top_signal_layer)
    if match:
        for index in range(1, int(match.group(1)) + 1):
            layer = f"M{index}"
            blocked = db.Region([polygon for name, polygon in obstructions if name == layer])
            expected = db.Region(openings.get(layer, []))
            opened = l_region - blocked
            extra = opened - expected
            closed = [box for box in openings.get(layer, []) if not (db.Region(box) - opened).is_empty()]
            text = f"{layer} is blocked over the L" + (f" but for {len(openings[layer])} feed pin openings"
                                                       if layer in openings else "")
            if not extra.is_empty():
                first = extra.bbox()
                text += (f"; {extra.area() / 1e6:.6f} um2 open elsewhere, within ({first.left / 1000}, "
                         f"{first.bottom / 1000}) to ({first.right / 1000}, {first.top / 1000})")
            if closed:
                text += f"; {len(closed)} openings blocked, the first at ({closed[0].left / 1000}, {closed[0].bottom / 1000})"
            judge(extra.is_empty() and not closed, text)
    else:
        judge(False, f"top signal layer '{top_signal_layer}' of the settings is no metal layer")

    judge(not loose, f"every signal pin lies on the outline, or within {gap / 1000} um inside a notch face: "
          + ", ".join(f"{len(names)} on the {side}" for side, names in sides.items())
          + (f"; elsewhere: {', '.join(sorted(loose)[:10])}" if loose else ""))
    supplies = {(name, layer) for name, use, layer, _ in pins if use in ("POWER", "GROUND")}
    judge(bool(supplies) and {layer for _, layer in supplies} == {"M9"},
          f"supply pins {sorted({name for name, _ in supplies})} on {sorted({layer for _, layer in supplies})}")
    signal_names = {name for name, use, _, _ in pins if use not in ("POWER", "GROUND")}
    print(f"check_abstract: {len(signal_names)} signal pins, {len(obstructions)} obstruction shapes")

    if failures:
        print(f"check_abstract: {len(failures)} failed")
        return 1
    print("check_abstract: passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
