#!/usr/bin/env python3
"""Port budgets of the top and of each partition instance, from the constraints that sign-off read."""

import argparse
import csv
import re
import sys
from pathlib import Path

DELAY = re.compile(
    r"^set_(input|output)_delay (-?[0-9.]+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay"
    r"(?: -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$")
CLOCK = re.compile(r"^create_clock -name (\S+) -period ([0-9.]+) ")
UNCERTAINTY = re.compile(r"^set_clock_uncertainty -setup ([0-9.]+) ")
# an instance line, with or without its first pin on it
INSTANCE = re.compile(r"^\s*(\S+)\s+(\S+)\s*\(")


def fail(message):
    print(f"FAIL budgets: {message}")
    sys.exit(1)


def read_sdc(path):
    """(period, setup uncertainty, {(port, direction): {min, max, reference}}) of one effective SDC."""
    if not path.is_file() or path.stat().st_size == 0:
        fail(f"no constraints {path}")
    period = uncertainty = None
    delays = {}
    for line in path.read_text().splitlines():
        if match := CLOCK.match(line):
            period = float(match.group(2))
        elif match := UNCERTAINTY.match(line):
            uncertainty = float(match.group(1))
        elif line.startswith(("set_input_delay", "set_output_delay")):
            match = DELAY.match(line)
            if not match:
                fail(f"{path}: unparsed line: {line}")
            direction, value, _, side, reference, port = match.groups()
            entry = delays.setdefault((port, direction), {})
            entry[side] = float(value)
            entry["reference"] = reference or ""
    if period is None or uncertainty is None:
        fail(f"{path}: no clock or no setup uncertainty")
    if not delays:
        fail(f"{path}: no port delay")
    for (port, direction), entry in delays.items():
        if "min" not in entry or "max" not in entry:
            fail(f"{path}: {direction} {port} lacks a min or a max delay")
    return period, uncertainty, delays


def partition_instances(netlist, cell):
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    names = []
    for line in netlist.read_text().splitlines():
        match = INSTANCE.match(line)
        if match and match.group(1) == cell:
            names.append(match.group(2).lstrip("\\"))
    if not names:
        fail(f"{netlist}: no instance of {cell}")
    return sorted(names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-timing", type=Path, required=True, help="sign-off's timing folder of the top")
    parser.add_argument("--partition-timing", type=Path, required=True,
                        help="sign-off's timing folder of the partition")
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--partition", default="pss_search")
    parser.add_argument("--top", default="sync_top")
    parser.add_argument("--corner", default="slow_1p08V_125C")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    instances = partition_instances(args.top_netlist, args.partition)
    rows = []
    for mode in args.modes:
        period, uncertainty, delays = read_sdc(args.top_timing / mode / args.corner / "effective.sdc")
        for (port, direction), entry in sorted(delays.items()):
            rows.append([args.top, "", port, direction, mode, f"{period:.3f}", f"{entry['max']:.4f}",
                         f"{entry['min']:.4f}", f"{period - entry['max'] - uncertainty:.4f}",
                         f"{entry['max'] / period:.3f}", entry["reference"]])
        period, uncertainty, delays = read_sdc(args.partition_timing / mode / args.corner / "effective.sdc")
        for instance in instances:
            for (port, direction), entry in sorted(delays.items()):
                rows.append([args.partition, instance, port, direction, mode, f"{period:.3f}",
                             f"{entry['max']:.4f}", f"{entry['min']:.4f}",
                             f"{period - entry['max'] - uncertainty:.4f}", f"{entry['max'] / period:.3f}",
                             entry["reference"]])

    args.out.parent.mkdir(parents=True, exist_ok=True)
    with open(args.out, "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["level", "instance", "pin", "direction", "mode", "period_ns", "outside_max_ns",
                         "outside_min_ns", "inside_max_ns", "outside_share", "reference_pin"])
        writer.writerows(rows)
    print(f"budgets: {len(rows)} rows, {len(instances)} instances of {args.partition}, written to {args.out}")


if __name__ == "__main__":
    main()
