#!/usr/bin/env python3
# Layouts for the macro edge check: the kit's SRAM alone, two of them back
# to back as the floorplan stacks line buffers 1 and 2 (the north one
# mirrored), abutting, and the same pair at the floorplan's gap. The kit's
# GDS is read where it lies and referenced, not copied.

import os
import re
import sys
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    import pya as db

ROOT = Path(__file__).resolve().parents[2]
SRAM = "RM_IHPSG13_2P_512x32_c2_bm_bist"
SRAM_GDS = Path(os.environ["PDK_ROOT"]) / f"ihp-sg13g2/libs.ref/sg13g2_sram/gds/{SRAM}.gds"
HEIGHT = 219.77  # the SRAM's LEF outline


def stack_gap():
    settings = (ROOT / "flow/diver_dbn/settings/floorplan.tcl").read_text()
    found = re.search(r"^set macro_stack_gap (\S+)", settings, re.M)
    if not found:
        raise SystemExit("no macro_stack_gap in the floorplan settings")
    return float(found.group(1))


def write(path, gap):
    layout = db.Layout()
    layout.read(str(SRAM_GDS))
    sram = layout.cell(SRAM)
    top = layout.create_cell("pair")
    top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(0, 0)))
    if gap is not None:
        # MX about the outline's lower edge, then up onto the stack
        top.insert(db.DCellInstArray(sram.cell_index(), db.DTrans(db.DTrans.M0, db.DVector(0, 2 * HEIGHT + gap))))
    layout.write(str(path))


def main():
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    gap = stack_gap()
    write(out / "lone.gds", None)
    write(out / "abutted.gds", 0.0)
    write(out / "stacked.gds", gap)
    print(gap)


if __name__ == "__main__":
    main()
