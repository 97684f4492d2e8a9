#!/usr/bin/env python3
"""sync_top and pss_search against flow/floorplan/plan.toml (run with openroad -python)."""

import argparse
import json
import os
import pathlib
import re
import sys
import tomllib
from dataclasses import dataclass

import odb

ROOT = pathlib.Path(__file__).resolve().parents[1]
TOLERANCE = 0.01
TECH_LEF = "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"
SRAM_LEF = "ihp-sg13g2/libs.ref/sg13g2_sram/lef/{}.lef"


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


def make_setting(path, name, required=True):
    text = pathlib.Path(path).read_text()
    found = re.findall(rf"^\s*(?:export\s+)?{name}\s*[:?]?=\s*(\S+)", text, re.M)
    if not found:
        if required:
            raise ValueError(f"{path} sets no {name}")
        return None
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


def edge_of(box, outline):
    edges = {"west": abs(box[0] - outline[0]), "south": abs(box[1] - outline[1]),
             "east": abs(box[2] - outline[2]), "north": abs(box[3] - outline[3])}
    name, distance = min(edges.items(), key=lambda item: item[1])
    return name if distance <= TOLERANCE else None


def natural(name):
    return [int(t) if t.isdigit() else t for t in re.split(r"(\d+)", name)]


def is_support_cell(master):
    return master.isBlock() or master.isFiller() or master.getType() in ("CORE_WELLTAP", "CORE_SPACER")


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
        return sorted(found, key=lambda inst: natural(inst.getName()))

    def std_cells(self):
        for inst in self.block.getInsts():
            if not is_support_cell(inst.getMaster()) and inst.isPlaced():
                yield inst

    def cell_area(self):
        # placed or not, as at the floorplan
        return sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in self.block.getInsts()
                   if not is_support_cell(inst.getMaster())) / self.unit ** 2

    def blockages(self, soft):
        # a partial blockage (a maximum density) is neither
        return [self.box(b.getBBox()) for b in self.block.getBlockages()
                if bool(b.isSoft()) == soft and b.getMaxDensity() == 0]

    def obstructions(self, layer):
        return [self.box(o.getBBox()) for o in self.block.getObstructions()
                if o.getBBox().getTechLayer() is not None and o.getBBox().getTechLayer().getName() == layer]

    def signal_ports(self):
        return [bterm for bterm in self.block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]


def master_pin_edges(master):
    outline = [0, 0, master.getWidth(), master.getHeight()]
    edges = {}
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        boxes = [[g.xMin(), g.yMin(), g.xMax(), g.yMax()] for mpin in mterm.getMPins() for g in mpin.getGeometry()]
        found = {edge_of(b, outline) for b in boxes} if boxes else {None}
        edges[mterm.getName()] = found.pop() if len(found) == 1 else None
    return edges


def planned_pin_side(master, orient):
    middle = master.getHeight() / 2
    low = high = 0
    for mterm in master.getMTerms():
        if mterm.getSigType() in ("POWER", "GROUND"):
            continue
        for mpin in mterm.getMPins():
            for shape in mpin.getGeometry():
                if (shape.yMin() + shape.yMax()) / 2 < middle:
                    low += 1
                else:
                    high += 1
    flipped = {"R0": False, "MY": False, "MX": True, "R180": True}
    if orient not in flipped:
        raise ValueError(f"no pin side for orientation {orient}")
    south = (low > high) != flipped[orient]
    return "south" if south else "north"


@dataclass
class Macro:
    name: str
    box: list
    orient: str
    pin_side: str


class Layout:
    @classmethod
    def placed(cls, design, plan):
        layout = cls()
        layout.die, layout.core = design.die, design.core
        unit = design.unit

        def macro(inst):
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
            return Macro(inst.getName(), box, inst.getOrient(), "south" if low > high else "north")

        partitions = design.instances_of(plan["partition"]["master"])
        layout.partitions = [macro(inst) for inst in partitions]
        layout.partition_master = partitions[0].getMaster() if partitions else None
        layout.partition_supply = []
        for inst in partitions:
            box = design.box(inst.getBBox())
            spans = []
            for iterm in inst.getITerms():
                if iterm.getSigType() not in ("POWER", "GROUND"):
                    continue
                for mpin in iterm.getMTerm().getMPins():
                    for shape in mpin.getGeometry():
                        if shape.getTechLayer().getName() == "Metal5":
                            spans.append((box[1] + shape.yMin() / unit, box[1] + shape.yMax() / unit))
            layout.partition_supply.append(spans)
        layout.data = [macro(inst) for inst in design.instances_of(plan["sram"]["data"])]
        layout.table = [macro(inst) for inst in design.instances_of(plan["sram"]["table"])]
        layout.hard = design.blockages(soft=False)
        layout.soft = design.blockages(soft=True)
        layout.pins = {bterm.getName(): [design.box(p.getBBox()) for p in bterm.getBPins()]
                       for bterm in design.signal_ports()}
        layout.cells = [(design.box(inst.getBBox()), inst.getMaster().getWidth() * inst.getMaster().getHeight() / unit ** 2)
                        for inst in design.std_cells()]
        layout.macros = [design.box(i.getBBox()) for i in design.block.getInsts() if i.getMaster().isBlock()]
        layout.obstructions = design.obstructions
        layout.design = design
        return layout

    @classmethod
    def planned(cls, path, plan):
        summary = json.loads(pathlib.Path(path).read_text())
        layout = cls()
        layout.die, layout.core = summary["die"], summary["core"]
        sizes = summary["sizes"]

        db = odb.dbDatabase.create()
        odb.read_lef(db, os.path.join(os.environ["FLOW_HOME"], TECH_LEF))
        masters = {}
        for kind in ("data", "table"):
            name = plan["sram"][kind]
            odb.read_lef(db, os.path.join(os.environ["PDK_ROOT"], SRAM_LEF.format(name)))
            masters[kind] = db.findMaster(name)
            if masters[kind] is None:
                raise ValueError(f"no macro {name} in its LEF")

        def macro(name, kind, x, y, orient):
            width, height = sizes[kind]
            side = planned_pin_side(masters[kind], orient) if kind in masters else None
            return Macro(name, [x, y, x + width, y + height], orient, side)

        layout.partitions = [macro(name, "partition", x, y, orient) for name, x, y, orient in summary["partitions"]]
        layout.partition_master = None
        layout.partition_supply = None
        banks = summary["row_a"] + summary["row_b"]
        layout.data = [macro(f"data{index}", "data", x, y, orient) for index, (x, y, orient) in enumerate(banks)]
        layout.table = [macro("table", "table", *summary["table"])]
        layout.hard = summary["halos"]
        layout.soft = summary["soft"]
        pin_w, pin_h = plan["top"]["pin_size"]
        layout.pins = {}
        for pin in summary["pins"]:
            y = layout.die[3] - pin_h if pin["edge"] == "north" else layout.die[1]
            layout.pins[pin["name"]] = [[pin["x"] - pin_w / 2, y, pin["x"] + pin_w / 2, y + pin_h]]
        layout.cells = None
        layout.macros = [m.box for m in layout.partitions + layout.data + layout.table]
        layout.obstructions = None
        layout.design = None
        return layout


def check_top(report, top, plan):
    halo = plan["sram"]["halo"]
    row = plan["grid"]["site"][1]

    # macros and orientations
    names = [p.name for p in top.partitions]
    report.check("partitions", names == plan["partition"]["instances"], f"found {names}")
    partitions = sorted(top.partitions, key=lambda p: p.box[0])
    report.check("partition_order", [p.name for p in partitions] == plan["partition"]["instances"],
                 "west to east " + " ".join(p.name for p in partitions))
    wrong = [p.name for p in partitions if p.orient != plan["partition"]["orientation"]]
    report.check("partition_orientation", not wrong,
                 f"all {plan['partition']['orientation']}" if not wrong else f"wrong: {wrong}")
    if top.partition_master is not None:
        check_abstract_pins(report, top.partition_master, plan)

    data, table = top.data, top.table
    report.check("srams", len(data) == 10 and len(table) == 1, f"{len(data)} data and {len(table)} table srams")
    rows = {}
    for sram in data:
        rows.setdefault(round(sram.box[1], 2), []).append(sram)
    if len(rows) != 2 or not table:
        report.check("sram_rows", False, f"data srams stand in {len(rows)} rows, two planned")
        return
    row_b, row_a = (sorted(rows[y], key=lambda m: m.box[0]) for y in sorted(rows))
    bad = [f"{m.name} {m.orient}" for m in row_a if m.orient != plan["sram"]["row_a"]]
    bad += [f"{m.name} {m.orient}" for m in row_b if m.orient != plan["sram"]["row_b"]]
    bad += [f"{m.name} {m.orient}" for m in table if m.orient != plan["sram"]["table_orientation"]]
    report.check("sram_orientation", not bad,
                 f"row a {plan['sram']['row_a']}, row b {plan['sram']['row_b']}, table {plan['sram']['table_orientation']}"
                 if not bad else f"wrong: {bad}")
    table_row = "row_a" if "table" in plan["sram"]["row_a_west"] + plan["sram"]["row_a_east"] else "row_b"
    bad = [m.name for m in row_a if m.pin_side != "south"]
    bad += [m.name for m in row_b if m.pin_side != "north"]
    bad += [m.name for m in table if m.pin_side != "south"]
    facing = "the table faces the memory channel" if table_row == "row_a" else "the table faces the spine"
    report.check("sram_pin_edges", not bad, f"both rows face the memory channel, {facing}"
                 if not bad else f"facing away: {bad}")
    planned_row = row_a if table_row == "row_a" else row_b
    report.check("table_row", abs(table[0].box[1] - planned_row[0].box[1]) < TOLERANCE,
                 f"table in {table_row.replace('_', ' ')}")

    # keep-outs
    missing = []
    for sram in data + table:
        box = sram.box
        ring = [max(box[0] - halo, top.core[0]), max(box[1] - halo, top.core[1]),
                min(box[2] + halo, top.core[2]), min(box[3] + halo, top.core[3])]
        free = area(ring) - area(box)
        covered = union_area(top.hard, ring) - union_area(top.hard, box)
        if covered < free * 0.99:
            missing.append(sram.name)
    report.check("sram_halos", not missing, f"{halo} um hard keep-out around every sram" if not missing else
                 f"no full keep-out around {missing}")

    # bands and channels
    part_boxes = [p.box for p in partitions]
    channels = [[left[2], max(left[1], right[1]), right[0], min(left[3], right[3])]
                for left, right in zip(part_boxes, part_boxes[1:])]
    widths = [c[2] - c[0] for c in channels]
    if len(widths) == 3:
        plain = plan["partition"]["plain_channel"]
        report.check("plain_channels", widths[0] <= plain + TOLERANCE and widths[2] <= plain + TOLERANCE,
                     f"{widths[0]:.2f} and {widths[2]:.2f} um, at most {plain}")
        report.check("centre_channel", widths[1] >= plan["partition"]["centre_channel"] - TOLERANCE,
                     f"{widths[1]:.2f} um, at least {plan['partition']['centre_channel']}")
        bad = [c for c in channels if union_area(top.soft, c) < area(c) * 0.99]
        report.check("channel_blockages", not bad, "soft blockages fill the partition channels" if not bad else
                     f"{len(bad)} channels without a soft blockage")
    else:
        report.check("plain_channels", False, "fewer than four partitions")

    row_b_all = sorted(row_b + (table if table_row == "row_b" else []), key=lambda m: m.box[0])
    row_a_all = sorted(row_a + (table if table_row == "row_a" else []), key=lambda m: m.box[0])
    row_b_box = [row_b_all[0].box[0], row_b[0].box[1], row_b_all[-1].box[2], row_b[0].box[3]]
    row_a_box = [row_a_all[0].box[0], row_a[0].box[1], row_a_all[-1].box[2], row_a[0].box[3]]
    partition_top = max(b[3] for b in part_boxes) if part_boxes else top.core[1]
    end_channel = row_b_box[1] - partition_top - halo
    memory = row_a_box[1] - row_b_box[3] - 2 * halo
    target = plan["bands"]["end_channel"]
    report.check("end_channel", target - TOLERANCE <= end_channel <= target + row + TOLERANCE,
                 f"{end_channel:.2f} um between the partitions and row b's halos, {target} planned")
    target = plan["bands"]["memory_channel"]
    report.check("memory_channel", memory >= target - TOLERANCE, f"{memory:.2f} um at the ends, at least {target}")

    # both rows packed toward the core's ends, with only the halos between neighbours
    site = plan["grid"]["site"][0]
    loose = []
    gaps = {}
    for name, macros in (("row a", row_a_all), ("row b", row_b_all)):
        gaps[name] = [[left.box[2], left.box[1], right.box[0], left.box[3]] for left, right in zip(macros, macros[1:])]
        widths = sorted(box[2] - box[0] for box in gaps[name])
        loose += [f"{name} {width:.2f} um" for width in widths[:-1]
                  if not 2 * halo - TOLERANCE <= width <= 2 * halo + site + TOLERANCE]
        ends = [macros[0].box[0] - top.core[0], top.core[2] - macros[-1].box[2]]
        loose += [f"{name} end {end:.2f} um" for end in ends if end > site + TOLERANCE]
    report.check("sram_packing", not loose, f"neighbours {2 * halo:.0f} um apart, rows flush with the core's ends"
                 if not loose else f"off plan: {loose[:4]}")
    bay = max(gaps["row b"], key=lambda box: box[2] - box[0])
    report.check("bay", bay[2] - bay[0] >= plan["sram"]["bay"] - TOLERANCE,
                 f"{bay[2] - bay[0]:.2f} um between row b's groups, at least {plan['sram']['bay']}")
    ends = [[top.core[0], partition_top, bay[0], row_b_box[1]], [bay[2], partition_top, top.core[2], row_b_box[1]]]
    bad = [box for box in ends if union_area(top.soft, box) < area(box) * 0.99]
    report.check("end_channels", not bad, "soft blockages between the partitions and row b's groups" if not bad
                 else f"{len(bad)} end channels open to logic")

    # utilization
    if top.cells is None:
        report.skip("utilization_top", "the top is not placed, so only the partition's utilization is judged")
    else:
        ingest = max(gaps["row a"], key=lambda box: box[2] - box[0])
        regions = {
            "centre": [[bay[0], partition_top, bay[2], row_a_box[1]]],
            "memory_channel": [[top.core[0], row_b_box[3], bay[0], row_a_box[1]],
                               [bay[2], row_b_box[3], top.core[2], row_a_box[1]]],
            "ingest_gap": [[ingest[0], ingest[1], ingest[2], top.core[3]]],
        }
        for index, box in enumerate(channels):
            regions[("channel_01", "centre_channel", "channel_23")[index] if len(channels) == 3 else f"channel_{index}"] = [box]
        limit = plan["utilization"]["top"]
        for name, boxes in regions.items():
            free = sum(area(box) - union_area(top.macros + top.hard, box) for box in boxes)
            used = sum(overlap(cell, box) for box in boxes for cell, _ in top.cells)
            share = used / free if free > 0 else 0.0
            report.check(f"utilization_{name}", share <= limit,
                         f"{100 * share:.1f}% of {free / 1e6:.4f} mm2 free, at most {100 * limit:.0f}%")
        total_cells = sum(a for _, a in top.cells)
        core_free = area(top.core) - union_area(top.macros + top.hard, top.core)
        print(f"     top cells {total_cells / 1e6:.4f} mm2 in {core_free / 1e6:.4f} mm2 free core "
              f"({100 * total_cells / core_free:.1f}%), die {top.die[2] - top.die[0]:.2f} x {top.die[3] - top.die[1]:.2f} um")

    # pins
    expected = {}
    for edge, buses in plan["pins"].items():
        for name, width in buses:
            for index in range(width):
                expected[name if width == 1 else f"{name}[{index}]"] = edge
    wrong = []
    for name, boxes in top.pins.items():
        edges = {edge_of(box, top.die) for box in boxes}
        if name not in expected or not boxes or edges != {expected[name]}:
            wrong.append(f"{name} on {sorted(map(str, edges)) or 'no pin'}, {expected.get(name, 'no edge')} planned")
    wrong += [f"{name} missing" for name in expected if name not in top.pins]
    report.check("pins", not wrong, f"{len(top.pins)} ports on their planned edges" if not wrong else
                 f"{len(wrong)} ports off plan, first {wrong[:4]}")
    south = [box for name, edge in expected.items() if edge == "south" for box in top.pins.get(name, [])]
    if len(channels) == 3 and south:
        centre = channels[1]
        report.check("south_pins_in_centre_channel", all(centre[0] <= b[0] and b[2] <= centre[2] for b in south),
                     "the report and scan ports leave through the centre channel")
    scan_ports = [n for n in top.pins if re.fullmatch(r"scan_(in|out)\[\d+\]", n)]
    report.check("scan_ports", len(scan_ports) == 2 * plan["top"]["scan_chains"],
                 f"{len(scan_ports) // 2} scan_in and scan_out pairs, {plan['top']['scan_chains']} planned")

    # no top wiring over the partitions
    if top.obstructions is None:
        report.skip("partition_obstructions", "made by the floorplan script in the flow, judged on the placed top")
    else:
        strip = plan["partition"]["pin_strip"]
        bare = []
        for partition, supply in zip(partitions, top.partition_supply):
            box = partition.box
            below = [box[0], box[1], box[2], box[3] - strip]
            for layer in ("Metal1", "Metal2", "Metal3", "Metal4"):
                if union_area(top.obstructions(layer), below) < area(below) * 0.999:
                    bare.append(f"{partition.name} {layer}")
            straps = [[box[0], low - 1.0, box[2], high + 1.0] for low, high in supply]
            if union_area(top.obstructions("Metal5") + straps, box) < area(box) * 0.999:
                bare.append(f"{partition.name} Metal5")
        report.check("partition_obstructions", not bare, "Metal1 to Metal5 closed to top wiring over every partition"
                     if not bare else f"open: {bare[:6]}")

    # scan
    if top.design is None:
        report.skip("scan_chains", "the top's chains are stitched at placement")
    else:
        check_top_chains(report, top.design, plan)


def check_abstract_pins(report, master, plan):
    edge = plan["partition"]["pin_edge"]
    wrong = [name for name, found in master_pin_edges(master).items() if found != edge]
    report.check("abstract_pins", not wrong, f"every signal pin of the {master.getName()} abstract on its {edge} edge"
                 if not wrong else f"{len(wrong)} pins off the {edge} edge, first {wrong[:5]}")


def trace_chain(net, scan_in):
    """Scan flops from a chain's end back to its scan input, through buffers, and where the walk stopped."""
    flops = []
    seen = set()
    while net is not None:
        if any(bterm.getName() == scan_in for bterm in net.getBTerms()):
            return flops, "port"
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return flops, f"net {net.getName()} has {len(drivers)} drivers"
        inst = drivers[0].getInst()
        if inst.getName() in seen:
            return flops, f"loop at {inst.getName()}"
        seen.add(inst.getName())
        if inst.getMaster().isBlock():
            return flops, drivers[0]
        scan_data = inst.findITerm("SCD")
        if scan_data is not None:
            flops.append(inst)
            net = scan_data.getNet()
            continue
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        if len(inputs) != 1:
            return flops, f"{inst.getName()} ({inst.getMaster().getName()}) drives it"
        net = inputs[0].getNet()
    return flops, "an open net"


def check_top_chains(report, design, plan):
    """Partition k's chains reach scan ports 4k to 4k+3, and the top's own the ports above them."""
    block = design.block
    per_partition = plan["partition"]["scan_chains"]
    instances = plan["partition"]["instances"]
    broken = []
    own = 0
    for index in range(plan["top"]["scan_chains"]):
        port = block.findBTerm(f"scan_out[{index}]")
        flops, end = trace_chain(port.getNet() if port is not None else None, f"scan_in[{index}]")
        if index < per_partition * len(instances):
            expected = (instances[index // per_partition], f"scan_out[{index % per_partition}]")
            if not isinstance(end, odb.dbITerm) or flops or (end.getInst().getName(), end.getMTerm().getName()) != expected:
                broken.append(f"scan_out[{index}] not from {'/'.join(expected)}")
                continue
            scan_in = end.getInst().findITerm(f"scan_in[{index % per_partition}]")
            flops, start = trace_chain(scan_in.getNet() if scan_in is not None else None, f"scan_in[{index}]")
            if start != "port" or flops:
                broken.append(f"scan_in[{index}] not to {expected[0]}")
        elif end != "port" or not flops:
            broken.append(f"scan_out[{index}]: {end if isinstance(end, str) else 'a partition'}")
        else:
            own += len(flops)
    scan_flops = sum(1 for inst in block.getInsts() if inst.findITerm("SCD") is not None)
    report.check("scan_chains", not broken and own == scan_flops,
                 f"{plan['top']['scan_chains']} chains, {own} of {scan_flops} top scan flops on the top's own"
                 if not broken else f"{len(broken)} broken, first {broken[:4]}")


def check_partition(report, plan, placed_path, floorplan_path, config, lef):
    edge = plan["partition"]["pin_edge"]
    limit = plan["utilization"]["partition"]
    try:
        floorplan = Design(floorplan_path)
    except (OSError, ValueError) as error:
        report.check("utilization_partition", False, str(error))
    else:
        # the outline is sized for the netlist after the scan swap
        plain = sorted({inst.getMaster().getName() for inst in floorplan.block.getInsts()
                        if re.match(r"sg13g2_(df|dl[hl])", inst.getMaster().getName())})
        report.check("partition_scan_swap", not plain, "every flop is a scan flop at the floorplan" if not plain else
                     f"flops without scan at the floorplan: {plain[:4]}")
        share = floorplan.cell_area() / area(floorplan.core)
        report.check("utilization_partition", share <= limit,
                     f"{100 * share:.1f}% of its core at the floorplan, at most {100 * limit:.0f}%")

    try:
        placed = Design(placed_path)
    except (OSError, ValueError) as error:
        report.check("partition_pins", False, str(error))
        return
    wrong = []
    for bterm in placed.signal_ports():
        edges = {edge_of(placed.box(pin.getBBox()), placed.die) for pin in bterm.getBPins()}
        if edges != {edge}:
            wrong.append(bterm.getName())
    report.check("partition_pins", not wrong, f"every signal pin of the placed partition on its {edge} edge"
                 if not wrong else f"{len(wrong)} pins off the {edge} edge, first {sorted(wrong, key=natural)[:5]}")

    try:
        chains = int(make_setting(config, "SCAN_CHAINS"))
    except (OSError, ValueError) as error:
        report.check("partition_scan_chains", False, str(error))
        return
    complete = []
    broken = []
    for index in range(chains):
        port = placed.block.findBTerm(f"scan_out[{index}]")
        flops, end = trace_chain(port.getNet() if port is not None else None, f"scan_in[{index}]")
        if end == "port" and flops:
            complete.append(len(flops))
        else:
            broken.append(f"scan_out[{index}]: {end if isinstance(end, str) else 'a block'}")
    scan_flops = sum(1 for inst in placed.block.getInsts() if inst.findITerm("SCD") is not None)
    ok = chains == plan["partition"]["scan_chains"] and not broken and sum(complete) == scan_flops
    detail = (f"{len(complete)} of {chains} chains complete ({plan['partition']['scan_chains']} planned), "
              f"{sum(complete)} of {scan_flops} scan flops on them")
    report.check("partition_scan_chains", ok, detail if not broken else f"{detail}, first broken {broken[:2]}")

    if lef is not None:
        db = odb.dbDatabase.create()
        odb.read_lef(db, os.path.join(os.environ["FLOW_HOME"], TECH_LEF))
        odb.read_lef(db, str(lef))
        master = db.findMaster(plan["partition"]["master"])
        if master is None:
            report.check("abstract_pins", False, f"no macro {plan['partition']['master']} in {lef}")
        else:
            check_abstract_pins(report, master, plan)


def routing_layers(config):
    """MAX_ROUTING_LAYER, and the top signal layer that FASTROUTE_TCL sets, which the router takes instead."""
    layer = make_setting(config, "MAX_ROUTING_LAYER")
    script = make_setting(config, "FASTROUTE_TCL", required=False)
    if script is None:
        return layer, None
    script = pathlib.Path(script.replace("$(FLOW_DIR)", str(pathlib.Path(config).resolve().parent)))
    found = re.findall(r"set_routing_layers\s.*-signal\s+\S+-(\S+)", script.read_text())
    if not found:
        raise ValueError(f"{script} sets no signal layers")
    return layer, found[-1]


def check_layers(report, plan, config, partition_config):
    try:
        layers = {"top": routing_layers(config), "partition": routing_layers(partition_config)}
    except (OSError, ValueError) as error:
        report.check("routing_layers", False, str(error))
        return
    wrong = []
    for level, (layer, router) in layers.items():
        if layer != plan[level]["max_routing_layer"]:
            wrong.append(f"{level} MAX_ROUTING_LAYER {layer}")
        if router is not None and router != layer:
            wrong.append(f"{level} FASTROUTE_TCL up to {router}")
    report.check("routing_layers", not wrong, f"top up to {layers['top'][0]}, partition up to {layers['partition'][0]}"
                 if not wrong else f"off plan: {wrong}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--odb", help="placed sync_top")
    source.add_argument("--floorplan", help="floorplan.json from flow/floorplan/floorplan.py, where the top is not placed")
    parser.add_argument("--config", required=True, help="the top's flow config.mk")
    parser.add_argument("--partition-odb", required=True, help="placed pss_search")
    parser.add_argument("--partition-floorplan", required=True, help="pss_search at the floorplan, after the scan swap")
    parser.add_argument("--partition-config", required=True, help="the partition's flow config.mk")
    parser.add_argument("--partition-lef", help="abstract of pss_search that the floorplan was made from")
    parser.add_argument("--plan", default=ROOT / "flow" / "floorplan" / "plan.toml")
    args = parser.parse_args()

    plan = tomllib.loads(pathlib.Path(args.plan).read_text())
    report = Report()
    check_partition(report, plan, args.partition_odb, args.partition_floorplan, args.partition_config, args.partition_lef)
    check_layers(report, plan, args.config, args.partition_config)
    top = Layout.placed(Design(args.odb), plan) if args.odb else Layout.planned(args.floorplan, plan)
    check_top(report, top, plan)
    print(f"{report.passed} passed, {report.failed} failed")
    return 1 if report.failed else 0


if __name__ == "__main__":
    try:
        status = main()
    except Exception as error:
        print(f"FAIL check_floorplan: {type(error).__name__}: {error}")
        status = 1
    sys.exit(status)
