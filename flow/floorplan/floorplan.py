#!/usr/bin/env python3
"""Floorplan of sync_top: die, bands, macros, keep-outs and pins, written as Tcl and make settings for the flow."""

import argparse
import json
import math
import os
import pathlib
import re
import tomllib

ROOT = pathlib.Path(__file__).resolve().parents[2]
PLAN = ROOT / "flow" / "floorplan" / "plan.toml"
SRAM_LEF = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/{}.lef"


def lef_size(path, macro):
    text = pathlib.Path(os.path.expandvars(str(path))).read_text()
    body = re.search(rf"MACRO\s+{re.escape(macro)}\b(.*?)END\s+{re.escape(macro)}\b", text, re.S)
    if not body:
        raise SystemExit(f"floorplan: no macro {macro} in {path}")
    width, height = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body.group(1)).groups()
    return float(width), float(height)


def up(value, step):
    return round(math.ceil(value / step - 1e-6) * step, 3)


def down(value, step):
    return round(math.floor(value / step + 1e-6) * step, 3)


def bits(buses):
    for name, width in buses:
        if width == 1:
            yield name
        else:
            yield from (f"{name}[{index}]" for index in range(width))


class Floorplan:
    def __init__(self, plan, partition_size, data_size, table_size):
        self.plan = plan
        site_x, row = plan["grid"]["site"]
        margin_x, margin_y = plan["core"]["margin"]
        part_w, part_h = partition_size
        data_w, sram_h = data_size
        table_w = table_size[0]
        halo = plan["sram"]["halo"]
        top = plan["top"]

        # centre channel must take every south pin on the two vertical pin layers
        south_pins = sum(width for _, width in plan["pins"]["south"])
        pin_span = south_pins * top["pin_pitch"] / len(top["pin_layers"])
        plain = down(plan["partition"]["plain_channel"], site_x)
        centre = up(max(plan["partition"]["centre_channel"], pin_span + halo), site_x)

        # Each sram row is packed toward the core's two ends, with only the halos between neighbours. Row b
        # then opens into one bay between its groups, which joins the partitions' pins and the memory channel.
        core_w = round(plan["core"]["die"][0] - 2 * margin_x, 3)
        if core_w < 4 * part_w + 2 * plain + centre:
            raise SystemExit(f"floorplan: the partition row does not fit the core, {core_w} um wide")
        widths = {"data": data_w, "table": table_w}
        pitch = 2 * halo
        rows = {}
        for name in ("row_a", "row_b"):
            # a slot holds the table or the number of a data bank
            west = ["data" if slot != "table" else slot for slot in plan["sram"][f"{name}_west"]]
            east = ["data" if slot != "table" else slot for slot in plan["sram"][f"{name}_east"]]
            slots = []
            x = margin_x
            for kind in west:
                slots.append((kind, up(x, site_x)))
                x = slots[-1][1] + widths[kind] + pitch
            x = margin_x + core_w
            for kind in reversed(east):
                x = down(x - widths[kind], site_x)
                slots.append((kind, x))
                x -= pitch
            slots.sort(key=lambda slot: slot[1])
            for (kind, left), (_, right) in zip(slots, slots[1:]):
                if left + widths[kind] + pitch > right + 1e-6:
                    raise SystemExit(f"floorplan: {name} does not fit the core, {core_w} um wide")
            rows[name] = slots

        # bands, south to north: row a stands at the top of the core, and row b's groups over a wire channel
        # above the partitions, so that the memory channel grows at the ends and the centre is one column
        self.core = [margin_x, margin_y, round(margin_x + core_w, 3), round(plan["core"]["die"][1] - margin_y, 3)]
        self.die = [0.0, 0.0] + list(plan["core"]["die"])
        part_y = margin_y
        spine_y = part_y + part_h
        row_b_y = up(spine_y + plan["bands"]["end_channel"] + halo - margin_y, row) + margin_y
        row_a_y = round(self.core[3] - sram_h, 3)
        core_top = self.core[3]
        channel = row_a_y - halo - (row_b_y + sram_h + halo)
        if channel < plan["bands"]["memory_channel"]:
            raise SystemExit(f"floorplan: the memory channel at the ends is {channel:.2f} um, "
                             f"{plan['bands']['memory_channel']} planned")

        # partitions, west to east
        xs = [margin_x, margin_x + part_w + plain]
        xs += [xs[1] + part_w + centre, xs[1] + 2 * part_w + centre + plain]
        self.partitions = [(name, round(x, 3), part_y, plan["partition"]["orientation"])
                           for name, x in zip(plan["partition"]["instances"], xs)]
        self.channels = {
            "channel_01": [xs[0] + part_w, part_y, xs[1], spine_y],
            "centre_channel": [xs[1] + part_w, part_y, xs[2], spine_y],
            "channel_23": [xs[2] + part_w, part_y, xs[3], spine_y],
        }

        # data srams by bank number, and the table, where the plan puts them
        orient = {"row_a": plan["sram"]["row_a"], "row_b": plan["sram"]["row_b"]}
        y_of = {"row_a": row_a_y, "row_b": row_b_y}
        self.row_a, self.row_b, tables = [], [], []
        self.banks = {}
        for name in ("row_a", "row_b"):
            slots = plan["sram"][f"{name}_west"] + plan["sram"][f"{name}_east"]
            for slot, (kind, x) in zip(slots, rows[name]):
                if kind == "table":
                    tables.append((round(x, 3), y_of[name], plan["sram"]["table_orientation"]))
                else:
                    place = (round(x, 3), y_of[name], orient[name])
                    getattr(self, name).append(place)
                    self.banks[int(slot)] = place
        if len(tables) != 1 or sorted(self.banks) != list(range(10)):
            raise SystemExit("floorplan: the rows must hold data banks 0 to 9 once each and one table")
        self.table = tables[0]
        self.table_row = "row_a" if self.table[1] == row_a_y else "row_b"
        self.sizes = {"data": data_size, "table": table_size, "partition": partition_size}

        # hard keep-outs around every sram, soft ones over narrow row gaps and the partition channels
        self.halos = []
        for x, y, _ in self.row_a + self.row_b + [self.table]:
            width = table_w if (x, y) == self.table[:2] else data_w
            self.halos.append(self.clip([x - halo, y - halo, x + width + halo, y + sram_h + halo]))
        self.soft = []
        self.partial = []
        gaps = {}
        for name, y in (("row_b", row_b_y), ("row_a", row_a_y)):
            boxes = [(x, widths[kind]) for kind, x in rows[name]]
            gaps[name] = [[left[0] + left[1] + halo, y, right[0] - halo, y + sram_h]
                          for left, right in zip(boxes, boxes[1:])]
            widest = max(gaps[name], key=lambda box: box[2] - box[0])
            for gap in gaps[name]:
                if name == "row_b" and gap is widest:
                    continue
                if gap[2] - gap[0] > plan["sram"]["channel_width"]:
                    self.partial.append(gap)
                else:
                    self.soft.append(gap)
        self.partial = [[round(v, 3) for v in box] for box in self.partial]

        # Below row b's groups the spine is a wire channel to the partitions' pins, so no logic lies behind
        # an sram from the memory channel.
        bay = max(gaps["row_b"], key=lambda box: box[2] - box[0])
        self.end_channels = [[self.core[0], spine_y, bay[0], row_b_y], [bay[2], spine_y, self.core[2], row_b_y]]
        self.soft += self.end_channels
        self.soft += list(self.channels.values())
        self.soft = [[round(v, 3) for v in box] for box in self.soft if box[2] - box[0] >= site_x]

        # the centre column joins the partitions' pins, row b's bay, the memory channel and the ingest gap
        ingest = max(gaps["row_a"], key=lambda box: box[2] - box[0])
        self.regions = {
            "centre": [bay[0], spine_y, bay[2], row_a_y],
            "channel_west": [self.core[0], row_b_y + sram_h, bay[0], row_a_y],
            "channel_east": [bay[2], row_b_y + sram_h, self.core[2], row_a_y],
            "ingest_gap": [ingest[0], row_a_y, ingest[2], core_top],
        }
        self.regions.update(self.channels)
        self.regions = {name: [round(v, 3) for v in box] for name, box in self.regions.items()}

        # north pins over the ingest gap, south pins in the centre channel, on alternate vertical layers
        self.pins = []
        gap_box = self.regions["ingest_gap"]
        for edge, box, y in (("north", gap_box, self.die[3]), ("south", self.channels["centre_channel"], 0.0)):
            names = list(bits(plan["pins"][edge]))
            step = top["pin_pitch"] / len(top["pin_layers"])
            start = up((box[0] + box[2]) / 2 - step * (len(names) - 1) / 2, site_x)
            for index, name in enumerate(names):
                layer = top["pin_layers"][index % len(top["pin_layers"])]
                self.pins.append((name, layer, round(start + index * step, 3), y, edge))

    def clip(self, box):
        return [round(max(box[0], self.core[0]), 3), round(max(box[1], self.core[1]), 3),
                round(min(box[2], self.core[2]), 3), round(min(box[3], self.core[3]), 3)]

    def tcl(self):
        plan = self.plan
        data, table = plan["sram"]["data"], plan["sram"]["table"]
        pin_w, pin_h = plan["top"]["pin_size"]
        strip = plan["partition"]["pin_strip"]
        lines = [
            "# generated by flow/floorplan/floorplan.py, do not edit",
            "set block [ord::get_db_block]",
            "set unit [$block getDbUnitsPerMicron]",
            "",
            "proc instances_of {master} {",
            "    set found {}",
            "    foreach inst [[ord::get_db_block] getInsts] {",
            "        if {[[$inst getMaster] getName] eq $master} {",
            "            lappend found [list [$inst getName] $inst]",
            "        }",
            "    }",
            "    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 1}]",
            "}",
            "",
            "proc place_fixed {inst x y orient} {",
            "    set unit [[ord::get_db_block] getDbUnitsPerMicron]",
            "    $inst setOrient $orient",
            "    $inst setLocation [expr {round($x * $unit)}] [expr {round($y * $unit)}]",
            "    $inst setPlacementStatus LOCKED",
            "    puts [format \"floorplan: %-40s %s at %.3f %.3f\" [$inst getName] $orient $x $y]",
            "}",
            "",
            "proc expect {insts count what} {",
            "    if {[llength $insts] != $count} {",
            "        error \"floorplan: [llength $insts] instances of $what, $count expected\"",
            "    }",
            "}",
            "",
            "# partitions, west to east",
            f"set partitions [instances_of {plan['partition']['master']}]",
            f"expect $partitions {len(self.partitions)} {plan['partition']['master']}",
        ]
        for index, (name, x, y, orient) in enumerate(self.partitions):
            lines += [f"set inst [lindex $partitions {index}]",
                      f"if {{[$inst getName] ne \"{name}\"}} {{",
                      f"    error \"floorplan: partition [$inst getName] found where {name} was planned\"",
                      "}",
                      f"place_fixed $inst {x} {y} {orient}"]

        lines += ["", "# data srams by bank number",
                  f"set data_rams [instances_of {data}]",
                  f"expect $data_rams {len(self.row_a) + len(self.row_b)} {data}"]
        for bank, (x, y, orient) in sorted(self.banks.items()):
            lines.append(f"place_fixed [lindex $data_rams {bank}] {x} {y} {orient}")
        lines += ["", "# candidate table",
                  f"set table_rams [instances_of {table}]",
                  f"expect $table_rams 1 {table}",
                  f"place_fixed [lindex $table_rams 0] {self.table[0]} {self.table[1]} {self.table[2]}"]

        # Metal1 to Metal4 are closed below the pin strip, and Metal5 between the supply pins
        lines += [
            "",
            "# no top signal wiring over the partitions",
            "set tech [[ord::get_db] getTech]",
            f"set strip [expr {{round({strip} * $unit)}}]",
            "set clearance [expr {round(1.0 * $unit)}]",
            "foreach inst $partitions {",
            "    set box [$inst getBBox]",
            "    foreach layer {Metal1 Metal2 Metal3 Metal4} {",
            "        odb::dbObstruction_create $block [$tech findLayer $layer] [$box xMin] [$box yMin] [$box xMax] [expr {[$box yMax] - $strip}]",
            "    }",
            "    set supply {}",
            "    foreach mterm [[$inst getMaster] getMTerms] {",
            "        if {[$mterm getSigType] ni {POWER GROUND}} {",
            "            continue",
            "        }",
            "        foreach mpin [$mterm getMPins] {",
            "            foreach shape [$mpin getGeometry] {",
            "                if {[[$shape getTechLayer] getName] eq \"Metal5\"} {",
            "                    lappend supply [list [expr {[$shape yMin] + [$box yMin] - $clearance}] [expr {[$shape yMax] + [$box yMin] + $clearance}]]",
            "                }",
            "            }",
            "        }",
            "    }",
            "    set bottom [$box yMin]",
            "    foreach span [lsort -integer -index 0 $supply] {",
            "        lassign $span low high",
            "        if {$low > $bottom} {",
            "            odb::dbObstruction_create $block [$tech findLayer Metal5] [$box xMin] $bottom [$box xMax] $low",
            "        }",
            "        set bottom [expr {max($bottom, $high)}]",
            "    }",
            "    if {$bottom < [$box yMax]} {",
            "        odb::dbObstruction_create $block [$tech findLayer Metal5] [$box xMin] $bottom [$box xMax] [$box yMax]",
            "    }",
            "}",
        ]

        lines += ["", "# top pins, west to east in data-flow order"]
        for name, layer, x, y, edge in self.pins:
            centre_y = y + pin_h / 2 if edge == "south" else y - pin_h / 2
            lines.append(f"place_pin -pin_name {{{name}}} -layer {layer} -location {{{x} {round(centre_y, 3)}}}"
                         f" -pin_size {{{pin_w} {pin_h}}} -force_to_die_boundary")
        lines += ["", "foreach bterm [$block getBTerms] {",
                  "    if {[$bterm getFirstPinPlacementStatus] eq \"NONE\"} {",
                  "        error \"floorplan: port [$bterm getName] has no place in the plan\"",
                  "    }",
                  "}", ""]
        return "\n".join(lines)

    def keepouts(self):
        lines = ["# generated by flow/floorplan/floorplan.py, do not edit",
                 "# The macro placer counts placement blockages against the cells, even with every macro locked,",
                 "# so these come after it."]
        lines += ["", "# keep-outs around the srams"]
        lines += [f"create_blockage -region {{{' '.join(map(str, box))}}}" for box in self.halos]
        lines += ["", "# row gaps and partition channels carry wires and repair buffers only"]
        lines += [f"create_blockage -soft -region {{{' '.join(map(str, box))}}}" for box in self.soft]
        lines += ["", "# The ingest gap draws logic from the channel, so the placer gets less of it."]
        density = round(100 * self.plan["sram"]["gap_density"])
        lines += [f"create_blockage -region {{{' '.join(map(str, box))}}} -max_density {density}" for box in self.partial]
        return "\n".join(lines + [""])

    def summary(self):
        return {"die": self.die, "core": self.core, "partitions": self.partitions, "row_a": self.row_a,
                "row_b": self.row_b, "table": self.table, "halos": self.halos, "soft": self.soft, "partial": self.partial,
                "regions": self.regions, "end_channels": self.end_channels,
                "banks": {str(bank): place for bank, place in sorted(self.banks.items())}, "sizes": self.sizes,
                "pins": [{"name": n, "layer": l, "x": x, "edge": e} for n, l, x, _, e in self.pins]}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition-lef", required=True, help="abstract of pss_search")
    parser.add_argument("--plan", default=PLAN)
    parser.add_argument("--out", required=True, help="folder for the Tcl, make and JSON files")
    args = parser.parse_args()

    plan = tomllib.loads(pathlib.Path(args.plan).read_text())
    floorplan = Floorplan(
        plan,
        lef_size(args.partition_lef, plan["partition"]["master"]),
        lef_size(SRAM_LEF.format(plan["sram"]["data"]), plan["sram"]["data"]),
        lef_size(SRAM_LEF.format(plan["sram"]["table"]), plan["sram"]["table"]),
    )

    # The flow's floorplan step depends on these files by date, so an unchanged file keeps its date.
    def write(name, text):
        path = out / name
        if not path.is_file() or path.read_text() != text:
            path.write_text(text)

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write("floorplan.tcl", floorplan.tcl())
    write("keepouts.tcl", floorplan.keepouts())
    write("floorplan.json", json.dumps(floorplan.summary(), indent=1) + "\n")
    die, core = floorplan.die, floorplan.core
    write("floorplan.mk", "# generated by flow/floorplan/floorplan.py, do not edit\n"
          f"export DIE_AREA = {' '.join(map(str, die))}\n"
          f"export CORE_AREA = {' '.join(map(str, core))}\n")
    print(f"die {die[2]:.2f} x {die[3]:.2f} um, core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um")
    for name, box in floorplan.regions.items():
        print(f"  {name:15s} {box[2] - box[0]:8.2f} x {box[3] - box[1]:7.2f} at {box[0]:.2f} {box[1]:.2f}")


if __name__ == "__main__":
    main()
