#!/usr/bin/env python3
# =============================================================================
# pad_table.py
# Pad map view as an RST table
# =============================================================================

import os
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
DEFAULT_PADS = os.path.join(ROOT, "build/volans/views/volans_pads.txt")
HEADER = ["instance", "net", "side", "pad_x", "pad_y", "bond_x", "bond_y", "cell", "drive"]
SIDES = ["north", "east", "south", "west"]


def fail(text):
    sys.exit(f"pad_table: {text}")


def literal(text):
    return f"``{text}``"


def rst_table(title, heads, rows):
    widths = [max(len(cell) for cell in column) for column in zip(heads, *rows)]
    rule = "   " + "  ".join("=" * width for width in widths)
    lines = [f".. table:: {title}", "", rule]
    lines.append("   " + "  ".join(head.ljust(width) for head, width in zip(heads, widths)).rstrip())
    lines.append(rule)
    for row in rows:
        lines.append("   " + "  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


# -----------------------------------------------------------------------------
# Pad map
# -----------------------------------------------------------------------------

def read_pads(path):
    try:
        with open(path) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        fail(f"no pad map at {path} ({error.strerror})")

    rows = [(number, line.split()) for number, line in enumerate(lines, 1)
            if line.strip() and not line.startswith("#")]
    if not rows or rows[0][1] != HEADER:
        fail(f"{path} does not start with the column line {' '.join(HEADER)}")

    pads = []
    seen = set()
    for number, fields in rows[1:]:
        if len(fields) != len(HEADER):
            fail(f"line {number} of {path} has {len(fields)} fields: {' '.join(fields)}")
        pad = dict(zip(HEADER, fields))
        if pad["side"] not in SIDES:
            fail(f"line {number} of {path} names side {pad['side']}")
        try:
            for key in ("bond_x", "bond_y"):
                float(pad[key])
        except ValueError:
            fail(f"line {number} of {path} has a bond pad centre that is not a number")
        if pad["instance"] in seen:
            fail(f"pad {pad['instance']} is listed twice in {path}")
        seen.add(pad["instance"])
        pads.append(pad)
    if not pads:
        fail(f"{path} lists no pads")
    return pads


def drive_of(text):
    return text[:-2] + " mA" if text.endswith("mA") else text


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else DEFAULT_PADS
    pads = read_pads(path)

    # The view lists each side in its floorplan order, which the layout follows
    rows = []
    for side in SIDES:
        placed = [pad for pad in pads if pad["side"] == side]
        for position, pad in enumerate(placed, 1):
            rows.append([side.capitalize(), str(position), literal(pad["instance"]), literal(pad["net"]),
                         literal(pad["cell"]), drive_of(pad["drive"]), pad["bond_x"], pad["bond_y"]])

    heads = ["Side", "No.", "Instance", "Net", "Cell", "Drive", "Bond x (um)", "Bond y (um)"]
    print(rst_table("Pad map", heads, rows))


if __name__ == "__main__":
    main()
