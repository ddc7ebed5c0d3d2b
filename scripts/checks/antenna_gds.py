#!/usr/bin/env python3
# =============================================================================
# antenna_gds.py
# Antenna ratios on the GDS, each layer counted until a diffusion joins it
# =============================================================================
"""usage: antenna_gds.py [GDS TOPCELL [DEF]]

Runs the kit's antenna deck on GDS, changed in three places so that a
driver's or diode's diffusion protects a gate only from the first layer on
which the net reaches it: the net's metal area on a layer counts while no
diffusion is joined at that layer, and the deck's one diode flag for the
whole net is dropped.  The deck is read from the kit at run time and the
copy is written into the check's build folder.  The metal and gates inside
the macros are in the GDS, so they count too.  Each marker gate is named
by the DEF's instance whose box holds it, where a DEF is given.  Without
arguments it reads release 1.1's final GDS and DEF.

Passes only when the deck ran to its end, wrote every rule's category and
marked no gate.  The limit is the kit's: cumulative metal over gate area of
200 (Ant.b), with the deck's other antenna rules as the kit states them.
"""

import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

NAME = "antenna_gds"
BUILD = os.environ.get("CHECKS_BUILD", "build/checks")
THREADS = os.environ.get("CHECK_THREADS", "8")
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

# The three changes of the kit's deck, each of which must match
CHANGES = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
]


def fail(message):
    print(f"FAIL {NAME}: {message}")
    sys.exit(1)


def strict_deck(out_path):
    deck_dir = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
    kit_deck = os.path.join(deck_dir, "antenna.drc")
    if not os.path.isfile(kit_deck):
        fail(f"no kit antenna deck at {kit_deck}")
    text = open(kit_deck).read()
    for old, new in CHANGES:
        if text.count(old) != 1:
            fail(f"the kit's antenna deck holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)
    text, count = re.subn(r"(?m)^( *)script_dir = .*$", lambda m: f"{m.group(1)}script_dir = '{deck_dir}'", text)
    if count != 1:
        fail(f"the kit's antenna deck sets script_dir {count} times, not once")
    with open(out_path, "w") as out:
        out.write(text)


# -----------------------------------------------------------------------------
# Instances of the DEF
# -----------------------------------------------------------------------------

def lef_sizes():
    flow = os.environ.get("FLOW_HOME", "")
    pdk = os.environ.get("PDK_ROOT", "")
    paths = [os.path.join(flow, "platforms/ihp-sg13g2/lef", name)
             for name in ("sg13g2_stdcell.lef", "sg13g2_io.lef", "bondpad_70x70.lef")]
    sram = os.path.join(pdk, "ihp-sg13g2/libs.ref/sg13g2_sram/lef")
    if os.path.isdir(sram):
        paths += [os.path.join(sram, name) for name in sorted(os.listdir(sram)) if name.endswith(".lef")]
    sizes = {}
    for path in paths:
        if not os.path.isfile(path):
            fail(f"no LEF {path}")
        macro = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3].rstrip(";")))
    return sizes


def def_instances(def_path):
    sizes = lef_sizes()
    units = None
    boxes = []
    in_components = False
    pending = ""
    for line in open(def_path):
        if units is None:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
        if line.startswith("COMPONENTS"):
            in_components = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if not in_components:
            continue
        pending += line
        if ";" not in line:
            continue
        statement, pending = pending, ""
        match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)",
                         statement, re.S)
        if not match:
            continue
        name, master, x, y, orient = match.groups()
        if master not in sizes:
            fail(f"no LEF size for {master} of {name}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        x0, y0 = int(x) / units, int(y) / units
        boxes.append((x0, y0, x0 + width, y0 + height, name.replace("\\", ""), master))
    if units is None or not boxes:
        fail(f"no placed component in {def_path}")
    return boxes


def locate(boxes, x, y):
    inside = [box for box in boxes if box[0] <= x <= box[2] and box[1] <= y <= box[3]]
    if not inside:
        return "outside every instance", ""
    inside.sort(key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    return inside[0][4], inside[0][5]


# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

def read_report(path):
    root = ElementTree.parse(path).getroot()
    categories = [element.findtext("name") for element in root.iter("category")]
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [value.text or "" for value in item.iter("value")]
        items.append((category, values))
    return categories, items


def centre(values):
    for value in values:
        points = re.findall(r"(-?\d+(?:\.\d+)?),(-?\d+(?:\.\d+)?)", value)
        if points and value.split(":")[0].strip() in ("polygon", "box", "edge-pair", "edge"):
            xs = [float(p[0]) for p in points]
            ys = [float(p[1]) for p in points]
            return (min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2
    return None


# The cumulative ratio of a metal rule: the sum of the layer ratios from
# Metal1 to that metal, which the deck writes as the marker's properties
def ratio_of(category, values):
    match = re.match(r"Ant\.[be]_(\w+)$", category)
    if not match or match.group(1) not in METALS:
        return None
    props = {}
    for value in values:
        found = re.match(r"\s*\[#(\w+)\]\s+\w+:\s+(\S+)", value)
        if found:
            props[found.group(1)] = float(found.group(2))
    layers = ["m1", "m2", "m3", "m4", "m5", "tm1", "tm2"][:METALS.index(match.group(1)) + 1]
    if any(f"{layer}_ratio" not in props for layer in layers):
        return None
    return sum(props[f"{layer}_ratio"] for layer in layers)


def main():
    arguments = sys.argv[1:] or ["build/volans/final.gds", "volans_chip", "build/volans/final.def"]
    if len(arguments) not in (2, 3):
        fail(__doc__.splitlines()[0])
    gds, top = arguments[0], arguments[1]
    def_path = arguments[2] if len(arguments) == 3 else ""
    if not os.path.isfile(gds):
        fail(f"no GDS {gds}")
    os.makedirs(BUILD, exist_ok=True)
    deck = os.path.join(BUILD, "antenna_strict.drc")
    report = os.path.join(BUILD, "antenna_gds.lyrdb")
    log = os.path.join(BUILD, "antenna_gds.klayout.log")
    strict_deck(deck)
    if os.path.exists(report):
        os.remove(report)
    start = time.time()
    with open(log, "w") as out:
        status = subprocess.call(["klayout", "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
                                  "-rd", f"report={report}", "-rd", f"threads={THREADS}"],
                                 stdout=out, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    if status != 0:
        fail(f"the deck ended with status {status} after {seconds:.0f} s, see {log}")
    if not os.path.isfile(report):
        fail(f"the deck wrote no report {report}")
    categories, items = read_report(report)
    wanted = [f"Ant.b_{metal}" for metal in METALS] + ["Ant.a", "Ant.c"]
    missing = [name for name in wanted if not any(name == (c or "").strip("'") for c in categories)]
    if missing:
        fail(f"the report holds no category {', '.join(missing)}")
    print(f"deck: {os.path.basename(deck)} on {gds} ({top}), {seconds:.0f} s, {len(categories)} rules, {len(items)} markers")
    if not items:
        print(f"PASS {NAME}: no antenna marker, {len(categories)} rules of the kit's deck counted until a diffusion joins")
        return
    boxes = def_instances(def_path) if def_path else []
    gates = {}
    for category, values in items:
        point = centre(values)
        if point is None:
            fail(f"a marker of {category} has no shape: {values[:2]}")
        key = (round(point[0], 3), round(point[1], 3))
        entry = gates.setdefault(key, {"rules": [], "layers": []})
        entry["rules"].append(category)
        match = re.match(r"Ant\.[be]_(\w+)$", category)
        if match and match.group(1) in METALS:
            ratio = ratio_of(category, values)
            if ratio is None:
                fail(f"a marker of {category} at {key} carries no layer ratios")
            entry["layers"].append((METALS.index(match.group(1)), ratio))
    rows = []
    for (x, y), entry in gates.items():
        where = "%s (%s)" % locate(boxes, x, y) if boxes else "-"
        if entry["layers"]:
            top = max(ratio for _, ratio in entry["layers"])
            reached = METALS[min(index for index, ratio in entry["layers"] if ratio == top)]
            first = METALS[min(index for index, _ in entry["layers"])]
            text = f"ratio {top:.1f} reached on {reached}, over the limit from {first}"
        else:
            top = 0.0
            text = "no metal rule"
        rows.append((top, f"marker gate at ({x:.3f}, {y:.3f}) {where}: {text}; rules {' '.join(entry['rules'])}", where, text))
    rows.sort(key=lambda row: -row[0])
    for row in rows:
        print(row[1])
    fail(f"{len(rows)} gates over the antenna limits, worst at {rows[0][2]}: {rows[0][3]}")


if __name__ == "__main__":
    main()
