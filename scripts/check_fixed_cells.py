#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan import BUFFER, OUTPUT_PINS, TIE, Netlist, plain  # noqa: E402
from spare_table import SPARE, read_def, read_used_spares, spare_group  # noqa: E402

REVISION_TIE = re.compile(r"^u_regs\.u_revision_(\d)\.u_(high|low)$")
ORIENT = {"R0": "N", "MX": "FS", "MY": "FN", "R180": "S"}


def revision_value(path):
    match = re.search(r"localparam\s*\[7:0\]\s*REVISION\s*=\s*8'h([0-9a-fA-F]{2})", Path(path).read_text())
    if not match:
        sys.exit(f"check_fixed_cells: no REVISION in {path}")
    return int(match.group(1), 16)


def tie_loads(netlist, instance):
    """The (instance, pin) pairs that a tie cell's output reaches directly."""
    if instance not in netlist.pins:
        return set()
    outputs = [bits for pin, bits in netlist.pins[instance].items() if pin in OUTPUT_PINS]
    net = netlist.resolve(outputs[0][0]) if outputs and len(outputs[0]) == 1 else None
    return {(plain(load), pin) for load, pin in netlist.loads.get(net, [])} if net else set()


def used_spare_faults(netlist, cells, name, tie):
    """Why a spare that the change lists as used is not wired into the logic."""
    faults = []
    pins = netlist.pins[cells[name]]
    inputs = [pin for pin in pins if pin not in OUTPUT_PINS]
    on_tie = []
    for pin in inputs:
        net = netlist.net(cells[name], pin)
        driver = netlist.drivers.get(net)
        if driver is None and net not in netlist.inputs:
            faults.append(f"used spare {name}/{pin} is undriven")
        elif driver is not None and plain(driver[0]) == tie:
            on_tie.append(pin)
    if inputs and len(on_tie) == len(inputs):
        faults.append(f"used spare {name} is still on its group's tie {tie} at every input")
    outputs = [pin for pin in pins if pin in OUTPUT_PINS]
    for pin in outputs:
        net = netlist.net(cells[name], pin)
        loads = [load for load, _pin in netlist.loads.get(net, [])] if net else []
        if name == tie:
            loads = [load for load in loads if spare_group(plain(load)) != spare_group(name)]
        if not loads and net not in netlist.outputs:
            faults.append(f"used spare {name}: output {pin} is open" + (" outside its group" if name == tie else ""))
    if not outputs:
        faults.append(f"used spare {name}: output is open")
    return faults


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cells and revision ties of a layout to their places "
                                                 "and connections.")
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("placed", help="the places that the flow gave them")
    parser.add_argument("--rtl", required=True, help="the register file that holds REVISION")
    parser.add_argument("--reference", required=True, help="the synthesized netlist, whose read logic the ties drive")
    parser.add_argument("--used-spares", help="the spares that a metal change wired into the logic")
    arguments = parser.parse_args()

    units, instances = read_def(arguments.def_file)
    netlist = Netlist(arguments.netlist, "gridasm")
    cells = {plain(name): name for name in netlist.cells}
    errors = []
    used = {}
    if arguments.used_spares:
        used, errors = read_used_spares(arguments.used_spares)

    # PLACES
    placed = {}
    for line in Path(arguments.placed).read_text().splitlines():
        if line.startswith("#") or not line.strip():
            continue
        name, cell, x, y, orient = line.split()
        placed[name] = cell
        if name not in instances:
            errors.append(f"{name} ({cell}) is missing from the layout")
            continue
        found_cell, status, found_x, found_y, found_orient = instances[name]
        if found_x is None or abs(found_x / units - float(x)) > 0.0005 or abs(found_y / units - float(y)) > 0.0005 \
                or found_orient != ORIENT.get(orient, orient):
            errors.append(f"{name} moved from ({x}, {y}) {orient}")
        if found_cell != cell:
            errors.append(f"{name} became a {found_cell}, placed as {cell}")
        if status not in ("FIXED", "FIRM"):
            errors.append(f"{name} is {status}, not fixed")
    spares = [name for name in placed if SPARE.match(name)]
    ties = [name for name in placed if REVISION_TIE.match(name)]
    for name in instances:
        if SPARE.match(name) and name not in placed:
            errors.append(f"{name} is a spare cell that the flow did not place")
    if len(ties) != 16:
        errors.append(f"{len(ties)} revision ties were placed, not 16")
    for name in used:
        if name not in spares:
            errors.append(f"used spare {name} is no spare cell that the flow placed")

    # SPARE CONNECTIONS
    groups = set()
    for name in spares:
        if name not in cells:
            errors.append(f"{name} is missing from the netlist")
            continue
        group = spare_group(name)
        groups.add(group)
        tie = f"spare_{group}_tie"
        if name in used:
            errors += used_spare_faults(netlist, cells, name, tie)
            continue
        if name == tie:
            continue
        for pin, bits in netlist.pins[cells[name]].items():
            net = netlist.resolve(bits[0]) if len(bits) == 1 else None
            if pin in OUTPUT_PINS:
                if net is not None and (netlist.loads.get(net) or net in netlist.outputs):
                    errors.append(f"{name}/{pin} is not open")
            else:
                driver = netlist.drivers.get(net)
                if driver is None or plain(driver[0]) != tie:
                    errors.append(f"{name}/{pin} is not on its group's tie {tie}")

    # REVISION TIES
    # A used tie must drive the very pins of the read logic that its bit drove after synthesis, with
    # no buffer put between them. A bit that a metal change flips takes those pins over from the
    # other tie of its pair.
    reference = Netlist(arguments.reference, "gridasm")
    reference_cells = {plain(cell): cell for cell in reference.cells}
    value = revision_value(arguments.rtl)
    used_count = 0
    flipped = []
    for bit in range(8):
        used_side = "high" if value >> bit & 1 else "low"
        reference_loads = {side: tie_loads(reference, reference_cells.get(f"u_regs.u_revision_{bit}.u_{side}", ""))
                           for side in ("high", "low")}
        reference_sides = [side for side, loads in reference_loads.items() if loads]
        if len(reference_sides) != 1:
            errors.append(f"bit {bit} of REVISION is driven by {len(reference_sides)} ties after synthesis, not 1")
            continue
        if reference_sides[0] != used_side:
            flipped.append(f"bit {bit} from u_{reference_sides[0]} to u_{used_side}")
        for side in ("high", "low"):
            name = f"u_regs.u_revision_{bit}.u_{side}"
            if name not in cells:
                errors.append(f"{name} is missing from the netlist")
                continue
            loads = tie_loads(netlist, cells[name])
            if side != used_side:
                if loads:
                    errors.append(f"{name} is the open tie of bit {bit} but drives {len(loads)} pins")
                continue
            expected = reference_loads[reference_sides[0]]
            if not loads:
                errors.append(f"{name} gives bit {bit} of 0x{value:02x} but drives nothing")
            elif loads != expected:
                errors.append(f"{name} drives {sorted(loads)}, after synthesis bit {bit} drove {sorted(expected)}")
            for load, _pin in loads:
                cell = netlist.cells[cells[load]]
                if BUFFER.search(cell) or TIE.search(cell):
                    errors.append(f"{name} reaches the read logic through {load} ({cell})")
            if loads and loads == expected:
                used_count += 1

    for error in errors:
        print(f"FAIL {error}")
    if errors:
        print(f"check_fixed_cells: {len(errors)} errors")
        return 1
    print(f"check_fixed_cells: {len(spares)} spare cells in {len(groups)} groups and {len(ties)} revision ties "
          f"where the flow placed them, fixed")
    if used:
        print(f"check_fixed_cells: {len(used)} used spares wired in and driving, the other {len(spares) - len(used)} "
              f"with inputs on their group's tie and outputs open")
        print(f"check_fixed_cells: {used_count} revision ties drive the read logic of 0x{value:02x} that synthesis "
              f"gave their bits, the other {len(ties) - used_count} are open")
    else:
        print(f"check_fixed_cells: spare inputs on their group's tie and outputs open; {used_count} revision ties "
              f"drive the read logic of 0x{value:02x} as after synthesis, the other {len(ties) - used_count} are open")
    if flipped:
        print(f"check_fixed_cells: against synthesis, revision {', '.join(flipped)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
