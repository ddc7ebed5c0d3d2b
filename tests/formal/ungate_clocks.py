#!/usr/bin/env python3
# =============================================================================
# ungate_clocks.py
# Clock gates of a source turned into register enables
# =============================================================================

# usage: ungate_clocks.py FILE..., rewrites each file in place. A gated
# register then runs on the gate's clock with the gate's enable, which is
# what the gate does while test_enable is 0.

import re
import sys

GATE = re.compile(
    r"\n[ \t]*volans_clock_gate[ \t]+\w+[ \t]*\(\s*"
    r"\.clk\s*\((?P<clock>[^()]*)\),\s*"
    r"\.enable\s*\((?P<enable>(?:[^()]|\([^()]*\))*)\),\s*"
    r"\.test_enable\s*\([^()]*\),\s*"
    r"\.clk_gated\s*\((?P<gated>\w+)\)\s*\);[ \t]*\n")


def ungate(text, name):
    gates = {}
    for match in GATE.finditer(text):
        gates[match.group("gated")] = (match.group("clock").strip(), " ".join(match.group("enable").split()))
    text = GATE.sub("\n", text)

    for gated, (clock, enable) in gates.items():
        # Blocks with an asynchronous reset keep it, the enable goes on the else branch
        reset_block = re.compile(
            r"always_ff @\(posedge " + gated + r" or negedge (\w+)\) begin(\s*if \(!\1\) begin.*?end) else begin",
            re.S)
        text, resets = reset_block.subn(
            lambda match: f"always_ff @(posedge {clock} or negedge {match.group(1)}) begin{match.group(2)} else if ({enable}) begin",
            text)
        text, plains = re.subn(r"always_ff @\(posedge " + gated + r"\) begin",
                               f"always_ff @(posedge {clock}) if ({enable}) begin", text)
        if resets + plains == 0:
            sys.exit(f"{name}: no block on {gated}")
        if re.search(r"\b" + gated + r"\b(?!;)", text.replace(f"logic {gated};", "")):
            sys.exit(f"{name}: {gated} still used")

    return text, len(gates)


for name in sys.argv[1:]:
    with open(name) as source:
        text = source.read()
    text, count = ungate(text, name)
    with open(name, "w") as target:
        target.write(text)
    print(f"{name}: {count} clock gates")
