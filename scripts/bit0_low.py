#!/usr/bin/env python3
"""Rewrites a 1.3 netlist in place with bit 0 of REVISION back on its low tie, so that it reads
0x12 as in release 1.2: the bad copy on which the 1.3 equivalence check must fail. The two ties of
bit 0 swap nets, so no net is added.

    python3 scripts/bit0_low.py NETLIST
"""
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from fixed_cells_negatives import connection  # noqa: E402
from scan_negatives import fail, set_pin  # noqa: E402

HIGH = "u_regs.u_revision_0.u_high"
LOW = "u_regs.u_revision_0.u_low"

if len(sys.argv) != 2:
    sys.exit("usage: bit0_low.py NETLIST")
netlist = Path(sys.argv[1])
text = netlist.read_text()
high_net = connection(text, HIGH, "H")
low_net = connection(text, LOW, "L")
if high_net is None or low_net is None:
    fail(f"{HIGH} or {LOW} drives no net")
if len(re.findall(rf"\(\s*{re.escape(high_net)}\s*\)", text)) < 2:
    fail(f"{HIGH} drives no read logic, so bit 0 is not on it")
text = set_pin(text, LOW, "L", high_net)
text = set_pin(text, HIGH, "H", low_net)
netlist.write_text(text)
print(f"bit0_low: the read logic of bit 0 ({high_net}) on {LOW}, {HIGH} on {low_net}")
