#!/usr/bin/env python3
"""Hold the case vectors to an earlier release's digests, apart from the entries of a change list.

A change list entry is one of:

    case  file  LINE  earlier-text  now-text  reason    one changed line of a file
    case  file  file  earlier-sha   now-sha   reason    a whole file that changed
    case  *     case  none          now-sha   reason    a case that the earlier release lacks

A new case's digest is that of its digest list, the lines "sha  case/file" of its files that the
earlier release lacks, in name order, as --write would write them.
"""

import argparse
import hashlib
import sys
from pathlib import Path

NO_DIGEST = "none"


def case_files(folder):
    return sorted(str(path.relative_to(folder)) for path in folder.glob("*/*.hex"))


def file_digest(folder, name):
    return hashlib.sha256((folder / name).read_bytes()).hexdigest()


def digest_lines(folder, names):
    return [f"{file_digest(folder, name)}  {name}" for name in names]


def case_digest(folder, names):
    return hashlib.sha256("".join(line + "\n" for line in digest_lines(folder, names)).encode()).hexdigest()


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


def is_digest(text):
    return len(text) == 64 and all(character in "0123456789abcdef" for character in text)


class Changes:
    def __init__(self):
        self.lines = {}
        self.files = {}
        self.cases = {}


def read_changes(path):
    changes = Changes()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split(None, 5)
        where = f"compare_vectors: {path}:{number}"
        if len(fields) != 6:
            sys.exit(f"{where} is not a change line (case file line earlier now reason)")
        case, name, row, earlier, now, _reason = fields
        if row.isdigit():
            changes.lines.setdefault(f"{case}/{name}", []).append((int(row), earlier, now))
        elif row == "file" and is_digest(earlier) and is_digest(now):
            if f"{case}/{name}" in changes.files:
                sys.exit(f"{where} lists {case}/{name} a second time")
            changes.files[f"{case}/{name}"] = (earlier, now)
        elif row == "case" and name == "*" and earlier == NO_DIGEST and is_digest(now):
            if case in changes.cases:
                sys.exit(f"{where} lists case {case} a second time")
            changes.cases[case] = now
        else:
            sys.exit(f"{where} is not a line, file or case change")
    return changes


def write(folder, output, label):
    header = f"# Digests of the case vectors of {label}, written by scripts/compare_vectors.py --write\n"
    lines = digest_lines(folder, case_files(folder))
    if not lines:
        sys.exit(f"compare_vectors: no case vectors in {folder}")
    Path(output).write_text(header + "\n".join(lines) + "\n")
    print(f"compare_vectors: {len(lines)} digests written to {output}")


def compare_lines(folder, name, digests, rows):
    """Failures of one file held to the earlier digest once its listed lines are put back."""
    failures = 0
    lines = (folder / name).read_text().splitlines(keepends=True)
    for row, earlier, now in rows:
        if row > len(lines) or lines[row - 1].strip() != now:
            found = lines[row - 1].strip() if row <= len(lines) else "nothing"
            print(f"FAIL {name} line {row} reads {found}, the change list expects {now}")
            failures += 1
            continue
        lines[row - 1] = lines[row - 1].replace(now, earlier)
    digest = hashlib.sha256("".join(lines).encode()).hexdigest()
    if digest != digests[name]:
        print(f"FAIL {name} differs from the earlier release (now {file_digest(folder, name)})")
        failures += 1
    return failures


def compare(folder, digests, changes):
    failures = 0
    present = case_files(folder)
    new_files = {}
    for name in sorted(set(present) - set(digests)):
        new_files.setdefault(name.split("/")[0], []).append(name)
    held_cases = {name.split("/")[0] for name in digests}
    for case, names in sorted(new_files.items()):
        if case in changes.cases:
            continue
        if case not in held_cases:
            print(f"FAIL case {case} is not in the earlier release (now {case_digest(folder, names)})")
            failures += 1
            continue
        for name in names:
            print(f"FAIL {name} is not in the earlier release (now {file_digest(folder, name)})")
            failures += 1
    for name in sorted(set(digests) - set(present)):
        print(f"FAIL {name} is missing")
        failures += 1

    for name in sorted(set(present) & set(digests)):
        if name in changes.files:
            earlier, now = changes.files[name]
            if earlier != digests[name]:
                print(f"FAIL the change list gives {name} as {earlier} in the earlier release, which holds {digests[name]}")
                failures += 1
            digest = file_digest(folder, name)
            if digest != now:
                print(f"FAIL {name} differs from its listed digest (now {digest})")
                failures += 1
        else:
            failures += compare_lines(folder, name, digests, changes.lines.get(name, []))

    for case, now in sorted(changes.cases.items()):
        names = new_files.get(case, [])
        if not names:
            print(f"FAIL the change list names new case {case}, which has no vectors")
            failures += 1
            continue
        digest = case_digest(folder, names)
        if digest != now:
            print(f"FAIL case {case} differs from its listed digest (now {digest})")
            failures += 1

    for name in sorted((set(changes.lines) | set(changes.files)) - set(digests)):
        print(f"FAIL the change list names {name}, which the earlier release does not hold")
        failures += 1
    listed = sum(len(rows) for rows in changes.lines.values())
    print(f"compare_vectors: {len(present)} files, {listed} listed line changes, {len(changes.files)} listed files, "
          f"{len(changes.cases)} listed new cases, {failures} failures")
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
    changes = read_changes(arguments.changes) if arguments.changes else Changes()
    sys.exit(1 if compare(arguments.cases, read_digests(arguments.digests), changes) else 0)


if __name__ == "__main__":
    main()
