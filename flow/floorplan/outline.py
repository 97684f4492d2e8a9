#!/usr/bin/env python3
"""Outline of sync_top from the utilization targets, set against the band stack of the floorplan."""

import argparse
import pathlib
import re
import sys
import tomllib

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
from floorplan import PLAN, SRAM_LEF, Floorplan, lef_size, up  # noqa: E402

# clock tree, hold and repair buffers come on top of the synthesized area
GROWTH = 1.2

# horizontal wires at the busiest cut of each band, on Metal3 and Metal5 (0.42 um pitch), half of the
# tracks free after the power grid and local wiring
SPINE_NETS = 11 + 2 * 41 + 2 * 34
CHANNEL_NETS = 64 + 8 + 3 * 10 + 8 + 3
TRACK = 0.42
LAYERS = 2
USABLE = 0.5


def union(boxes):
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered, top = covered + high - low, high
            elif high > top:
                covered, top = covered + high - top, high
        total += covered * (right - left)
    return total


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-lef", required=True)
    parser.add_argument("--partition-size", type=float, nargs=2, metavar=("WIDTH", "HEIGHT"),
                        help="a partition outline to try in place of the LEF's")
    parser.add_argument("--floorplan-log", help="2_2_floorplan_macro.log of the top, for its cell area once every flop is a scan flop")
    parser.add_argument("--cell-area", type=float, help="standard-cell area of the top in um2, instead of the log")
    parser.add_argument("--plan", default=PLAN)
    args = parser.parse_args()

    plan = tomllib.loads(pathlib.Path(args.plan).read_text())
    part = args.partition_size or lef_size(args.partition_lef, plan["partition"]["master"])
    data = lef_size(SRAM_LEF.format(plan["sram"]["data"]), plan["sram"]["data"])
    table = lef_size(SRAM_LEF.format(plan["sram"]["table"]), plan["sram"]["table"])
    macro_area = 4 * part[0] * part[1] + 10 * data[0] * data[1] + table[0] * table[1]
    if args.cell_area is not None:
        cells = args.cell_area
    elif args.floorplan_log:
        found = re.findall(r"Design area ([\d.]+) um\^2", pathlib.Path(args.floorplan_log).read_text())
        if not found:
            raise SystemExit(f"outline: no design area in {args.floorplan_log}")
        cells = float(found[0]) - macro_area
    else:
        raise SystemExit("outline: give --floorplan-log or --cell-area")

    legal = Floorplan(plan, part, data, table)
    core_w = legal.core[2] - legal.core[0]
    core_h = legal.core[3] - legal.core[1]
    blocked = union([[p[1], p[2], p[1] + part[0], p[2] + part[1]] for p in legal.partitions] + legal.halos)
    free = core_w * core_h - blocked
    grown = cells * GROWTH
    needed = grown / plan["utilization"]["top"]
    bands = core_h - part[1]

    # the same width, sized by area alone
    util_h = (blocked + needed) / core_w
    util_bands = util_h - part[1]

    # bands cut down to what their wires need
    halo = plan["sram"]["halo"]
    spine = SPINE_NETS * TRACK / (LAYERS * USABLE)
    channel = CHANNEL_NETS * TRACK / (LAYERS * USABLE)
    lean_bands = up(spine + halo, plan["grid"]["site"][1]) + data[1] + halo + channel + halo + data[1]
    lean_free = free - core_w * (bands - lean_bands)

    margin_x, margin_y = plan["core"]["margin"]
    print(f"partition {part[0]:.2f} x {part[1]:.2f} um, {100 * plan['utilization']['partition']:.0f}% of it is "
          f"{plan['utilization']['partition'] * part[0] * part[1] / 1e6:.3f} mm2 of cells")
    print(f"top cells {cells / 1e6:.4f} mm2 from synthesis, {grown / 1e6:.4f} mm2 with {100 * (GROWTH - 1):.0f}% for "
          f"the tree and repair, {needed / 1e6:.4f} mm2 of free core at {100 * plan['utilization']['top']:.0f}%")
    print(f"core width {core_w:.2f} um, set by the partition row")
    print()
    print(f"{'outline':32s} {'die (um)':>20s} {'bands (um)':>11s} {'free (mm2)':>11s} {'top util':>9s}")
    rows = [
        ("floorplan of the plan", core_h, bands, free),
        ("52% of the top logic", util_h, util_bands, needed),
        ("bands cut to their wiring", part[1] + lean_bands, lean_bands, lean_free),
    ]
    for name, height, band, room in rows:
        die = f"{core_w + 2 * margin_x:.0f} x {height + 2 * margin_y:.0f}"
        print(f"{name:32s} {die:>20s} {band:11.1f} {room / 1e6:11.4f} {100 * grown / room:8.1f}%")
    print()
    print(f"the band stack needs {bands:.1f} um above the partitions, the utilization outline leaves {util_bands:.1f} um:"
          f" {'it fits' if util_bands >= bands else 'it does not fit'}")
    print(f"spine wiring {SPINE_NETS} nets need {spine:.1f} um, memory channel wiring {CHANNEL_NETS} nets need {channel:.1f} um")

    # spare height goes to the two bands in proportion to the plan
    spare = util_bands - bands
    if spare > 0:
        planned_spine, planned_channel = plan["bands"]["spine"], plan["bands"]["memory_channel"]
        share = planned_spine / (planned_spine + planned_channel)
        grown_spine = max(spine, planned_spine + spare * share)
        grown_channel = max(channel, planned_channel + spare - (grown_spine - planned_spine))
        print(f"with the spare {spare:.1f} um: spine {grown_spine:.1f} um, memory channel {grown_channel:.1f} um")


if __name__ == "__main__":
    main()
