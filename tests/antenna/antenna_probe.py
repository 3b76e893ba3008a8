#!/usr/bin/env python3
# ==============================================================================
# antenna_probe.py : two small layouts for the strict antenna check
# ==============================================================================
"""Probe layouts of the strict antenna check.

Usage: antenna_probe.py OUTDIR
"""

import os
import sys

import klayout.db as db

LAYERS = {
    "Metal1": (8, 0), "Via1": (19, 0), "Metal2": (10, 0), "Via2": (29, 0),
    "Metal3": (30, 0), "Via3": (49, 0), "Metal4": (50, 0),
}
CELL = "sg13g2_inv_1"
VIA_UM = 0.19
PLATE_UM = (30.0, 24.0)
DRIVER_X_UM = 4.0


def via_stack(top, layout, x, y, cuts):
    """Cuts and 0.5 um landing pads at (x, y), one for each via named."""
    pads = {"Via1": ("Metal1", "Metal2"), "Via2": ("Metal2", "Metal3"), "Via3": ("Metal3", "Metal4")}
    half = VIA_UM / 2
    for cut in cuts:
        top.shapes(layout.layer(*LAYERS[cut])).insert(db.DBox(x - half, y - half, x + half, y + half))
        for metal in pads[cut]:
            top.shapes(layout.layer(*LAYERS[metal])).insert(db.DBox(x - 0.25, y - 0.25, x + 0.25, y + 0.25))


# Two sg13g2_inv_1: the victim at the origin and its driver 4 um to the
# east. The victim's input (0.2418 um2 of gate) runs on Metal1 to a via
# stack west of the cell and up to a 30 x 24 um Metal3 plate, a ratio of
# about 3,000 on Metal3. The driver's output (0.6324 um2 of diffusion)
# rises to a Metal3 pad of its own and joins the plate's net either on
# Metal3 (the good probe) or only through a Metal4 strip (the bad probe).
# The kit's deck passes both, since the driver's diffusion marks the whole
# net as protected; the strict check counts the driver on Metal3 only
# where Metal3 joins it, so it fails the bad probe and passes the good.
def probe(library, path, join_on_metal4):
    layout = db.Layout()
    layout.read(library)
    layout.dbu = 0.001
    inverter = layout.cell(CELL)
    if inverter is None:
        sys.exit(f"antenna_probe: {CELL} is not in {library}")
    top = layout.create_cell("antenna_probe")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans(db.Vector(round(DRIVER_X_UM * 1000), 0))))
    metal1 = layout.layer(*LAYERS["Metal1"])
    metal3 = layout.layer(*LAYERS["Metal3"])
    metal4 = layout.layer(*LAYERS["Metal4"])

    # victim: input pin (0.31 to 0.625, 1.52 to 1.85 um) west on Metal1 to
    # a stack at x = -0.8 um, under the plate's east end
    top.shapes(metal1).insert(db.DBox(-1.05, 1.52, 0.47, 1.85))
    via_stack(top, layout, -0.8, 1.685, ["Via1", "Via2"])
    width, height = PLATE_UM
    top.shapes(metal3).insert(db.DBox(-0.5 - width, 1.685 - height / 2, -0.5, 1.685 + height / 2))

    # driver: output pin (0.855 to 1.085, 0.61 to 3.175 um) up to Metal3
    out_x = DRIVER_X_UM + 0.97
    out_y = 2.6
    via_stack(top, layout, out_x, out_y, ["Via1", "Via2"])
    if join_on_metal4:
        via_stack(top, layout, out_x, out_y, ["Via3"])
        via_stack(top, layout, -1.8, out_y, ["Via3"])
        top.shapes(metal4).insert(db.DBox(-2.05, out_y - 0.25, out_x + 0.25, out_y + 0.25))
    else:
        top.shapes(metal3).insert(db.DBox(-1.0, out_y - 0.25, out_x + 0.25, out_y + 0.25))

    # only the probe and the cells below it go out
    options = db.SaveLayoutOptions()
    options.add_cell(top.cell_index())
    layout.write(path, options)


def main():
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    outdir = sys.argv[1]
    os.makedirs(outdir, exist_ok=True)
    library = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2/gds/sg13g2_stdcell.gds")
    probe(library, os.path.join(outdir, "antenna_bad.gds"), True)
    probe(library, os.path.join(outdir, "antenna_good.gds"), False)


if __name__ == "__main__":
    main()
