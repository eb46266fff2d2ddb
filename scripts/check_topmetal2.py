# TopMetal2 check of a block GDS: $PYTHON_EXE scripts/check_topmetal2.py GDS [--top CELL], or klayout -zz -r scripts/check_topmetal2.py -rd gds=GDS

import argparse
import os
import sys

# klayout -r does not put the script's folder on the path
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from gds_top import read_top  # noqa: E402

try:
    import klayout.db as db
except ImportError:
    import pya as db

# Layer numbers from the kit's sg13g2.lyp. TopMetal2 and TopVia2 belong to
# the chip, on every datatype.
CHIP_LAYERS = {"TopMetal2": 134, "TopVia2": 133}
TOPMETAL2_DRAWING = (134, 0)
INDUCTOR_DRAWING = (27, 0)

# TM2.bR: 5.0 um between TopMetal2 lines where one is wider than 5.0 um and
# they run side by side for over 50.0 um. As in the kit's deck, the wide
# parts are what survives shrinking and growing by half the width, and the
# run is the projection of one edge onto the other.
TM2_BR_SPACE = 5.0
TM2_BR_WIDTH = 5.0
TM2_BR_RUN = 50.0

REPORTED_MARKERS = 10


def fail(message):
    print(f"TOPMETAL2 FAIL: {message}")
    sys.exit(1)


def region(layout, cell, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def tm2_br(topmetal2, inductor, dbu):
    lines = topmetal2 - inductor
    half_width = round(TM2_BR_WIDTH / 2 / dbu)
    wide = lines.sized(-half_width).sized(half_width)
    # Edges that face each other for exactly 50 um do not count.
    return topmetal2.separation_check(wide, round(TM2_BR_SPACE / dbu), min_projection=round(TM2_BR_RUN / dbu) + 1)


def main(path, top_name):
    layout, top = read_top(path, top_name, fail)
    dbu = layout.dbu
    print(f"{path}: cell {top.name}, {top.bbox().width() * dbu:.1f} x {top.bbox().height() * dbu:.1f} um")

    # Chip layers
    failures = 0
    for name, number in CHIP_LAYERS.items():
        count = 0
        for info in layout.layer_infos():
            if info.layer == number:
                count += region(layout, top, info.layer, info.datatype).count()
        print(f"{name} ({number}/*): {count} shapes")
        if count:
            failures += 1

    # TM2.bR
    topmetal2 = region(layout, top, *TOPMETAL2_DRAWING)
    inductor = region(layout, top, *INDUCTOR_DRAWING)
    markers = tm2_br(topmetal2, inductor, dbu)
    print(f"TM2.bR ({TM2_BR_SPACE} um where a line is wider than {TM2_BR_WIDTH} um over a run of {TM2_BR_RUN} um): "
          f"{markers.count()} violations")
    for pair in list(markers.each())[:REPORTED_MARKERS]:
        box = pair.bbox()
        print(f"  at ({box.left * dbu:.2f}, {box.bottom * dbu:.2f}) to ({box.right * dbu:.2f}, {box.top * dbu:.2f}), "
              f"space {pair.distance() * dbu:.2f} um")
    if markers.count():
        failures += 1

    if failures:
        fail(f"{failures} of {len(CHIP_LAYERS) + 1} checks")
    print("TOPMETAL2 PASS")


if __name__ == "__main__":
    # Under klayout -r the arguments come as -rd variables.
    if "gds" in globals():
        main(globals()["gds"], globals().get("top"))
    else:
        parser = argparse.ArgumentParser(description="Check that a block GDS leaves TopMetal2 to the chip.")
        parser.add_argument("gds")
        parser.add_argument("--top", help="top cell, if the GDS has several")
        arguments = parser.parse_args()
        main(arguments.gds, arguments.top)
