"""Antenna cases for the strict GDS antenna check (make gds-antenna-cases).

Writes a GDS with the named structures, 400 um apart in the order below,
each an sg13g2_inv_1 whose input A carries a Metal3 wire 0.5 um wide, over a
gate area of 0.2418 um2:

  bare         150 um, no diode: a ratio of about 312 at Metal3, which fails
               the kit's deck and the strict one
  diode_low    150 um, with an sg13g2_antennanp joined on Metal2 beside the
               input: passes both
  diode_high   150 um, with the same diode joined only through a Metal4
               bridge at the far end of the wire: passes the kit's deck,
               which counts the diode at every layer, and fails the strict
               one at Metal3
  standing     101 um, no diode: a ratio of about 210, over the limit of 200
               and within the 220 that the strict check lets stand

The cells come from the kit's standard-cell GDS at run time; the output goes
under build/, never into the repository.

Usage: $PYTHON_EXE tests/cases/antenna/make_cases.py CELLS_GDS OUT_GDS [CASE,...]
"""
import sys

import klayout.db as db

METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4 = (8, 0), (19, 0), (10, 0), (29, 0), (30, 0), (49, 0), (50, 0)
CASES = {"bare": 150.0, "diode_low": 150.0, "diode_high": 150.0, "standing": 101.0}
PITCH = 400.0          # um between structures
WIRE_WIDTH = 0.5       # Metal3, um
PIN_A = (0.4675, 1.685)  # centre of sg13g2_inv_1 A on Metal1 (cell LEF)
DIODE_A = (0.68, 2.38)   # a point on sg13g2_antennanp A on Metal1 (cell LEF)


def main(cells_gds, out_gds, names):
    layout = db.Layout()
    layout.read(cells_gds)
    inverter = layout.cell("sg13g2_inv_1")
    diode = layout.cell("sg13g2_antennanp")
    if inverter is None or diode is None:
        sys.exit("make_cases: the cell GDS lacks sg13g2_inv_1 or sg13g2_antennanp")
    top = layout.create_cell("antenna_cases")
    layers = {spec: layout.layer(*spec) for spec in (METAL1, VIA1, METAL2, VIA2, METAL3, VIA3, METAL4)}

    def box(spec, x0, y0, x1, y1):
        top.shapes(layers[spec]).insert(db.DBox(min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))

    def via(spec, x, y):
        box(spec, x - 0.095, y - 0.095, x + 0.095, y + 0.095)

    def pad(spec, x, y):
        box(spec, x - 0.2, y - 0.2, x + 0.2, y + 0.2)

    for index, name in enumerate(CASES):
        if name not in names:
            continue
        length = CASES[name]
        ox = index * PITCH
        top.insert(db.DCellInstArray(inverter.cell_index(), db.DTrans(ox, 0.0)))
        px, py = ox + PIN_A[0], PIN_A[1]
        # Input pin up to Metal3, then the long wire
        via(VIA1, px, py)
        pad(METAL2, px, py)
        via(VIA2, px, py)
        box(METAL3, px - 0.25, py - 0.25, px + length, py + WIRE_WIDTH - 0.25)
        if name in ("bare", "standing"):
            continue
        dx, dy = ox + 10.0, 0.0
        top.insert(db.DCellInstArray(diode.cell_index(), db.DTrans(dx, dy)))
        ax, ay = dx + DIODE_A[0], dy + DIODE_A[1]
        via(VIA1, ax, ay)
        pad(METAL2, ax, ay)
        if name == "diode_low":
            # Metal2 from the diode to the input's Metal2 pad
            box(METAL2, ax - 0.2, ay - 0.2, ax + 0.2, py + 0.2)
            box(METAL2, px - 0.2, py - 0.2, ax + 0.2, py + 0.2)
        else:
            # Diode up to a Metal3 island of its own, and a Metal4 bridge from
            # the island to the far end of the wire
            island_y = py - 6.0
            box(METAL2, ax - 0.2, ay - 0.2, ax + 0.2, island_y)
            via(VIA2, ax, island_y)
            pad(METAL3, ax, island_y)
            via(VIA3, ax, island_y)
            far = px + length - 1.0
            box(METAL4, ax - 0.2, island_y - 0.2, ax + 0.2, py)
            box(METAL4, ax - 0.2, py - 0.2, far + 0.2, py + 0.2)
            via(VIA3, far, py)

    options = db.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    layout.write(out_gds, options)
    print(f"make_cases: wrote {out_gds} with {', '.join(n for n in CASES if n in names)}")


if __name__ == "__main__":
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    chosen = sys.argv[3].split(",") if len(sys.argv) == 4 else list(CASES)
    unknown = [n for n in chosen if n not in CASES]
    if unknown:
        sys.exit(f"make_cases: no case {', '.join(unknown)}")
    main(sys.argv[1], sys.argv[2], chosen)
