#!/usr/bin/env python3
"""Hold a metal-only change to the nets it touched.

Reads the final DEF before and after the change and the change's report, whose lines
'wire CELL/PIN OLD -> NEW' name each pin that the change moved from net OLD ('-' for an open
output) to net NEW, and whose line 'FIGURE eco_touched_nets N' gives the number of nets whose
wires the change destroyed. Every net that the report does not name must keep its connections
and its wires byte for byte, the power nets (SPECIALNETS) must be unchanged, and a net found on
one side only must be one that the change touched. The nets whose statements differ are listed.
"""
import argparse
import re
import sys

WIRE = re.compile(r"^wire (\S+) (\S+) -> (\S+)$")
FIGURE = re.compile(r"^FIGURE eco_touched_nets (\d+)$")
NAME = re.compile(r"^- (\S+)")


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def read_touched(report):
    """The nets that the change's report names, and the count that it gives for them."""
    touched = set()
    count = None
    for number, line in enumerate(open(report), 1):
        line = line.rstrip("\n")
        wire = WIRE.match(line)
        figure = FIGURE.match(line)
        if wire:
            _pin, old, new = wire.groups()
            if old != "-":
                touched.add(old)
            touched.add(new)
        elif figure:
            count = int(figure.group(1))
        elif line.strip():
            fail(f"{report}:{number}: line not understood: {line}")
    if count is None:
        fail(f"{report}: no line 'FIGURE eco_touched_nets'")
    if count != len(touched):
        fail(f"{report}: gives {count} touched nets, but its wire lines name {len(touched)}")
    return touched


def statement_spans(lines, keyword, path):
    """The statements of a DEF section by net name, each as the range of its lines."""
    starts = [i for i, line in enumerate(lines) if line.startswith(keyword + " ")]
    ends = [i for i, line in enumerate(lines) if line.strip() == "END " + keyword]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        fail(f"{path}: no single {keyword} section")
    declared = int(lines[starts[0]].split()[1])
    spans = {}
    current = None
    for index in range(starts[0] + 1, ends[0]):
        text = lines[index].strip()
        if current is None:
            name = NAME.match(text)
            if not name:
                fail(f"{path}: {keyword}: line not understood: {text[:80]}")
            if name.group(1) in spans:
                fail(f"{path}: {keyword}: net {name.group(1)} twice")
            current = (name.group(1), index)
        if text.endswith(";"):
            spans[current[0]] = range(current[1], index + 1)
            current = None
    if current is not None:
        fail(f"{path}: {keyword}: statement of {current[0]} not ended")
    if len(spans) != declared:
        fail(f"{path}: {keyword} declares {declared} nets and holds {len(spans)}")
    return spans


def read_section(lines, keyword, path):
    """The statements of a DEF section by net name, each as its text without spacing changes."""
    return {name: "\n".join(lines[index].strip() for index in span)
            for name, span in statement_spans(lines, keyword, path).items()}


def read_def(path):
    lines = open(path).read().splitlines()
    return read_section(lines, "SPECIALNETS", path), read_section(lines, "NETS", path)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("before", help="the final DEF that the change started from")
    parser.add_argument("after", help="the final DEF after the change")
    parser.add_argument("report", help="the change's report of rewired pins")
    arguments = parser.parse_args()

    touched = read_touched(arguments.report)
    special_before, nets_before = read_def(arguments.before)
    special_after, nets_after = read_def(arguments.after)

    errors = []
    if special_before != special_after:
        changed = sorted(name for name in set(special_before) | set(special_after)
                         if special_before.get(name) != special_after.get(name))
        errors.append(f"power nets changed: {' '.join(changed)}")
    names = set(nets_before) | set(nets_after)
    differ = sorted(name for name in names if nets_before.get(name) != nets_after.get(name))
    for name in differ:
        if name in touched:
            continue
        if name not in nets_after:
            errors.append(f"untouched net {name} is gone")
        elif name not in nets_before:
            errors.append(f"net {name} is new but the change names no pin on it")
        else:
            errors.append(f"untouched net {name} changed its connections or wires")
    missing = sorted(name for name in touched if name not in nets_after)
    for name in missing:
        errors.append(f"touched net {name} is not in the final DEF")

    kept = len([name for name in nets_before if name in nets_after and name not in touched])
    new = len([name for name in nets_after if name not in nets_before])
    print(f"check_untouched_wires: {len(nets_before)} nets before, {len(nets_after)} after ({new} new)")
    print(f"check_untouched_wires: {len(touched)} nets touched by the change, of which "
          f"{len([name for name in differ if name in touched])} differ")
    print(f"check_untouched_wires: power nets {'unchanged' if special_before == special_after else 'changed'}")
    print("check_untouched_wires: nets that differ: " + " ".join(differ))
    for error in errors[:20]:
        print(f"FAIL {error}")
    if len(errors) > 20:
        print(f"FAIL and {len(errors) - 20} more")
    if errors:
        sys.exit(1)
    print(f"check_untouched_wires: PASS, {kept} untouched nets keep their connections and wires byte for byte")


if __name__ == "__main__":
    main()
