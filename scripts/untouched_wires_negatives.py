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
from check_untouched_wires import read_touched, statement_spans  # noqa: E402

POINT = re.compile(r"\( (-?\d+) (-?\d+|\*)")


def move_first_point(line):
    match = POINT.search(line)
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

    def first_point(keyword, skip):
        """The first net of a section, outside skip, with a routed point, and that point's line."""
        for net, span in statement_spans(lines, keyword, arguments.def_file).items():
            if net in skip:
                continue
            for index in span:
                if "ROUTED" in lines[index] and POINT.search(lines[index]):
                    return net, index
        sys.exit(f"untouched_wires_negatives: no routed point in {keyword} of {arguments.def_file}")

    for name, keyword, skip, what in (("power.def", "SPECIALNETS", set(), "power net"),
                                      ("moved_wire.def", "NETS", touched, "untouched net")):
        net, index = first_point(keyword, skip)
        copy = list(lines)
        copy[index] = move_first_point(lines[index])
        (out / name).write_text("".join(copy))
        print(f"{name.split('.')[0]}: {what} {net}: first point of its route moved 36 units east")


if __name__ == "__main__":
    main()
