#!/usr/bin/env python3
"""Hold the case vectors to an earlier release's digests, apart from the lines of a change list."""

import argparse
import hashlib
import sys
from pathlib import Path


def case_files(folder):
    return sorted(str(path.relative_to(folder)) for path in folder.glob("*/*.hex"))


def read_digests(path):
    digests = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 2 or len(fields[0]) != 64:
            sys.exit(f"compare_vectors: {path}:{number} is not a digest line")
        digests[fields[1]] = fields[0]
    if not digests:
        sys.exit(f"compare_vectors: {path} holds no digest")
    return digests


def read_changes(path):
    changes = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 5)
        if len(fields) != 6 or not fields[2].isdigit():
            sys.exit(f"compare_vectors: {path}:{number} is not a change line (case file line earlier now reason)")
        case, name, row, earlier, now, _reason = fields
        changes.setdefault(f"{case}/{name}", []).append((int(row), earlier, now))
    return changes


def write(folder, output, label):
    header = f"# Digests of the case vectors of {label}, written by scripts/compare_vectors.py --write\n"
    lines = [f"{hashlib.sha256((folder / name).read_bytes()).hexdigest()}  {name}" for name in case_files(folder)]
    if not lines:
        sys.exit(f"compare_vectors: no case vectors in {folder}")
    Path(output).write_text(header + "\n".join(lines) + "\n")
    print(f"compare_vectors: {len(lines)} digests written to {output}")


def compare(folder, digests, changes):
    failures = 0
    present = case_files(folder)
    for name in sorted(set(present) - set(digests)):
        print(f"FAIL {name} is not in the earlier release")
        failures += 1
    for name in sorted(set(digests) - set(present)):
        print(f"FAIL {name} is missing")
        failures += 1

    for name in sorted(set(present) & set(digests)):
        lines = (folder / name).read_text().splitlines(keepends=True)
        for row, earlier, now in changes.get(name, []):
            if row > len(lines) or lines[row - 1].strip() != now:
                found = lines[row - 1].strip() if row <= len(lines) else "nothing"
                print(f"FAIL {name} line {row} reads {found}, the change list expects {now}")
                failures += 1
                continue
            lines[row - 1] = lines[row - 1].replace(now, earlier)
        digest = hashlib.sha256("".join(lines).encode()).hexdigest()
        if digest != digests[name]:
            print(f"FAIL {name} differs from the earlier release")
            failures += 1

    for name in sorted(set(changes) - set(digests)):
        print(f"FAIL the change list names {name}, which the earlier release does not hold")
        failures += 1
    listed = sum(len(rows) for rows in changes.values())
    print(f"compare_vectors: {len(present)} files, {listed} listed line changes, {failures} failures")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("cases", type=Path)
    parser.add_argument("--digests", required=True)
    parser.add_argument("--changes")
    parser.add_argument("--write", metavar="LABEL", help="write the digests of the cases instead, naming their source")
    arguments = parser.parse_args()
    if arguments.write:
        write(arguments.cases, arguments.digests, arguments.write)
        return
    changes = read_changes(arguments.changes) if arguments.changes else {}
    sys.exit(1 if compare(arguments.cases, read_digests(arguments.digests), changes) else 0)


if __name__ == "__main__":
    main()
