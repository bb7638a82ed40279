#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_scan import OUTPUT_PINS  # noqa: E402
from scan_negatives import add_before_end, fail, instance_span, pin_net, set_pin  # noqa: E402
from spare_table import SPARE, read_used_spares  # noqa: E402

PIN = re.compile(r"\.(\w+)\s*\(")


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


def untied_spare(text, out, used):
    """A free spare gate with one input on the scan enable in place of its tie."""
    for match in re.finditer(r"^\s*NOR2x\d+_ASAP7_75t_\w+\s+\\?(spare_(\d+)_nor2_1)\s*\(", text, re.M):
        if match.group(1) not in used and f"spare_{match.group(2)}_tie" not in used:
            break
    else:
        fail("no free spare NOR gate in the netlist")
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


def connection(text, name, pin):
    """The net on a pin, or None where the pin is left out or empty."""
    start, end = instance_span(text, name)
    match = re.search(rf"\.{pin}\s*\(\s*([^()]*?)\s*\)", text[start:end])
    return match.group(1) if match and match.group(1) else None


def used_on_tie(text, out, used):
    """A used spare gate with every input back on its group's tie."""
    gates = [name for name in used if not name.endswith(("_tie", "_flop"))] or \
        [name for name in used if not name.endswith("_tie")]
    if not gates:
        fail("the used spares hold no gate or flop")
    name = gates[0]
    group = SPARE.match(name).group(1)
    tie = f"spare_{group}_tie"
    tie_net = connection(text, tie, "L") or connection(text, tie, "H")
    if tie_net is None:
        fail(f"{tie} drives no net")
    start, end = instance_span(text, name)
    pins = [pin for pin in PIN.findall(text[start:end]) if pin not in OUTPUT_PINS]
    for pin in pins:
        text = set_pin(text, name, pin, tie_net)
    (out / "on_tie.v").write_text(text)
    print(f"on_tie: {name}/{','.join(pins)} back on {tie_net}")


def bit0_on_low(text):
    """The netlist with REVISION bit 0's read logic on its low tie, as in release 1.2. The two ties
    of bit 0 swap nets, so no net is added and the copy stays readable by any netlist reader."""
    high = "u_regs.u_revision_0.u_high"
    low = "u_regs.u_revision_0.u_low"
    high_net = connection(text, high, "H")
    low_net = connection(text, low, "L")
    if high_net is None or low_net is None:
        fail(f"{high} or {low} drives no net")
    if len(re.findall(rf"\(\s*{re.escape(high_net)}\s*\)", text)) < 2:
        fail(f"{high} drives no read logic, so bit 0 is not on it")
    text = set_pin(text, low, "L", high_net)
    return set_pin(text, high, "H", low_net)


def revision_low(text, out):
    """Bit 0 of REVISION on its low tie, as in release 1.2."""
    (out / "bit0_low.v").write_text(bit0_on_low(text))
    print("bit0_low: the read logic of bit 0 on u_regs.u_revision_0.u_low")


def main():
    parser = argparse.ArgumentParser(description="Write layouts and netlists that the fixed cell check must refuse.")
    parser.add_argument("def_file")
    parser.add_argument("netlist")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used-spares", help="the spares that a metal change uses; adds the cases of such a change")
    arguments = parser.parse_args()

    used = {}
    if arguments.used_spares:
        used, errors = read_used_spares(arguments.used_spares)
        if errors:
            fail("; ".join(errors))

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    moved_spare(Path(arguments.def_file).read_text(), out)
    text = Path(arguments.netlist).read_text()
    untied_spare(text, out, used)
    buffered_tie(text, out)
    if used:
        used_on_tie(text, out, used)
        revision_low(text, out)


if __name__ == "__main__":
    main()
