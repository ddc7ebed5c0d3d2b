#!/usr/bin/env python3
# =============================================================================
# spare_assign.py
# Spare cell for each gate and register of a patch
# =============================================================================
"""Chooses a spare cell for each cell of the mapped patch and for each added
register, and writes the database edits.

Every cell of the patch is pulled to the mean place of the pins it connects
to: the start database's drivers and registers stand fixed, the other
cells of the patch move with it.  The cell with the shortest way to a free
spare of its type then takes that spare and stands fixed, and the rest are
pulled again, until every cell has its spare.

usage: spare_assign.py MAPPED.v MAP.json START.def --tcl OUT.tcl --report OUT.txt
"""

import argparse
import json
import re
import sys

# Spare roles by cell, as the cluster names them
ROLES = {
    "sg13g2_nand2_1": "nand",
    "sg13g2_nor2_1": "nor",
    "sg13g2_inv_2": "inv",
    "sg13g2_buf_4": "buf",
    "sg13g2_mux2_1": "mux",
    "sg13g2_a21o_1": "aoi",
    "flop": "flop",
}
OUTPUT_PINS = {"Y", "X", "Q"}


def read_mapped(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    cells = []
    for cell, name, pins in re.findall(r"^\s*(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", text, re.M | re.S):
        connections = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]+)\s*\)", pins))
        cells.append({"cell": cell, "name": name, "pins": connections})
    assigns = re.findall(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;", text, re.M)
    return cells, assigns


def read_def(path):
    """Placed components: name -> (master, x, y), in database units."""
    places = {}
    units = None
    in_components = False
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if in_components:
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                name, master, x, y = match.groups()
                places[name.replace("\\", "")] = (master, int(x), int(y))
    if units is None or not places:
        raise SystemExit(f"spare_assign: no units or components in {path}")
    return places, units


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("mapped")
    parser.add_argument("map")
    parser.add_argument("start_def")
    parser.add_argument("--spares", default="spare_")
    parser.add_argument("--avoid", nargs="*", default=[], help="spares that the assignment passes over")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells, assigns = read_mapped(args.mapped)
    if assigns:
        raise SystemExit(f"spare_assign: the mapped patch joins nets directly ({assigns[:3]})")
    patch = json.load(open(args.map))
    places, units = read_def(args.start_def)

    free = {}
    for name, (master, x, y) in places.items():
        match = re.match(re.escape(args.spares) + r"(\d+)_([a-z]+)\d+$", name)
        if match and match.group(2) in ROLES.values() and name not in args.avoid:
            free.setdefault(match.group(2), []).append((name, x, y, int(match.group(1))))

    # objects to place: patch cells and added registers
    objects = []
    for cell in cells:
        if cell["cell"] not in ROLES:
            raise SystemExit(f"spare_assign: {cell['cell']} is no spare type")
        objects.append({"id": cell["name"], "role": ROLES[cell["cell"]], "pins": cell["pins"]})
    flop_of_register = {}
    for flop in patch["flops"]:
        flop_of_register[flop["register"]] = f"flop:{flop['register']}"
        objects.append({"id": f"flop:{flop['register']}", "role": "flop", "pins": {}, "flop": flop})

    # nets: members are (object id or None for fixed, place or None)
    nets = {}

    def join(net, member):
        nets.setdefault(net, []).append(member)

    fixed_driver = {}
    for port, key in patch["inputs"].items():
        kind, name, pin = key
        if kind == "cell":
            if name not in places:
                raise SystemExit(f"spare_assign: start cell {name} is not placed")
            join(port, ("fixed", places[name][1:]))
            fixed_driver[port] = (name, pin)
        elif kind == "flop":
            join(port, (flop_of_register[name], None))
        else:
            raise SystemExit(f"spare_assign: patch input {port} is a port, which this script does not tap")
    for obj in objects:
        for pin, net in obj["pins"].items():
            join(net, (obj["id"], None))
    # a register also joins its clock and reset trees near its siblings,
    # whose leaves it takes, so each sibling pulls as two pins do
    for flop in patch["flops"]:
        for key in ("clock_sibling", "reset_sibling"):
            sibling = flop[key]
            if sibling not in places:
                raise SystemExit(f"spare_assign: sibling {sibling} is not placed")
            join(f"{key}:{flop['register']}", (flop_of_register[flop["register"]], None))
            for _ in range(2):
                join(f"{key}:{flop['register']}", ("fixed", places[sibling][1:]))
    for output in patch["outputs"]:
        register = output["register"]
        if output["kind"] == "added":
            member = (flop_of_register[register], None)
        else:
            if register not in places:
                raise SystemExit(f"spare_assign: changed register {register} is not placed")
            member = ("fixed", places[register][1:])
        join(output["port"] or output["net"], member)

    # pull and assign
    by_id = {obj["id"]: obj for obj in objects}
    position = {}
    assigned = {}
    fixed_points = [member[1] for members in nets.values() for member in members if member[0] == "fixed"]
    centre = (sum(p[0] for p in fixed_points) / len(fixed_points), sum(p[1] for p in fixed_points) / len(fixed_points))
    for obj in objects:
        position[obj["id"]] = centre

    def neighbours(obj_id):
        points = []
        for members in nets.values():
            if not any(member[0] == obj_id for member in members):
                continue
            for member in members:
                if member[0] == obj_id:
                    continue
                if member[0] == "fixed":
                    points.append(member[1])
                else:
                    points.append(position[member[0]])
        return points

    def pull():
        for _ in range(100):
            for obj in objects:
                if obj["id"] in assigned:
                    continue
                points = neighbours(obj["id"])
                if points:
                    position[obj["id"]] = (sum(p[0] for p in points) / len(points),
                                           sum(p[1] for p in points) / len(points))

    used = set()
    while len(assigned) < len(objects):
        pull()
        best = None
        for obj in objects:
            if obj["id"] in assigned:
                continue
            x, y = position[obj["id"]]
            for name, sx, sy, cluster in free.get(obj["role"], []):
                if name in used:
                    continue
                distance = abs(sx - x) + abs(sy - y)
                if best is None or distance < best[0]:
                    best = (distance, obj["id"], name, sx, sy, cluster)
        if best is None:
            raise SystemExit("spare_assign: no free spare for the remaining cells")
        _, obj_id, name, sx, sy, cluster = best
        assigned[obj_id] = (name, cluster)
        used.add(name)
        position[obj_id] = (sx, sy)

    # edit script
    lines = ["# Generated by eco/spare_assign.py from the mapped patch and release 1.3's DEF; do not edit", ""]
    lines.append("# Nets of the start database")
    for port, key in sorted(patch["inputs"].items(), key=lambda item: int(item[0][1:])):
        if key[0] == "cell":
            lines.append(f"eco3_tap {port} {{{key[1]}}} {key[2]}")
    lines.append("")
    lines.append("# Registers")
    for flop in patch["flops"]:
        spare, _ = assigned[flop_of_register[flop["register"]]]
        lines.append(f"eco3_register {spare} {{{flop['register']}}} {{{flop['clock_sibling']}}} "
                     f"{{{flop['reset_sibling']}}}")
        for port, key in patch["inputs"].items():
            if key[0] == "flop" and key[1] == flop["register"]:
                lines.append(f"eco3_output {spare} {key[2] if key[2] != 'Q_N' else 'Q_N'} {port}")
    lines.append("")
    lines.append("# Gate outputs, then gate inputs")
    gates = [obj for obj in objects if obj["role"] != "flop"]
    for obj in gates:
        spare, _ = assigned[obj["id"]]
        for pin, net in sorted(obj["pins"].items()):
            if pin in OUTPUT_PINS:
                lines.append(f"eco3_output {spare} {pin} {net}")
    for obj in gates:
        spare, _ = assigned[obj["id"]]
        for pin, net in sorted(obj["pins"].items()):
            if pin not in OUTPUT_PINS:
                lines.append(f"eco3_input {spare} {pin} {net}")
    lines.append("")
    lines.append("# Data inputs")
    for output in patch["outputs"]:
        net = output["port"] or output["net"]
        if output["kind"] == "added":
            spare, _ = assigned[flop_of_register[output["register"]]]
            lines.append(f"eco3_input {spare} D {net}")
        else:
            lines.append(f"eco3_rewire {{{output['register']}}} {output['pin']} {net}")
    open(args.tcl, "w").write("\n".join(lines) + "\n")

    # report: each spare with its cluster and its way to the fixed pins
    with open(args.report, "w") as report:
        report.write("spare cell                 type  cluster  x um      y um      for\n")
        counts = {}
        for obj in objects:
            spare, cluster = assigned[obj["id"]]
            _, sx, sy = places[spare]
            counts[obj["role"]] = counts.get(obj["role"], 0) + 1
            what = obj["flop"]["register"] if obj["role"] == "flop" else obj["id"]
            report.write(f"{spare:26s} {obj['role']:5s} {cluster:7d}  {sx / units:8.1f}  {sy / units:8.1f}  {what}\n")
        left = {role: len(spares) - counts.get(role, 0) for role, spares in free.items()}
        report.write("used " + ", ".join(f"{role} {count}" for role, count in sorted(counts.items())) + "\n")
        report.write("left " + ", ".join(f"{role} {count}" for role, count in sorted(left.items())) + "\n")
    print(open(args.report).read(), end="")


if __name__ == "__main__":
    sys.exit(main())
