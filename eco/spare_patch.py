#!/usr/bin/env python3
# =============================================================================
# spare_patch.py
# Changed cones as logic over the start database's nets
# =============================================================================
"""Derives a metal-only patch: the logic that the changed and added
registers of the new netlist need, written as a Verilog module whose inputs
are nets of the start database and whose outputs are the registers' new
data inputs, ready to be mapped onto spare cells.

An added register's data cone is copied as in cone_patch.py, with every net
that the start database computes already taken from it.  A changed
register's new data input is first tried as its old data input with one
term added: new = old | T where the change only sets, new = old & !T where
it only clears.  T is a conjunction of start-database nets or their
complements (and the added registers' outputs), grown from simulation
vectors and counterexamples until a SAT solver proves new == old | T on
both cones down to registers, ports and macro outputs.  A point that takes
no such term has its whole new cone copied.

usage: spare_patch.py OLD.v NEW.v LIB.. --failing REPORT.json --start START.v
                      --spares spare_ --verilog OUT.v --map OUT.json --report OUT.txt
"""

import argparse
import json
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cone_patch as cp  # noqa: E402

MAX_LITERALS = 8
MAX_ROUNDS = 200


# -----------------------------------------------------------------------------
# SAT queries over both netlists
# -----------------------------------------------------------------------------

def literal_term(prover, literal):
    side, net, positive = literal
    name = prover.define(side, net)
    return name if positive else f"(not {name})"


def patch_term(prover, literals):
    if not literals:
        return "true"
    terms = [literal_term(prover, literal) for literal in literals]
    return terms[0] if len(terms) == 1 else f"(and {' '.join(terms)})"


def solve(prover, assertion, nets):
    """A vector that meets the assertion, as {input key: bit}, or None when
    there is none; an undecided query stops the script."""
    prover.send("(push 1)")
    prover.send(f"(assert {assertion})")
    prover.send("(check-sat)")
    answer = prover.read_answer()
    model = None
    if answer == "sat":
        prover.counterexamples += 1
        keys = set()
        for side, net in nets:
            keys |= prover.inputs_of(side, net)
        keys = sorted(keys)
        prover.send(f"(get-value ({' '.join(prover.input_names[key] for key in keys)}))")
        values = dict(re.findall(r"\((i\d+) (true|false)\)", prover.read_answer()))
        by_name = {prover.input_names[key]: key for key in keys}
        model = {by_name[name]: int(value == "true") for name, value in values.items()}
    elif answer == "unsat":
        prover.proofs += 1
    else:
        raise SystemExit(f"spare_patch: the SAT solver gave '{answer[:80]}' on a patch query")
    prover.send("(pop 1)")
    return model


# -----------------------------------------------------------------------------
# One changed register: old data input and one added term
# -----------------------------------------------------------------------------

def find_term(functions, prover, old_net, new_net, candidates, log):
    """Literals of T and the form ('or' or 'and'), or None."""
    old_name = prover.define("old", old_net)
    new_name = prover.define("new", new_net)
    nets = [("old", old_net), ("new", new_net)]
    sets_only = solve(prover, f"(and {old_name} (not {new_name}))", nets) is None
    clears_only = solve(prover, f"(and {new_name} (not {old_name}))", nets) is None
    if sets_only == clears_only:
        return None
    form = "or" if sets_only else "and"

    # T must hold on every vector where the point changes, and fail on every
    # vector where the new value is the unchanged one that T would flip
    want = f"(and {new_name} (not {old_name}))" if form == "or" else f"(and {old_name} (not {new_name}))"
    model = solve(prover, want, nets)
    functions.add_vector(model)
    for _ in range(MAX_ROUNDS):
        functions.simulate()
        mask = (1 << functions.width) - 1
        old_value = functions.values["old"][old_net]
        new_value = functions.values["new"][new_net]
        changed = (new_value & ~old_value) if form == "or" else (old_value & ~new_value)
        off = (~new_value & ~old_value & mask) if form == "or" else (new_value & old_value)
        # literals true on every changed vector
        pool = []
        for side, net in candidates:
            value = functions.values[side].get(net)
            if value is None:
                continue
            if value & changed == changed:
                pool.append(((side, net, True), value))
            if ~value & mask & changed == changed:
                pool.append(((side, net, False), ~value & mask))
        literals = []
        alive = off
        while alive and len(literals) < MAX_LITERALS:
            best = max(pool, key=lambda item: (bin(alive & ~item[1]).count("1"), -len(item[0][1])))
            if not alive & ~best[1]:
                break
            literals.append(best[0])
            alive &= best[1]
        if alive:
            log(f"  no term of at most {MAX_LITERALS} literals separates the vectors")
            return None
        # proof, or one more vector
        term = patch_term(prover, literals)
        patched = f"(or {old_name} {term})" if form == "or" else f"(and {old_name} (not {term}))"
        literal_nets = [(side, net) for side, net, _ in literals]
        model = solve(prover, f"(not (= {new_name} {patched}))", nets + literal_nets)
        if model is None:
            return form, literals
        functions.add_vector(model)
        log(f"  {len(literals)} literals refuted, {functions.width} vectors")
    raise SystemExit(f"spare_patch: no proven term for {new_net} after {MAX_ROUNDS} rounds")


def exact_term(functions, prover, net, candidates, log):
    """Literals whose conjunction equals the new net, or its complement, as
    (negated, literals), or None."""
    name = prover.define("new", net)
    for negated in (False, True):
        target = f"(not {name})" if negated else name
        model = solve(prover, target, [("new", net)])
        if model is None:
            continue
        functions.add_vector(model)
        for _ in range(MAX_ROUNDS // 4):
            functions.simulate()
            mask = (1 << functions.width) - 1
            value = functions.values["new"][net]
            on = (~value & mask) if negated else value
            pool = []
            for side, other in candidates:
                other_value = functions.values[side].get(other)
                if other_value is None:
                    continue
                if other_value & on == on:
                    pool.append(((side, other, True), other_value))
                if ~other_value & mask & on == on:
                    pool.append(((side, other, False), ~other_value & mask))
            literals = []
            alive = ~on & mask
            while alive and len(literals) < 3 and pool:
                best = max(pool, key=lambda item: (bin(alive & ~item[1]).count("1"), -len(item[0][1])))
                if not alive & ~best[1]:
                    break
                literals.append(best[0])
                alive &= best[1]
            if alive:
                break
            term = patch_term(prover, literals)
            nets = [("new", net)] + [(side, other) for side, other, _ in literals]
            model = solve(prover, f"(not (= {target} {term}))", nets)
            if model is None:
                return negated, literals
            functions.add_vector(model)
    return None


# -----------------------------------------------------------------------------
# Where the term enters
# -----------------------------------------------------------------------------

def depths(netlist, functions):
    """Gates between each net and the registers, ports and macros."""
    memo = {}

    def depth(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in memo:
                stack.pop()
                continue
            gate = functions.gate(netlist, current)
            if gate is None:
                memo[current] = 0
                stack.pop()
                continue
            pending = [other for other in gate[2].values() if other not in memo]
            if pending:
                stack.extend(pending)
                continue
            memo[current] = 1 + max((memo[other] for other in gate[2].values()), default=0)
            stack.pop()
        return memo[net]
    return depth


def nand_inputs(tree):
    """Input pins of a function that is the complement of an AND of its
    pins, or None."""
    if tree[0] == "not" and tree[1][0] == "and" and all(part[0] == "pin" for part in tree[1][1]):
        return [part[1] for part in tree[1][1]]
    return None


# -----------------------------------------------------------------------------
# Patch module
# -----------------------------------------------------------------------------

def verilog_name(index, kind):
    return f"{kind}{index}"


def expression(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "1'b1" if tree[1] else "1'b0"
    if kind == "not":
        return f"~({expression(tree[1], pins)})"
    operator = {"and": " & ", "or": " | ", "xor": " ^ "}[kind]
    return "(" + operator.join(expression(part, pins) for part in tree[1]) + ")"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old")
    parser.add_argument("new")
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--failing", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--spares", required=True, help="prefix of the spare cells")
    parser.add_argument("--scope", default="u_core.u_",
                        help="registers whose fan-in nets may serve as literals: units of the changed registers")
    parser.add_argument("--timeout-ms", type=int, default=120000)
    parser.add_argument("--verilog", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = cp.read_directions(args.libs)
    old = cp.Netlist(args.old, directions)
    new = cp.Netlist(args.new, directions)
    old.drop_prefix(args.spares)
    named = {name for name in new.insts if not cp.GENERATED.match(name)}
    old.shared = new.shared = {name for name in old.insts if not cp.GENERATED.match(name)} & named
    failing, macro_pins = cp.read_failing(args.failing)
    if macro_pins:
        raise SystemExit(f"spare_patch: {len(macro_pins)} macro pins change, which a spare patch does not serve")
    added, changed, removed = cp.changed_registers(old, new, failing)
    if removed:
        raise SystemExit(f"spare_patch: {len(removed)} registers removed")
    functions = cp.Functions(old, new, cp.read_functions(args.libs[0]))
    prover = cp.Prover(functions, args.timeout_ms)
    start = cp.start_instances(args.start)
    functions.simulate()
    lines = []

    def log(text):
        lines.append(text)
        print(text, flush=True)

    # literal candidates: nets in the fan-in of the changed registers' units,
    # and the added registers' outputs
    old_flops = cp.flops_by_base(old)
    units = {".".join(name.split(".")[:2]) for name, _, _ in changed} | \
            {".".join(name.split(".")[:2]) for name in added}
    roots = [old.insts[name][1]["D"] for base, name in old_flops.items()
             if any(base.startswith(unit + ".") for unit in units)]
    gates, leaves = cp.cone(old, roots)
    candidates = set()
    for name in gates:
        for pin, net in old.insts[name][1].items():
            if old.drivers.get(net) == (name, pin):
                candidates.add(("old", net))
    candidates |= {("old", net) for net in leaves if net in old.drivers}
    for name in added:
        for pin in ("Q", "Q_N"):
            if pin in new.insts[name][1]:
                candidates.add(("new", new.insts[name][1][pin]))
    log(f"literal candidates {len(candidates)} in {', '.join(sorted(units))}")

    # changed registers: a term on the old data input
    terms = {}
    copied_roots = []
    for name, start_name, pins in changed:
        old_net = old.insts[start_name][1]["D"]
        new_net = new.insts[name][1]["D"]
        log(f"changed {start_name}")
        found = find_term(functions, prover, old_net, new_net, sorted(candidates), log)
        if found is None:
            log("  whole cone copied")
            copied_roots.append((name, start_name, new_net))
            continue
        form, literals = found
        log(f"  new = old {'|' if form == 'or' else '& !'} ({' & '.join(('' if p else '!') + n for _, n, p in literals)})")
        # A set term on the output of a NAND gate enters at the gate's
        # shallowest input instead, as new = !(a & b & c & !T): the term's
        # gates then stay off the data input's latest path
        entry = (start_name, "D", old_net)
        gate = functions.gate(old, old_net)
        pins = nand_inputs(gate[1]) if gate and form == "or" else None
        if pins:
            depth = depths(old, functions)
            pin = min(pins, key=lambda name: (depth(gate[2][name]), name))
            entry = (gate[0], pin, gate[2][pin])
            log(f"  enters at {gate[0]}/{pin} (depth {depth(gate[2][pin])} of "
                f"{', '.join(str(depth(gate[2][name])) for name in pins)})")
        terms[start_name] = (old_net, form, literals, entry)

    # added registers and whole copies: the cone, reusing start nets
    cover_roots = []
    for name in added:
        for pin, net in new.insts[name][1].items():
            if pin not in ("Q", "Q_N", "CLK", "RESET_B"):
                cover_roots.append(net)
    cover_roots += [net for _, _, net in copied_roots]
    rounds = []
    cone_gates, cone_leaves, reused = cp.reuse_cover(old, new, cover_roots, start, functions, prover,
                                                     rounds.append)
    log(f"copied gates {len(cone_gates)}, cone inputs {len(cone_leaves)}, nets reused {len(reused)}")

    # sub-cones of two gates or more that a conjunction of start nets gives
    gate_of = {}
    for gate in cone_gates:
        for pin, net in new.insts[gate][1].items():
            if new.drivers.get(net) == (gate, pin):
                gate_of[net] = gate

    def subcone(net, stop):
        gates = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current not in gate_of or current in stop or gate_of[current] in gates:
                continue
            gates.add(gate_of[current])
            stack.extend(n for p, n in new.insts[gate_of[current]][1].items() if n != current)
        return gates

    replaced = {}
    for net in sorted(gate_of, key=lambda n: (-len(subcone(n, set())), n)):
        reachable = set()
        for root in cover_roots:
            reachable |= subcone(root, set(replaced))
        if gate_of[net] not in reachable or len(subcone(net, set(replaced))) < 2:
            continue
        found = exact_term(functions, prover, net, sorted(candidates), log)
        if found:
            replaced[net] = found
            negated, literals = found
            log(f"  {net}: {'!' if negated else ''}({' & '.join(('' if p else '!') + n for _, n, p in literals)}) "
                f"in place of {len(subcone(net, set(replaced) - {net}))} gates")
    cone_gates = set()
    for root in cover_roots:
        cone_gates |= subcone(root, set(replaced))
    cone_leaves = {n for gate in cone_gates for p, n in new.insts[gate][1].items()
                   if n not in gate_of or n in replaced} - set(replaced)
    cone_leaves |= {n for n in cover_roots if n not in gate_of}
    prover.close()
    log(f"gates after conjunctions {len(cone_gates)}")

    # module ports: start nets by their driver, added registers' outputs
    inputs = {}
    added_q = {}
    for name in added:
        for pin in ("Q", "Q_N"):
            if pin in new.insts[name][1]:
                added_q[new.insts[name][1][pin]] = (name, pin)

    def start_tap(side, net):
        """Port name of a start-database net (or an added register's output)."""
        if side == "new" and net in added_q:
            key = ("flop", added_q[net][0], added_q[net][1])
        elif side == "new":
            if net in reused:
                driver = old.drivers[reused[net]]
            else:
                driver = new.drivers.get(net)
                if driver is None:
                    if net not in new.inputs:
                        raise SystemExit(f"spare_patch: undriven net {net}")
                    key = ("port", net, "")
                    return inputs.setdefault(key, verilog_name(len(inputs), "i"))
                driver = (old_flops.get(cp.base_name(driver[0]), driver[0]), driver[1])
            key = ("cell",) + driver
        else:
            key = ("cell",) + old.drivers[net]
        return inputs.setdefault(key, verilog_name(len(inputs), "i"))

    body = []
    net_names = {}

    def new_net_name(net):
        if net in replaced:
            if net not in net_names:
                name = net_names.setdefault(net, verilog_name(len(net_names), "n"))
                negated, literals = replaced[net]
                term = " & ".join((("" if positive else "~") + start_tap(side, other))
                                  for side, other, positive in literals)
                body.append(f"  assign {name} = {'~' if negated else ''}({term});")
            return net_names[net]
        if net in cone_leaves or net in reused or net in added_q:
            return start_tap("new", net)
        return net_names.setdefault(net, verilog_name(len(net_names), "n"))

    for gate in sorted(cone_gates):
        cell, connections = new.insts[gate]
        function = functions.functions.get(cell)
        if not function:
            raise SystemExit(f"spare_patch: cell {cell} of {gate} has no function")
        for pin, tree in function.items():
            pins = {p: new_net_name(n) for p, n in connections.items() if p != pin}
            body.append(f"  assign {new_net_name(connections[pin])} = {expression(tree, pins)};")

    # a data input that is a start net or an added register's output needs
    # no gate: the register takes that net
    outputs = []
    for index, name in enumerate(added):
        net = new.insts[name][1]["D"]
        port = verilog_name(index, "d")
        source = new_net_name(net)
        if source.startswith("i"):
            outputs.append({"port": None, "net": source, "register": name, "pin": "D", "kind": "added"})
            continue
        outputs.append({"port": port, "register": name, "pin": "D", "kind": "added"})
        body.append(f"  assign {port} = {source};")
    for index, (start_name, (old_net, form, literals, entry)) in enumerate(sorted(terms.items())):
        port = verilog_name(index, "r")
        inst, pin, entry_net = entry
        outputs.append({"port": port, "register": inst, "pin": pin, "kind": "changed"})
        term = " & ".join((("" if positive else "~") + start_tap(side, net)) for side, net, positive in literals)
        if pin != "D":
            body.append(f"  assign {port} = {start_tap('old', entry_net)} & ~({term});")
        elif form == "or":
            body.append(f"  assign {port} = {start_tap('old', old_net)} | ({term});")
        else:
            body.append(f"  assign {port} = {start_tap('old', old_net)} & ~({term});")
    for index, (name, start_name, net) in enumerate(copied_roots):
        port = verilog_name(index, "c")
        outputs.append({"port": port, "register": start_name, "pin": "D", "kind": "copied"})
        body.append(f"  assign {port} = {new_net_name(net)};")

    with open(args.verilog, "w") as out:
        out.write("// Generated by eco/spare_patch.py from the two netlists; do not edit\n")
        ports = sorted(inputs.values(), key=lambda n: int(n[1:])) + [o["port"] for o in outputs if o["port"]]
        out.write(f"module eco_patch ({', '.join(ports)});\n")
        for port in sorted(inputs.values(), key=lambda n: int(n[1:])):
            out.write(f"  input {port};\n")
        for output in outputs:
            if output["port"]:
                out.write(f"  output {output['port']};\n")
        for net in sorted(net_names.values(), key=lambda n: int(n[1:])):
            out.write(f"  wire {net};\n")
        out.write("\n".join(body) + "\nendmodule\n")

    # flops: clock and reset from the unchanged register that shares the net
    flops = []
    for name in added:
        connections = new.insts[name][1]
        flops.append({
            "register": name,
            "cell": new.insts[name][0],
            "clock_sibling": cp.clock_sibling(new, old_flops, name, connections["CLK"]),
            "reset_sibling": cp.reset_sibling(new, old_flops, name, connections["RESET_B"])
            if "RESET_B" in connections else None,
        })
    ports_map = {port: list(key) for key, port in inputs.items()}
    json.dump({"inputs": ports_map, "outputs": outputs, "flops": flops}, open(args.map, "w"), indent=1)
    with open(args.report, "w") as report:
        report.write("\n".join(lines) + "\n")
        report.write(f"registers added   {len(added)}\n")
        report.write(f"registers changed {len(changed)}\n")
        report.write(f"patch inputs      {len(inputs)}\n")
        report.write(f"proofs            {prover.proofs} equal, {prover.counterexamples} counterexamples, "
                     f"{prover.undecided} undecided\n")
        if prover.undecided:
            raise SystemExit("spare_patch: a proof was undecided")


if __name__ == "__main__":
    sys.exit(main())
