#!/usr/bin/env python3
# =============================================================================
# cone_patch.py
# Changed register cones as an edit script
# =============================================================================
"""Compares two synthesized netlists register by register and writes the
fan-in cones of the changed registers and macro input pins as a Tcl script
of database edits.

Each net of a new cone that computes the same function as a net of the old
netlist, whose driver the start database still holds, is taken from the
database instead of being copied: candidates come from a bit-parallel
simulation of both netlists on shared random register, port and macro
values, and each candidate that the patch uses is proven equal by a SAT
solver (z3) on both cones down to those shared inputs.  A counterexample
becomes one more simulation vector; an undecided proof rejects the
candidate.

usage: cone_patch.py OLD.v NEW.v LIB.. --failing REPORT.json --start START.v
                     --tcl OUT.tcl --report OUT.txt [--prefix eco1_]
"""

import argparse
import hashlib
import json
import os
import random
import re
import subprocess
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
        self.shared = None

    # Spare cells are no part of the logic: their outputs drive nothing and
    # their inputs sit on tie nets of their own
    def drop_prefix(self, prefix, keep=()):
        for name in [name for name in self.insts if name.startswith(prefix) and name not in keep]:
            cell, connections = self.insts.pop(name)
            for pin, net in connections.items():
                if self.drivers.get(net) == (name, pin):
                    del self.drivers[net]
                elif (name, pin) in self.loads.get(net, []):
                    self.loads[net].remove((name, pin))

    def rename(self, name, new_name):
        cell, connections = self.insts.pop(name)
        self.insts[new_name] = (cell, connections)
        for pin, net in connections.items():
            if self.drivers.get(net) == (name, pin):
                self.drivers[net] = (new_name, pin)
            self.loads[net] = [(new_name if load == name else load, load_pin) for load, load_pin in self.loads.get(net, [])]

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
        if self.is_flop(name):
            return True
        return not GENERATED.match(name) and (self.shared is None or name in self.shared)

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


def changed_registers(old, new, failing, macro_pins=()):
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

    # Macro input pins: the same macro in both netlists, now on a new net
    pins_of = {}
    for name, pin in sorted(macro_pins):
        for netlist in (old, new):
            if name not in netlist.insts or netlist.is_flop(name) or GENERATED.match(name):
                raise SystemExit(f"cone_patch: failing point {name}.{pin} is no macro of both netlists")
            if pin not in netlist.insts[name][1]:
                raise SystemExit(f"cone_patch: macro {name} has no pin {pin}")
        pins_of.setdefault(name, []).append(pin)
    for name, pins in sorted(pins_of.items()):
        changed.append((name, name, pins))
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
# Cell functions
# -----------------------------------------------------------------------------

def parse_function(text):
    """Liberty function text as a tree: ('pin', name), ('const', 0|1),
    ('not', a), ('and'|'or'|'xor', [a, b, ..])."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!*+^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() == "+":
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else ("or", terms)

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        return terms[0] if len(terms) == 1 else ("xor", terms)

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "^", ")"):
            if peek() == "*":
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else ("and", terms)

    def parse_unary():
        token = take()
        if token == "!":
            node = ("not", parse_unary())
        elif token == "(":
            node = parse_or()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise ValueError(f"unexpected '{token}' in function {text}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if peek() is not None:
        raise ValueError(f"trailing text in function {text}")
    return tree


def read_functions(path):
    """Combinational output functions of a cell library: cell -> pin -> tree."""
    functions = {}
    cell = None
    pin = None
    for line in open(path, errors="replace"):
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r"\s*function\s*:\s*\"(.*)\"", line)
        if match and cell and pin:
            text = match.group(1)
            if "IQ" in text:
                functions.setdefault(cell, {})[pin] = None
            else:
                functions.setdefault(cell, {})[pin] = parse_function(text)
    # a cell with a state function (a flop, a latch, a clock gate) is no gate
    return {cell: pins for cell, pins in functions.items() if None not in pins.values()}


def eval_tree(tree, values, mask):
    kind = tree[0]
    if kind == "pin":
        return values[tree[1]]
    if kind == "const":
        return mask if tree[1] else 0
    if kind == "not":
        return ~eval_tree(tree[1], values, mask) & mask
    parts = [eval_tree(part, values, mask) for part in tree[1]]
    result = parts[0]
    for part in parts[1:]:
        if kind == "and":
            result &= part
        elif kind == "or":
            result |= part
        else:
            result ^= part
    return result


def smt_tree(tree, names):
    kind = tree[0]
    if kind == "pin":
        return names[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {smt_tree(tree[1], names)})"
    return f"({kind} {' '.join(smt_tree(part, names) for part in tree[1])})"


# -----------------------------------------------------------------------------
# Functional reuse of the start database's nets
# -----------------------------------------------------------------------------

class Functions:
    """Both netlists over shared inputs: registers (by name), ports and named
    cells (by name and pin)."""

    def __init__(self, old, new, functions, seed=1, width=512):
        self.netlists = {"old": old, "new": new}
        self.functions = functions
        self.random = random.Random(seed)
        self.width = width
        self.inputs = {}
        self.values = {}

    def gate(self, netlist, net):
        """The driving gate of a net and its function, or None for an input."""
        driver = netlist.drivers.get(net)
        if driver is None or netlist.is_leaf_inst(driver[0]):
            return None
        cell, connections = netlist.insts[driver[0]]
        pins = self.functions.get(cell)
        if not pins or driver[1] not in pins:
            return None
        return driver[0], pins[driver[1]], {pin: other for pin, other in connections.items() if pin != driver[1]}

    def input_key(self, netlist, net):
        """Shared input of a net, and whether the net is its complement."""
        driver = netlist.drivers.get(net)
        if driver is None:
            return ("port", net), False
        name, pin = driver
        if pin == "Q_N" and netlist.is_flop(name):
            return ("Q", base_name(name)), True
        return (pin, base_name(name)), False

    def input_value(self, key):
        if key not in self.inputs:
            self.inputs[key] = self.random.getrandbits(self.width)
        return self.inputs[key]

    def simulate(self):
        mask = (1 << self.width) - 1
        for side, netlist in self.netlists.items():
            values = {}
            for start in netlist.drivers:
                stack = [start]
                while stack:
                    net = stack[-1]
                    if net in values:
                        stack.pop()
                        continue
                    gate = self.gate(netlist, net)
                    if gate is None:
                        key, inverted = self.input_key(netlist, net)
                        value = self.input_value(key)
                        values[net] = ~value & mask if inverted else value
                        stack.pop()
                        continue
                    _, tree, inputs = gate
                    pending = [other for other in inputs.values() if other not in values]
                    if pending:
                        stack.extend(pending)
                        continue
                    values[net] = eval_tree(tree, {pin: values[other] for pin, other in inputs.items()}, mask)
                    stack.pop()
            self.values[side] = values

    def add_vector(self, assignment):
        """One more simulation vector: the given inputs, the rest random."""
        position = self.width
        self.width += 1
        for key in self.inputs:
            bit = assignment[key] if key in assignment else self.random.getrandbits(1)
            self.inputs[key] |= bit << position


class Prover:
    """Equality of two nets on shared inputs, by z3 over a pipe."""

    def __init__(self, functions, timeout_ms):
        self.functions = functions
        self.names = {}
        self.input_names = {}
        self.process = subprocess.Popen(["z3", "-in", "-smt2"], stdin=subprocess.PIPE, stdout=subprocess.PIPE,
                                        stderr=subprocess.STDOUT, text=True, bufsize=1)
        self.send(f"(set-option :timeout {timeout_ms})")
        self.proofs = 0
        self.counterexamples = 0
        self.undecided = 0

    def send(self, text):
        self.process.stdin.write(text + "\n")

    def read_answer(self):
        self.process.stdin.flush()
        text = ""
        depth = 0
        while True:
            line = self.process.stdout.readline()
            if not line:
                raise SystemExit("cone_patch: the SAT solver ended early")
            text += line
            depth += line.count("(") - line.count(")")
            if depth <= 0 and text.strip():
                break
        if text.lstrip().startswith("(error"):
            raise SystemExit(f"cone_patch: the SAT solver refused a query: {text.strip()[:300]}")
        return text.strip()

    def define(self, side, net):
        netlist = self.functions.netlists[side]
        stack = [net]
        while stack:
            current = stack[-1]
            if (side, current) in self.names:
                stack.pop()
                continue
            gate = self.functions.gate(netlist, current)
            if gate is None:
                key, inverted = self.functions.input_key(netlist, current)
                if key not in self.input_names:
                    self.input_names[key] = f"i{len(self.input_names)}"
                    self.send(f"(declare-const {self.input_names[key]} Bool)")
                name = self.input_names[key]
                self.names[(side, current)] = f"(not {name})" if inverted else name
                stack.pop()
                continue
            _, tree, inputs = gate
            pending = [other for other in inputs.values() if (side, other) not in self.names]
            if pending:
                stack.extend(pending)
                continue
            name = f"{side[0]}{len(self.names)}"
            expression = smt_tree(tree, {pin: self.names[(side, other)] for pin, other in inputs.items()})
            self.send(f"(define-fun {name} () Bool {expression})")
            self.names[(side, current)] = name
            stack.pop()
        return self.names[(side, net)]

    def inputs_of(self, side, net):
        netlist = self.functions.netlists[side]
        keys = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            gate = self.functions.gate(netlist, current)
            if gate is None:
                keys.add(self.functions.input_key(netlist, current)[0])
            else:
                stack.extend(gate[2].values())
        return keys

    def equal(self, new_net, old_net):
        """True when proven equal; otherwise False, with a counterexample
        added to the simulation where the solver gave one."""
        new_name = self.define("new", new_net)
        old_name = self.define("old", old_net)
        self.send("(push 1)")
        self.send(f"(assert (not (= {new_name} {old_name})))")
        self.send("(check-sat)")
        answer = self.read_answer()
        result = False
        if answer == "unsat":
            self.proofs += 1
            result = True
        elif answer == "sat":
            self.counterexamples += 1
            keys = sorted(self.inputs_of("new", new_net) | self.inputs_of("old", old_net))
            self.send(f"(get-value ({' '.join(self.input_names[key] for key in keys)}))")
            model = dict(re.findall(r"\((i\d+) (true|false)\)", self.read_answer()))
            by_name = {self.input_names[key]: key for key in keys}
            self.functions.add_vector({by_name[name]: int(value == "true") for name, value in model.items()})
        elif answer == "unknown":
            self.undecided += 1
        else:
            raise SystemExit(f"cone_patch: unexpected answer of the SAT solver: {answer[:200]}")
        self.send("(pop 1)")
        return result

    def close(self):
        self.send("(exit)")
        self.process.stdin.flush()
        self.process.wait(timeout=60)


def start_instances(path):
    """Instance names of the start database's netlist."""
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    return {name.lstrip("\\") for name in re.findall(r"^\s*\w+\s+(\\\S+|\w+)\s*\(", text, re.M)}


def single_input(tree):
    while tree[0] == "not":
        tree = tree[1]
    return tree[0] in ("pin", "const")


def reuse_cover(old, new, roots, start, functions, prover, log):
    """Gates of the new cones that the patch copies, the cones' inputs, and
    the new nets taken from the start database (new net -> old net)."""
    refuted = set()
    proven = {}
    rounds = 0
    while True:
        rounds += 1
        functions.simulate()
        old_values = functions.values["old"]
        new_values = functions.values["new"]
        # A net that an inverter or a buffer drives is not taken: copying it
        # costs one cell, while taking it ties the new cone to the old
        # cell's place, load and buffer tree
        index = {}
        for net in old.drivers:
            driver = old.drivers[net]
            gate = functions.gate(old, net)
            if driver[0] not in start or gate is None or single_input(gate[1]):
                continue
            index.setdefault(old_values[net], []).append(net)
        gates, leaves, reused = set(), set(), {}
        pending = []
        seen = set()
        stack = list(roots)
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            gate = functions.gate(new, net)
            driver = new.drivers.get(net)
            if gate is None and (driver is None or new.is_leaf_inst(driver[0])):
                leaves.add(net)
                continue
            candidates = [other for other in index.get(new_values[net], []) if (net, other) not in refuted]
            if net in proven and proven[net] in candidates:
                reused[net] = proven[net]
                continue
            if candidates:
                reused[net] = candidates[0]
                pending.append((net, candidates[0]))
                continue
            gates.add(driver[0])
            cell, connections = new.insts[driver[0]]
            for pin, other in connections.items():
                if pin != driver[1]:
                    stack.append(other)
        log(f"round {rounds}: {len(gates)} gates, {len(reused)} nets reused, {len(pending)} to prove, "
            f"{functions.width} vectors")
        if not pending:
            return gates, leaves, reused
        for net, other in pending:
            if prover.equal(net, other):
                proven[net] = other
            else:
                refuted.add((net, other))


# -----------------------------------------------------------------------------
# Edit script
# -----------------------------------------------------------------------------

def tcl_name(name):
    return "{" + name + "}"


def write_tcl(path, old, new, added, changed, cover, start_names=None):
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
    gates, leaves, reused = cover([net for _, _, net in roots])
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

    # nets of the cones that the start database computes already
    lines.append("# Nets taken from the start database, proven equal")
    for net in sorted(reused):
        name, pin = old.drivers[reused[net]]
        lines.append(f"eco_leaf {tcl_name(name)} {pin} {tcl_name(PREFIX + net)}")
    lines.append("")

    # new gates, with nets of their own
    lines.append("# Cone gates")
    for name in sorted(gates):
        cell, connections = new.insts[name]
        lines.append(f"eco_gate {cell} {tcl_name(PREFIX + name)}")
        for pin, net in sorted(connections.items()):
            if net not in leaves and net not in reused:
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
            if pin == "RESET_B" and (net in leaves or net in reused):
                sibling = reset_sibling(new, old_flops, name, net)
                if sibling:
                    lines.append(f"eco_pin_like {tcl_name(name)} RESET_B {tcl_name(sibling)}")
                    continue
            if net not in reused:
                lines.append(f"eco_net {tcl_name(PREFIX + net)}")
            lines.append(f"eco_connect {tcl_name(name)} {pin} {tcl_name(PREFIX + net)}")
    lines.append("")

    # changed registers: the new cone drives the pin
    lines.append("# Changed registers")
    for name, start_name, pins in changed:
        for pin in pins:
            net = new.insts[name][1][pin]
            lines.append(f"eco_rewire {tcl_name(start_name)} {pin} {tcl_name(PREFIX + net)}")

    # registers that stand in the start database under a spare cell's name
    if start_names:
        words = {tcl_name(name): tcl_name(start) for name, start in start_names.items()}
        lines = [" ".join(words.get(word, word) for word in line.split(" ")) for line in lines]
    open(path, "w").write("\n".join(lines) + "\n")
    return gates, leaves, reused, roots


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


def read_failing(path, short_list=False):
    """Registers whose data input differs, and macro input pins that differ
    (named INSTANCE.PIN by the check). With short_list the check may list
    fewer points than it counts."""
    report = json.load(open(path))
    diagnosis = report.get("diagnosis")
    if not diagnosis or "failing" not in diagnosis or diagnosis.get("undecided", 1):
        raise SystemExit(f"cone_patch: {path} lists no decided failing points")
    failing = set()
    macro_pins = set()
    for point in diagnosis["failing"]:
        candidate = point["candidate"]
        register, _, pin = candidate.rpartition(":")
        if register and pin == "data":
            failing.add(base_name(register))
            continue
        name, _, pin = candidate.rpartition(".")
        if ":" in candidate or not name or not re.fullmatch(r"[A-Z][A-Z0-9_]*(\[\d+\])?", pin):
            raise SystemExit(f"cone_patch: failing point {candidate} is neither a data input nor a macro pin")
        macro_pins.add((name, pin))
    listed = len(failing) + len(macro_pins)
    if listed > diagnosis.get("failing_found") or (listed < diagnosis.get("failing_found") and not short_list):
        raise SystemExit(f"cone_patch: {path} counts {diagnosis.get('failing_found')} failing points and lists "
                         f"{len(failing) + len(macro_pins)}")
    return failing, macro_pins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--failing", required=True, help="report of the equivalence check of the two netlists")
    parser.add_argument("--start", required=True, help="netlist of the start database")
    parser.add_argument("--seed", type=int, default=1, help="seed of the simulation vectors")
    parser.add_argument("--timeout-ms", type=int, default=60000, help="time limit of one proof")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--prefix", default=PREFIX, help="start of the names of new cells and nets")
    parser.add_argument("--spares", default=None,
                        help="prefix of the start database's spare cells, which are left out of the old netlist")
    parser.add_argument("--spare-map", default=None,
                        help="assignment report of an earlier metal-only change: the spares that it used stay, "
                             "and its spare flops are read as the registers that they hold")
    parser.add_argument("--short-list", action="store_true",
                        help="the check may list fewer failing points than it counts, where the others read "
                             "an added register")
    parser.add_argument("--layout-old", action="store_true",
                        help="the old netlist is a layout's: its named cells that the new netlist lacks "
                             "(repair buffers, clock and hold cells) are gates, not cone inputs")
    args = parser.parse_args()
    globals()["PREFIX"] = args.prefix

    directions = read_directions(args.libs)
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    # Spare cells that an earlier change used stay, and its spare flops take
    # the names of the registers that they hold
    used = {}
    if args.spare_map:
        for line in open(args.spare_map):
            words = line.split()
            if len(words) == 6 and args.spares and words[0].startswith(args.spares) and words[0] in old.insts:
                used[words[0]] = words[5] if words[1] == "flop" else None
        if not used:
            raise SystemExit(f"cone_patch: {args.spare_map} names no used spare of the old netlist")
    if args.spares:
        old.drop_prefix(args.spares, keep=used)
    start_names = {}
    for spare, register in used.items():
        if register:
            old.rename(spare, register)
            start_names[register] = spare
    if args.layout_old:
        named = {name for name in new.insts if not GENERATED.match(name)}
        old.shared = new.shared = {name for name in old.insts if not GENERATED.match(name)} & named
    failing, macro_pins = read_failing(args.failing, args.short_list)
    added, changed, removed = changed_registers(old, new, failing, macro_pins)

    # The registers that read an added register are taken as changed anyway,
    # and with them the changed endpoints must reach the check's count
    found = json.load(open(args.failing))["diagnosis"]["failing_found"]
    endpoints = sum(len(pins) for _, _, pins in changed)
    if endpoints < found:
        raise SystemExit(f"cone_patch: the check counts {found} failing points, and the patch changes {endpoints}")
    if removed:
        raise SystemExit(f"cone_patch: {len(removed)} registers removed, which this script does not patch")
    if not added and not changed:
        raise SystemExit("cone_patch: the netlists have the same registers and cones")
    functions = Functions(old, new, read_functions(args.libs[0]), seed=args.seed)
    prover = Prover(functions, args.timeout_ms)
    start = start_instances(args.start)
    rounds = []

    def cover(roots):
        return reuse_cover(old, new, roots, start, functions, prover, rounds.append)

    gates, leaves, reused, roots = write_tcl(args.tcl, old, new, added, changed, cover, start_names)
    prover.close()
    full_gates, _ = cone(new, [net for _, _, net in roots])

    with open(args.report, "w") as report:
        report.write(f"registers added   {len(added)}\n")
        report.write(f"registers changed {len(changed)}\n")
        report.write(f"cone gates        {len(gates)}\n")
        report.write(f"cone inputs       {len(leaves)}\n")
        report.write(f"nets reused       {len(reused)}\n")
        report.write(f"whole cone gates  {len(full_gates)}\n")
        report.write(f"proofs            {prover.proofs} equal, {prover.counterexamples} counterexamples, "
                     f"{prover.undecided} undecided\n")
        for line in rounds:
            report.write(f"reuse {line}\n")
        for name in added:
            report.write(f"added   {name}\n")
        for name, start_name, pins in changed:
            report.write(f"changed {start_name} {' '.join(pins)}\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    sys.exit(main())
