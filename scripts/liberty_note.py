#!/usr/bin/env python3
# The timing model writer takes no comment, so the note on the memories' views is put into the
# library's comment attribute and a comment line at the head of the written view. The view then
# must hold the forwarded clock's arcs: clk_core_out must be timed from the mode's core clock,
# the master of clk_core_out in the mode's constraints.
import argparse
import re
import sys

NOTE = ("Timing through the memories (fakeram_256x64, fakeram7_128x64) is an estimate: "
        "their Liberty views are typical only.")


def group_end(text, start):
    """The index just past the closing brace of the group whose '{' is at or after start."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return index + 1
    raise SystemExit("unbalanced braces")


def clock_arcs(text, pin, clock):
    """The timing types of the arcs of an output pin that are related to a clock."""
    match = re.search(r'\bpin\s*\(\s*"?%s"?\s*\)\s*\{' % re.escape(pin), text)
    if not match:
        return None
    body = text[match.start():group_end(text, match.start())]
    kinds = []
    for arc in re.finditer(r"\btiming\s*\(\s*\)\s*\{", body):
        group = body[arc.start():group_end(body, arc.start())]
        related = re.search(r'related_pin\s*:\s*"([^"]*)"', group)
        if related and clock in related.group(1).split() and re.search(r"\bcell_(rise|fall)\s*\(", group):
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            kinds.append(kind.group(1) if kind else "combinational")
    return kinds


def main():
    parser = argparse.ArgumentParser(description="Note the memories' estimate in a timing view and check its clock arcs.")
    parser.add_argument("liberty")
    parser.add_argument("--sdc", required=True, help="the mode's constraints, which name the forwarded clock's master")
    parser.add_argument("--port", default="clk_core_out")
    arguments = parser.parse_args()

    with open(arguments.sdc) as handle:
        constraints = handle.read()
    master = re.search(r"^create_generated_clock\b.*-master_clock\s+(\S+).*\[get_ports\s+\{?%s\}?\]\s*$"
                       % re.escape(arguments.port), constraints, re.M)
    if not master:
        raise SystemExit(f"{arguments.sdc}: no generated clock on {arguments.port} with a master clock")
    clock = master.group(1)

    with open(arguments.liberty) as handle:
        text = handle.read()
    if NOTE not in text:
        text, count = re.subn(r'^(\s*)comment\s*:\s*"[^"]*"\s*;', lambda match: f'{match.group(1)}comment : "{NOTE}";',
                              text, count=1, flags=re.M)
        if count != 1:
            raise SystemExit(f"{arguments.liberty}: no library comment attribute")
        lines = text.split("\n")
        head = 1 if lines[0].startswith("/*") else 0
        lines.insert(head, f"/* {NOTE} */")
        text = "\n".join(lines)
        with open(arguments.liberty, "w") as handle:
            handle.write(text)

    kinds = clock_arcs(text, arguments.port, clock)
    if kinds is None:
        print(f"FAIL {arguments.liberty}: no pin {arguments.port}")
        return 1
    if not kinds:
        print(f"FAIL {arguments.liberty}: no arc from {clock} to {arguments.port}")
        return 1
    print(f"liberty_note: {arguments.liberty}: {len(kinds)} arcs from {clock} to {arguments.port} ({', '.join(sorted(set(kinds)))})")
    return 0


if __name__ == "__main__":
    sys.exit(main())
