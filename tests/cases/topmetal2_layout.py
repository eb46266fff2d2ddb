#!/usr/bin/env python3
# Clean and bad layouts for the TopMetal2 check, with the counts it must find in the bad one

import sys
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    import pya as db

TOPMETAL1 = (126, 0)
TOPMETAL2 = (134, 0)
TOPVIA2 = (133, 0)

# Pairs of TopMetal2 lines side by side: width of each line, space and run
# (um), and the TM2.bR violations expected. Only the first pair breaks the
# rule. The others have a shorter run, a run of exactly 50 um, a space of
# exactly 5 um, and no line wider than 5 um.
PAIRS = [
    (8.0, 2.5, 4.0, 60.0, 1),
    (8.0, 2.5, 4.0, 40.0, 0),
    (8.0, 2.5, 4.0, 50.0, 0),
    (8.0, 2.5, 5.0, 80.0, 0),
    (4.5, 4.5, 3.0, 80.0, 0),
]
LINE_LENGTH = 100.0
PAIR_PITCH = 60.0


def box(x0, y0, x1, y1, dbu):
    return db.Box(round(x0 / dbu), round(y0 / dbu), round(x1 / dbu), round(y1 / dbu))


def block(with_chip_layers):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_case")
    dbu = layout.dbu
    width = PAIR_PITCH * len(PAIRS)

    # The block's own TopMetal1 straps
    strap = layout.layer(*TOPMETAL1)
    for x in range(0, int(width), 30):
        top.shapes(strap).insert(box(x, 0, x + 3.2, LINE_LENGTH, dbu))
    if not with_chip_layers:
        return layout

    metal = layout.layer(*TOPMETAL2)
    for index, (wide, second, space, run, _) in enumerate(PAIRS):
        x = index * PAIR_PITCH
        top.shapes(metal).insert(box(x, 0, x + wide, LINE_LENGTH, dbu))
        start = (LINE_LENGTH - run) / 2
        top.shapes(metal).insert(box(x + wide + space, start, x + wide + space + second, start + run, dbu))
    via = layout.layer(*TOPVIA2)
    top.shapes(via).insert(box(1.0, 1.0, 1.9, 1.9, dbu))
    return layout


if __name__ == "__main__":
    out = Path(sys.argv[1])
    out.mkdir(parents=True, exist_ok=True)
    block(False).write(str(out / "clean.gds"))
    block(True).write(str(out / "bad.gds"))
    print(f"TopMetal2 {2 * len(PAIRS)}")
    print("TopVia2 1")
    print(f"TM2.bR {sum(pair[-1] for pair in PAIRS)}")
