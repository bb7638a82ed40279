"""The frozen part of the floorplan as a table: outline, pins and macro places of a layout.

    python3 scripts/floorplan_table.py write LAYOUT.def TABLE
    python3 scripts/floorplan_table.py check LAYOUT.def TABLE

write makes the table from a DEF. check makes it again from another DEF and fails, naming each
difference, unless the two are equal line for line. The table has one line for the die outline
(its points in nm), one line for each shape of each pin (name, direction, layer, and the rectangle
in nm on the die, with the pin's place and orientation applied) and one line for each macro
(instance, master, place in nm, orientation, placement status). Standard cells are not in it.
"""

import re
import sys

MACRO_MASTERS = re.compile(r"^fakeram")

# A point (x, y) of a pin shape turned by a DEF orientation, before the pin's place is added.
TURNS = {
    "N": lambda x, y: (x, y),
    "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x),
    "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y),
    "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x),
    "FE": lambda x, y: (-y, -x),
}


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def statements(lines, start, end_marker):
    """The ';'-ended statements of a DEF section from line index start to its END line."""
    text = []
    for index in range(start, len(lines)):
        if lines[index].startswith(end_marker):
            break
        text.append(lines[index])
    else:
        fail(f"no '{end_marker}' line")
    return " ".join(text).split(";")


def read_def(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    units = die = pins_at = components_at = None
    for index, line in enumerate(lines):
        match = re.match(r"^UNITS DISTANCE MICRONS (\d+) ;", line)
        if match:
            units = int(match.group(1))
        if line.startswith("DIEAREA"):
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = list(zip(numbers[0::2], numbers[1::2]))
        if re.match(r"^COMPONENTS \d+ ;", line):
            components_at = index + 1
        if re.match(r"^PINS \d+ ;", line):
            pins_at = index + 1
    for name, value in (("UNITS", units), ("DIEAREA", die), ("PINS", pins_at), ("COMPONENTS", components_at)):
        if value is None:
            fail(f"{path}: no {name} section")
    if units != 1000:
        fail(f"{path}: {units} database units a micron, the table is in nm")
    rows = ["outline " + " ".join(f"{x},{y}" for x, y in die)]

    pin_count = 0
    for statement in statements(lines, pins_at, "END PINS")[:-1]:
        words = statement.split()
        if not words or words[0] != "-":
            fail(f"{path}: a pin statement that does not start with '-': {statement.strip()[:80]}")
        name = words[1]
        direction = re.search(r"\+ DIRECTION (\w+)", statement)
        place = re.findall(r"\+ (FIXED|PLACED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        shapes = re.findall(r"\+ LAYER (\w+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        if not direction or len(place) != 1 or not shapes or place[0][3] not in TURNS:
            fail(f"{path}: pin {name} has no direction, one place with a known orientation, or shape")
        status, px, py, orientation = place[0]
        turn = TURNS[orientation]
        for layer, *corners in shapes:
            x1, y1, x2, y2 = (int(value) for value in corners)
            points = [turn(x1, y1), turn(x2, y2)]
            xs = sorted(x + int(px) for x, _ in points)
            ys = sorted(y + int(py) for _, y in points)
            rows.append(f"pin {name} {direction.group(1)} {layer} {xs[0]},{ys[0]} {xs[1]},{ys[1]} {status}")
        pin_count += 1

    macro_count = 0
    for statement in statements(lines, components_at, "END COMPONENTS")[:-1]:
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            fail(f"{path}: a component statement that does not start with '- NAME MASTER'")
        if not MACRO_MASTERS.match(words[2]):
            continue
        place = re.search(r"\+ (FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\w+)", statement)
        if not place:
            fail(f"{path}: macro {words[1]} has no place")
        rows.append(f"macro {words[1]} {words[2]} {place.group(2)},{place.group(3)} {place.group(4)} {place.group(1)}")
        macro_count += 1
    if pin_count == 0 or macro_count == 0:
        fail(f"{path}: {pin_count} pins and {macro_count} macros")
    return rows, pin_count, macro_count


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in ("write", "check"):
        fail("usage: floorplan_table.py write|check LAYOUT.def TABLE")
    action, def_path, table_path = sys.argv[1:]
    rows, pins, macros = read_def(def_path)
    if action == "write":
        with open(table_path, "w") as handle:
            handle.write(f"# Outline, pins and macro places of a layout, in nm, written by scripts/floorplan_table.py\n")
            handle.write(f"# from its final DEF; {pins} pins and {macros} macros. Do not edit: write it again.\n")
            handle.write("\n".join(rows) + "\n")
        print(f"floorplan_table: wrote {len(rows)} lines, {pins} pins, {macros} macros")
        return
    try:
        with open(table_path) as handle:
            expected = [line for line in handle.read().splitlines() if line and not line.startswith("#")]
    except OSError as error:
        fail(f"{table_path}: {error.strerror}")
    missing = sorted(set(expected) - set(rows))
    extra = sorted(set(rows) - set(expected))
    if missing or extra or len(rows) != len(expected):
        for line in missing[:20]:
            print(f"  table only:  {line}")
        for line in extra[:20]:
            print(f"  layout only: {line}")
        fail(f"{def_path} differs from {table_path}: {len(missing)} lines of the table missing, {len(extra)} new")
    print(f"floorplan_table: {def_path} equals {table_path}: outline, {pins} pins ({len(rows) - 1 - macros} shapes), {macros} macros")
    print("floorplan_table: passed")


if __name__ == "__main__":
    main()
