#!/usr/bin/env python3
"""Rewrites a 1.3 netlist in place with bit 0 of REVISION back on its low tie, so that it reads
0x12 as in release 1.2: the bad copy on which the 1.3 equivalence check must fail. The copy is the
one that the fixed-cell check's negatives make.

    python3 scripts/bit0_low.py NETLIST
"""
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from fixed_cells_negatives import bit0_on_low  # noqa: E402

if len(sys.argv) != 2:
    sys.exit("usage: bit0_low.py NETLIST")
netlist = Path(sys.argv[1])
netlist.write_text(bit0_on_low(netlist.read_text()))
print("bit0_low: the read logic of bit 0 on u_regs.u_revision_0.u_low")
