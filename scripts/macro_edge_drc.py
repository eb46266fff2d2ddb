#!/usr/bin/env python3
"""Kit DRC on the bands round the hardened macros of a layout.

Sign-off's drc takes the kit's SRAMs as black boxes: it checks spacing to
their pins and obstructions, but not their own wells and metal against
the shapes beside them, such as a second SRAM or a row of cells. This
check cuts a band round every macro out of the flattened GDS (OUTSIDE um
beyond each edge and INSIDE um within it), and runs the kit's run_drc.py
on it with the main rules and the extra (maximal) rules, density left out.

A cut makes new edges, so a marker within MARGIN um of a band's boundary
is counted apart as a cut artefact and does not fail the check; every
other marker fails it. A lone kit SRAM gives no other marker in its band
(bad_inputs.py, case macro_edge). A missing deck, a failed run or an
unread report fails the check.

    python3 scripts/macro_edge_drc.py build/diver_dbn/7_finish.gds --out build/checks/macro_edge
"""

import argparse
import json
import os
import shutil
import subprocess
import sys
import xml.etree.ElementTree as ET
from pathlib import Path

import klayout.db as db

from gds_top import read_top

DECK_DIR = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.tech/klayout/tech/drc"


def fail(message):
    print(f"macro_edge_drc: FAIL: {message}")
    sys.exit(1)


def macro_boxes(layout, top, prefix):
    """Bounding boxes (dbu) of the top's instances whose cell name starts with prefix"""
    boxes = []
    for inst in top.each_inst():
        cell = layout.cell(inst.cell_index)
        if cell.name.startswith(prefix):
            boxes.append((cell.name, inst.bbox()))
    return boxes


def band_region(boxes, outside, inside):
    band = db.Region()
    for _, box in boxes:
        outer = db.Region(box.enlarged(outside, outside))
        inner = db.Region(box.enlarged(-inside, -inside))
        band += outer - inner
    band.merge()
    return band


def cut(layout, top, band, path):
    """Write the flattened shapes of every layer inside the band to path"""
    out = db.Layout()
    out.dbu = layout.dbu
    out_top = out.create_cell(top.name)
    shapes_kept = 0
    for li in layout.layer_indexes():
        info = layout.get_info(li)
        region = db.Region(db.RecursiveShapeIterator(layout, top, li, band, False)) & band
        texts = db.Texts(db.RecursiveShapeIterator(layout, top, li, band, False)).interacting(band)
        if region.is_empty() and texts.is_empty():
            continue
        target = out.layer(info)
        out_top.shapes(target).insert(region)
        out_top.shapes(target).insert(texts)
        shapes_kept += region.count() + texts.count()
    out.write(str(path))
    return shapes_kept


def read_markers(run_dir):
    """(rule, box in um) of every marker in the run's report databases"""
    reports = sorted(Path(run_dir).glob("*_full.lyrdb"))
    if not reports:
        fail(f"no report database in {run_dir}")
    markers = []
    for report in reports:
        try:
            root = ET.parse(report).getroot()
        except ET.ParseError as error:
            fail(f"{report} unreadable: {error}")
        items = root.find("items")
        if items is None:
            fail(f"{report} has no items section")
        for item in items.findall("item"):
            rule = (item.findtext("category") or "").strip("'")
            values = item.find("values")
            if values is None:
                fail(f"{report}: marker of {rule} without geometry")
            boxes = []
            for value in values.findall("value"):
                text = (value.text or "").strip()
                kind, _, geometry = text.partition(": ")
                shape = None
                for parse in (db.DPolygon.from_s, db.DEdgePair.from_s, db.DEdge.from_s, db.DBox.from_s):
                    try:
                        shape = parse(geometry)
                        break
                    except Exception:
                        continue
                if shape is None or not geometry:
                    fail(f"{report}: unparsed marker geometry '{text}' of {rule}")
                boxes.append(shape.bbox())
            if not boxes:
                fail(f"{report}: marker of {rule} without geometry")
            box = boxes[0]
            for other in boxes[1:]:
                box += other
            markers.append((rule, box))
    return reports, markers


def run_deck(gds, top_name, run_dir, jobs, threads):
    script = DECK_DIR / "run_drc.py"
    if not script.is_file():
        fail(f"the kit's DRC runner {script} is missing")
    if run_dir.exists():
        shutil.rmtree(run_dir)
    run_dir.mkdir(parents=True)
    command = [os.environ.get("PYTHON_EXE", sys.executable), str(script), f"--path={gds.resolve()}",
               f"--topcell={top_name}", f"--run_dir={run_dir.resolve()}", "--no_density",
               f"--mp={jobs}", f"--density_thr={threads}"]
    log = run_dir / "run_drc.log"
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    text = log.read_text()
    # run_drc.py logs found violations at level ERROR too; a crash leaves a
    # traceback or an exception of a deck's worker.
    for line in text.splitlines():
        if "Traceback" in line or "generated an exception" in line:
            fail(f"the kit's DRC run reported '{line.strip()}' (log {log})")
    # The runner merges each deck's report into one, NAME_full.lyrdb.
    maximal = list(run_dir.glob("*_sg13g2_maximal.log"))
    if not maximal or "completed" not in maximal[0].read_text():
        fail(f"the extra (maximal) rules did not complete in {run_dir}")
    if not list(run_dir.glob("*_full.lyrdb")):
        fail(f"no merged report database in {run_dir} (log {log})")
    names = {path.stem for path in run_dir.glob("*.lyrdb")}
    return result.returncode, names


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n\n")[0])
    parser.add_argument("gds")
    parser.add_argument("--top", help="top cell (default: the layout's only top cell)")
    parser.add_argument("--prefix", default="RM_IHPSG13_", help="cell name prefix of the macros")
    parser.add_argument("--outside", type=float, default=6.0)
    parser.add_argument("--inside", type=float, default=3.0)
    parser.add_argument("--margin", type=float, default=1.0)
    parser.add_argument("--jobs", type=int, default=4, help="rule tables run side by side")
    parser.add_argument("--threads", type=int, default=2, help="threads of each table's KLayout")
    parser.add_argument("--out", required=True)
    parser.add_argument("--reuse", action="store_true",
                        help="read the reports of an earlier run in --out instead of running the deck")
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    layout, top = read_top(args.gds, args.top, fail)
    to_dbu = lambda um: int(round(um / layout.dbu))
    boxes = macro_boxes(layout, top, args.prefix)
    if not boxes:
        fail(f"no instance of a cell named {args.prefix}* in {top.name}")
    band = band_region(boxes, to_dbu(args.outside), to_dbu(args.inside))
    gds = out / "bands.gds"
    kept = cut(layout, top, band, gds)
    print(f"macro_edge_drc: {len(boxes)} macros, band {args.outside} um outside and {args.inside} um inside, "
          f"{kept} shapes cut to {gds}")

    if args.reuse:
        returncode = "not run (--reuse)"
    else:
        returncode, _ = run_deck(gds, top.name, out / "drc", args.jobs, args.threads)
    reports, markers = read_markers(out / "drc")

    edges = band.edges()
    margin = to_dbu(args.margin)
    cut_zone = edges.extended(margin, margin, margin, margin, False)
    counted, artefacts = [], []
    for rule, box in markers:
        ibox = db.Box(to_dbu(box.left), to_dbu(box.bottom), to_dbu(box.right), to_dbu(box.top))
        if cut_zone.interacting(db.Region(ibox.enlarged(1, 1))).count():
            artefacts.append((rule, box))
            continue
        counted.append((rule, box))

    summary = {
        "gds": args.gds, "macros": len(boxes), "outside_um": args.outside, "inside_um": args.inside,
        "margin_um": args.margin, "reports": [str(r) for r in reports], "deck_exit": returncode,
        "markers": [{"rule": r, "box": [b.left, b.bottom, b.right, b.top]} for r, b in counted],
        "cut_artefacts": len(artefacts),
    }
    (out / "summary.json").write_text(json.dumps(summary, indent=1) + "\n")
    by_rule = {}
    for rule, box in counted:
        by_rule.setdefault(rule, []).append(box)
    print(f"macro_edge_drc: {len(markers)} markers: {len(counted)} counted, {len(artefacts)} at the band's cut "
          f"edges")
    for rule, found in sorted(by_rule.items()):
        places = "; ".join(f"({b.center().x:.3f}, {b.center().y:.3f})" for b in found[:4])
        print(f"  {rule}: {len(found)} at {places}{' ...' if len(found) > 4 else ''}")
    if counted:
        print("macro_edge_drc: FAIL")
        sys.exit(1)
    print("macro_edge_drc: PASS")


if __name__ == "__main__":
    main()
