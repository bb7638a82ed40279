#!/usr/bin/env python3
# Writes the stand-in for the IFFT engine that the route trial places in the notch. It is built to
# the block's own rules, mirrored: one pin for each feed pin of the block, on the same layer and
# track, ending the feed pin gap inside the stand-in's face, and every signal layer blocked but for
# the strip in front of each pin.
import argparse
import sys

from floorplan_outline import abstract_pins, l_outline, nanometres, notch_box, notch_face, obstruction_spacing, settings
from lef_overlap import microns, subtract


def main():
    parser = argparse.ArgumentParser(description="Write the IFFT engine stand-in of the route trial.")
    parser.add_argument("block", help="the block's abstract")
    parser.add_argument("output")
    parser.add_argument("--config", required=True, help="layout settings with the notch and the feed pin gap")
    parser.add_argument("--tech", required=True, help="technology LEF with the spacing of the pin layers")
    arguments = parser.parse_args()

    values = settings(arguments.config)
    gap = nanometres(values["FEED_PIN_GAP"])
    _, size, pins = abstract_pins(arguments.block)
    notch = notch_box(l_outline(arguments.config, [(0, 0), size]))
    corner_x, corner_y, right, top = notch
    width, height = right - corner_x, top - corner_y

    # PINS
    # In the stand-in's own coordinates, with its origin on the notch corner.
    standin = []
    openings = {}
    for name, direction, use, layer, (x1, y1, x2, y2) in pins:
        face = notch_face((x1, y1, x2, y2), notch, gap) if use == "SIGNAL" else None
        if face is None:
            continue
        spacing = obstruction_spacing(arguments.tech, layer)
        if face == "west":
            rect = (gap, y1 - corner_y, gap + x2 - x1, y2 - corner_y)
            opening = (0, rect[1] - spacing, gap, rect[3] + spacing)
        else:
            rect = (x1 - corner_x, gap, x2 - corner_x, gap + y2 - y1)
            opening = (rect[0] - spacing, 0, rect[2] + spacing, gap)
        opposite = {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(direction, "INOUT")
        standin.append((name, opposite, layer, rect))
        openings.setdefault(layer, []).append(opening)
    if not standin:
        raise SystemExit(f"{arguments.block}: no feed pin within {gap / 1000} um of a notch face")

    top_layer = int(values["MAX_ROUTING_LAYER"].lstrip("M"))
    lines = ["# Stand-in for the IFFT engine, used only by the route trial of the hand-off; written by",
             "# scripts/ifft_standin.py from the block's abstract.",
             "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
             "MACRO ifft_standin", "  CLASS BLOCK ;", "  FOREIGN ifft_standin 0 0 ;", "  ORIGIN 0 0 ;",
             f"  SIZE {microns(width)} BY {microns(height)} ;"]
    for name, direction, layer, rect in sorted(standin):
        lines += [f"  PIN {name}", f"    DIRECTION {direction} ;", "    USE SIGNAL ;", "    PORT",
                  f"      LAYER {layer} ;", "        RECT " + " ".join(microns(value) for value in rect) + " ;",
                  "    END", f"  END {name}"]
    lines.append("  OBS")
    for index in range(1, top_layer + 1):
        lines.append(f"    LAYER M{index} ;")
        lines += ["      RECT " + " ".join(microns(value) for value in rect) + " ;"
                  for rect in subtract((0, 0, width, height), openings.get(f"M{index}", []))]
    lines += ["  END", "END ifft_standin", "", "END LIBRARY"]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"ifft_standin: {len(standin)} pins, "
          + ", ".join(f"{len(rects)} on {layer}" for layer, rects in sorted(openings.items())))
    return 0


if __name__ == "__main__":
    sys.exit(main())
