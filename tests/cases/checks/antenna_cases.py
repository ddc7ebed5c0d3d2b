# =============================================================================
# antenna_cases.py
# Layouts of the antenna check's self-test
# =============================================================================
# Run by KLayout: klayout -b -r antenna_cases.py -rd out=DIR.  Writes
# DIR/antenna_long_wire.gds, one gate of 0.13 um2 whose poly reaches a
# Metal1 wire of 40 um2 and no diffusion (ratio about 300 on Metal1), and
# DIR/antenna_wire_diode.gds, the same with a diffusion of 1 um2 on the
# wire, which protects the gate from Metal1 on, and
# DIR/antenna_diode_above.gds, with the diffusion joined to the wire only
# through Metal2, so that the Metal1 wire still counts against the gate
# (the kit's deck takes the whole net as protected).  Top cell:
# antenna_case.

import os

import klayout.db as db

ACTIV = (1, 0)
GATPOLY = (5, 0)
CONT = (6, 0)
METAL1 = (8, 0)
VIA1 = (19, 0)
METAL2 = (10, 0)


def box(cell, layout, layer, x0, y0, x1, y1):
    index = layout.layer(*layer)
    cell.shapes(index).insert(db.DBox(x0, y0, x1, y1))


def write(path, diode, diode_above=False):
    layout = db.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("antenna_case")
    # Transistor: a 0.13 um gate across a 1 um wide active area
    box(cell, layout, ACTIV, 0.0, 0.0, 1.0, 1.0)
    box(cell, layout, GATPOLY, 0.435, -0.2, 0.565, 1.5)
    # Poly landing and its contact, above the active area
    box(cell, layout, GATPOLY, 0.3, 1.5, 0.7, 1.9)
    box(cell, layout, CONT, 0.42, 1.62, 0.58, 1.78)
    # The wire: 100 um of Metal1, 0.4 um wide
    box(cell, layout, METAL1, 0.3, 1.5, 0.7, 1.9)
    box(cell, layout, METAL1, 0.3, 1.5, 100.3, 1.9)
    if diode:
        # A contacted diffusion under the far end of the wire
        box(cell, layout, ACTIV, 99.5, 1.2, 100.5, 2.2)
        box(cell, layout, CONT, 99.92, 1.62, 100.08, 1.78)
    if diode_above:
        # A contacted diffusion 5 um beyond the wire's end, on its own
        # Metal1 pad, which reaches the wire only through Metal2
        box(cell, layout, ACTIV, 104.5, 1.2, 105.5, 2.2)
        box(cell, layout, CONT, 104.92, 1.62, 105.08, 1.78)
        box(cell, layout, METAL1, 104.6, 1.4, 105.4, 2.0)
        box(cell, layout, VIA1, 100.0, 1.6, 100.2, 1.8)
        box(cell, layout, VIA1, 105.0, 1.6, 105.2, 1.8)
        box(cell, layout, METAL2, 99.9, 1.45, 105.3, 1.95)
    layout.write(path)


out = globals().get("out") or os.environ.get("ANTENNA_CASES_OUT", ".")
os.makedirs(out, exist_ok=True)
write(os.path.join(out, "antenna_long_wire.gds"), False)
write(os.path.join(out, "antenna_wire_diode.gds"), True)
write(os.path.join(out, "antenna_diode_above.gds"), False, True)
print(f"antenna cases written to {out}")
