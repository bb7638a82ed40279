#!/usr/bin/env python3
"""Leakage of the SLVT cells of a DEF, and what the same cells would leak at LVT and at RVT.

Each cell's leakage is the mean over its Liberty states (the `when` conditions of its
leakage_power groups, VDD and VSS summed per state), that is every state taken as equally likely.
The Liberty files of one corner are given; every standard cell of the DEF apart from taps, fill
and decap must be found in them with leakage groups, and so must the LVT and RVT twin of each
SLVT cell, or the script fails. Macros are left out: they have no threshold flavour.
"""

import argparse
import gzip
import re
import sys

from vt_share import standard_cells

CELL_OPEN = re.compile(r"^\s*cell\s*\(\s*\"?([^\s\")]+)\"?\s*\)\s*\{")
LEAKAGE_OPEN = re.compile(r"^\s*leakage_power\s*\(\s*\)\s*\{")
UNIT = re.compile(r"^\s*leakage_power_unit\s*:\s*\"?1([munpf])W\"?\s*;")
VALUE = re.compile(r"^\s*value\s*:\s*\"?(-?[0-9.eE+-]+)\"?\s*;")
WHEN = re.compile(r"^\s*when\s*:\s*\"([^\"]*)\"\s*;")
SCALE_TO_UW = {"m": 1e3, "u": 1.0, "n": 1e-3, "p": 1e-6, "f": 1e-9}


def read_liberty(path, leakage):
    """Adds {cell: leakage in uW} of one Liberty file to leakage."""
    opener = gzip.open if path.endswith(".gz") else open
    scale = None
    cell = None
    cell_depth = None
    group = None
    states = {}
    depth = 0
    with opener(path, "rt") as handle:
        for number, line in enumerate(handle, 1):
            unit = UNIT.match(line)
            if unit:
                scale = SCALE_TO_UW[unit.group(1)]
            opened = CELL_OPEN.match(line)
            if opened and cell is None:
                cell = opened.group(1)
                cell_depth = depth
                states = {}
            elif cell is not None and LEAKAGE_OPEN.match(line):
                group = {"value": None, "when": ""}
                group_depth = depth
            elif group is not None:
                value = VALUE.match(line)
                when = WHEN.match(line)
                if value:
                    group["value"] = float(value.group(1))
                if when:
                    group["when"] = when.group(1)
            depth += line.count("{") - line.count("}")
            if group is not None and depth == group_depth:
                if group["value"] is None:
                    raise ValueError(f"{path}:{number}: leakage_power group of {cell} without a value")
                states[group["when"]] = states.get(group["when"], 0.0) + group["value"]
                group = None
            if cell is not None and depth == cell_depth:
                if states:
                    if scale is None:
                        raise ValueError(f"{path}: no leakage_power_unit before cell {cell}")
                    if cell in leakage:
                        raise ValueError(f"{path}: cell {cell} is defined twice among the Liberty files")
                    leakage[cell] = scale * sum(states.values()) / len(states)
                cell = None
    if depth != 0:
        raise ValueError(f"{path}: braces do not balance")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--corner", required=True, help="the corner's name for the report")
    parser.add_argument("--liberty", nargs="+", required=True)
    arguments = parser.parse_args()

    leakage = {}
    for path in arguments.liberty:
        read_liberty(path, leakage)
    if not leakage:
        raise ValueError("no cell with leakage in the Liberty files")

    def of(master):
        if master not in leakage:
            raise ValueError(f"no Liberty leakage for {master} at {arguments.corner}")
        return leakage[master]

    total = 0.0
    slvt = 0.0
    as_lvt = 0.0
    as_rvt = 0.0
    slvt_cells = 0
    logic, _, _ = standard_cells(arguments.def_file)
    for master, base, flavour in logic:
        cell_leakage = of(master)
        total += cell_leakage
        if flavour == "SL":
            slvt_cells += 1
            slvt += cell_leakage
            as_lvt += of(f"{base}_ASAP7_75t_L")
            as_rvt += of(f"{base}_ASAP7_75t_R")
    cells = len(logic)
    if slvt_cells == 0:
        raise ValueError("no SLVT cell in the DEF")
    print(f"{arguments.corner}: {cells} standard cells leak {total:.3f} uW; the {slvt_cells} SLVT cells "
          f"{slvt:.3f} uW ({100.0 * slvt / total:.1f}%), as LVT {as_lvt:.3f} uW, as RVT {as_rvt:.3f} uW")
    print(f"FIGURE leakage_uW {arguments.corner} total {total:.3f} slvt {slvt:.3f} "
          f"slvt_cost_over_lvt {slvt - as_lvt:.3f} slvt_cost_over_rvt {slvt - as_rvt:.3f}")


if __name__ == "__main__":
    try:
        main()
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        sys.exit(1)
