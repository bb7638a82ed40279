#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_negatives import add_before_end, fail, pin_net, set_pin  # noqa: E402


def moved_spare(def_text, out):
    """The first spare flop one site east of its place."""
    match = re.search(r"^(\s*-\s+(spare_\d+_flop)\s+\S+\s+\+\s+\w+\s+\(\s*)(-?\d+)(\s+-?\d+\s*\))", def_text, re.M)
    if not match:
        fail("no spare flop in the DEF")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", def_text, re.M)
    if not units:
        fail("the DEF has no units")
    step = round(0.054 * int(units.group(1)))
    moved = def_text[:match.start(3)] + str(int(match.group(3)) + step) + def_text[match.end(3):]
    (out / "moved.def").write_text(moved)
    print(f"moved: {match.group(2)} one site east")


def untied_spare(text, out):
    """A spare gate with one input on the scan enable in place of its tie."""
    match = re.search(r"^\s*NOR2x\d+_ASAP7_75t_\w+\s+\\?(spare_\d+_nor2_1)\s*\(", text, re.M)
    if not match:
        fail("no spare NOR gate in the netlist")
    (out / "untied.v").write_text(set_pin(text, match.group(1), "A", "scan_en"))
    print(f"untied: {match.group(1)}/A on scan_en")


def buffered_tie(text, out):
    """A buffer between a used revision tie and the read logic."""
    for side, pin in (("high", "H"), ("low", "L")):
        name = f"u_regs.u_revision_0.u_{side}"
        net = pin_net(text, name, pin) if re.search(rf"{re.escape(name)}\s*\(\s*\.{pin}\s*\(\s*[^()\s]", text) else None
        if net and len(re.findall(rf"\(\s*{re.escape(net)}\s*\)", text)) > 1:
            break
    else:
        fail("neither tie of revision bit 0 drives the read logic")
    text = set_pin(text, name, pin, "revision_buffered")
    text = add_before_end(text, ["wire revision_buffered;",
                                 f"BUFx2_ASAP7_75t_R revision_buffer (.A(revision_buffered), .Y({net}));"])
    (out / "buffered.v").write_text(text)
    print(f"buffered: a buffer behind {name}")


def main():
    parser = argparse.ArgumentParser(description="Write layouts and netlists that the fixed cell check must refuse.")
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    moved_spare(Path(arguments.def_file).read_text(), out)
    text = Path(arguments.netlist).read_text()
    untied_spare(text, out)
    buffered_tie(text, out)


if __name__ == "__main__":
    main()
