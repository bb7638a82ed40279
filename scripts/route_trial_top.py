#!/usr/bin/env python3
# The top of the route trial as DEF: the block in its L at the origin, the IFFT engine stand-in in
# the notch, and one net from each feed pin of the block to the stand-in's pin of the same name.
import argparse
import sys

from floorplan_outline import abstract_pins, l_outline, nanometres, notch_box, notch_face, settings


def main():
    parser = argparse.ArgumentParser(description="Write the top of the route trial.")
    parser.add_argument("block", help="the block's abstract")
    parser.add_argument("engine", help="the IFFT engine stand-in's abstract")
    parser.add_argument("output")
    parser.add_argument("--config", required=True, help="layout settings with the notch and the feed pin gap")
    arguments = parser.parse_args()

    gap = nanometres(settings(arguments.config)["FEED_PIN_GAP"])
    block, size, block_pins = abstract_pins(arguments.block)
    notch = notch_box(l_outline(arguments.config, [(0, 0), size]))
    engine, engine_size, engine_pins = abstract_pins(arguments.engine)
    if engine_size != (notch[2] - notch[0], notch[3] - notch[1]):
        raise SystemExit(f"{arguments.engine}: {engine} is {engine_size} nm, the notch {notch} nm")

    # FEED NETS
    # Each stand-in pin must face its block pin: same layer, same track.
    feeds = sorted(name for name, _, use, layer, rect in block_pins
                   if use == "SIGNAL" and notch_face(rect, notch, gap))
    engine_shapes = {name: (layer, rect) for name, _, _, layer, rect in engine_pins}
    problems = []
    for name, _, use, layer, (x1, y1, x2, y2) in block_pins:
        if name not in feeds:
            continue
        if name not in engine_shapes:
            problems.append(f"{name} has no stand-in pin")
            continue
        engine_layer, (u1, v1, u2, v2) = engine_shapes[name]
        u1, v1, u2, v2 = u1 + notch[0], v1 + notch[1], u2 + notch[0], v2 + notch[1]
        across = (v1, v2) == (y1, y2) if notch_face((x1, y1, x2, y2), notch, gap) == "west" else (u1, u2) == (x1, x2)
        if engine_layer != layer or not across:
            problems.append(f"{name}: the stand-in pin on {engine_layer} does not face the block's on {layer}")
    if problems:
        raise SystemExit("route_trial_top: " + "; ".join(problems))
    if set(engine_shapes) - set(feeds):
        raise SystemExit(f"route_trial_top: stand-in pins without a feed pin: {sorted(set(engine_shapes) - set(feeds))}")

    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN gridasm_route_trial ;",
             "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {size[0]} {size[1]} ) ;",
             "COMPONENTS 2 ;", f"    - u_block {block} + FIXED ( 0 0 ) N ;",
             f"    - u_engine {engine} + FIXED ( {notch[0]} {notch[1]} ) N ;", "END COMPONENTS",
             f"NETS {len(feeds)} ;"]
    lines += [f"    - {name} ( u_block {name} ) ( u_engine {name} ) + USE SIGNAL ;" for name in feeds]
    lines += ["END NETS", "END DESIGN"]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"route_trial_top: {len(feeds)} feed nets between {block} and {engine}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
