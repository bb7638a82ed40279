#!/usr/bin/env python3
import argparse
import sys
from pathlib import Path


def read_changes(path):
    """Allowed line changes: case, file, line number, old text, new text and the reason."""
    changes = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 5)
        if len(fields) < 6:
            raise SystemExit(f"{path}:{number}: expected case, file, line, old, new and a reason")
        case, name, row, old, new, reason = fields
        changes[(case, name, int(row))] = (old, new, reason)
    return changes


def compare(case, reference, candidate, changes, used):
    problems = []
    names = sorted({item.name for item in reference.iterdir()} | {item.name for item in candidate.iterdir()})
    for name in names:
        old_file = reference / name
        new_file = candidate / name
        if not old_file.is_file() or not new_file.is_file():
            problems.append(f"{name} only in {'the candidate' if old_file.exists() is False else 'the reference'}")
            continue
        old_bytes = old_file.read_bytes()
        new_bytes = new_file.read_bytes()
        if old_bytes == new_bytes:
            continue
        old_lines = old_bytes.decode().split("\n")
        new_lines = new_bytes.decode().split("\n")
        if len(old_lines) != len(new_lines):
            problems.append(f"{name} has {len(new_lines)} lines, the reference {len(old_lines)}")
            continue
        for row, (old, new) in enumerate(zip(old_lines, new_lines), 1):
            if old == new:
                continue
            allowed = changes.get((case, name, row))
            if allowed and allowed[:2] == (old, new):
                used.add((case, name, row))
                print(f"{case}: {name} line {row} {old} -> {new} as listed: {allowed[2]}")
            else:
                problems.append(f"{name} line {row} {old} -> {new}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Compare regenerated case vectors with the committed ones.")
    parser.add_argument("--reference", type=Path, required=True)
    parser.add_argument("--candidate", type=Path, required=True)
    parser.add_argument("--changes", type=Path, required=True)
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args()
    changes = read_changes(arguments.changes)
    used = set()
    failed = 0
    for case in arguments.cases:
        reference = arguments.reference / case
        candidate = arguments.candidate / case
        if not (reference / "plan.hex").is_file() or not (candidate / "plan.hex").is_file():
            print(f"{case}: MISSING in {reference if not (reference / 'plan.hex').is_file() else candidate}")
            failed += 1
            continue
        problems = compare(case, reference, candidate, changes, used)
        for problem in problems[:20]:
            print(f"{case}: DIFFERENT {problem}")
        if len(problems) > 20:
            print(f"{case}: DIFFERENT in {len(problems) - 20} more lines")
        if problems:
            failed += 1
        else:
            print(f"{case}: equal")
    for key in sorted(set(changes) - used):
        if key[0] in arguments.cases:
            print(f"{key[0]}: listed change of {key[1]} line {key[2]} not found")
            failed += 1
    print(f"{len(arguments.cases) - failed} of {len(arguments.cases)} cases as expected")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
