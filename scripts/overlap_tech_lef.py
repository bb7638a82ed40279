#!/usr/bin/env python3
# The kit's technology LEF leaves the OVERLAP layer commented out, so a reader drops the L outline
# of an abstract. This writes a copy with the layer defined, for the build only.
import re
import sys


def main():
    if len(sys.argv) != 3:
        raise SystemExit("usage: overlap_tech_lef.py KIT_TECH_LEF OUTPUT")
    source, output = sys.argv[1:]
    with open(source) as handle:
        text = handle.read()
    if re.search(r"^\s*TYPE\s+OVERLAP\s*;", text, re.M):
        raise SystemExit(f"{source}: already defines an OVERLAP layer")
    commented = re.compile(r"^#\s*LAYER\s+OVERLAP\s*\n#\s*TYPE\s+OVERLAP\s*;\s*\n#\s*END\s+OVERLAP\s*$", re.M)
    if len(commented.findall(text)) != 1:
        raise SystemExit(f"{source}: no single commented-out OVERLAP layer to restore")
    text = commented.sub("LAYER OVERLAP\n  TYPE OVERLAP ;\nEND OVERLAP", text)
    with open(output, "w") as handle:
        handle.write(text)
    print(f"overlap_tech_lef: {output} defines OVERLAP")
    return 0


if __name__ == "__main__":
    sys.exit(main())
