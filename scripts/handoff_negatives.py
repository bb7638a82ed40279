#!/usr/bin/env python3
# Bad copies of the hand-off views for the checks' own test: each copy breaks one rule, and one
# GDS copy only touches the notch's faces, which must pass.
import argparse
import os
import re
import shutil
import sys

import klayout.db as db

from floorplan_outline import die_from_def, l_outline, notch_box
from lef_overlap import microns, subtract


def main():
    parser = argparse.ArgumentParser(description="Write bad copies of the hand-off views.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--sdc", required=True, help="a mode's constraints")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    out = arguments.out
    corner_x, corner_y, right, top = notch_box(l_outline(arguments.config, die_from_def(arguments.def_file)))

    # GDS
    # Shapes on M4 (40/0) and M7 (70/0), in nanometres from the notch corner.
    layout = db.Layout()
    layout.read(arguments.gds)
    cell = layout.top_cell()
    scale = 0.001 / layout.dbu

    def box(x1, y1, x2, y2):
        return db.Box(*(round(value * scale) for value in (x1, y1, x2, y2)))

    m4 = layout.layer(40, 0)
    m7 = layout.layer(70, 0)
    # Touching only: one box ends on the west face, one on the south face.
    cell.shapes(m4).insert(box(corner_x - 500, corner_y + 2000, corner_x, corner_y + 2024))
    cell.shapes(m4).insert(box(corner_x + 3000, corner_y - 500, corner_x + 3024, corner_y))
    layout.write(f"{out}/touching.gds")
    # One nanometre across the south face.
    sliver = cell.shapes(m4).insert(box(corner_x + 5000, corner_y - 500, corner_x + 5024, corner_y + 1))
    layout.write(f"{out}/sliver.gds")
    sliver.delete()
    # A cell placed in the middle of the notch.
    stray = layout.create_cell("notch_stray")
    stray.shapes(m7).insert(box(0, 0, 400, 400))
    cell.insert(db.CellInstArray(stray.cell_index(), db.Trans(db.Point(*(round(value * scale) for value in
                                                                        ((corner_x + right) // 2, (corner_y + top) // 2))))))
    layout.write(f"{out}/placed.gds")

    # LEF
    with open(arguments.lef) as handle:
        lef = handle.read()
    polygon = re.search(r"(LAYER OVERLAP ;\s*POLYGON )([^;]*);", lef)
    if not polygon:
        raise SystemExit(f"{arguments.lef}: no OVERLAP polygon")
    moved = polygon.group(2).replace(f" {corner_x / 1000:g} ", f" {corner_x / 1000 + 0.4:g} ")
    if moved == polygon.group(2):
        raise SystemExit(f"{arguments.lef}: no notch corner x in the OVERLAP polygon")
    with open(f"{out}/outline.lef", "w") as handle:
        handle.write(lef[:polygon.start(2)] + moved + lef[polygon.end(2):])
    blocked = lef.replace("    LAYER M8 ;\n", f"    LAYER M8 ;\n      RECT {(corner_x + 2000) / 1000:g} {(corner_y + 2000) / 1000:g} "
                                               f"{(corner_x + 4000) / 1000:g} {(corner_y + 4000) / 1000:g} ;\n", 1)
    if blocked == lef:
        raise SystemExit(f"{arguments.lef}: no obstruction on M8")
    with open(f"{out}/obstruction.lef", "w") as handle:
        handle.write(blocked)

    # The feed pin openings closed again, and the first M4 opening copied onto M3 below it.
    arms = [(0, 0, right, corner_y), (0, corner_y, corner_x, top)]

    def obstruction(layer, text):
        found = re.search(rf"^    LAYER {layer} ;\n((?:      RECT [^\n]*\n)+)", text, re.M)
        if not found:
            raise SystemExit(f"{arguments.lef}: no obstruction on {layer}")
        return found

    def redrawn(layer, rects, text):
        found = obstruction(layer, text)
        lines = "".join("      RECT " + " ".join(microns(value) for value in rect) + " ;\n" for rect in rects)
        return text[:found.start(1)] + lines + text[found.end(1):]

    closed = redrawn("M5", arms, redrawn("M4", arms, lef))
    if closed == lef:
        raise SystemExit(f"{arguments.lef}: no opening on M4 or M5 to close")
    with open(f"{out}/closed.lef", "w") as handle:
        handle.write(closed)
    m4 = db.Region([db.Box(*(round(float(value) * 1000) for value in line.split()[1:5]))
                    for line in obstruction("M4", lef).group(1).splitlines()])
    holes = db.Region([db.Box(*arm) for arm in arms]) - m4
    if holes.is_empty():
        raise SystemExit(f"{arguments.lef}: no opening on M4 to copy")
    hole = min((polygon.bbox() for polygon in holes.each()), key=lambda box: (box.bottom, box.left))
    hole = (hole.left, hole.bottom, hole.right, hole.top)
    with open(f"{out}/extra_opening.lef", "w") as handle:
        handle.write(redrawn("M3", [part for arm in arms for part in subtract(arm, [hole])], lef))

    # LIBERTY
    # The forwarded clock's arcs lose their related pin.
    with open(arguments.liberty) as handle:
        liberty = handle.read()
    start = liberty.index('pin("clk_core_out")')
    end = liberty.index('pin("', start + 1)
    stripped = liberty[:start] + re.sub(r'\s*related_pin\s*:\s*"[^"]*"\s*;', "", liberty[start:end]) + liberty[end:]
    if stripped == liberty:
        raise SystemExit(f"{arguments.liberty}: no related pin on clk_core_out")
    with open(f"{out}/no_clock_arc.lib", "w") as handle:
        handle.write(stripped)

    # CONSTRAINTS
    # The mode's folder is copied, since its file sources the others beside it, and the mode's copy
    # gets a command that the standalone writer does not know.
    folder = os.path.dirname(os.path.abspath(arguments.sdc))
    os.makedirs(f"{out}/constraints", exist_ok=True)
    for name in os.listdir(folder):
        if name.endswith(".sdc"):
            shutil.copy(os.path.join(folder, name), f"{out}/constraints/{name}")
    with open(f"{out}/constraints/{os.path.basename(arguments.sdc)}", "a") as handle:
        handle.write("\nset_clock_sense -positive [get_pins u_clock_switch.u_root_mux/Y]\n")
    print(f"handoff_negatives: bad copies written to {out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
