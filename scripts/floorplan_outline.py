import argparse
import functools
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


def outline_arguments(description, view, options=()):
    """The command line of a check on a view against the floorplan's L: the view's path, --def,
    --config and the check's own options, given as (flag, help). Returns the arguments and the L."""
    parser = argparse.ArgumentParser(description=description)
    parser.add_argument(view)
    parser.add_argument("--def", dest="def_file", required=True, help="DEF whose die the floorplan set")
    parser.add_argument("--config", required=True, help="layout settings with the notch corner")
    for flag, text in options:
        parser.add_argument(flag, required=True, help=text)
    arguments = parser.parse_args()
    return arguments, l_outline(arguments.config, die_from_def(arguments.def_file))


def notch_face(box, notch, gap):
    """'west' or 'south' for a pin box (x1, y1, x2, y2) that ends within gap inside a notch face,
    else None."""
    corner_x, corner_y = notch[0], notch[1]
    x1, y1, x2, y2 = box
    if corner_x - gap <= x2 <= corner_x and y1 >= corner_y:
        return "west"
    if corner_y - gap <= y2 <= corner_y and x1 >= corner_x:
        return "south"
    return None


@functools.lru_cache(maxsize=None)
def obstruction_spacing(tech_lef, layer):
    """The spacing in nanometres that the router keeps between a wire on a routing layer and an
    obstruction: the layer's minimum SPACING, or with USEMINSPACING OBS OFF, where an obstruction
    counts as wide metal, the widest spacing of its SPACINGTABLE."""
    with open(tech_lef) as handle:
        text = re.sub(r"#[^\n]*", "", handle.read())
    body = re.search(rf"^LAYER\s+{layer}\s*$(.*?)^END\s+{layer}\s*$", text, re.M | re.S)
    if not body:
        raise SystemExit(f"{tech_lef}: no layer {layer}")
    spacing = None
    wide = []
    for statement in body.group(1).split(";"):
        words = statement.split()
        if words[:1] == ["SPACING"] and len(words) == 2 and spacing is None:
            spacing = nanometres(words[1])
        elif words[:1] == ["SPACINGTABLE"]:
            wide += [nanometres(value) for value in re.findall(r"WIDTH\s+\S+\s+(\S+)", statement)]
    if spacing is None:
        raise SystemExit(f"{tech_lef}: layer {layer} has no plain SPACING")
    if re.search(r"^\s*USEMINSPACING\s+OBS\s+OFF\s*;", text, re.M):
        return max([spacing] + wide)
    return spacing


def read_abstract(path):
    """The macro's name and SIZE, its pins as (name, direction, use, layer, shape) and its
    obstructions as (layer, shape), in nanometres. A shape is a rectangle (x1, y1, x2, y2), or a
    list of (x, y) points for a POLYGON. A statement ends at ';' and may run over several lines;
    the block lines (MACRO, PIN, PORT, OBS, END) stand alone."""
    macro = size = None
    pins = []
    obstructions = []
    section = pin = direction = use = layer = None
    statement = []
    with open(path) as handle:
        lines = handle.read().splitlines()
    for number, raw in enumerate(lines, 1):
        words = raw.split("#", 1)[0].split()
        if not words:
            continue
        if not statement:
            if words[0] == "MACRO":
                macro = words[1]
                continue
            if words[0] == "PIN":
                section, pin, direction, use, layer = "pin", words[1], None, "SIGNAL", None
                continue
            if words[0] == "OBS":
                section, layer = "obs", None
                continue
            if words[0] == "END" and len(words) == 1:
                section = None if section == "obs" else section
                continue
            if words[0] == "END" and pin is not None and words[1:] == [pin]:
                section = pin = None
                continue
            if words[0] in ("PORT", "END"):
                continue
        statement.extend(words)
        if not statement[-1].endswith(";"):
            continue
        words = " ".join(statement).replace(";", " ").split()
        statement = []
        keyword = words[0]
        if keyword == "SIZE" and macro is not None:
            size = (nanometres(words[1]), nanometres(words[3]))
        elif keyword == "DIRECTION" and section == "pin":
            direction = words[1]
        elif keyword == "USE" and section == "pin":
            use = words[1]
        elif keyword == "LAYER" and section in ("pin", "obs"):
            layer = words[1]
        elif keyword in ("RECT", "POLYGON") and section in ("pin", "obs"):
            values = [nanometres(value) for value in words[1:] if value != "MASK"]
            if keyword == "RECT":
                shape = tuple(values[-4:])
            else:
                shape = list(zip(values[0::2], values[1::2]))
            if section == "pin":
                pins.append((pin, direction, use, layer, shape))
            else:
                obstructions.append((layer, shape))
        elif keyword in ("RECT", "POLYGON"):
            raise SystemExit(f"{path}:{number}: shape outside a pin or OBS")
        elif keyword in ("PATH", "VIA"):
            raise SystemExit(f"{path}:{number}: a {keyword}, which is not read")
    if macro is None or size is None:
        raise SystemExit(f"{path}: no MACRO with a SIZE")
    return macro, size, pins, obstructions


def abstract_pins(path):
    """The macro's name and size and its pins as (name, direction, use, layer, rect), in
    nanometres, for an abstract whose pins are rectangles."""
    macro, size, pins, _ = read_abstract(path)
    for name, _, _, _, shape in pins:
        if not isinstance(shape, tuple):
            raise SystemExit(f"{path}: pin {name} has a POLYGON, which is not read")
    return macro, size, pins
