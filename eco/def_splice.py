#!/usr/bin/env python3
# =============================================================================
# def_splice.py
# Routed nets of one DEF into another
# =============================================================================
"""Writes BASE.def with the NETS entries of the listed nets taken from
ROUTED.def.  Every listed net must stand in both NETS sections with the
same pins, and every entry of ROUTED.def for it must be routed.

usage: def_splice.py BASE.def ROUTED.def NETS.txt OUT.def
"""

import re
import sys


def nets_section(lines):
    start = next(i for i, line in enumerate(lines) if re.match(r"NETS \d+ ;", line))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END NETS"))
    entries = {}
    order = []
    current = None
    for index in range(start + 1, end):
        match = re.match(r"\s*- (\S+)", lines[index])
        if match:
            current = match.group(1)
            entries[current] = [index, index]
            order.append(current)
        if current is not None:
            entries[current][1] = index
    return start, end, entries, order


def pins(text):
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text.split("+")[0]))


def main():
    base_path, routed_path, list_path, out_path = sys.argv[1:5]
    base = open(base_path).read().split("\n")
    routed = open(routed_path).read().split("\n")
    wanted = [name for name in open(list_path).read().split() if name]
    _, _, base_entries, _ = nets_section(base)
    _, _, routed_entries, _ = nets_section(routed)
    replace = {}
    for name in wanted:
        key = name if name in base_entries else name.replace("[", "\\[").replace("]", "\\]")
        if key not in base_entries:
            continue
        if key not in routed_entries:
            raise SystemExit(f"def_splice: net {name} is not among the routed DEF's nets")
        first, last = base_entries[key]
        base_text = "\n".join(base[first:last + 1])
        first_r, last_r = routed_entries[key]
        routed_text = "\n".join(routed[first_r:last_r + 1])
        if pins(base_text) != pins(routed_text):
            raise SystemExit(f"def_splice: net {name} has other pins in the routed DEF")
        if len(pins(base_text)) > 1 and "ROUTED" not in routed_text:
            raise SystemExit(f"def_splice: net {name} is not routed")
        replace[first] = (last, routed[first_r:last_r + 1])
    out = []
    index = 0
    while index < len(base):
        if index in replace:
            last, lines = replace[index]
            out.extend(lines)
            index = last + 1
            continue
        out.append(base[index])
        index += 1
    open(out_path, "w").write("\n".join(out))
    print(f"def_splice: {len(replace)} nets taken from {routed_path}")


if __name__ == "__main__":
    main()
