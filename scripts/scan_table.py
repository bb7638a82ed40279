#!/usr/bin/env python3
import argparse
import sys

from check_scan import Netlist, read_chains, trace_back

# Functional clock of each tree; in shift mode every tree carries scan_clk.
TREE_CLOCKS = {
    "core": "core clock (clk_full or clk_eco through the switch)",
    "full": "clk_full, ahead of the switch",
    "eco": "clk_eco, ahead of the switch",
    "rf": "clk_rf",
    "ring": "clk_ring",
}


def shift_cycles(entries):
    """Rising edges of scan_clk that take a bit from scan in to scan out. Time runs in half periods;
    a falling-edge flop takes the bit half a period after the rising-edge flop before it, and a
    lockup latch passes it in the low phase, so neither costs a cycle."""
    time = -1
    for entry in entries:
        if entry["kind"] == "lockup":
            time = time if time % 2 else time + 1
        elif entry["edge"] == "rise":
            time = time + 1 if time % 2 else time + 2
        else:
            time = time + 2 if time % 2 else time + 1
    return time // 2 + 1


def main():
    parser = argparse.ArgumentParser(description="Write the scan chain table for test integration.")
    parser.add_argument("netlist", help="final netlist")
    parser.add_argument("chains", help="chain file of the stitch step")
    parser.add_argument("output")
    parser.add_argument("--top", default="gridasm")
    arguments = parser.parse_args()

    netlist = Netlist(arguments.netlist, arguments.top)
    chains, errors = read_chains(arguments.chains)
    rows = []
    for chain in sorted(chains):
        entries = sorted(chains[chain], key=lambda entry: entry["position"])
        flops = [entry for entry in entries if entry["kind"] == "flop"]
        scan_in, scan_out = f"scan_in[{chain}]", f"scan_out[{chain}]"
        if scan_in not in netlist.inputs or scan_out not in netlist.outputs:
            errors.append(f"chain {chain}: {scan_in} or {scan_out} is no port of the netlist")
            continue
        first, last = entries[0], entries[-1]
        if first["instance"] not in netlist.cells or last["instance"] not in netlist.cells:
            errors.append(f"chain {chain}: its first or last element is not in the netlist")
            continue
        into = trace_back(netlist, netlist.net(first["instance"], "SI"), netlist.port_net(scan_in))
        out_of = trace_back(netlist, netlist.port_net(scan_out), netlist.net(last["instance"], "QN"))
        if into is None or out_of is None:
            errors.append(f"chain {chain}: {scan_in} or {scan_out} is not joined to the chain's ends in the netlist")
            continue
        inverted = (last["inversion"] + out_of) % 2

        trees = []
        for entry in entries:
            if entry["kind"] == "flop" and (not trees or trees[-1] != entry["tree"]):
                trees.append(entry["tree"])
        lockups = []
        for index, entry in enumerate(entries):
            if entry["kind"] != "lockup":
                continue
            after = next((later["tree"] for later in entries[index + 1:] if later["kind"] == "flop"), "?")
            lockups.append(f"{entry['instance']} ({entry['tree']} to {after})")
        rows.append([str(chain), scan_in, scan_out, str(len(flops)), str(shift_cycles(entries)), " > ".join(trees),
                     "yes" if inverted else "no", ", ".join(lockups) or "none"])

    if errors:
        for error in errors:
            print(f"FAIL {error}")
        return 1

    header = ["chain", "scan in", "scan out", "flops", "shift cycles", "trees in shift order", "out inverted",
              "lockup latches (from tree to tree)"]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [f"Scan chains of {arguments.top}, from {arguments.chains.split('/')[-1]} and the final netlist.",
             "Shift mode (test_mode = 1, scan_en = 1) clocks every tree from scan_clk. 'Shift cycles' counts",
             "the rising edges of scan_clk from a bit at scan in to the bit at scan out; a falling-edge flop",
             "behind a rising-edge one takes no cycle of its own. 'Out inverted' tells whether the bit comes",
             "out inverted.", "", rule,
             "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(text.ljust(width) for text, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, "", "Trees:"]
    lines += [f"  {tree:5} {clock}" for tree, clock in TREE_CLOCKS.items()]
    with open(arguments.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    total = sum(int(row[3]) for row in rows)
    print(f"scan_table: {len(rows)} chains, {total} flops, "
          f"{sum(row[7] != 'none' for row in rows)} chains with lockup latches, written to {arguments.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
