# Instances that the kit update ECO changed, against its start; run by openroad -python

import argparse
import collections
import hashlib
import json
import re
import sys
from pathlib import Path

import odb

ROOT = Path(__file__).resolve().parents[1]
FROZEN_FIGURES = ["cells_added", "cells_removed", "cells_resized", "cells_moved", "nets_rerouted"]


def replacements(settings):
    found = re.search(r"set kit_replacements \{([^}]*)\}", settings.read_text())
    if not found:
        raise SystemExit(f"instance_report: no kit_replacements in {settings}")
    words = found[1].split()
    return dict(zip(words[::2], words[1::2]))


def read_block(path):
    if not path.is_file():
        raise SystemExit(f"instance_report: no database {path}")
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    return db.getChip().getBlock()


def instances(block):
    return {inst.getName(): (inst.getMaster().getName(), *inst.getLocation(), inst.getOrient(), inst.getMaster().isBlock())
            for inst in block.getInsts()}


def box(rect):
    return (rect.xMin(), rect.yMin(), rect.xMax(), rect.yMax())


def frozen_views(block):
    """What must stay exactly as signed off: outline, pins and their order, macros and the power grid."""
    pins = []
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            pins.extend((bterm.getName(), shape.getTechLayer().getName(), *box(shape)) for shape in bpin.getBoxes())
    grid = hashlib.sha256()
    shapes = 0
    for net in sorted(block.getNets(), key=lambda net: net.getName()):
        if not net.isSpecial():
            continue
        for swire in net.getSWires():
            for shape in swire.getWires():
                grid.update(repr((net.getName(), shape.getTechLayer().getName() if not shape.isVia() else "via", *box(shape))).encode())
                shapes += 1
    macros = sorted((inst.getName(), *inst.getLocation(), inst.getOrient()) for inst in block.getInsts() if inst.getMaster().isBlock())
    # The order along each edge, as the pins' centres run
    order = collections.defaultdict(list)
    die = block.getDieArea()
    for name, layer, x1, y1, x2, y2 in pins:
        x, y = (x1 + x2) // 2, (y1 + y2) // 2
        edge = min((x - die.xMin(), "west"), (die.xMax() - x, "east"), (y - die.yMin(), "south"), (die.yMax() - y, "north"))[1]
        order[edge].append((y if edge in ("west", "east") else x, name))
    return {
        "outline": (box(block.getDieArea()), box(block.getCoreArea())),
        "pins": sorted(pins),
        "pin order": {edge: [name for _, name in sorted(found)] for edge, found in order.items()},
        "macro placement": macros,
        "power grid": (shapes, grid.hexdigest()),
    }


def main():
    parser = argparse.ArgumentParser(description="Compare the ECO database with its start.")
    parser.add_argument("--start", type=Path, default=ROOT / "build/diver_dbn/7_finish.odb")
    parser.add_argument("--eco", type=Path, default=ROOT / "build/diver_dbn_eco/7_finish.odb")
    parser.add_argument("--changes", type=Path, help="the ECO stage's record (default: beside --eco)")
    parser.add_argument("--signoff", type=Path, help="report.json of the ECO's sign-off run")
    parser.add_argument("--settings", type=Path, default=ROOT / "eco/settings.tcl")
    parser.add_argument("--out", type=Path, help="default: instance_report.txt beside --eco")
    args = parser.parse_args()
    changes_path = args.changes or args.eco.parent / "kit_eco_changes.tsv"
    out = args.out or args.eco.parent / "instance_report.txt"
    if out.resolve().parent == args.start.resolve().parent:
        raise SystemExit(f"instance_report: {out} would lie beside the start database; give --out")
    swaps = replacements(args.settings)

    start, eco = read_block(args.start), read_block(args.eco)
    before, after = instances(start), instances(eco)
    record = collections.defaultdict(dict)
    if changes_path.is_file():
        for line in changes_path.read_text().splitlines():
            kind, detail, name, master = line.split("\t")
            record[kind][name] = (detail, master)
    else:
        print(f"instance_report: no record {changes_path}, so added cells have no cause", file=sys.stderr)

    replaced = collections.Counter()
    resized = collections.Counter()
    added = collections.Counter()
    removed = collections.Counter()
    moved, changed = set(), set()
    fill_before = sum(1 for master, *_ in before.values() if master.startswith("sg13g2_fill_"))
    fill_after = sum(1 for master, *_ in after.values() if master.startswith("sg13g2_fill_"))
    for name, (master, x, y, orient, _) in before.items():
        if master.startswith("sg13g2_fill_"):
            continue
        if name not in after:
            removed[master] += 1
            changed.add(name)
            continue
        now, nx, ny, norient, _ = after[name]
        if now != master:
            if swaps.get(master) == now:
                replaced[(master, now)] += 1
            else:
                resized[(master, now)] += 1
            changed.add(name)
        if (x, y, orient) != (nx, ny, norient):
            moved.add(name)
            changed.add(name)
    for name, (master, *_) in after.items():
        if name not in before and not master.startswith("sg13g2_fill_"):
            cause = record["added"].get(name, ("unrecorded", ""))[0]
            added[(cause, master)] += 1
            changed.add(name)
    banned_left = collections.Counter(master for master, *_ in after.values() if master in swaps)
    views_before, views_after = frozen_views(start), frozen_views(eco)

    lines = [f"Kit update ECO of {eco.getName()}: {args.eco} against its start {args.start}", ""]
    lines.append(f"{'class':<30} {'cells':>7}  detail")
    for (master, now), count in sorted(replaced.items()):
        lines.append(f"{'banned cell replaced':<30} {count:>7}  {master} -> {now}")
    for (master, now), count in sorted(resized.items()):
        lines.append(f"{'resized':<30} {count:>7}  {master} -> {now}")
    for cause in ("slew", "capacitance", "setup", "hold", "diode", "antenna", "unrecorded"):
        masters = {master: count for (found, master), count in added.items() if found == cause}
        if masters:
            detail = ", ".join(f"{count} {master}" for master, count in sorted(masters.items()))
            lines.append(f"{'added for ' + cause:<30} {sum(masters.values()):>7}  {detail}")
    for master, count in sorted(removed.items()):
        lines.append(f"{'removed':<30} {count:>7}  {master}")
    moved_replaced = sum(1 for name in moved if swaps.get(before[name][0]) == after[name][0])
    lines.append(f"{'moved':<30} {len(moved):>7}  {moved_replaced} of them replaced, "
                 f"{len(moved) - moved_replaced} other")
    lines.append(f"{'total changed':<30} {len(changed):>7}  each instance once, fill aside")
    lines.append(f"{'nets rerouted':<30} {len(record['rerouted']):>7}  as the ECO stage recorded")
    lines.append(f"{'fill':<30} {fill_after:>7}  against {fill_before} at the start, placed again")
    lines.append("")

    lines.append("Frozen check of sign-off")
    figures = {}
    if args.signoff and args.signoff.is_file():
        frozen = json.loads(args.signoff.read_text()).get("checks", {}).get("frozen", {})
        figures = {name: figure["value"] for name, figure in frozen.get("figures", {}).items()}
        lines.append(f"  {args.signoff}: frozen {frozen.get('status', 'not run')}")
    else:
        lines.append(f"  no sign-off report{f' at {args.signoff}' if args.signoff else ''}")
    for figure in FROZEN_FIGURES:
        lines.append(f"  {figure:<16} {figures.get(figure, '-')}")
    lines.append("")

    failures = []
    lines.append("Kept as signed off")
    for name in views_before:
        same = views_before[name] == views_after[name]
        lines.append(f"  {name:<16} {'same' if same else 'CHANGED'}")
        if not same:
            failures.append(f"{name} changed")
    lines.append("")
    lines.append(f"Banned cells left: {sum(banned_left.values())}"
                 + (f" ({', '.join(f'{count} {master}' for master, count in sorted(banned_left.items()))})" if banned_left else ""))
    if banned_left:
        failures.append(f"{sum(banned_left.values())} banned cells left")
    lines.append("")
    lines.append("Start cells moved or removed (the frozen placement's exceptions)")
    lines.extend(f"  {name}" for name in sorted(moved | {name for name in before if name not in after
                                                         and not before[name][0].startswith("sg13g2_fill_")}))
    lines.append("")
    lines.append(f"INSTANCE REPORT {'FAIL: ' + '; '.join(failures) if failures else 'PASS'}")

    out.parent.mkdir(parents=True, exist_ok=True)
    out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


main()
