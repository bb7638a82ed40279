"""One mode's constraints in the two speed grades, as the timer holds them on one layout.

    python3 scripts/compare_grades.py MODE ONE GRADE

ONE and GRADE are the output prefixes of scripts/sdc_summary.tcl for the 1.0 GHz and the
1.25 GHz constraints of MODE. The 1.25 GHz summary must equal the 1.0 GHz one with each figure
that the grade sets moved to its 1.25 GHz value, and nothing else, with the same reference pins,
offsets and endpoint counts.
"""

import argparse
import re
import sys

# Each rule: what a command of the 1.0 GHz summary matches, and the value it takes at 1.25 GHz.
RULES = [
    ("clk_full period", r"^create_clock -name clk_full -period (1000\.000000) ", "800.000000"),
    ("setup uncertainty", r"^set_clock_uncertainty -setup (30\.000000) (clk_full|clk_core_out)$", "24.000000"),
    ("ingress and ifft_ready budgets", r"^set_input_delay (450\.000000) -clock \[get_clocks \{clk_full\}\] -max ",
     "360.000000"),
    ("ready and feed budgets", r"^set_output_delay (400\.000000) -clock \[get_clocks \{clk_full\}\] -max ",
     "320.000000"),
    ("clk_full bounds", r"^set_max_delay .* (1000\.000000)$", "800.000000"),
]


def commands(path):
    """The commands of a written SDC, continuation lines joined."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    return [re.sub(r"\s+", " ", line).strip() for line in text.splitlines() if line.strip()]


def moved(command, counts):
    for name, pattern, value in RULES:
        match = re.search(pattern, command)
        if match:
            counts[name] = counts.get(name, 0) + 1
            return command[:match.start(1)] + value + command[match.end(1):]
    return command


def endpoint_counts(path):
    with open(path) as handle:
        return re.findall(r"^(\S+ \S+): (\d+) endpoints", handle.read(), re.M)


def read(path):
    with open(path) as handle:
        return handle.read()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode")
    parser.add_argument("one")
    parser.add_argument("grade")
    arguments = parser.parse_args()
    failures = 0

    counts = {}
    expected = [moved(command, counts) for command in commands(f"{arguments.one}.sdc")]
    found = commands(f"{arguments.grade}.sdc")
    moves = ", ".join(f"{name} {count}" for name, count in counts.items()) or "none"
    if expected == found:
        print(f"pass {arguments.mode}: the 1.25 GHz constraints are the 1.0 GHz ones with these moved: {moves}")
    else:
        failures += 1
        print(f"FAIL {arguments.mode}: the 1.25 GHz constraints differ from the 1.0 GHz ones otherwise than by the grade")
        unexpected = [command for command in found if command not in set(expected)]
        missing = [command for command in expected if command not in set(found)]
        for command in unexpected[:10]:
            print(f"  1.25 GHz only: {command}")
        for command in missing[:10]:
            print(f"  expected: {command}")
        if len(unexpected) + len(missing) > 20:
            print(f"  ({len(unexpected)} and {len(missing)} in all)")

    for suffix in ("pins", "offsets"):
        if read(f"{arguments.one}.{suffix}") == read(f"{arguments.grade}.{suffix}"):
            print(f"pass {arguments.mode}: the same reference {suffix}")
        else:
            failures += 1
            print(f"FAIL {arguments.mode}: the reference {suffix} differ between the grades")

    one, grade = endpoint_counts(f"{arguments.one}.txt"), endpoint_counts(f"{arguments.grade}.txt")
    if one and one == grade:
        print(f"pass {arguments.mode}: the same endpoints, " + ", ".join(f"{side} {count}" for side, count in one))
    else:
        failures += 1
        print(f"FAIL {arguments.mode}: endpoint counts {one} at 1.0 GHz and {grade} at 1.25 GHz")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
