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

METAL1 = (8, 0)
CELL = "sg13g2_inv_1"


# An sg13g2_inv_1 whose input is joined on Metal1 to a plate beyond the
# cell. The bad plate (30 x 24 um) gives a ratio of about 2,900 over the
# input's 0.24 um2 of gate, the good one (4 x 4 um) about 70.
def probe(library, path, plate_um):
    layout = db.Layout()
    layout.read(library)
    layout.dbu = 0.001
    inverter = layout.cell(CELL)
    if inverter is None:
        sys.exit(f"antenna_probe: {CELL} is not in {library}")
    top = layout.create_cell("antenna_probe")
    top.insert(db.CellInstArray(inverter.cell_index(), db.Trans()))
    metal1 = layout.layer(*METAL1)
    # strip from the input pin (0.31 to 0.625, 1.52 to 1.85 um) to the
    # cell's left edge, then the plate beyond it
    strip = db.DBox(-0.5, 1.52, 0.47, 1.85)
    width, height = plate_um
    plate = db.DBox(-0.5 - width, 1.685 - height / 2, -0.5, 1.685 + height / 2)
    top.shapes(metal1).insert(strip)
    top.shapes(metal1).insert(plate)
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
    probe(library, os.path.join(outdir, "antenna_bad.gds"), (30.0, 24.0))
    probe(library, os.path.join(outdir, "antenna_good.gds"), (4.0, 4.0))


if __name__ == "__main__":
    main()
