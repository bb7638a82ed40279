#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

SPARE = re.compile(r"^spare_(\d+)_")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)(.*)$")
PLACEMENT = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER|UNPLACED)(?:\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+))?")


def spare_group(name):
    """The group number of a spare cell, as its name writes it, or None for any other cell."""
    match = SPARE.match(name)
    return match.group(1) if match else None


# DEF
def read_def(path):
    """Units, and each instance's cell, status, origin and orientation."""
    units = None
    instances = {}
    pending = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            elif line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    pending = [match.group(1).replace("\\", ""), match.group(2), match.group(3)]
                elif pending:
                    pending[2] += line
                if pending and ";" in pending[2]:
                    name, cell, rest = pending
                    placement = PLACEMENT.search(rest)
                    if placement and placement.group(2):
                        instances[name] = (cell, placement.group(1), int(placement.group(2)), int(placement.group(3)),
                                           placement.group(4))
                    else:
                        instances[name] = (cell, placement.group(1) if placement else "UNPLACED", None, None, None)
                    pending = None
    if units is None or not instances:
        sys.exit(f"spare_table: {path} has no units or no components")
    return units, instances


# USED SPARES
def read_used_spares(path):
    """The spares that a metal change wired into the logic, each with its function, and the lines that
    could not be read."""
    used = {}
    errors = []
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        return used, [f"{path}: {error.strerror}"]
    for number, line in enumerate(lines, 1):
        fields = line.split("#", 1)[0].split(None, 1)
        if not fields:
            continue
        name = fields[0].replace("\\", "")
        if not SPARE.match(name):
            errors.append(f"{path}:{number}: {name} is no spare cell name")
        elif len(fields) < 2:
            errors.append(f"{path}:{number}: {name} has no function")
        elif name in used:
            errors.append(f"{path}:{number}: {name} is listed twice")
        else:
            used[name] = fields[1].strip()
    if not used and not errors:
        errors.append(f"{path}: names no spare cell")
    return used, errors


def main():
    parser = argparse.ArgumentParser(description="Write the spare cell table of a layout.")
    parser.add_argument("def_file")
    parser.add_argument("table")
    parser.add_argument("--used-spares", help="the spares that a metal change uses, with their function")
    arguments = parser.parse_args()

    units, instances = read_def(arguments.def_file)
    spares = {name: fields for name, fields in instances.items() if SPARE.match(name)}
    if not spares:
        sys.exit(f"spare_table: no spare cell in {arguments.def_file}")

    errors = []
    used = {}
    if arguments.used_spares:
        used, errors = read_used_spares(arguments.used_spares)
        errors += [f"{name} is used but is no spare cell of the layout" for name in used if name not in spares]

    # TABLE
    groups = defaultdict(list)
    for name, (cell, _status, x, y, _orient) in spares.items():
        if x is None:
            errors.append(f"{name} has no place")
            continue
        groups[int(spare_group(name))].append((x, name, cell, y))
    if used:
        rows = ["# spare cells of the final layout: instance, cell, origin x and y in um, and the function of a used one",
                ""]
        rows.append(f"{'instance':<22} {'cell':<24} {'x':>9} {'y':>9}  function")
    else:
        rows = ["# spare cells of the final layout: instance, cell, origin x and y in um", ""]
        rows.append(f"{'instance':<22} {'cell':<24} {'x':>9} {'y':>9}")
    for group in sorted(groups):
        for x, name, cell, y in sorted(groups[group]):
            row = f"{name:<22} {cell:<24} {x / units:9.3f} {y / units:9.3f}"
            rows.append(f"{row}  used: {used[name]}" if name in used else row)
    cells = sum(len(members) for members in groups.values())
    summary = f"{len(groups)} groups, {cells} cells"
    if used:
        summary += f", {len(used)} of them used and {cells - len(used)} free"
    rows += ["", summary]
    Path(arguments.table).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.table).write_text("\n".join(rows) + "\n")

    for error in errors:
        print(f"FAIL {error}")
    if errors:
        print(f"spare_table: {len(errors)} errors")
        return 1
    print(f"spare_table: {summary} in {arguments.table}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
