"""The 1.25 GHz design file against design.json:

    python3 scripts/check_grade_design.py design.json design_1g25.json

The two must be equal but for clk_full's period and target, which are 0.8 ns, and the flow's
constraints, which are the 1.25 GHz mode files of the same modes.
"""

import argparse
import copy
import json
import os
import sys

GRADE_PERIOD_NS = 0.8
GRADE_FOLDER = "constraints/1g25"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design")
    parser.add_argument("grade")
    arguments = parser.parse_args()
    with open(arguments.design) as handle:
        design = json.load(handle)
    with open(arguments.grade) as handle:
        grade = json.load(handle)

    expected = copy.deepcopy(design)
    for clock in expected["clocks"]:
        if clock["port"] == "clk_full":
            clock["period_ns"] = GRADE_PERIOD_NS
            clock["target_ns"] = GRADE_PERIOD_NS
    expected["flow"]["sdc"] = [f"{GRADE_FOLDER}/{os.path.basename(path)}" for path in design["flow"]["sdc"]]

    failures = 0
    for key in sorted(set(expected) | set(grade)):
        if expected.get(key) != grade.get(key):
            failures += 1
            print(f"FAIL {arguments.grade}: {key} is {json.dumps(grade.get(key))}, expected {json.dumps(expected.get(key))}")
    for path in grade.get("flow", {}).get("sdc", []):
        if not os.path.isfile(path):
            failures += 1
            print(f"FAIL {arguments.grade}: {path} does not exist")
    if failures:
        return 1
    print(f"pass {arguments.grade} is {arguments.design} with clk_full at {GRADE_PERIOD_NS} ns and the constraints of {GRADE_FOLDER}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
