#!/usr/bin/env python3
"""Writes the scan chain list of a netlist into which an ECO inserted flops.

Each insertion line reads "chain next_flop new_flop": the new flop was wired in ahead of next_flop.
It takes next_flop's clock tree and edge, and since every scan flop inverts, the inversion of every
later entry of its chain flips.
"""
import argparse
import sys

from check_scan import read_chains


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("chains", help="chain list of the netlist before the ECO")
    parser.add_argument("insertions", help="insertions written by the ECO script")
    parser.add_argument("output")
    arguments = parser.parse_args()

    read, errors = read_chains(arguments.chains)
    if errors:
        raise SystemExit("eco_chains: " + "; ".join(errors[:5]))
    chains = {chain: [[entry["kind"], entry["instance"], entry["tree"], entry["edge"], entry["inversion"]]
                      for entry in entries] for chain, entries in read.items()}
    with open(arguments.chains) as handle:
        header = [line for line in handle if line.startswith("#")]

    with open(arguments.insertions) as handle:
        insertions = [line.split() for line in handle if line.strip()]
    if not insertions:
        raise SystemExit("eco_chains: no insertion listed")
    for fields in insertions:
        if len(fields) != 3:
            raise SystemExit(f"eco_chains: unreadable insertion {' '.join(fields)}")
        chain, following, new = int(fields[0]), fields[1], fields[2]
        entries = chains.get(chain)
        if entries is None:
            raise SystemExit(f"eco_chains: chain {chain} is not in {arguments.chains}")
        places = [index for index, entry in enumerate(entries) if entry[1] == following]
        if len(places) != 1:
            raise SystemExit(f"eco_chains: {following} is not once in chain {chain}")
        index = places[0]
        kind, _instance, tree, edge, _inversion = entries[index]
        if kind != "flop":
            raise SystemExit(f"eco_chains: {following} is no flop")
        before = entries[index - 1][4] if index > 0 else 0
        for entry in entries[index:]:
            entry[4] ^= 1
        entries.insert(index, ["flop", new, tree, edge, before ^ 1])

    with open(arguments.output, "w") as handle:
        handle.writelines(header)
        for chain in sorted(chains):
            for position, (kind, instance, tree, edge, inversion) in enumerate(chains[chain]):
                handle.write(f"{chain} {position} {kind} {instance} {tree} {edge} {inversion}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
