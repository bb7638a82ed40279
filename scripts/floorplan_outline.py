import argparse
import re


def settings(config_path):
    """The exported variables of the layout settings (flow/config.mk)."""
    values = {}
    with open(config_path) as handle:
        for line in handle:
            match = re.match(r"^\s*export\s+(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    for name in ("OUTLINE_WIDTH", "OUTLINE_HEIGHT", "NOTCH_X", "NOTCH_Y"):
        if name not in values:
            raise SystemExit(f"{config_path}: no {name}")
    return values


def die_from_def(def_path):
    """The DIEAREA points of a DEF, in nanometres."""
    units = None
    with open(def_path) as handle:
        for line in handle:
            match = re.match(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", line)
            if match:
                units = int(match.group(1))
            if line.startswith("DIEAREA"):
                if units is None:
                    raise SystemExit(f"{def_path}: DIEAREA before UNITS")
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                points = list(zip(numbers[0::2], numbers[1::2]))
                return [(x * 1000 // units, y * 1000 // units) for x, y in points]
            if line.startswith(("COMPONENTS", "ROW ")):
                break
    raise SystemExit(f"{def_path}: no DIEAREA")


def nanometres(microns):
    return round(float(microns) * 1000)


def l_outline(config_path, die):
    """The L as a polygon in nanometres: a rectilinear die as it stands, or the die's box without
    the notch, which reaches from the notch corner to the box's north-east corner."""
    values = settings(config_path)
    left, bottom = min(x for x, _ in die), min(y for _, y in die)
    right, top = max(x for x, _ in die), max(y for _, y in die)
    if (right - left, top - bottom) != (nanometres(values["OUTLINE_WIDTH"]), nanometres(values["OUTLINE_HEIGHT"])):
        raise SystemExit(f"die {die} nm is not the {values['OUTLINE_WIDTH']} x {values['OUTLINE_HEIGHT']} um of the settings")
    corner = (nanometres(values["NOTCH_X"]), nanometres(values["NOTCH_Y"]))
    if len(die) > 2:
        if notch_box(die)[:2] != corner:
            raise SystemExit(f"the die's notch corner {notch_box(die)[:2]} nm is not the settings' {corner} nm")
        return die
    if not (left < corner[0] < right and bottom < corner[1] < top):
        raise SystemExit(f"notch corner {corner} nm lies outside the die {die}")
    return [(left, bottom), (right, bottom), (right, corner[1]), corner, (corner[0], top), (left, top)]


def notch_box(outline):
    """The notch as (x1, y1, x2, y2): the part of the outline's bounding box outside the L."""
    xs = [x for x, _ in outline]
    ys = [y for _, y in outline]
    inner = [(x, y) for x, y in outline if min(xs) < x < max(xs) and min(ys) < y < max(ys)]
    if len(outline) != 6 or len(inner) != 1:
        raise SystemExit(f"outline {outline} is no L with one inner corner")
    corner_x, corner_y = inner[0]
    neighbours = {(corner_x, max(ys)), (max(xs), corner_y)}
    if not neighbours <= set(outline):
        raise SystemExit(f"outline {outline} has its notch elsewhere than the north-east")
    return corner_x, corner_y, max(xs), max(ys)


def outline_arguments(description, view):
    """The command line of a check on a view against the floorplan's L: the view's path, --def
    and --config. Returns the arguments and the L."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument(view)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose die the floorplan set")
    parser.add_argument("--config", required=True, help="layout settings with the notch corner")
    arguments = parser.parse_args()
    return arguments, l_outline(arguments.config, die_from_def(arguments.def_file))
