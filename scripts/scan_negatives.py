#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

from spare_table import read_used_spares

SPARE_FLOP = re.compile(r"^\s*(SDF[HL]x\d+_ASAP7_75t_\w+)\s+\\?(spare_\S*)\s*\(", re.M)


def fail(message):
    print(f"scan_negatives: {message}")
    sys.exit(1)


# NETLIST TEXT
def instance_span(text, name):
    match = re.search(rf"^\s*\S+\s+\\?{re.escape(name)}\s*\(", text, re.M)
    if not match:
        fail(f"instance {name} not found in the netlist")
    end = text.find(");", match.end())
    return match.start(), end + 2


def pin_net(text, name, pin):
    start, end = instance_span(text, name)
    match = re.search(rf"\.{pin}\s*\(\s*([^()]*?)\s*\)", text[start:end])
    if not match or not match.group(1):
        fail(f"{name}/{pin} is not connected")
    return match.group(1)


def set_pin(text, name, pin, net):
    start, end = instance_span(text, name)
    block, count = re.subn(rf"\.{pin}\s*\(\s*[^()]*?\s*\)", f".{pin}({net})", text[start:end], count=1)
    if not count:
        fail(f"{name} has no pin {pin}")
    return text[:start] + block + text[end:]


def add_before_end(text, lines):
    position = text.rfind("endmodule")
    if position < 0:
        fail("the netlist has no endmodule")
    return text[:position] + "".join(f"  {line}\n" for line in lines) + text[position:]


# CHAIN FILE
def read_chain_lines(path):
    header, entries = [], []
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            header.append(line)
        else:
            entries.append(line.split())
    return header, entries


def write_chain_lines(path, header, entries):
    Path(path).write_text("\n".join(header + [" ".join(fields) for fields in entries]) + "\n")


# CASES
def lockup_after_fall(text, header, entries, out):
    """A lockup latch where a falling-edge flop hands over to another tree."""
    for index in range(len(entries) - 1):
        this, after = entries[index], entries[index + 1]
        if this[0] == after[0] and this[2] == after[2] == "flop" and this[5] == "fall" and after[5] == "rise" \
                and this[4] != after[4]:
            break
    else:
        fail("no chain hands over from a falling-edge flop to another tree, so the case cannot be made")
    falling, rising = this[3], after[3]
    clock = pin_net(text, falling, "CLK")
    data = pin_net(text, rising, "SI")
    text = set_pin(text, rising, "SI", "bad_lockup_q")
    text = add_before_end(text, ["wire bad_lockup_q;",
                                 f"DLLx1_ASAP7_75t_R bad_lockup (.CLK({clock}), .D({data}), .Q(bad_lockup_q));"])
    chain = this[0]
    lockup = [chain, str(int(this[1]) + 1), "lockup", "bad_lockup", this[4], "low", this[6]]
    changed = entries[:index + 1] + [lockup]
    for fields in entries[index + 1:]:
        if fields[0] == chain:
            fields = [fields[0], str(int(fields[1]) + 1)] + fields[2:]
        changed.append(fields)
    (out / "lockup_after_fall.v").write_text(text)
    write_chain_lines(out / "lockup_after_fall.txt", header, changed)
    print(f"lockup_after_fall: latch bad_lockup between {falling} and {rising} in chain {chain}")


def spares(text, header, entries, out, scan_enable, used):
    """A spare flop wired as one, and the same flop with its scan enable off the tie."""
    found = [match.group(2) for match in SPARE_FLOP.finditer(text) if match.group(2) not in used]
    if found:
        name = found[0]
        tied = text
    else:
        name = "spare_check_flop"
        tied = add_before_end(text, [
            "wire spare_check_low;",
            "TIELOx1_ASAP7_75t_R spare_check_tie (.L(spare_check_low));",
            "SDFHx1_ASAP7_75t_R spare_check_flop (.CLK(spare_check_low), .D(spare_check_low), "
            ".SE(spare_check_low), .SI(spare_check_low), .QN());"])
    (out / "spare_tied.v").write_text(tied)
    (out / "spare_untied.v").write_text(set_pin(tied, name, "SE", scan_enable))
    write_chain_lines(out / "chains.txt", header, entries)
    print(f"spare_untied: {name}/SE moved from its tie to {scan_enable}")


def used_off_chain(text, header, entries, out, used):
    """A used spare flop taken off its chain: the element after it gets the flop's scan input."""
    for index, fields in enumerate(entries):
        if fields[3] in used and fields[2] == "flop" and index + 1 < len(entries) and entries[index + 1][0] == fields[0]:
            break
    else:
        fail("no used spare flop has an element after it on a chain, so the case cannot be made")
    name, chain = fields[3], fields[0]
    after = entries[index + 1]
    data_pin = "SI" if after[2] == "flop" else "D"
    text = set_pin(text, after[3], data_pin, pin_net(text, name, "SI"))
    changed = entries[:index]
    for fields in entries[index + 1:]:
        if fields[0] == chain:
            fields = [fields[0], str(int(fields[1]) - 1)] + fields[2:6] + [str(1 - int(fields[6]))]
        changed.append(fields)
    (out / "used_off_chain.v").write_text(text)
    write_chain_lines(out / "used_off_chain.txt", header, changed)
    print(f"used_off_chain: {name} taken out of chain {chain}, {after[3]}/{data_pin} on its scan input")


def main():
    parser = argparse.ArgumentParser(description="Write netlists and chain files that the chain check must refuse.")
    parser.add_argument("netlist")
    parser.add_argument("chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--used-spares", help="the spares that a metal change uses; adds the case of such a change")
    arguments = parser.parse_args()

    used = {}
    if arguments.used_spares:
        used, errors = read_used_spares(arguments.used_spares)
        if errors:
            fail("; ".join(errors))

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    text = Path(arguments.netlist).read_text()
    header, entries = read_chain_lines(arguments.chains)
    lockup_after_fall(text, header, [list(fields) for fields in entries], out)
    spares(text, header, entries, out, "scan_en", used)
    if used:
        used_off_chain(text, header, entries, out, used)


if __name__ == "__main__":
    main()
