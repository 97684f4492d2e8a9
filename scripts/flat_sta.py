#!/usr/bin/env python3
"""Flat timing of sync_top and its hardened partitions in OpenSTA, one session for each mode and corner."""

import argparse
import csv
import math
import os
import shutil
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SCRIPT = ROOT / "scripts" / "flat_sta.tcl"

# standard cells and srams have their own temperature at the fast corner
CORNERS = {
    "slow": ("slow_1p08V_125C", "slow_1p08V_125C"),
    "typ": ("typ_1p20V_25C", "typ_1p20V_25C"),
    "fast": ("fast_1p32V_m40C", "fast_1p32V_m55C"),
}

WRITE_NETLIST = """\
read_db $::env(FLAT_STA_ODB)
foreach liberty $::env(FLAT_STA_LIBERTY) { read_liberty $liberty }
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signal 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} { set signal 1 }
        }
        if {!$signal} { lappend physical [$master getName] }
    }
}
write_verilog -remove_cells $physical $::env(FLAT_STA_NETLIST)
if {$::env(FLAT_STA_SPEF) ne ""} {
    estimate_parasitics -placement -spef_file $::env(FLAT_STA_SPEF)
}
"""


class ParseError(Exception):
    pass


def liberty_files(corner, srams):
    cells, memories = CORNERS[corner]
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    sram_dir = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    return [platform / f"sg13g2_stdcell_{cells}.lib"] + [sram_dir / f"{sram}_{memories}.lib" for sram in srams]


def write_from_odb(odb, netlist, spef, liberty):
    """Writes a netlist, and with spef an estimate of placement parasitics, from a database."""
    netlist.parent.mkdir(parents=True, exist_ok=True)
    script = netlist.parent / "prepare.tcl"
    script.write_text(WRITE_NETLIST)
    env = dict(os.environ, FLAT_STA_ODB=str(odb), FLAT_STA_NETLIST=str(netlist), FLAT_STA_SPEF=str(spef or ""),
               FLAT_STA_LIBERTY=" ".join(str(path) for path in liberty))
    log = netlist.with_suffix(".log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-no_splash", "-no_init", "-threads", "4", "-exit", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT, env=env)
    if result.returncode or not netlist.is_file() or (spef and not spef.is_file()):
        raise RuntimeError(f"openroad could not write {netlist.name} from {odb} (see {log})")


def number(values, key):
    if key not in values:
        raise ParseError(f"no {key}")
    try:
        value = float(values[key])
    except ValueError:
        raise ParseError(f"{key} is '{values[key]}'") from None
    # OpenSTA gives 1e30 s where nothing is timed
    if not math.isfinite(value) or abs(value) > 1e12:
        raise ParseError(f"{key} is '{values[key]}'")
    return value


def parse_results(path, instances):
    values, crossings, arrivals, errors = {}, [], {}, []
    if not path.is_file():
        raise ParseError(f"no {path}")
    for line in path.read_text().splitlines():
        key, _, rest = line.strip().partition(" ")
        fields = rest.split()
        if key == "error":
            tag, _, message = rest.partition(" ")
            errors.append((tag, message))
        elif key == "crossing":
            if len(fields) == 3 and fields[2] == "none":
                crossings.append({"direction": fields[0], "check": fields[1], "slack": None})
                continue
            if len(fields) != 8:
                raise ParseError(f"crossing line '{line}'")
            row = dict(zip(("direction", "check", "slack", "launch", "capture", "role", "start", "end"), fields))
            for name in ("slack", "launch", "capture"):
                row[name] = number(row, name)
            row["skew"] = row["capture"] - row["launch"]
            crossings.append(row)
        elif key == "arrival":
            if len(fields) != 6:
                raise ParseError(f"arrival line '{line}'")
            row = dict(zip(("group", "count", "min", "mean", "max", "unclocked"), fields))
            if row["count"] != "0":
                for name in ("min", "mean", "max"):
                    row[name] = number(row, name)
            arrivals[row["group"]] = row
        elif key:
            values[key] = rest
    if errors:
        return {"errors": errors}
    results = {"errors": [], "crossings": crossings, "arrivals": arrivals,
               "reference_pin": values.get("reference_pin", "")}
    for key in ("setup_wns", "setup_tns", "hold_wns", "hold_tns"):
        results[key] = number(values, key)
    for key in ("setup_violations", "hold_violations", "unconstrained", "unannotated", "partial", "unloaded"):
        results[key] = int(number(values, key))
    if values.get("done") != "1":
        raise ParseError("the session did not finish its report")
    if "all" not in arrivals or arrivals["all"]["count"] == "0":
        raise ParseError("no clock arrival at any register")
    found = {(row["direction"], row["check"]) for row in crossings}
    for instance in instances:
        for direction in (f"top>{instance}", f"{instance}>top"):
            for check in ("setup", "hold"):
                if (direction, check) not in found:
                    raise ParseError(f"no crossing line for {direction} {check}")
    return results


def judge(results, limits):
    failures = []
    for tag, message in results["errors"]:
        failures.append((tag, message))
    if results["errors"]:
        return failures
    if results["setup_wns"] < 0:
        failures.append(("setup", f"worst slack {results['setup_wns']:.3f} ns, total {results['setup_tns']:.3f} ns "
                                  f"at {results['setup_violations']} endpoints"))
    if results["hold_wns"] < 0:
        failures.append(("hold", f"worst slack {results['hold_wns']:.3f} ns, total {results['hold_tns']:.3f} ns "
                                 f"at {results['hold_violations']} endpoints"))
    if results["unannotated"] + results["partial"] > limits.max_unannotated:
        failures.append(("spef", f"{results['unannotated']} drivers without parasitics and {results['partial']} "
                                 f"with some loads left out (at most {limits.max_unannotated} in all)"))
    if results.get("spef_warnings"):
        failures.append(("spef", f"{results['spef_warnings']} warnings while reading parasitics, "
                                 f"first: {results['first_spef_warning']}"))
    if results["unconstrained"] > limits.max_unconstrained:
        failures.append(("unconstrained", f"{results['unconstrained']} unconstrained endpoints"))
    for row in results["crossings"]:
        if row["slack"] is None:
            failures.append(("crossing", f"no {row['check']} path from {row['direction'].replace('>', ' to ')}"))
    return failures


def run_session(mode, corner, args, inputs, out):
    label = f"{mode}/{corner}"
    folder = out / f"{mode}_{corner}"
    if folder.exists():
        shutil.rmtree(folder)
    folder.mkdir(parents=True)
    liberty = liberty_files(corner, args.sram)
    pvt = CORNERS[corner][0]
    top_spef = Path(str(inputs["top_spef"]).replace("{corner}", corner).replace("{pvt}", pvt))
    partition_spef = (Path(str(inputs["partition_spef"]).replace("{corner}", corner).replace("{pvt}", pvt))
                      if args.partition else None)

    needed = liberty + inputs["netlists"] + [top_spef, args.sdc, SCRIPT]
    if partition_spef:
        needed.append(partition_spef)
    missing = [str(path) for path in needed if not Path(path).is_file() or Path(path).stat().st_size == 0]
    if missing:
        return label, {"errors": [("missing_file", "no file " + ", ".join(missing))]}, folder
    if not shutil.which("sta"):
        return label, {"errors": [("tool", "no sta on the PATH")]}, folder

    env = dict(os.environ,
               FLAT_STA_MODE=mode,
               FLAT_STA_RESULTS=str(folder / "results.txt"),
               FLAT_STA_REPORTS=str(folder),
               FLAT_STA_LIBERTY=" ".join(str(path) for path in liberty),
               FLAT_STA_NETLISTS=" ".join(str(path) for path in inputs["netlists"]),
               FLAT_STA_TOP=args.top,
               FLAT_STA_TOP_SPEF=str(top_spef),
               FLAT_STA_SDC=str(args.sdc),
               FLAT_STA_MACROS=" ".join(args.sram),
               FLAT_STA_MAX_UNANNOTATED=str(args.max_unannotated),
               FLAT_STA_EXTRA_TCL=str(args.extra_tcl or ""))
    if args.partition:
        env.update(FLAT_STA_PARTITION=args.partition, FLAT_STA_PARTITION_SPEF=str(partition_spef),
                   FLAT_STA_INSTANCES=" ".join(args.instances))
    log = folder / "sta.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["sta", "-no_splash", "-exit", str(SCRIPT)], stdout=handle,
                                    stderr=subprocess.STDOUT, env=env, cwd=ROOT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        return label, {"errors": [("tool", f"sta took over {args.timeout} s (see {log})")]}, folder

    try:
        results = parse_results(folder / "results.txt", args.instances if args.partition else [])
    except ParseError as error:
        if result.returncode:
            tail = [line for line in log.read_text(errors="replace").splitlines() if not line.startswith("Warning")]
            return label, {"errors": [("tool", f"sta exited with {result.returncode}: "
                                               f"{' | '.join(tail[-3:])} (see {log})")]}, folder
        return label, {"errors": [("parse", str(error))]}, folder
    if result.returncode and not results["errors"]:
        results["errors"].append(("tool", f"sta exited with {result.returncode} after its report (see {log})"))
    spef_warnings = [line for line in log.read_text(errors="replace").splitlines()
                     if line.startswith("Warning") and ".spef" in line]
    results["spef_warnings"] = len(spef_warnings)
    results["first_spef_warning"] = spef_warnings[0] if spef_warnings else ""
    return label, results, folder


def summary_line(label, results, failures, dev, verdict=None):
    if results["errors"]:
        return f"{label}: no timing, {failures[0][0]}"
    crossings = [row for row in results["crossings"] if row["slack"] is not None]
    parts = [f"{label}:",
             f"setup {results['setup_wns']:.3f} ns (tns {results['setup_tns']:.3f}, {results['setup_violations']} failing),",
             f"hold {results['hold_wns']:.3f} ns (tns {results['hold_tns']:.3f}, {results['hold_violations']} failing),",
             f"unconstrained {results['unconstrained']}, unannotated {results['unannotated']}+{results['partial']},"]
    if crossings:
        setup = min(row["slack"] for row in crossings if row["check"] == "setup")
        hold = min(row["slack"] for row in crossings if row["check"] == "hold")
        skews = [row["skew"] for row in crossings]
        parts.append(f"crossing setup {setup:.3f} hold {hold:.3f} ns, capture-launch {min(skews):.3f} to "
                     f"{max(skews):.3f} ns,")
    every = results["arrivals"]["all"]
    parts.append(f"clock arrival {every['min']:.3f} to {every['max']:.3f} ns")
    verdict = verdict or ("FAIL" if failures else ("DEV" if dev else "PASS"))
    return " ".join(parts) + f": {verdict}"


def write_tables(out, sessions, dev):
    with open(out / "summary.csv", "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["mode", "corner", "setup_wns_ns", "setup_tns_ns", "setup_failing", "hold_wns_ns", "hold_tns_ns",
                        "hold_failing", "unconstrained", "unannotated", "partial", "unloaded_drivers", "spef_warnings",
                        "crossing_setup_ns", "crossing_hold_ns", "arrival_min_ns", "arrival_max_ns",
                        "arrival_spread_ns", "reference_pin", "result"])
        for (mode, corner), (results, failures) in sessions.items():
            result = ("FAIL " + " ".join(sorted({tag for tag, _ in failures}))) if failures else ("DEV" if dev else "PASS")
            if results["errors"]:
                table.writerow([mode, corner] + [""] * 17 + [result])
                continue
            crossings = [row for row in results["crossings"] if row["slack"] is not None]
            setup = [row["slack"] for row in crossings if row["check"] == "setup"]
            hold = [row["slack"] for row in crossings if row["check"] == "hold"]
            every = results["arrivals"]["all"]
            table.writerow([mode, corner, results["setup_wns"], results["setup_tns"], results["setup_violations"],
                            results["hold_wns"], results["hold_tns"], results["hold_violations"],
                            results["unconstrained"], results["unannotated"], results["partial"], results["unloaded"],
                            results["spef_warnings"], min(setup) if setup else "", min(hold) if hold else "",
                            every["min"], every["max"], f"{every['max'] - every['min']:.4f}",
                            results["reference_pin"], result])

    with open(out / "crossing.csv", "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["mode", "corner", "direction", "check", "slack_ns", "launch_latency_ns", "capture_latency_ns",
                        "capture_minus_launch_ns", "role", "start", "end"])
        for (mode, corner), (results, _) in sessions.items():
            for row in results.get("crossings", []):
                if row["slack"] is None:
                    table.writerow([mode, corner, row["direction"], row["check"]] + [""] * 7)
                    continue
                table.writerow([mode, corner, row["direction"], row["check"], row["slack"], row["launch"],
                                row["capture"], f"{row['skew']:.4f}", row["role"], row["start"], row["end"]])

    with open(out / "arrival.csv", "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["mode", "corner", "group", "registers", "min_ns", "mean_ns", "max_ns", "unclocked"])
        for (mode, corner), (results, _) in sessions.items():
            for group, row in results.get("arrivals", {}).items():
                table.writerow([mode, corner, group, row["count"], row["min"], row["mean"], row["max"],
                                row["unclocked"]])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", default="sync_top")
    parser.add_argument("--top-netlist", type=Path)
    parser.add_argument("--top-spef", type=Path, help="may hold {corner} or {pvt}")
    parser.add_argument("--top-odb", type=Path, help="where it exists, the netlist is written from it")
    parser.add_argument("--partition", default="pss_search", help="empty for a design without partitions")
    parser.add_argument("--partition-netlist", type=Path)
    parser.add_argument("--partition-spef", type=Path, help="may hold {corner} or {pvt}")
    parser.add_argument("--partition-odb", type=Path)
    parser.add_argument("--instances", nargs="+", default=[f"u_search{index}" for index in range(4)])
    parser.add_argument("--sram", nargs="*", default=["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"])
    parser.add_argument("--sdc", type=Path, default=ROOT / "constraints/sync_top.sdc")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typ", "fast"], choices=sorted(CORNERS))
    parser.add_argument("--out", type=Path, default=ROOT / "build/flatsta/run")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each session")
    parser.add_argument("--max-unannotated", type=int, default=0,
                        help="drivers with no or partial parasitics, beside those without loads")
    parser.add_argument("--max-unconstrained", type=int, default=0)
    parser.add_argument("--extra-tcl", type=Path, help="sourced after the SDC")
    parser.add_argument("--dev", action="store_true",
                        help="development data, never a pass: a level without SPEF is estimated from its database")
    parser.add_argument("--parse-only", type=Path, help="judges a results file of an earlier session")
    args = parser.parse_args()
    if not args.partition:
        args.instances = []
    dev = args.dev

    if args.parse_only:
        label = f"{args.modes[0]}/{args.corners[0]}"
        try:
            results = parse_results(args.parse_only, args.instances)
            failures = judge(results, args)
        except ParseError as error:
            results, failures = {"errors": [("parse", str(error))]}, [("parse", str(error))]
        for tag, message in failures:
            print(f"FAIL {label} {tag}: {message}")
        print(summary_line(label, results, failures, dev, "FAIL" if failures else "parsed"))
        return 1 if failures else 0

    for name in ("FLOW_HOME", "PDK_ROOT"):
        if name not in os.environ:
            print(f"FAIL all usage: {name} is not set")
            return 1
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    # The flow's 6_final.v leaves out the antenna diodes, whose pins the extractor puts on the RC trees, and the
    # timer drops the wire beyond a pin that it cannot find (94 ps to one load in pss_search). Where there is
    # a database, the netlist is written again from it with only the cells without a signal pin left out.
    # Development data without SPEF also takes placement parasitics from it.
    levels = [("top", args.top_netlist, args.top_spef, args.top_odb)]
    if args.partition:
        levels.insert(0, ("partition", args.partition_netlist, args.partition_spef, args.partition_odb))
    inputs = {"netlists": []}
    for level, netlist, spef, odb in levels:
        if odb is not None and odb.is_file():
            netlist = out / "netlists" / f"{level}.v"
            estimate = dev and (spef is None or not spef.is_file())
            if estimate:
                spef = out / "netlists" / f"{level}_placement.spef"
            written = [netlist, spef] if estimate else [netlist]
            if not all(path.is_file() and path.stat().st_mtime > odb.stat().st_mtime for path in written):
                print(f"flat-sta: {level} netlist{' and placement parasitics' if estimate else ''} from {odb}")
                try:
                    write_from_odb(odb, netlist, spef if estimate else None, liberty_files("typ", args.sram))
                except RuntimeError as error:
                    print(f"FAIL all tool: {error}")
                    return 1
        if netlist is None or spef is None:
            print(f"FAIL all usage: no netlist or SPEF given for the {level}")
            return 1
        inputs["netlists"].append(netlist)
        inputs[f"{level}_spef"] = spef

    names = [(mode, corner) for mode in args.modes for corner in args.corners]
    with ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        done = list(pool.map(lambda key: run_session(*key, args, inputs, out), names))

    sessions = {}
    all_failures = []
    lines = []
    for (mode, corner), (label, results, folder) in zip(names, done):
        failures = judge(results, args)
        sessions[(mode, corner)] = (results, failures)
        all_failures += [(label, tag, message) for tag, message in failures]
        lines.append(summary_line(label, results, failures, dev))
    write_tables(out, sessions, dev)

    for label, tag, message in all_failures:
        print(f"FAIL {label} {tag}: {message}")
    for line in lines:
        print(line)
    print(f"flat-sta: tables in {out}")
    if all_failures:
        print(f"flat-sta: FAIL ({len(all_failures)} failures)")
        return 1
    if dev:
        print("flat-sta: DEV, development data, no verdict")
        return 3
    print("flat-sta: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
