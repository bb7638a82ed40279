#!/usr/bin/env python3
"""Compares the expected feed and counter vectors of regenerated cases with those of a reference."""
import argparse
import sys
from pathlib import Path

COMPARED = {"feed_beats.hex": "feed beats", "feed_symbols.hex": "feed symbols", "counters.hex": "counter words"}
PRIORITY_BIT = 64 + 49


class VectorError(Exception):
    pass


def read_words(path):
    """Data words of a case file, with the line number of each; comment lines are skipped."""
    if not path.is_file():
        raise VectorError(f"missing {path}")
    words = []
    last = ""
    for number, line in enumerate(path.read_text().splitlines(), 1):
        text = line.strip()
        if text.startswith("//"):
            continue
        try:
            words.append((number, int(text, 16)))
        except ValueError:
            raise VectorError(f"{path} line {number} is not a hex word: {line!r}") from None
        last = text
    if not last or set(last.lower()) != {"f"}:
        raise VectorError(f"{path} does not end with its end marker")
    return words


def first_difference(reference, candidate):
    for (line, expected), (_, got) in zip(reference, candidate):
        if expected != got:
            return f"line {line}: {expected:x} in the reference, {got:x} regenerated"
    if len(reference) != len(candidate):
        return f"{len(reference)} words in the reference, {len(candidate)} regenerated"
    return None


def priority_count(folder):
    contexts = read_words(folder / "contexts.hex")[:-1]
    return sum((word >> PRIORITY_BIT) & 1 for _, word in contexts), len(contexts)


def compare_case(name, reference_root, candidate_root, require_clear):
    """One line on the case and whether it passes."""
    try:
        differences = []
        sizes = []
        for file_name, label in COMPARED.items():
            reference = read_words(reference_root / name / file_name)
            candidate = read_words(candidate_root / name / file_name)
            sizes.append(f"{len(reference) - 1} {label}")
            difference = first_difference(reference, candidate)
            if difference:
                differences.append(f"{file_name} {difference}")
        set_count, context_count = priority_count(candidate_root / name)
    except VectorError as error:
        return f"{name}: FAIL, {error}", False
    priority = f"nr_priority set in {set_count} of {context_count} contexts"
    if differences:
        return f"{name}: DIFFERENT, {'; '.join(differences)} ({priority})", False
    if require_clear and set_count:
        return f"{name}: FAIL, equal vectors but {priority}", False
    return f"{name}: equal, {', '.join(sizes)} ({priority})", True


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reference", type=Path, required=True, help="folder of the reference cases")
    parser.add_argument("--candidate", type=Path, required=True, help="folder of the regenerated cases")
    parser.add_argument("--require-clear", action="store_true",
                        help="also fail a case whose regenerated contexts set nr_priority")
    parser.add_argument("cases", nargs="+")
    arguments = parser.parse_args()

    passed = 0
    for name in arguments.cases:
        line, ok = compare_case(name, arguments.reference, arguments.candidate, arguments.require_clear)
        print(line)
        passed += ok
    failed = len(arguments.cases) - passed
    if failed:
        print(f"VECTORS FAIL: {failed} of {len(arguments.cases)} cases differ or can't be read")
        return 1
    print(f"VECTORS EQUAL: {passed} of {passed} cases")
    return 0


if __name__ == "__main__":
    sys.exit(main())
