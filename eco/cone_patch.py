#!/usr/bin/env python3
# =============================================================================
# cone_patch.py
# Changed register cones as an edit script
# =============================================================================
"""Compares two synthesized netlists register by register and writes the
fan-in cones of the changed registers as a Tcl script of database edits.

usage: cone_patch.py OLD.v NEW.v LIB.. --failing REPORT.json --tcl OUT.tcl --report OUT.txt
"""

import argparse
import hashlib
import json
import os
import re
import sys

GENERATED = re.compile(r"^_\d+_$")
FLOP_PREFIX = ("sg13g2_dfrbp", "sg13g2_sdfrbp")
PREFIX = "eco1_"


# -----------------------------------------------------------------------------
# Liberty pin directions
# -----------------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        for line in open(path, errors="replace"):
            text = line.strip()
            match = re.match(r"cell\s*\(\s*\"?([\w$]+)\"?\s*\)", text)
            if match:
                cell = match.group(1)
                cell_depth = depth
                directions.setdefault(cell, {})
            match = re.match(r"(pin|bus)\s*\(\s*\"?([\w\[\]:$]+)\"?\s*\)", text)
            if match and cell:
                pin = match.group(2)
            match = re.match(r"direction\s*:\s*\"?(\w+)\"?", text)
            if match and cell and pin:
                directions[cell][pin] = match.group(1)
            depth += text.count("{") - text.count("}")
            if cell_depth is not None and depth <= cell_depth:
                cell = None
                pin = None
                cell_depth = None
    return directions


# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------

class Netlist:
    def __init__(self, path, directions):
        self.insts = {}
        self.inputs = set()
        self.outputs = set()
        self.drivers = {}
        self.loads = {}
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        for kind, width, names in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", text, re.M):
            for name in names.split(","):
                name = name.strip()
                bits = [name]
                if width:
                    high, low = map(int, width[1:-1].split(":"))
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).update(bits)
        body = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
        for cell, name, pins in body.findall(text):
            if cell in ("module", "input", "output", "wire", "assign"):
                continue
            name = name.lstrip("\\")
            connections = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)", pins):
                net = net.strip()
                if net.startswith("{"):
                    bits = [bit.strip().lstrip("\\") for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(bits):
                        connections[f"{pin}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    connections[pin] = net.lstrip("\\")
            self.insts[name] = (cell, connections)
            pins_of = directions.get(cell, {})
            for pin, net in connections.items():
                if self.direction(pins_of, pin) == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))
        self.memo = {}

    @staticmethod
    def direction(pins_of, pin):
        if pin in pins_of:
            return pins_of[pin]
        base = re.sub(r"\[\d+\]$", "", pin)
        for key, value in pins_of.items():
            if key.split("[")[0] == base:
                return value
        return "input"

    def is_flop(self, name):
        return self.insts[name][0].startswith(FLOP_PREFIX)

    def is_leaf_inst(self, name):
        return self.is_flop(name) or not GENERATED.match(name)

    # Structural signature of a net, down to registers, ports and named cells
    def signature(self, net):
        if net in self.memo:
            return self.memo[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.drivers.get(current)
            if driver is None:
                kind = "port" if current in self.inputs else "open"
                self.memo[current] = f"{kind}:{current}"
                stack.pop()
                continue
            name, pin = driver
            if self.is_leaf_inst(name):
                self.memo[current] = f"leaf:{base_name(name)}:{pin}"
                stack.pop()
                continue
            cell, connections = self.insts[name]
            inputs = [(p, n) for p, n in sorted(connections.items()) if p != pin]
            pending = [n for _, n in inputs if n not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            text = cell + ":" + pin + "(" + ",".join(f"{p}={self.memo[n]}" for p, n in inputs) + ")"
            self.memo[current] = hashlib.sha1(text.encode()).hexdigest()
            stack.pop()
        return self.memo[net]


def base_name(name):
    return name.split("$")[0]


# -----------------------------------------------------------------------------
# Comparison
# -----------------------------------------------------------------------------

def flops_by_base(netlist):
    return {base_name(name): name for name in netlist.insts if netlist.is_flop(name)}


def changed_registers(old, new, failing):
    """Registers that the change adds, and those whose data input differs.

    A register differs when the equivalence check of the two netlists names
    its data input, or when its data cone reads an added register, which the
    check cannot pair and so leaves out."""
    old_flops = flops_by_base(old)
    new_flops = flops_by_base(new)
    added = sorted(name for base, name in new_flops.items() if base not in old_flops)
    removed = sorted(name for base, name in old_flops.items() if base not in new_flops)
    added_q = set()
    for name in added:
        for pin, net in new.insts[name][1].items():
            if pin in ("Q", "Q_N"):
                added_q.add(net)
    changed = []
    for base, name in sorted(new_flops.items()):
        if base not in old_flops:
            continue
        reads_added = bool(cone(new, [new.insts[name][1]["D"]])[1] & added_q)
        if reads_added or base in failing:
            changed.append((name, old_flops[base], ["D"]))
    unknown = failing - set(new_flops)
    if unknown:
        raise SystemExit(f"cone_patch: the check names registers that the netlist lacks: {sorted(unknown)[:5]}")
    return added, changed, removed


def cone(netlist, nets):
    gates = set()
    leaves = set()
    stack = list(nets)
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        driver = netlist.drivers.get(net)
        if driver is None or netlist.is_leaf_inst(driver[0]):
            leaves.add(net)
            continue
        gates.add(driver[0])
        cell, connections = netlist.insts[driver[0]]
        for pin, input_net in connections.items():
            if pin != driver[1]:
                stack.append(input_net)
    return gates, leaves


# -----------------------------------------------------------------------------
# Edit script
# -----------------------------------------------------------------------------

def tcl_name(name):
    return "{" + name + "}"


def write_tcl(path, old, new, added, changed):
    old_flops = flops_by_base(old)
    roots = []
    for name in added:
        for pin, net in new.insts[name][1].items():
            if pin in ("Q", "Q_N", "CLK"):
                continue
            roots.append((name, pin, net))
    for name, _, pins in changed:
        for pin in pins:
            if pin == "CLK":
                raise SystemExit(f"cone_patch: clock of {name} changed, which this script does not patch")
            roots.append((name, pin, new.insts[name][1][pin]))
    gates, leaves = cone(new, [net for _, _, net in roots])
    added_set = set(added)

    lines = ["# Generated by eco/cone_patch.py from the two synthesized netlists; do not edit",
             "set eco_gates {}", "set eco_flops {}", "set eco_nets {}", "set eco_rewired {}", ""]

    # leaves: nets of the start database
    lines.append("# Cone inputs")
    for net in sorted(leaves):
        driver = new.drivers.get(net)
        if driver is None:
            if net not in new.inputs:
                raise SystemExit(f"cone_patch: undriven net {net} in a changed cone")
            lines.append(f"eco_leaf_port {tcl_name(net)} {tcl_name(PREFIX + net)}")
            continue
        name, pin = driver
        if name in added_set:
            lines.append(f"eco_net {tcl_name(PREFIX + net)}")
            continue
        start_name = old_flops.get(base_name(name), name)
        lines.append(f"eco_leaf {tcl_name(start_name)} {pin} {tcl_name(PREFIX + net)}")
    lines.append("")

    # new gates, with nets of their own
    lines.append("# Cone gates")
    for name in sorted(gates):
        cell, connections = new.insts[name]
        lines.append(f"eco_gate {cell} {tcl_name(PREFIX + name)}")
        for pin, net in sorted(connections.items()):
            if net not in leaves:
                lines.append(f"eco_net {tcl_name(PREFIX + net)}")
            lines.append(f"eco_connect {tcl_name(PREFIX + name)} {pin} {tcl_name(PREFIX + net)}")
    lines.append("")

    # new registers, with the kit's scan twin
    lines.append("# Added registers")
    for name in added:
        cell, connections = new.insts[name]
        lines.append(f"eco_flop {cell} {tcl_name(name)}")
        for pin, net in sorted(connections.items()):
            if pin == "CLK":
                lines.append(f"eco_clock {tcl_name(name)} {tcl_name(clock_sibling(new, old_flops, name, net))}")
                continue
            if pin == "RESET_B" and net in leaves:
                sibling = reset_sibling(new, old_flops, name, net)
                if sibling:
                    lines.append(f"eco_pin_like {tcl_name(name)} RESET_B {tcl_name(sibling)}")
                    continue
            lines.append(f"eco_net {tcl_name(PREFIX + net)}")
            lines.append(f"eco_connect {tcl_name(name)} {pin} {tcl_name(PREFIX + net)}")
    lines.append("")

    # changed registers: the new cone drives the pin
    lines.append("# Changed registers")
    for name, start_name, pins in changed:
        for pin in pins:
            net = new.insts[name][1][pin]
            lines.append(f"eco_rewire {tcl_name(start_name)} {pin} {tcl_name(PREFIX + net)}")
    open(path, "w").write("\n".join(lines) + "\n")
    return gates, leaves, roots


# The register of the start database on the same net whose name shares the
# longest prefix with the new one: a register of the same unit, and so of the
# same clock branch and reset tree
def sibling(new, old_flops, name, net, pin_name):
    best = None
    best_length = -1
    for load, pin in new.loads.get(net, []):
        if pin != pin_name or not new.is_flop(load) or base_name(load) not in old_flops:
            continue
        length = len(os.path.commonprefix([load, name]))
        if length > best_length:
            best, best_length = old_flops[base_name(load)], length
    return best


def clock_sibling(new, old_flops, name, net):
    found = sibling(new, old_flops, name, net, "CLK")
    if found is None:
        raise SystemExit(f"cone_patch: no unchanged register shares clock net {net}")
    return found


def reset_sibling(new, old_flops, name, net):
    return sibling(new, old_flops, name, net, "RESET_B")


def read_failing(path):
    report = json.load(open(path))
    diagnosis = report.get("diagnosis")
    if not diagnosis or "failing" not in diagnosis or diagnosis.get("undecided", 1):
        raise SystemExit(f"cone_patch: {path} lists no decided failing points")
    failing = set()
    for point in diagnosis["failing"]:
        register, _, pin = point["candidate"].rpartition(":")
        if pin != "data":
            raise SystemExit(f"cone_patch: failing point {point['candidate']} is not a data input")
        failing.add(base_name(register))
    if len(failing) != diagnosis.get("failing_found"):
        raise SystemExit(f"cone_patch: {path} counts {diagnosis.get('failing_found')} failing points and lists {len(failing)}")
    return failing


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--failing", required=True, help="report of the equivalence check of the two netlists")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = read_directions(args.libs)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    failing = read_failing(args.failing)
    added, changed, removed = changed_registers(old, new, failing)
    if removed:
        raise SystemExit(f"cone_patch: {len(removed)} registers removed, which this script does not patch")
    if not added and not changed:
        raise SystemExit("cone_patch: the netlists have the same registers and cones")
    gates, leaves, roots = write_tcl(args.tcl, old, new, added, changed)

    with open(args.report, "w") as report:
        report.write(f"registers added   {len(added)}\n")
        report.write(f"registers changed {len(changed)}\n")
        report.write(f"cone gates        {len(gates)}\n")
        report.write(f"cone inputs       {len(leaves)}\n")
        for name in added:
            report.write(f"added   {name}\n")
        for name, start_name, pins in changed:
            report.write(f"changed {start_name} {' '.join(pins)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    sys.exit(main())
