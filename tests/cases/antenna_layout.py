#!/usr/bin/env python3
# Layouts for the strict antenna check: the kit's SRAM with a Metal2 wire on
# its B_ADDR[7] pin that no driver or diode joins. The SRAM's own Metal2
# already gives that pin a ratio of 82 (its LEF: 16.38 um2 of metal over
# 0.20 um2 of gate), so a 200 um wire takes it far over the limit of 200 and
# a 40 um wire stays under it. The kit's GDS is read where it lies and
# referenced, not copied.

import os
import sys
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    import pya as db

SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_GDS = Path(os.environ["PDK_ROOT"]) / f"ihp-sg13g2/libs.ref/sg13g2_sram/gds/{SRAM}.gds"
METAL2 = (10, 0)
PIN = (315.685, 315.945, 0.26)  # B_ADDR[7] on the bottom edge: x from, x to, top (LEF)
WIRES = {"clean": 40.0, "bad": 200.0}


def write(path, length):
    layout = db.Layout()
    layout.read(str(SRAM_GDS))
    top = layout.create_cell("diver_dbn")
    top.insert(db.DCellInstArray(layout.cell(SRAM).cell_index(), db.DTrans(0, 0)))
    x0, x1, y1 = PIN
    top.shapes(layout.layer(*METAL2)).insert(db.DBox(x0, -length, x1, y1))
    layout.write(str(path))


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    for name, length in WIRES.items():
        write(out / f"{name}.gds", length)


if __name__ == "__main__":
    main()
