#!/usr/bin/env python3
"""Clock insertion delay and skew of sync_top and its partitions, one OpenSTA session for each corner and scope."""

import argparse
import csv
import math
import os
import re
import shutil
import statistics
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "clock_report.tcl"

# {pvt} in a path is the corner's full name, as sign-off names its SPEF; srams have their own fast temperature
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}
SCOPES = ("top", "partition", "flat")


class ParseError(Exception):
    pass


def corner_path(template, corner):
    return Path(str(template).replace("{corner}", corner).replace("{pvt}", CORNERS[corner][0]))


def liberty_files(corner, srams):
    cells, memories = CORNERS[corner]
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    sram_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    return [platform / f"sg13g2_stdcell_{cells}.lib"] + [sram_dir / f"{sram}_{memories}.lib" for sram in srams]


def groups_of(text, keyword, name=None):
    """The bodies of the Liberty groups 'keyword (name) { ... }' at any depth of text."""
    label = r"[^)]*" if name is None else rf"\s*\"?{re.escape(name)}\"?\s*"
    for match in re.finditer(rf"\b{keyword}\s*\({label}\)\s*\{{", text):
        depth, index = 1, match.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        yield text[match.end():index - 1]


def view_latency(liberty, cell, pin):
    """The (min, max) clock tree path of the pin in a Liberty view, in ns, taken as the mean of rise and fall."""
    cells = list(groups_of(liberty.read_text(), "cell", cell))
    if not cells:
        raise ParseError(f"no cell {cell} in {liberty}")
    pins = list(groups_of(cells[0], "pin", pin))
    if not pins:
        raise ParseError(f"no pin {pin} of {cell} in {liberty}")
    latency = {}
    for arc in groups_of(pins[0], "timing"):
        kind = re.search(r"timing_type\s*:\s*\"?(\w+)", arc)
        if kind and kind.group(1) in ("min_clock_tree_path", "max_clock_tree_path"):
            values = re.findall(r"values\s*\(\s*\"([-\d.eE+]+)\"\s*\)", arc)
            if len(values) != 2:
                raise ParseError(f"{liberty.name}: {kind.group(1)} at {cell}/{pin} has {len(values)} values")
            latency[kind.group(1)[:3]] = sum(float(value) for value in values) / 2
    for side in ("min", "max"):
        if side not in latency:
            raise ParseError(f"{liberty.name} gives no {side}_clock_tree_path at {cell}/{pin}")
    return latency["min"], latency["max"]


def required_groups(scope, args):
    if scope == "partition":
        return [args.partition]
    groups = [args.top, "sram"]
    if scope == "top":
        return groups + [f"{instance}/{args.partition_clock_pin}" for instance in args.instances]
    return groups + args.instances


def parse_results(path, required):
    if not path.is_file():
        raise ParseError(f"no {path}")
    groups, unclocked, errors, values = {}, {}, [], {}
    for line in path.read_text().splitlines():
        key, _, rest = line.strip().partition(" ")
        fields = rest.split()
        if key == "error":
            tag, _, message = rest.partition(" ")
            errors.append((tag, message))
        elif key == "arrival":
            if len(fields) != 3:
                raise ParseError(f"arrival line '{line}'")
            try:
                time = float(fields[2])
            except ValueError:
                raise ParseError(f"arrival line '{line}'") from None
            if not math.isfinite(time):
                raise ParseError(f"arrival line '{line}'")
            groups.setdefault(fields[0], []).append(time)
        elif key == "unclocked":
            if len(fields) != 2:
                raise ParseError(f"unclocked line '{line}'")
            unclocked.setdefault(fields[0], []).append(fields[1])
        elif key:
            values[key] = rest
    if errors:
        return {"errors": errors}
    if values.get("done") != "1":
        raise ParseError("the session did not finish its report")

    failures = []
    for group in required:
        if group in unclocked:
            failures.append(("unclocked", f"{len(unclocked[group])} pins of {group} have no clock arrival, "
                                          f"first {unclocked[group][0]}"))
        if group not in groups:
            failures.append(("section", f"no clock arrival at {group}"))
    return {"errors": failures, "groups": groups}


def session_inputs(corner, scope, args):
    """Liberty, netlists, SPEF by instance path ('' for the top) and the constraints of one session."""
    liberty = liberty_files(corner, [] if scope == "partition" else args.sram)
    partition_spef = corner_path(args.partition_spef, corner)
    if scope == "partition":
        # The partition alone is timed as its views were written: flow constraints, clock port undriven.
        return dict(liberty=liberty, netlists=[args.partition_netlist], design=args.partition, spef=partition_spef,
                    instance_spef=None, sdc=args.partition_sdc, mode="flow", instances=[], srams=[])
    top = dict(liberty=liberty, netlists=[args.top_netlist], design=args.top, spef=corner_path(args.top_spef, corner),
               instance_spef=None, sdc=args.sdc, mode=args.mode, instances=args.instances, srams=args.sram)
    if scope == "top":
        top["liberty"] = liberty + [corner_path(args.partition_liberty, corner)]
    else:
        top["netlists"] = [args.partition_netlist, args.top_netlist]
        top["instance_spef"] = partition_spef
    return top


def run_session(corner, scope, args, out):
    label = f"{corner}/{scope}"
    folder = out / f"{corner}_{scope}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    inputs = session_inputs(corner, scope, args)

    needed = inputs["liberty"] + inputs["netlists"] + [inputs["spef"], inputs["sdc"], SCRIPT]
    if inputs["instance_spef"]:
        needed.append(inputs["instance_spef"])
    missing = [str(path) for path in needed if not Path(path).is_file() or Path(path).stat().st_size == 0]
    if missing:
        return label, {"errors": [("missing_file", "no file " + ", ".join(missing))]}
    if not shutil.which("sta"):
        return label, {"errors": [("tool", "no sta on the PATH")]}

    env = dict(os.environ,
               CLOCK_REPORT_SCOPE=scope,
               CLOCK_REPORT_MODE=inputs["mode"],
               CLOCK_REPORT_CLOCK=args.clock,
               CLOCK_REPORT_RESULTS=str(folder / "results.txt"),
               CLOCK_REPORT_LIBERTY=" ".join(str(path) for path in inputs["liberty"]),
               CLOCK_REPORT_NETLISTS=" ".join(str(path) for path in inputs["netlists"]),
               CLOCK_REPORT_TOP=inputs["design"],
               CLOCK_REPORT_TOP_SPEF=str(inputs["spef"]),
               CLOCK_REPORT_PARTITION_SPEF=str(inputs["instance_spef"] or ""),
               CLOCK_REPORT_SDC=str(inputs["sdc"]),
               CLOCK_REPORT_PARTITION=args.partition,
               CLOCK_REPORT_INSTANCES=" ".join(inputs["instances"]),
               CLOCK_REPORT_PARTITION_CLOCK_PIN=args.partition_clock_pin,
               CLOCK_REPORT_SRAMS=" ".join(inputs["srams"]),
               CLOCK_REPORT_SRAM_CLOCK_PIN=args.sram_clock_pin)
    log = folder / "sta.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_splash", "-exit", str(SCRIPT)], stdout=handle,
                                    stderr=subprocess.STDOUT, env=env, cwd=ROOT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return label, {"errors": [("tool", f"sta took over {args.timeout} s (see {log})")]}

    try:
        results = parse_results(folder / "results.txt", required_groups(scope, args))
    except ParseError as error:
        if result.returncode:
            tail = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("Warning")]
            return label, {"errors": [("tool", f"sta exited with {result.returncode}: "
                                               f"{' | '.join(tail[-3:])} (see {log})")]}
        return label, {"errors": [("parse", str(error))]}
    if result.returncode and not results["errors"]:
        results["errors"].append(("tool", f"sta exited with {result.returncode} after its report (see {log})"))
    spef_warnings = [line for line in log.read_text(errors="replace").splitlines()
                     if line.startswith("Warning") and ".spef" in line]
    if spef_warnings and not results["errors"]:
        results["errors"].append(("spef", f"{len(spef_warnings)} warnings while reading parasitics, "
                                          f"first: {spef_warnings[0]}"))
    return label, results


def spread(times):
    return {"pins": len(times), "min": min(times), "median": statistics.median(times), "max": max(times),
            "skew": max(times) - min(times)}


def arrival_rows(corner, scope, results, args):
    labels = {args.top: "top registers", "sram": "sram clock pins", args.partition: "registers"}
    labels.update({instance: f"{instance} registers" for instance in args.instances})
    return [dict(corner=corner, session=scope, group=labels.get(group, group), **spread(results["groups"][group]))
            for group in required_groups(scope, args)]


def offset_rows(corner, sessions, views, args):
    top = sessions.get((corner, "top"))
    own = sessions.get((corner, "partition"))
    flat = sessions.get((corner, "flat"))
    if not top:
        return []
    rows = []
    top_median = statistics.median(top["groups"][args.top])
    for instance in args.instances:
        pin = top["groups"][f"{instance}/{args.partition_clock_pin}"][0]
        row = dict(corner=corner, instance=instance, pin=pin, top_median=top_median, offset=top_median - pin)
        if corner in views:
            row.update(view_min=views[corner][0], view_max=views[corner][1])
        if own:
            tree = spread(own["groups"][args.partition])
            row.update(tree_min=tree["min"], tree_median=tree["median"], tree_max=tree["max"])
        if flat:
            inside = statistics.median(flat["groups"][instance])
            row.update(in_place=inside - pin, registers_minus_top=inside - statistics.median(flat["groups"][args.top]))
        rows.append(row)
    return rows


def number(value):
    return f"{value:.3f}" if isinstance(value, float) else ("" if value is None else str(value))


def write_report(out, arrivals, offsets, args):
    columns = ["corner", "session", "group", "pins", "min", "median", "max", "skew"]
    with open(out / "clock_report.csv", "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(columns[:4] + [f"{name}_ns" for name in columns[4:]])
        for row in arrivals:
            table.writerow([number(row[name]) if name in columns[4:] else row[name] for name in columns])
    offset_columns = ["corner", "instance", "pin", "top_median", "offset", "view_min", "view_max", "tree_min",
                      "tree_median", "tree_max", "in_place", "registers_minus_top"]
    with open(out / "partition_offset.csv", "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(offset_columns[:2] + [f"{name}_ns" for name in offset_columns[2:]])
        for row in offsets:
            table.writerow([row[name] if name in ("corner", "instance") else number(row.get(name))
                            for name in offset_columns])

    lines = [f"clock {args.clock}, mode {args.mode} (the partition alone: flow constraints), insertion delay from "
             "the clock port in ns, no derates", "",
             f"{'corner':<7}{'session':<10}{'group':<20}{'pins':>6}{'min':>8}{'median':>8}{'max':>8}{'skew':>8}"]
    for row in arrivals:
        lines.append(f"{row['corner']:<7}{row['session']:<10}{row['group']:<20}{row['pins']:>6}"
                     + "".join(f"{row[name]:>8.3f}" for name in ("min", "median", "max", "skew")))
    if offsets:
        lines += ["", "partition clock pins, ns: pin = arrival at the pin and offset = top median - pin (top session);",
                  "view = the Liberty's clock tree path; tree = the partition's own registers (partition session);",
                  "in place = register median - pin, and regs - top = median against median (flat session)", "",
                  f"{'corner':<7}{'instance':<11}{'pin':>7}{'offset':>8}{'view min':>9}{'view max':>9}"
                  f"{'tree min':>9}{'tree med':>9}{'tree max':>9}{'in place':>9}{'regs-top':>9}"]
        for row in offsets:
            lines.append(f"{row['corner']:<7}{row['instance']:<11}{row['pin']:>7.3f}{row['offset']:>8.3f}"
                         + "".join(f"{number(row.get(name)):>9}" for name in
                                   ("view_min", "view_max", "tree_min", "tree_median", "tree_max", "in_place",
                                    "registers_minus_top")))
    text = "\n".join(lines) + "\n"
    (out / "clock_report.txt").write_text(text)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="sync_top")
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True, help="may hold {corner} or {pvt}")
    parser.add_argument("--partition", default="pss_search")
    parser.add_argument("--partition-netlist", type=Path, required=True)
    parser.add_argument("--partition-spef", type=Path, required=True, help="may hold {corner} or {pvt}")
    parser.add_argument("--partition-liberty", type=Path, required=True, help="the partition's view, with {corner}")
    parser.add_argument("--partition-clock-pin", default="clk")
    parser.add_argument("--instances", nargs="+", default=[f"u_search{index}" for index in range(4)])
    parser.add_argument("--sram", nargs="+", default=["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"])
    parser.add_argument("--sram-clock-pin", default="A_CLK")
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/sync_top.sdc")
    parser.add_argument("--partition-sdc", type=Path, default=ROOT / "constraints/pss_search.sdc")
    parser.add_argument("--mode", default="func")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--scopes", nargs="+", default=list(SCOPES), choices=SCOPES)
    parser.add_argument("--out", type=Path, default=ROOT / "build/clock_report/run")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each session")
    args = parser.parse_args()

    for name in ("FLOW_HOME", "PDK_ROOT"):
        if name not in os.environ:
            print(f"FAIL all usage: {name} is not set")
            return 1
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    failures = []
    views = {}
    for corner in args.corners:
        liberty = corner_path(args.partition_liberty, corner)
        try:
            if not liberty.is_file():
                raise ParseError(f"no file {liberty}")
            views[corner] = view_latency(liberty, args.partition, args.partition_clock_pin)
        except ParseError as error:
            failures.append((f"{corner}/view", "view", str(error)))

    names = [(corner, scope) for corner in args.corners for scope in args.scopes]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        done = list(pool.map(lambda key: run_session(*key, args, out), names))
    sessions = {}
    for (corner, scope), (label, results) in zip(names, done):
        failures += [(label, tag, message) for tag, message in results["errors"]]
        if not results["errors"]:
            sessions[(corner, scope)] = results

    arrivals, offsets = [], []
    for corner, scope in names:
        if (corner, scope) in sessions:
            arrivals += arrival_rows(corner, scope, sessions[(corner, scope)], args)
    for corner in args.corners:
        offsets += offset_rows(corner, sessions, views, args)
    print(write_report(out, arrivals, offsets, args), end="")

    for label, tag, message in failures:
        print(f"FAIL {label} {tag}: {message}")
    print(f"clock-report: tables in {out}")
    if failures:
        print(f"clock-report: FAIL ({len(failures)} failures)")
        return 1
    print("clock-report: done")
    return 0


if __name__ == "__main__":
    sys.exit(main())
