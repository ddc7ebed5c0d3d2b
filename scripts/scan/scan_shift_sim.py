#!/usr/bin/env python3
# =============================================================================
# scan_shift_sim.py
# Flush of every scan chain on the chip netlist
# =============================================================================

import os
import re
import sys

from scan_common import CHAINS, MACRO_PORTS, cell_models, fail, macro_probes, macro_results, \
    macro_verdict, path_of, read_chain_map, read_file, run_check, shift_latency, simulate

DEFAULT_NETLIST = "build/volans/final.v"
DEFAULT_MAP = "build/volans/chain_map.txt"
DEFAULT_WORK = "build/scan/scan_shift_sim"
TESTBENCH = "scripts/scan/scan_shift_sim_tb.sv"

RESULT_LINE = re.compile(r"SHIFT chain (\d+) latency (\d+) checked (\d+) mismatches (\d+) first (-?\d+)$")
CYCLES_LINE = re.compile(r"SHIFT cycles (\d+)$")
SIM_FAULT = re.compile(r"\b(error|fatal)\b", re.I)
ACTIVITY_FILE = "macro_accesses.txt"


def write_activity(path, results, cycles, netlist):
    """Accesses of every macro per shift cycle, as the shift IR check reads
    them."""
    with open(path, "w") as channel:
        channel.write(f"# Macro accesses in the shift simulation of {netlist}\n"
                      "# Written by scripts/scan/scan_shift_sim.py.  Instance, cell and clock edges, then\n"
                      "# for each port its enable pin and, per shift cycle, the accesses, the accesses\n"
                      "# with the write pin high and those with the read pin high, the edges with the\n"
                      "# write pin high and those with the read pin high, and the changes of the enable,\n"
                      "# write and read pins.  An unknown pin counts as high.\n")
        channel.write(f"cycles {cycles}\n")
        for result in results:
            fields = [result["name"], result["cell"], str(result["edges"])]
            for port, pins in enumerate(MACRO_PORTS):
                accesses, _, *counts = result["ports"][port]
                fields += [pins[0]] + [f"{count / cycles:.6f}" for count in (accesses, *counts)]
            channel.write(" ".join(fields) + "\n")


def main():
    netlist = sys.argv[1] if len(sys.argv) > 1 else DEFAULT_NETLIST
    chain_map = sys.argv[2] if len(sys.argv) > 2 else DEFAULT_MAP
    work = path_of(os.environ.get("SCAN_WORK", DEFAULT_WORK))
    os.makedirs(work, exist_ok=True)

    chains = read_chain_map(chain_map)
    latencies = {number: shift_latency(chain) for number, chain in chains.items()}
    text = read_file(netlist, "netlist")
    macros, folders = macro_probes(work, text)
    files = folders + cell_models(work, text) + [path_of(netlist), path_of(TESTBENCH)]
    plusargs = [f"+latency{number}={latency}" for number, latency in latencies.items()]
    lines = simulate(work, "volans_scan_shift_tb", files, plusargs)

    results = {}
    cycles = None
    for line in lines:
        match = RESULT_LINE.match(line.strip())
        if match:
            chain, latency, checked, mismatches, first = map(int, match.groups())
            results[chain] = (latency, checked, mismatches, first)
            continue
        match = CYCLES_LINE.match(line.strip())
        if match:
            cycles = int(match.group(1))
            continue
        if SIM_FAULT.search(line):
            fail(f"simulator reported: {line.strip()}")
    if cycles is None or sorted(results) != list(range(CHAINS)):
        fail(f"the run printed results for chains {sorted(results)}, see {work}/sim.log")

    faults = 0
    print("chain  flops  latency  bits checked  mismatches  first mismatch")
    for number in range(CHAINS):
        latency, checked, mismatches, first = results[number]
        if latency != latencies[number] or checked == 0 or mismatches:
            faults += 1
        print(f"{number:5d}  {chains[number]['length']:5d}  {latency:7d}  {checked:12d}  "
              f"{mismatches:10d}  {first if mismatches else '-':>14}")
    figure = f"{CHAINS - faults} of {CHAINS} chains flushed in {cycles} shift cycles"

    results = macro_results(lines, macros, f"{work}/sim.log")
    accessed, macro_figure = macro_verdict(results)
    activity = os.path.join(work, ACTIVITY_FILE)
    write_activity(activity, results, cycles, netlist)
    print(f"macro accesses per shift cycle in {activity}")
    figure = f"{figure}, {macro_figure}"
    if faults or accessed:
        fail(figure)
    return figure


if __name__ == "__main__":
    run_check("scan_shift_sim", main)
