#!/usr/bin/env python3
"""An ECO database against the frozen one it was made from: outline, pins and placement (run with openroad -python).

The outline (die and core) and every pin (name, direction, layer, shape and place) must be unchanged, and at
least --min-kept-pct of the frozen cells must keep their place and orientation exactly. Fill cells are left
out on both sides, since the ECO removes and places them again. The cells that were added, removed, resized
and moved are counted. Exits 1 if a check fails and 2 if a database cannot be read.
"""

import argparse
import pathlib
import sys

import odb


def load(path):
    if not pathlib.Path(path).is_file():
        print(f"eco_compare: no database {path}")
        sys.exit(2)
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        print(f"eco_compare: {path} holds no design")
        sys.exit(2)
    return database, chip.getBlock()


def rect(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def pins(block):
    found = {}
    for bterm in block.getBTerms():
        shapes = []
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                layer = box.getTechLayer()
                shapes.append((layer.getName() if layer else "", *rect(box)))
        found[bterm.getName()] = (bterm.getIoType(), tuple(sorted(shapes)))
    return found


def cells(block):
    found = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        found[inst.getName()] = (master.getName(), tuple(inst.getLocation()), inst.getOrient(),
                                 inst.getPlacementStatus())
    return found


def density(block, box):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() == "CORE_SPACER":
            continue
        bounds = inst.getBBox()
        width = min(bounds.xMax(), box[2]) - max(bounds.xMin(), box[0])
        height = min(bounds.yMax(), box[3]) - max(bounds.yMin(), box[1])
        if width > 0 and height > 0:
            area += width * height
    return 100.0 * area / ((box[2] - box[0]) * (box[3] - box[1]))


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--frozen", required=True, help="the frozen database")
    parser.add_argument("--eco", required=True, help="the database after the ECO")
    parser.add_argument("--min-kept-pct", type=float, default=95.0)
    parser.add_argument("--listed", type=int, default=10, help="how many differing names a failure lists")
    parser.add_argument("--bin-um", type=float, default=25.0, help="bin size for the density around added cells")
    args = parser.parse_args()

    print(f"eco_compare.py: {args.eco} against {args.frozen}")
    _, frozen = load(args.frozen)
    _, eco = load(args.eco)
    failures = []

    def check(name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if not ok:
            failures.append(name)

    # outline
    outline = {"die": (rect(frozen.getDieArea()), rect(eco.getDieArea())),
               "core": (rect(frozen.getCoreArea()), rect(eco.getCoreArea()))}
    changed = [f"{name} {before} -> {after}" for name, (before, after) in outline.items() if before != after]
    die = frozen.getDieArea()
    check("outline", not changed, "; ".join(changed) if changed else
          f"die {microns(frozen, die.dx()):.2f} x {microns(frozen, die.dy()):.2f} um and core unchanged")

    # pins
    frozen_pins = pins(frozen)
    eco_pins = pins(eco)
    missing = sorted(set(frozen_pins) - set(eco_pins))
    extra = sorted(set(eco_pins) - set(frozen_pins))
    moved_pins = sorted(name for name in set(frozen_pins) & set(eco_pins) if frozen_pins[name] != eco_pins[name])
    problems = []
    for label, names in (("missing", missing), ("added", extra), ("moved or changed", moved_pins)):
        if names:
            problems.append(f"{len(names)} {label} ({', '.join(names[:args.listed])})")
    check("pins", not problems, "; ".join(problems) if problems else
          f"{len(frozen_pins)} pins with the same direction, layer, shape and place")

    # placement
    frozen_cells = cells(frozen)
    eco_cells = cells(eco)
    added = sorted(set(eco_cells) - set(frozen_cells))
    removed = sorted(set(frozen_cells) - set(eco_cells))
    resized = []
    moved = []
    kept = 0
    for name in set(frozen_cells) & set(eco_cells):
        master, location, orient, _ = frozen_cells[name]
        eco_master, eco_location, eco_orient, _ = eco_cells[name]
        if master != eco_master:
            resized.append(name)
        if (location, orient) != (eco_location, eco_orient):
            moved.append(name)
        else:
            kept += 1
    total = len(frozen_cells)
    kept_pct = 100.0 * kept / total if total else 0.0
    detail = f"{kept:,} of {total:,} frozen cells keep their place ({kept_pct:.2f}%, at least {args.min_kept_pct:g}%)"
    if total == 0:
        detail = "the frozen database has no cells"
    check("placement", total > 0 and kept_pct >= args.min_kept_pct, detail)

    print(f"cells: {len(added):,} added, {len(removed):,} removed, {len(resized):,} resized, {len(moved):,} moved")
    if added:
        unit = eco.getDbUnitsPerMicron()
        points = [eco.findInst(name).getLocation() for name in added]
        # the cells' own boxes, so that cells in one row still span an area
        bounds = [eco.findInst(name).getBBox() for name in added]
        box = (min(b.xMin() for b in bounds), min(b.yMin() for b in bounds),
               max(b.xMax() for b in bounds), max(b.yMax() for b in bounds))
        size = " x ".join(f"{microns(eco, value):.1f}" for value in (box[2] - box[0], box[3] - box[1]))
        print(f"added cells span {size} um: cell density there {density(frozen, box):.1f}% frozen, "
              f"{density(eco, box):.1f}% after the ECO")
        step = int(args.bin_um * unit)
        bins = sorted({(x // step, y // step) for x, y in points})
        before = [density(frozen, (i * step, j * step, (i + 1) * step, (j + 1) * step)) for i, j in bins]
        after = [density(eco, (i * step, j * step, (i + 1) * step, (j + 1) * step)) for i, j in bins]
        print(f"{len(bins)} bins of {args.bin_um:g} um hold added cells: mean density {sum(before) / len(bins):.1f}% "
              f"frozen, {sum(after) / len(bins):.1f}% after, fullest {max(before):.1f}% and {max(after):.1f}%")
    print(f"eco_compare: {'FAIL ' + ', '.join(failures) if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
