#!/usr/bin/env python3
"""Cells, flops and cell area of a mapped netlist, for each level of its hierarchy.

Buffers and tie cells are counted apart, because the flow removes ABC's buffers at the floorplan and gives every
load of a tie cell its own.
"""

import argparse
import math
import re
import sys
from collections import Counter
from dataclasses import dataclass, field


IGNORED = ("buffer", "tie", "split_tie")


@dataclass
class LibCell:
    area: float
    kind: str  # flop, latch, gate, buffer, tie, logic


@dataclass
class Tally:
    counts: dict = field(default_factory=dict)
    area: dict = field(default_factory=dict)

    def add(self, kind, area, times=1):
        self.counts[kind] = self.counts.get(kind, 0) + times
        self.area[kind] = self.area.get(kind, 0.0) + area * times

    def merge(self, other, times=1):
        for kind, count in other.counts.items():
            self.counts[kind] = self.counts.get(kind, 0) + count * times
            self.area[kind] = self.area.get(kind, 0.0) + other.area[kind] * times

    def logic_cells(self):
        return sum(count for kind, count in self.counts.items() if kind not in IGNORED)

    def logic_area(self):
        return sum(area for kind, area in self.area.items() if kind not in IGNORED)


def read_liberty(paths):
    cells = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        starts = [match for match in re.finditer(r'^\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', text, re.M)]
        for index, match in enumerate(starts):
            end = starts[index + 1].start() if index + 1 < len(starts) else len(text)
            body = text[match.end():end]
            area = re.search(r'\barea\s*:\s*([\d.eE+-]+)', body)
            cells[match.group(1)] = LibCell(float(area.group(1)) if area else 0.0, classify(body))
    if not cells:
        sys.exit("count_cells: no cell in the Liberty files")
    return cells


def braced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    return text[start + 1:]


def classify(body):
    if re.search(r'\bff\s*\(', body):
        return "flop"
    if re.search(r'\bclock_gating_integrated_cell\b|\bstatetable\s*\(', body):
        return "gate"
    if re.search(r'\blatch\s*\(', body):
        return "latch"
    pins = [(match.group(1), braced(body, match.end() - 1))
            for match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body)]
    inputs = [name for name, pin in pins if re.search(r'direction\s*:\s*"?input', pin)]
    functions = [re.search(r'function\s*:\s*"([^"]*)"', pin) for name, pin in pins
                 if re.search(r'direction\s*:\s*"?output', pin)]
    functions = [found.group(1).strip() for found in functions if found]
    if not inputs and functions and all(function in ("0", "1") for function in functions):
        return "tie"
    if len(inputs) == 1 and functions == [inputs[0]]:
        return "buffer"
    return "logic"


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r'/\*.*?\*/|\(\*.*?\*\)', ' ', text, flags=re.S)
    text = re.sub(r'//[^\n]*', '', text)
    modules = {}
    for match in re.finditer(r'\bmodule\s+(\\\S+|[\w$]+)(.*?)\bendmodule\b', text, re.S):
        name = match.group(1).lstrip('\\')
        instances = []
        for statement in match.group(2).split(';'):
            found = re.match(r'\s*(\\\S+|[A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(',
                             statement, re.S)
            if found and found.group(1) not in ("input", "output", "inout", "wire", "reg", "assign"):
                pins = dict(re.findall(r'\.(\w+)\s*\(\s*([^()]*?)\s*\)', statement[found.end():]))
                instances.append((found.group(1).lstrip('\\'), found.group(2).lstrip('\\'), pins))
        modules[name] = instances
    if not modules:
        sys.exit(f"count_cells: no module in {path}")
    return modules


def tally(module, modules, cells, memo):
    if module in memo:
        return memo[module]
    total = Tally()
    uses = Counter(net for _, _, pins in modules[module] for net in pins.values())
    for master, _, pins in modules[module]:
        if master in cells:
            total.add(cells[master].kind, cells[master].area)
            # the floorplan gives each load of a tie cell its own
            if cells[master].kind == "tie":
                total.add("split_tie", cells[master].area, sum(uses[net] - 1 for net in pins.values()))
        elif master in modules:
            total.merge(tally(master, modules, cells, memo))
        else:
            sys.exit(f"count_cells: {module} instantiates {master}, which is neither a module nor a cell")
    memo[module] = total
    return total


def rows(module, path, depth, modules, cells, memo):
    yield path, module, tally(module, modules, cells, memo)
    if depth == 0:
        return
    for master, name, _ in modules[module]:
        if master in modules:
            yield from rows(master, f"{path}/{name}" if path else name, depth - 1, modules, cells, memo)


def outline(area, utilization, ratio, site, row):
    core = area / (utilization / 100.0)
    width = math.ceil(math.sqrt(core * ratio) / site) * site
    height = math.ceil(core / width / row) * row
    return width, height


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--top", help="default: the module that no other instantiates")
    parser.add_argument("--depth", type=int, default=1, help="levels of hierarchy listed below the top")
    parser.add_argument("--scan", action="store_true", help="price every flop as its scan twin, as the flow swaps them")
    parser.add_argument("--utilization", type=float, help="print the core that holds the logic area at this percentage")
    parser.add_argument("--ratio", type=float, default=2.4, help="core width over height")
    parser.add_argument("--site", type=float, default=0.48)
    parser.add_argument("--row", type=float, default=3.78)
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    if args.scan:
        for name, cell in cells.items():
            twin = cells.get(name.replace("_df", "_sdf", 1))
            if cell.kind == "flop" and twin and twin.kind == "flop":
                cell.area = twin.area
    modules = read_netlist(args.netlist)
    top = args.top
    if top is None:
        used = {master for instances in modules.values() for master, _, _ in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            sys.exit(f"count_cells: name the top, candidates are {' '.join(tops)}")
        top = tops[0]
    if top not in modules:
        sys.exit(f"count_cells: no module {top}")

    memo = {}
    whole = tally(top, modules, cells, memo)
    print(f"{'instance':40} {'module':28} {'cells':>8} {'flops':>7} {'gates':>6} {'buffers':>8} {'ties':>6} "
          f"{'area_um2':>11} {'flop_um2':>10}")
    for path, module, total in rows(top, "", args.depth, modules, cells, memo):
        print(f"{path or '(top)':40} {module[:28]:28} {total.logic_cells():8d} {total.counts.get('flop', 0):7d} "
              f"{total.counts.get('gate', 0):6d} {total.counts.get('buffer', 0):8d} {total.counts.get('tie', 0):6d} "
              f"{total.logic_area():11.1f} {total.area.get('flop', 0.0):10.1f}")
    if whole.counts.get("latch"):
        print(f"latches, counted as cells: {whole.counts['latch']}")

    split = whole.counts.get("split_tie", 0)
    print(f"tie cells once split: {split}, {whole.area.get('split_tie', 0.0):.1f} um2")
    if args.utilization:
        area = whole.logic_area() + whole.area.get("split_tie", 0.0)
        width, height = outline(area, args.utilization, args.ratio, args.site, args.row)
        print(f"core for {area:.0f} um2 of logic and split ties at {args.utilization:g}% and {args.ratio:g}:1 "
              f"is {width:.2f} x {height:.2f} um")


if __name__ == "__main__":
    main()
