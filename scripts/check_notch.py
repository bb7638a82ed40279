#!/usr/bin/env python3
import sys

import klayout.db as db

from floorplan_outline import notch_box, outline_arguments


def main():
    arguments, outline = outline_arguments("Find shapes of a GDS in the notch of the L.", "gds")
    layout = db.Layout()
    layout.read(arguments.gds)
    if len(layout.top_cells()) != 1:
        raise SystemExit(f"{arguments.gds}: {len(layout.top_cells())} top cells, not one")
    top = layout.top_cell()
    if top.bbox().empty():
        raise SystemExit(f"{arguments.gds}: the top cell holds no shapes")
    scale = 0.001 / layout.dbu
    corner_x, corner_y, right, upper = (round(value * scale) for value in notch_box(outline))

    # Shapes that only touch the notch's faces are allowed, so the notch is open at the faces and
    # only overlaps with area count. It also takes in anything past the die's north-east corner.
    extent = top.bbox()
    notch_area = db.Box(corner_x, corner_y, max(right, extent.right), max(upper, extent.top))
    notch = db.Region(notch_area)
    print(f"check_notch: notch from ({corner_x * layout.dbu:.3f}, {corner_y * layout.dbu:.3f}) um, "
          f"{layout.layers()} layers, top cell {top.name}")

    failures = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        name = f"{info.layer}/{info.datatype}"
        shapes = db.Region(top.begin_shapes_rec_touching(index, notch_area))
        inside = shapes & notch
        texts = []
        iterator = top.begin_shapes_rec_touching(index, notch_area)
        while not iterator.at_end():
            shape = iterator.shape()
            if shape.is_text():
                position = shape.bbox().transformed(iterator.trans()).center()
                if position.x > corner_x and position.y > corner_y:
                    texts.append(f"'{shape.text_string}' at ({position.x * layout.dbu:.3f}, {position.y * layout.dbu:.3f})")
            iterator.next()
        if inside.is_empty() and not texts:
            continue
        failures += 1
        pieces = [polygon.bbox().to_dtype(layout.dbu) for polygon in inside.each()]
        print(f"FAIL {name}: {len(pieces)} pieces, {inside.area() * layout.dbu ** 2:.6f} um2 in the notch"
              + (f", texts {', '.join(texts[:5])}" if texts else ""))
        for box in pieces[:5]:
            print(f"     {box}")
        if len(pieces) > 5:
            print(f"     ... and {len(pieces) - 5} more")

    if failures:
        print(f"check_notch: {failures} of {layout.layers()} layers have shapes in the notch")
        return 1
    print(f"check_notch: passed, {layout.layers()} layers clear of the notch")
    return 0


if __name__ == "__main__":
    sys.exit(main())
