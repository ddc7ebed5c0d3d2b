#!/usr/bin/env python3
# =============================================================================
# chain_table.py
# Chain map view as an RST table
# =============================================================================

import os
import re
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
DEFAULT_CHAINS = os.path.join(ROOT, "build/volans/views/volans_chains.txt")

CHAIN_LINE = re.compile(r"chain (\d+) group (\d+) scan_in (\S+) (\S+) scan_out (\S+) (\S+) "
                        r"length (\d+) lockups (\d+) repeaters (\d+)$")
FLOP_LINE = re.compile(r"flop (\d+) (\S+) (\S+) (\d+) (\S+) (rise|fall) (\S+)$")
LOCKUP_LINE = re.compile(r"lockup (\S+) (\S+) (\S+)$")
END_LINE = re.compile(r"end chain (\d+)$")


def fail(text):
    sys.exit(f"chain_table: {text}")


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
# Chain map
# -----------------------------------------------------------------------------

def read_chains(path):
    try:
        with open(path) as channel:
            lines = channel.read().splitlines()
    except OSError as error:
        fail(f"no chain map at {path} ({error.strerror})")

    chains = []
    current = None
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = CHAIN_LINE.match(line)
        if match:
            if current is not None:
                fail(f"line {number}: chain {current['chain']} has no end line")
            chain, group, in_port, in_pad, out_port, out_pad, length, lockups, _ = match.groups()
            current = {"chain": int(chain), "group": int(group), "in_port": in_port, "in_pad": in_pad,
                       "out_port": out_port, "out_pad": out_pad, "length": int(length),
                       "lockups": int(lockups), "flops": [], "latches": []}
            continue
        if current is None:
            fail(f"line {number} stands outside a chain: {line}")
        match = FLOP_LINE.match(line)
        if match:
            if int(match.group(1)) != len(current["flops"]):
                fail(f"line {number}: flop {match.group(1)} of chain {current['chain']} is out of order")
            current["flops"].append({"branch": match.group(5), "edge": match.group(6)})
            continue
        match = LOCKUP_LINE.match(line)
        if match:
            if not current["flops"]:
                fail(f"line {number}: chain {current['chain']} starts with a lockup latch")
            current["latches"].append(len(current["flops"]) - 1)
            continue
        match = END_LINE.match(line)
        if match and int(match.group(1)) == current["chain"]:
            if len(current["flops"]) != current["length"] or len(current["latches"]) != current["lockups"]:
                fail(f"chain {current['chain']} states {current['length']} flops and {current['lockups']} "
                     f"lockup latches, and lists {len(current['flops'])} and {len(current['latches'])}")
            chains.append(current)
            current = None
            continue
        fail(f"line {number} is not understood: {line}")
    if current is not None:
        fail(f"chain {current['chain']} has no end line")
    if not chains:
        fail(f"{path} lists no chains")
    return chains


def latency_of(chain):
    """Shift cycles from scan_in to scan_out.  A falling-edge flop at the head
    takes its bit in the cycle in which it is applied, so it adds none."""
    leading = 0
    for flop in chain["flops"]:
        if flop["edge"] != "fall":
            break
        leading += 1
    return chain["length"] - leading


def branches_of(chain):
    found = []
    for flop in chain["flops"]:
        if flop["branch"] not in found:
            found.append(flop["branch"])
    return ", ".join(found)


def main():
    path = sys.argv[1] if len(sys.argv) > 1 else DEFAULT_CHAINS
    rows = []
    for chain in sorted(read_chains(path), key=lambda chain: chain["chain"]):
        latches = chain["latches"]
        if not latches:
            after = "none"
        elif len(latches) == 1:
            after = f"after bit {latches[0]:,}"
        else:
            after = "after bits " + ", ".join(f"{bit:,}" for bit in latches)
        rows.append([str(chain["chain"]), str(chain["group"]), literal(chain["in_port"]), literal(chain["in_pad"]),
                     literal(chain["out_port"]), literal(chain["out_pad"]), f"{chain['length']:,}",
                     f"{latency_of(chain):,}", branches_of(chain), after])

    heads = ["Chain", "Group", "Scan in", "In pad", "Scan out", "Out pad", "Flops", "Latency",
             "Branches", "Lockup latches"]
    print(rst_table("Scan chains", heads, rows))


if __name__ == "__main__":
    main()
