#!/usr/bin/env python3
"""Share of SLVT cells among the placed standard cells of a DEF."""

import argparse
import re
import sys

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|FILLERxp5|FILLER_)", re.IGNORECASE)
CELL = re.compile(r"^(?P<base>\S+)_ASAP7_75t_(?P<flavour>R|L|SL|SRAM)$")


def read_components(path):
    masters = []
    inside = False
    expected = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if not inside:
                if words[0] == "COMPONENTS":
                    inside = True
                    expected = int(words[1])
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if statement[0] != "-" or len(statement) < 3:
                raise ValueError(f"unparsed component statement: {' '.join(statement[:6])}")
            masters.append(statement[2])
            statement = []
    if expected is None:
        raise ValueError("no COMPONENTS section")
    if len(masters) != expected:
        raise ValueError(f"COMPONENTS says {expected}, read {len(masters)}")
    return masters


def standard_cells(path):
    """The logic cells of a DEF as (master, base, flavour), with the number of tap, fill and decap
    cells and of macros left out; an unknown master fails."""
    cells = []
    macros = 0
    physical = 0
    for master in read_components(path):
        if master.startswith("fakeram"):
            macros += 1
            continue
        match = CELL.match(master)
        if not match:
            raise SystemExit(f"FAIL unknown master {master}")
        if PHYSICAL.match(match.group("base")):
            physical += 1
            continue
        cells.append((master, match.group("base"), match.group("flavour")))
    return cells, physical, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--max-pct", type=float, default=28.0)
    arguments = parser.parse_args()

    counts = {"R": 0, "L": 0, "SL": 0, "SRAM": 0}
    logic, physical, macros = standard_cells(arguments.def_file)
    for _, _, flavour in logic:
        counts[flavour] += 1

    cells = sum(counts.values())
    if cells == 0:
        raise SystemExit("FAIL no standard cells")
    share = 100.0 * counts["SL"] / cells
    print(f"cells {cells} (RVT {counts['R']}, LVT {counts['L']}, SLVT {counts['SL']}, SRAM-Vt {counts['SRAM']}); "
          f"left out: {physical} tap, fill and decap cells, {macros} macros")
    print(f"FIGURE slvt_share_pct {share:.2f}")
    if share > arguments.max_pct:
        print(f"FAIL SLVT share {share:.2f}% is over {arguments.max_pct}%")
        sys.exit(1)
    print(f"PASS SLVT share {share:.2f}% is at most {arguments.max_pct}%")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
