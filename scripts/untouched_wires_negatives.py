#!/usr/bin/env python3
"""Bad copies of a changed layout's final DEF for the untouched-wire check.

moved_wire.def: the first routed net that the change's report does not name has the first point
of its route moved 36 database units east. power.def: the first point of the first power net's
first wire moved the same way. Both must fail the check.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_untouched_wires import read_touched  # noqa: E402

POINT = re.compile(r"\( (-?\d+) (-?\d+|\*)")


def move_first_point(line):
    match = POINT.search(line)
    if not match:
        return None
    x = int(match.group(1)) + 36
    return line[:match.start()] + f"( {x} {match.group(2)}" + line[match.end():]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("report")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    touched = read_touched(arguments.report)
    lines = open(arguments.def_file).read().splitlines(keepends=True)
    out = Path(arguments.out)

    def write(name, index, what):
        moved = move_first_point(lines[index])
        if moved is None:
            sys.exit(f"untouched_wires_negatives: no point on line {index + 1} of {arguments.def_file}")
        copy = list(lines)
        copy[index] = moved
        (out / name).write_text("".join(copy))
        print(f"{name.split('.')[0]}: {what}")

    section = None
    net = None
    done = set()
    for index, line in enumerate(lines):
        text = line.strip()
        if text.startswith("SPECIALNETS ") or text.startswith("NETS "):
            section = text.split()[0]
            continue
        if text.startswith("END "):
            section = None
            continue
        if section is None:
            continue
        if text.startswith("- "):
            net = text.split()[1]
        if "ROUTED" in text and POINT.search(text):
            if section == "SPECIALNETS" and "power" not in done:
                write("power.def", index, f"power net {net}: first point of its first wire moved 36 units east")
                done.add("power")
            elif section == "NETS" and net not in touched and "moved" not in done:
                write("moved_wire.def", index, f"untouched net {net}: first point of its route moved 36 units east")
                done.add("moved")
        if len(done) == 2:
            break
    if len(done) != 2:
        sys.exit(f"untouched_wires_negatives: made only {sorted(done)} from {arguments.def_file}")


if __name__ == "__main__":
    main()
