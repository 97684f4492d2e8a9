"""Bad copies of a database for the self-test of scripts/eco_compare.py (run with openroad -python).

pin_moved.odb has one signal pin moved by 2 um along its edge, cells_moved.odb has 6% of the cells moved by one
site, and outline.odb has a die that is one row taller.
"""

import argparse
import math
import pathlib

import odb


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    return database, database.getChip().getBlock()


def move_pin(block):
    unit = block.getDbUnitsPerMicron()
    bterm = sorted((bterm for bterm in block.getBTerms() if bterm.getSigType() == "SIGNAL"),
                   key=lambda bterm: bterm.getName())[0]
    bpin = list(bterm.getBPins())[0]
    shapes = [(box.getTechLayer(), box.xMin(), box.yMin(), box.xMax(), box.yMax()) for box in bpin.getBoxes()]
    status = bpin.getPlacementStatus()
    odb.dbBPin.destroy(bpin)
    moved = odb.dbBPin.create(bterm)
    for layer, x_min, y_min, x_max, y_max in shapes:
        odb.dbBox.create(moved, layer, x_min + 2 * unit, y_min, x_max + 2 * unit, y_max)
    moved.setPlacementStatus(status)
    return bterm.getName()


def move_cells(block, share):
    insts = [inst for inst in block.getInsts() if inst.getMaster().getType() != "CORE_SPACER"]
    count = math.ceil(share * len(insts))
    for index in range(count):
        inst = insts[index * len(insts) // count]
        x, y = inst.getLocation()
        inst.setLocation(x + inst.getMaster().getSite().getWidth(), y)
    return count, len(insts)


def grow_die(block):
    die = block.getDieArea()
    row_height = list(block.getRows())[0].getSite().getHeight()
    block.setDieArea(odb.Rect(die.xMin(), die.yMin(), die.xMax(), die.yMax() + row_height))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    database, block = load(args.odb)
    print(f"eco_compare_cases: pin {move_pin(block)} moved")
    odb.write_db(database, str(out / "pin_moved.odb"))

    database, block = load(args.odb)
    moved, total = move_cells(block, 0.06)
    print(f"eco_compare_cases: {moved} of {total} cells moved")
    odb.write_db(database, str(out / "cells_moved.odb"))

    database, block = load(args.odb)
    grow_die(block)
    print("eco_compare_cases: die one row taller")
    odb.write_db(database, str(out / "outline.odb"))


if __name__ == "__main__":
    main()
