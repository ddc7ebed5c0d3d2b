#!/usr/bin/env python3
# =============================================================================
# scan_reference.py
# Synthesized netlist with the scan swap, as capture reference
# =============================================================================
"""The scan capture simulation compares the stitched netlist with a
reference that holds the same scan flops, unstitched.  The change has no
placed netlist of its own.  Its reference is its final netlist with every
scan data pin on the scan_en pad, as the swap after the floorplan connects
them, so that both runs hold the same gates and an unknown spreads alike in
both.  Plain flops and clock gates, as in a synthesized netlist, are
swapped for their scan twins on the way.

usage: scan_reference.py NETLIST.v OUT.v
"""

import re
import sys

TWINS = {
    "sg13g2_dfrbp_1": ("sg13g2_sdfrbp_1", ["SCD", "SCE"]),
    "sg13g2_dfrbpq_1": ("sg13g2_sdfrbpq_1", ["SCD", "SCE"]),
    "sg13g2_dfrbpq_2": ("sg13g2_sdfrbpq_2", ["SCD", "SCE"]),
    "sg13g2_lgcp_1": ("sg13g2_slgcp_1", ["SCE"]),
}


def main():
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    text = open(sys.argv[1]).read()
    pad = re.search(r"sg13g2_IOPadIn\s+u_pad_scan_en\s*\(\s*\.p2c\(([^)]+?)\s*\)", text)
    if not pad:
        raise SystemExit("scan_reference: no scan_en pad in " + sys.argv[1])
    enable = pad.group(1).strip()
    counts = {}

    def swap(match):
        cell, name = match.group(1), match.group(2)
        twin, pins = TWINS[cell]
        counts[cell] = counts.get(cell, 0) + 1
        extra = "".join(f".{pin}({enable} ), " for pin in pins)
        return f"  {twin} {name} ({extra}"

    pattern = re.compile(r"^\s*(" + "|".join(TWINS) + r") (\\\S+ |\S+) \(", re.M)
    text = pattern.sub(swap, text)

    # Scan data of stitched flops
    scan_data = re.compile(r"\.SCD\((\\\S+ |[^()]*?)\)")
    text, cut = scan_data.subn(f".SCD({enable} )", text)
    if cut:
        counts["scan data pins"] = cut
    if not counts:
        raise SystemExit("scan_reference: no flop swapped and no scan data pin found")
    open(sys.argv[2], "w").write(text)
    for cell, count in sorted(counts.items()):
        target = TWINS[cell][0] if cell in TWINS else "scan_en"
        print(f"scan_reference: {count} {cell} to {target}")


if __name__ == "__main__":
    main()
