# =============================================================================
# scan_common.py
# Chain map, cell models and simulator runs of the scan checks
# =============================================================================

import os
import re
import shlex
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", ".."))
CHAINS = 8
SIM_TIMEOUT_S = 3600

CHAIN_LINE = re.compile(
    r"chain (\d+) group (\d+) scan_in scan_in\[(\d+)\] u_pad_scan_in_(\d+) "
    r"scan_out scan_out\[(\d+)\] u_pad_scan_out_(\d+) length (\d+) lockups (\d+)$")
FLOP_LINE = re.compile(r"flop (\d+) (\S+) ([0-3]) (core|sample|spi) (rise|fall)$")
LOCKUP_LINE = re.compile(r"lockup (\S+) (\S+)$")
END_LINE = re.compile(r"end chain (\d+)$")
MACRO_INSTANCE = re.compile(r"^\s*(RM_IHPSG13_1P_\w+)\s+(\\\S+\s|[A-Za-z_]\w*)", re.M)
MACRO_LINE = re.compile(r"MACRO (\d+) edges (\d+) accesses (\d+) first (-?[\d.]+) on (\d+) "
                        r"port((?: \d+){9}) port((?: \d+){9})$")
MACRO_PORTS = (("A_MEN", "A_WEN", "A_REN"), ("A_BIST_MEN", "A_BIST_WEN", "A_BIST_REN"))


class CheckFailure(Exception):
    pass


def fail(text):
    raise CheckFailure(text)


def run_check(name, main):
    try:
        figure = main()
    except CheckFailure as failure:
        print(f"FAIL {name}: {failure}")
        sys.exit(1)
    print(f"PASS {name}: {figure}")


def path_of(path):
    return path if os.path.isabs(path) else os.path.join(ROOT, path)


def read_file(path, what):
    try:
        with open(path_of(path)) as channel:
            return channel.read()
    except OSError as error:
        fail(f"no {what} at {path} ({error.strerror})")


# -----------------------------------------------------------------------------
# Chain map
# -----------------------------------------------------------------------------

def read_chain_map(path):
    """Chains by number, each with its flops as (name, group, branch, edge)."""
    chains = {}
    current = None
    for number, line in enumerate(read_file(path, "chain map").splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        match = CHAIN_LINE.match(line)
        if match:
            if current is not None:
                fail(f"line {number}: chain {current['chain']} has no end line")
            chain, group, scan_in, in_pad, scan_out, out_pad, length, lockups = map(int, match.groups())
            if chain in chains:
                fail(f"line {number}: chain {chain} is listed twice")
            if group != chain // 2 or {scan_in, in_pad, scan_out, out_pad} != {chain}:
                fail(f"line {number}: chain {chain} has group {group}, "
                     f"scan_in[{scan_in}] and scan_out[{scan_out}]")
            current = {"chain": chain, "group": group, "length": length, "lockups": lockups,
                       "flops": [], "latches": []}
            continue
        if current is None:
            fail(f"line {number} stands outside a chain: {line}")
        match = FLOP_LINE.match(line)
        if match:
            if int(match.group(1)) != len(current["flops"]):
                fail(f"line {number}: flop {match.group(1)} of chain {current['chain']} is out of order")
            current["flops"].append((match.group(2), int(match.group(3)), match.group(4), match.group(5)))
            continue
        match = LOCKUP_LINE.match(line)
        if match:
            if not current["flops"]:
                fail(f"line {number}: chain {current['chain']} starts with a lockup latch")
            current["latches"].append((len(current["flops"]), match.group(1), match.group(2)))
            continue
        match = END_LINE.match(line)
        if match and int(match.group(1)) == current["chain"]:
            chains[current["chain"]] = current
            current = None
            continue
        fail(f"line {number} is not understood: {line}")
    if current is not None:
        fail(f"chain {current['chain']} has no end line")

    if sorted(chains) != list(range(CHAINS)):
        fail(f"{path} lists chains {sorted(chains)}, expected 0 to {CHAINS - 1}")
    seen = {}
    for chain in chains.values():
        if len(chain["flops"]) != chain["length"]:
            fail(f"chain {chain['chain']} states {chain['length']} flops and lists {len(chain['flops'])}")
        if len(chain["latches"]) != chain["lockups"]:
            fail(f"chain {chain['chain']} states {chain['lockups']} lockup latches "
                 f"and lists {len(chain['latches'])}")
        if not chain["flops"]:
            fail(f"chain {chain['chain']} is empty")
        for flop in chain["flops"]:
            if flop[0] in seen:
                fail(f"{flop[0]} stands in chains {seen[flop[0]]} and {chain['chain']}")
            seen[flop[0]] = chain["chain"]
    return chains


def shift_latency(chain):
    """Rising edges from scan_in to scan_out.  A falling-edge flop at the head
    takes its bit in the half cycle after scan_in changes, so it adds none."""
    leading = 0
    for _, _, _, edge in chain["flops"]:
        if edge != "fall":
            break
        leading += 1
    return chain["length"] - leading


# -----------------------------------------------------------------------------
# Cell models
# -----------------------------------------------------------------------------

def cell_models(work, netlist_text):
    """Kit models for the netlist, with a run-time copy of the cell models."""
    if not os.environ.get("PDK_ROOT"):
        fail("PDK_ROOT is not set")
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")
    cells = read_file(os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_stdcell.v"), "cell models")
    # The kit's flops and latches switch in zero time, so a flop behind a
    # longer clock tree would take its neighbour's new value.  The copy gives
    # their outputs one time step, which orders every capture ahead of the
    # data that it launches.
    cells, count = re.subn(r"buf \(Q, int_fwire_IQ\);", "buf #(0.01) (Q, int_fwire_IQ);", cells)
    if count == 0:
        fail("no flop output found in the kit's cell models")
    timed = os.path.join(work, "sg13g2_stdcell_timed.v")
    with open(timed, "w") as channel:
        channel.write(cells)

    files = [os.path.join(kit, "sg13g2_stdcell", "verilog", "sg13g2_udp.v"), timed,
             os.path.join(kit, "sg13g2_io", "verilog", "sg13g2_io.v"),
             os.path.join(kit, "sg13g2_sram", "verilog", "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]
    macros = sorted(set(re.findall(r"^\s*(RM_IHPSG13_\w+)\s", netlist_text, re.M)))
    if not macros:
        fail("the netlist instantiates no macro")
    files += [os.path.join(kit, "sg13g2_sram", "verilog", f"{macro}.v") for macro in macros]
    for file in files:
        if not os.path.isfile(file):
            fail(f"no cell model at {file}")
    return files


def file_list(work, files):
    path = os.path.join(work, "files.f")
    with open(path, "w") as channel:
        # The macro models take their untimed form, as the cells run without
        # specify blocks
        channel.write("+define+FUNCTIONAL\n")
        for file in files:
            channel.write(f"{file}\n")
    return path


# -----------------------------------------------------------------------------
# Macro monitor
# -----------------------------------------------------------------------------

def macro_probes(work, netlist_text):
    """Writes the monitor's probes, one for each single-port macro of the
    netlist, and returns the macros as (instance, cell) and the include
    folders that the file list needs ahead of the testbench."""
    macros = [(name.strip(), cell) for cell, name in MACRO_INSTANCE.findall(netlist_text)]
    if not macros:
        fail("the netlist instantiates no RM_IHPSG13_1P_* macro")
    with open(os.path.join(work, "scan_macro_probes.svh"), "w") as channel:
        channel.write("// Generated by scripts/scan/scan_common.py from the netlist\n\n")
        channel.write(f"localparam int MACROS = {len(macros)};\n\n")
        channel.write('`include "scan_macro_monitor.svh"\n')
        for index, (name, cell) in enumerate(macros):
            scope = f"u_chip.{name} " if name.startswith("\\") else f"u_chip.{name}"
            pins = ", ".join(f"{scope}.{pin}" for port in MACRO_PORTS for pin in port)
            channel.write(f"\n// {cell}\nalways @(posedge {scope}.A_CLK)\n  sample_macro({index}, {pins});\n")
    macros = [(name.lstrip("\\"), cell) for name, cell in macros]
    return macros, [f"+incdir+{work}", f"+incdir+{path_of('scripts/scan')}"]


def macro_results(lines, macros, log):
    """The monitor's line of each macro as a dictionary."""
    results = {}
    for line in lines:
        match = MACRO_LINE.match(line.strip())
        if not match:
            continue
        index, edges, accesses = map(int, match.groups()[:3])
        results[index] = {"edges": edges, "accesses": accesses, "first": float(match.group(4)),
                          "on": int(match.group(5)),
                          "ports": [list(map(int, group.split())) for group in match.groups()[5:]]}
    if sorted(results) != list(range(len(macros))):
        fail(f"the run printed the monitor of {len(results)} of {len(macros)} macros, see {log}")
    for index, (name, cell) in enumerate(macros):
        results[index].update(name=name, cell=cell)
    return [results[index] for index in range(len(macros))]


def macros_judged():
    """Whether the macros must stay idle: SCAN_MACROS_IDLE=1 for a release
    whose wrappers hold them in test mode, 0 for one that does not, where
    the accesses are counted and reported but fail nothing."""
    value = os.environ.get("SCAN_MACROS_IDLE")
    if value not in ("0", "1"):
        fail(f"SCAN_MACROS_IDLE is {value!r}, not 0 or 1")
    return value == "1"


def macro_verdict(results):
    """Prints the monitor's table and returns whether any macro was accessed
    where that fails the check, with the figure of the verdict."""
    print("macro                                                 clock edges  A_MEN  A_BIST_MEN  unknown")
    for result in results:
        ports = result["ports"]
        print(f"{result['name']:52s}  {result['edges']:11d}  {ports[0][0]:5d}  {ports[1][0]:10d}  "
              f"{ports[0][1] + ports[1][1]:7d}")
    for result in results:
        if result["edges"] == 0:
            fail(f"{result['name']} saw no clock edge, so its enables went unchecked")

    edges = sum(result["edges"] for result in results)
    accessed = [result for result in results if result["accesses"]]
    if not accessed:
        return False, f"{len(results)} macros idle at all {edges} of their clock edges"
    first = min(accessed, key=lambda result: result["first"])
    pins = [f"{MACRO_PORTS[port][0]} {'unknown' if first['on'] >> (port + 2) & 1 else 'high'}"
            for port in (0, 1) if first["on"] >> port & 1]
    figure = (f"{len(accessed)} of {len(results)} macros accessed at "
              f"{sum(result['accesses'] for result in accessed)} of {edges} clock edges, "
              f"first {first['name']} with {' and '.join(pins)} at {first['first']:.1f} ns")
    if not macros_judged():
        return False, f"{figure} (not judged: the release does not hold its macros in test mode)"
    return True, figure


# -----------------------------------------------------------------------------
# Simulator
# -----------------------------------------------------------------------------

def simulate(work, top, files, plusargs):
    """Runs the simulator command of the make include and returns its lines."""
    command = os.environ.get("SCAN_SIM_CMD", "")
    if not command:
        fail("no simulator command in SCAN_SIM_CMD (tools/scan.mk)")
    listing = file_list(work, files)
    words = [word.replace("{top}", top).replace("{files}", listing) for word in shlex.split(command)]
    log = os.path.join(work, "sim.log")
    try:
        with open(log, "w") as channel:
            status = subprocess.run(words + plusargs, stdout=channel, stderr=subprocess.STDOUT,
                                    cwd=work, timeout=SIM_TIMEOUT_S).returncode
    except subprocess.TimeoutExpired:
        fail(f"simulation timed out after {SIM_TIMEOUT_S} s, see {log}")
    except OSError as error:
        fail(f"simulator did not start: {error}")
    if status != 0:
        fail(f"simulator ended with status {status}, see {log}")
    with open(log) as channel:
        return channel.read().splitlines()
