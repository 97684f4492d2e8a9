#!/usr/bin/env python3
"""Placed sync_top and flow settings against flow/floorplan/plan.toml (run with openroad -python)."""

import argparse
import pathlib
import re
import sys
import tomllib

import odb

ROOT = pathlib.Path(__file__).resolve().parents[1]
TOLERANCE = 0.01


class Report:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def check(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1

    def skip(self, name, reason):
        print(f"N/A  {name}: {reason}")


def make_setting(path, name):
    text = pathlib.Path(path).read_text()
    found = re.findall(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)", text, re.M)
    if not found:
        raise ValueError(f"{path} sets no {name}")
    return found[-1]


def area(box):
    return max(box[2] - box[0], 0.0) * max(box[3] - box[1], 0.0)


def overlap(a, b):
    return area([max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])])


def union_area(boxes, within):
    boxes = [[max(b[0], within[0]), max(b[1], within[1]), min(b[2], within[2]), min(b[3], within[3])] for b in boxes]
    boxes = [b for b in boxes if b[2] > b[0] and b[3] > b[1]]
    xs = sorted({b[0] for b in boxes} | {b[2] for b in boxes})
    total = 0.0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((b[1], b[3]) for b in boxes if b[0] <= left and b[2] >= right)
        covered, top = 0.0, None
        for low, high in spans:
            if top is None or low > top:
                covered += high - low
                top = high
            elif high > top:
                covered += high - top
                top = high
        total += covered * (right - left)
    return total


class Design:
    def __init__(self, path):
        # read_db aborts the whole process on a missing file
        if not pathlib.Path(path).is_file():
            raise FileNotFoundError(f"no database {path}")
        self.db = odb.dbDatabase.create()
        odb.read_db(self.db, str(path))
        chip = self.db.getChip()
        if chip is None or chip.getBlock() is None:
            raise ValueError(f"{path} holds no design")
        self.block = chip.getBlock()
        self.unit = self.block.getDbUnitsPerMicron()
        self.die = self.box(self.block.getDieArea())
        self.core = self.box(self.block.getCoreArea())

    def box(self, rect):
        return [rect.xMin() / self.unit, rect.yMin() / self.unit, rect.xMax() / self.unit, rect.yMax() / self.unit]

    def instances_of(self, master):
        found = [inst for inst in self.block.getInsts() if inst.getMaster().getName() == master]
        return sorted(found, key=lambda inst: [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", inst.getName())])

    def std_cells(self):
        for inst in self.block.getInsts():
            master = inst.getMaster()
            if master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER"):
                continue
            if inst.isPlaced():
                yield inst

    def blockages(self, soft):
        # a partial blockage (a maximum density) is neither
        return [self.box(b.getBBox()) for b in self.block.getBlockages()
                if bool(b.isSoft()) == soft and b.getMaxDensity() == 0]

    def obstructions(self, layer):
        return [self.box(o.getBBox()) for o in self.block.getObstructions()
                if o.getBBox().getTechLayer() is not None and o.getBBox().getTechLayer().getName() == layer]


def edge_of(box, outline):
    edges = {"west": abs(box[0] - outline[0]), "south": abs(box[1] - outline[1]),
             "east": abs(box[2] - outline[2]), "north": abs(box[3] - outline[3])}
    name, distance = min(edges.items(), key=lambda item: item[1])
    return name if distance <= TOLERANCE else None


def signal_pin_boxes(master):
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [[g.xMin(), g.yMin(), g.xMax(), g.yMax()] for mpin in mterm.getMPins() for g in mpin.getGeometry()]
        yield mterm.getName(), boxes


def check_partition_pins(report, design, master):
    outline = [0, 0, master.getWidth(), master.getHeight()]
    wrong = [name for name, boxes in signal_pin_boxes(master)
             if not boxes or any(edge_of([v / design.unit for v in b], [v / design.unit for v in outline]) != "north"
                                 for b in boxes)]
    report.check("partition_pins", not wrong,
                 f"every signal pin of {master.getName()} on its north edge" if not wrong else
                 f"{len(wrong)} pins off the north edge, first {wrong[:5]}")


def pin_edge_of_macro(design, inst):
    box = design.box(inst.getBBox())
    middle = (box[1] + box[3]) / 2
    low = high = 0
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        pin = design.box(iterm.getBBox())
        if (pin[1] + pin[3]) / 2 < middle:
            low += 1
        else:
            high += 1
    return "south" if low > high else "north"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed sync_top")
    parser.add_argument("--config", required=True, help="the top's flow config.mk")
    parser.add_argument("--partition-config", required=True, help="the partition's flow config.mk")
    parser.add_argument("--partition-odb", required=True, help="placed pss_search")
    parser.add_argument("--plan", default=ROOT / "flow" / "floorplan" / "plan.toml")
    args = parser.parse_args()

    plan = tomllib.loads(pathlib.Path(args.plan).read_text())
    report = Report()
    top = Design(args.odb)
    halo = plan["sram"]["halo"]
    row = plan["grid"]["site"][1]

    # macros and orientations
    partitions = top.instances_of(plan["partition"]["master"])
    names = [inst.getName() for inst in partitions]
    report.check("partitions", names == plan["partition"]["instances"], f"found {names}")
    partitions.sort(key=lambda inst: inst.getBBox().xMin())
    report.check("partition_order", [p.getName() for p in partitions] == plan["partition"]["instances"],
                 "west to east " + " ".join(p.getName() for p in partitions))
    wrong = [p.getName() for p in partitions if p.getOrient() != plan["partition"]["orientation"]]
    report.check("partition_orientation", not wrong, f"all {plan['partition']['orientation']}" if not wrong else f"wrong: {wrong}")
    if partitions:
        check_partition_pins(report, top, partitions[0].getMaster())

    data = top.instances_of(plan["sram"]["data"])
    table = top.instances_of(plan["sram"]["table"])
    report.check("srams", len(data) == 10 and len(table) == 1, f"{len(data)} data and {len(table)} table srams")
    rows = {}
    for inst in data:
        rows.setdefault(round(inst.getBBox().yMin() / top.unit, 2), []).append(inst)
    if len(rows) != 2 or not table:
        report.check("sram_rows", False, f"data srams stand in {len(rows)} rows, two planned")
        return finish(report)
    row_b, row_a = (sorted(rows[y], key=lambda i: i.getBBox().xMin()) for y in sorted(rows))
    bad = [f"{i.getName()} {i.getOrient()}" for i in row_a if i.getOrient() != plan["sram"]["row_a"]]
    bad += [f"{i.getName()} {i.getOrient()}" for i in row_b if i.getOrient() != plan["sram"]["row_b"]]
    bad += [f"{i.getName()} {i.getOrient()}" for i in table if i.getOrient() != plan["sram"]["table_orientation"]]
    report.check("sram_orientation", not bad, "row a R0, row b MX, table R0" if not bad else f"wrong: {bad}")
    bad = [i.getName() for i in row_a if pin_edge_of_macro(top, i) != "south"]
    bad += [i.getName() for i in row_b if pin_edge_of_macro(top, i) != "north"]
    bad += [i.getName() for i in table if pin_edge_of_macro(top, i) != "south"]
    report.check("sram_pin_edges", not bad, "both rows face the memory channel, the table faces the spine"
                 if not bad else f"facing away: {bad}")
    table_box = top.box(table[0].getBBox())
    report.check("table_row", abs(table_box[1] - top.box(row_b[0].getBBox())[1]) < TOLERANCE, "table in row b")

    # keep-outs
    hard = top.blockages(soft=False)
    soft = top.blockages(soft=True)
    missing = []
    for inst in data + table:
        box = top.box(inst.getBBox())
        ring = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        ring = [max(ring[0], top.core[0]), max(ring[1], top.core[1]), min(ring[2], top.core[2]), min(ring[3], top.core[3])]
        free = area(ring) - area(box)
        covered = union_area(hard, ring) - union_area(hard, box)
        if covered < free * 0.99:
            missing.append(inst.getName())
    report.check("sram_halos", not missing, f"{halo} um hard keep-out around every sram" if not missing else
                 f"no full keep-out around {missing}")

    # bands and channels
    part_boxes = [top.box(p.getBBox()) for p in partitions]
    channels = {}
    for (left, right) in zip(part_boxes, part_boxes[1:]):
        channels[len(channels)] = [left[2], max(left[1], right[1]), right[0], min(left[3], right[3])]
    widths = [c[2] - c[0] for c in channels.values()]
    if len(widths) == 3:
        plain = plan["partition"]["plain_channel"]
        report.check("plain_channels", widths[0] <= plain + TOLERANCE and widths[2] <= plain + TOLERANCE,
                     f"{widths[0]:.2f} and {widths[2]:.2f} um, at most {plain}")
        report.check("centre_channel", widths[1] >= plan["partition"]["centre_channel"] - TOLERANCE,
                     f"{widths[1]:.2f} um, at least {plan['partition']['centre_channel']}")
        bad = [c for i, c in channels.items() if union_area(soft, c) < area(c) * 0.99]
        report.check("channel_blockages", not bad, "soft blockages fill the partition channels" if not bad else
                     f"{len(bad)} channels without a soft blockage")
    else:
        report.check("plain_channels", False, "fewer than four partitions")

    row_b_box = [min(top.box(i.getBBox())[0] for i in row_b + table), top.box(row_b[0].getBBox())[1],
                 max(top.box(i.getBBox())[2] for i in row_b + table), top.box(row_b[0].getBBox())[3]]
    row_a_box = [min(top.box(i.getBBox())[0] for i in row_a), top.box(row_a[0].getBBox())[1],
                 max(top.box(i.getBBox())[2] for i in row_a), top.box(row_a[0].getBBox())[3]]
    partition_top = max(b[3] for b in part_boxes) if part_boxes else top.core[1]
    spine = row_b_box[1] - partition_top - halo
    memory = row_a_box[1] - row_b_box[3] - 2 * halo
    target = plan["bands"]["spine"]
    report.check("spine", target - TOLERANCE <= spine <= target + row + TOLERANCE, f"{spine:.2f} um, {target} planned")
    target = plan["bands"]["memory_channel"]
    report.check("memory_channel", target - TOLERANCE <= memory <= target + row + TOLERANCE,
                 f"{memory:.2f} um, {target} planned")
    gaps = []
    ordered = sorted(row_b + table, key=lambda i: i.getBBox().xMin())
    for left, right in zip(ordered, ordered[1:]):
        gaps.append(top.box(right.getBBox())[0] - top.box(left.getBBox())[2])
    report.check("row_b_gaps", min(gaps) >= plan["sram"]["row_gap"] - TOLERANCE,
                 f"narrowest {min(gaps):.2f} um, at least {plan['sram']['row_gap']}")

    # utilization
    gaps_a = [[top.box(l.getBBox())[2], row_a_box[1], top.box(r.getBBox())[0], row_a_box[3]]
              for l, r in zip(row_a, row_a[1:])]
    ingest = max(gaps_a, key=lambda box: box[2] - box[0])
    gaps_b = [[top.box(l.getBBox())[2], row_b_box[1], top.box(r.getBBox())[0], row_b_box[3]]
              for l, r in zip(ordered, ordered[1:])]
    regions = {
        "spine": [[top.core[0], partition_top, top.core[2], row_b_box[1]]],
        "memory_channel": [[top.core[0], row_b_box[3], top.core[2], row_a_box[1]]],
        "ingest_gap": [[ingest[0], ingest[1], ingest[2], top.core[3]]],
        "row_gaps": [box for box in gaps_a if box is not ingest] + gaps_b,
    }
    for index, box in enumerate(channels.values()):
        regions[("channel_01", "centre_channel", "channel_23")[index] if len(channels) == 3 else f"channel_{index}"] = [box]
    macros = [top.box(i.getBBox()) for i in top.block.getInsts() if i.getMaster().isBlock()]
    cells = [(top.box(inst.getBBox()), inst.getMaster().getWidth() * inst.getMaster().getHeight() / top.unit ** 2)
             for inst in top.std_cells()]
    limit = plan["utilization"]["top"]
    total_cells = sum(a for _, a in cells)
    for name, boxes in regions.items():
        free = sum(area(box) - union_area(macros + hard, box) for box in boxes)
        used = sum(overlap(cell, box) for box in boxes for cell, _ in cells)
        share = used / free if free > 0 else 0.0
        report.check(f"utilization_{name}", share <= limit,
                     f"{100 * share:.1f}% of {free / 1e6:.4f} mm2 free, at most {100 * limit:.0f}%")
    core_free = area(top.core) - union_area(macros + hard, top.core)
    print(f"     top cells {total_cells / 1e6:.4f} mm2 in {core_free / 1e6:.4f} mm2 free core "
          f"({100 * total_cells / core_free:.1f}%), die {top.die[2] - top.die[0]:.2f} x {top.die[3] - top.die[1]:.2f} um")

    limit = plan["utilization"]["partition"]
    try:
        partition = Design(args.partition_odb)
    except (OSError, ValueError) as error:
        report.check("utilization_partition", False, str(error))
    else:
        part_cells = sum(i.getMaster().getWidth() * i.getMaster().getHeight()
                         for i in partition.std_cells()) / partition.unit ** 2
        share = part_cells / area(partition.core)
        report.check("utilization_partition", share <= limit, f"{100 * share:.1f}% of its core, at most {100 * limit:.0f}%")

    # pins
    expected = {}
    for edge, buses in plan["pins"].items():
        for name, width in buses:
            for index in range(width):
                expected[name if width == 1 else f"{name}[{index}]"] = edge
    wrong = []
    ports = set()
    for bterm in top.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        ports.add(name)
        pins = list(bterm.getBPins())
        edges = {edge_of(top.box(p.getBBox()), top.die) for p in pins}
        if name not in expected or not pins or edges != {expected[name]}:
            wrong.append(f"{name} on {sorted(map(str, edges)) or 'no pin'}, {expected.get(name, 'no edge')} planned")
    wrong += [f"{name} missing" for name in expected if name not in ports]
    report.check("pins", not wrong, f"{len(ports)} ports on their planned edges" if not wrong else
                 f"{len(wrong)} ports off plan, first {wrong[:4]}")
    south = [top.box(top.block.findBTerm(n).getBBox()) for n, e in expected.items()
             if e == "south" and top.block.findBTerm(n) is not None]
    if len(channels) == 3 and south:
        centre = channels[1]
        report.check("south_pins_in_centre_channel", all(centre[0] <= b[0] and b[2] <= centre[2] for b in south),
                     "the report and scan ports leave through the centre channel")

    # routing layers
    try:
        layers = {"top": make_setting(args.config, "MAX_ROUTING_LAYER"),
                  "partition": make_setting(args.partition_config, "MAX_ROUTING_LAYER")}
    except (OSError, ValueError) as error:
        report.check("routing_layers", False, str(error))
    else:
        ok = layers["top"] == plan["top"]["max_routing_layer"] and layers["partition"] == plan["partition"]["max_routing_layer"]
        report.check("routing_layers", ok, f"top up to {layers['top']}, partition up to {layers['partition']}")
    strip = plan["partition"]["pin_strip"]
    bare = []
    for inst, box in zip(partitions, part_boxes):
        below = [box[0], box[1], box[2], box[3] - strip]
        for layer in ("Metal1", "Metal2", "Metal3", "Metal4"):
            if union_area(top.obstructions(layer), below) < area(below) * 0.999:
                bare.append(f"{inst.getName()} {layer}")
        supply = []
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                for mpin in iterm.getMTerm().getMPins():
                    for shape in mpin.getGeometry():
                        if shape.getTechLayer().getName() == "Metal5":
                            y0 = box[1] + shape.yMin() / top.unit
                            y1 = box[1] + shape.yMax() / top.unit
                            supply.append([box[0], y0 - 1.0, box[2], y1 + 1.0])
        if union_area(top.obstructions("Metal5") + supply, box) < area(box) * 0.999:
            bare.append(f"{inst.getName()} Metal5")
    report.check("partition_obstructions", not bare, "Metal1 to Metal5 closed to top wiring over every partition"
                 if not bare else f"open: {bare[:6]}")

    # scan
    try:
        chains = int(make_setting(args.partition_config, "SCAN_CHAINS"))
    except (OSError, ValueError) as error:
        report.check("partition_scan_chains", False, str(error))
    else:
        report.check("partition_scan_chains", chains == plan["partition"]["scan_chains"],
                     f"{chains} chains in each partition, {plan['partition']['scan_chains']} planned")
    scan_ports = [n for n in ports if re.fullmatch(r"scan_(in|out)\[\d+\]", n)]
    report.check("scan_ports", len(scan_ports) == 2 * plan["top"]["scan_chains"],
                 f"{len(scan_ports) // 2} scan_in and scan_out pairs, {plan['top']['scan_chains']} planned")
    scan_flops = [i for i in top.block.getInsts() if i.findITerm("SCD") is not None]
    if not scan_flops:
        report.skip("scan_chains", "no scan flop at the top yet, so no chain is stitched")
    else:
        driven = 0
        for index in range(plan["top"]["scan_chains"]):
            bterm = top.block.findBTerm(f"scan_out[{index}]")
            net = bterm.getNet() if bterm is not None else None
            drivers = [it for it in net.getITerms() if it.isOutputSignal()] if net is not None else []
            driven += any(it.getInst().getMaster().isBlock() or it.getInst().findITerm("SCD") is not None
                          for it in drivers)
        report.check("scan_chains", driven == plan["top"]["scan_chains"],
                     f"{driven} scan_out ports driven by a chain, {plan['top']['scan_chains']} planned")
    return finish(report)


def finish(report):
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL check_floorplan: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
