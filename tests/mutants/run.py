#!/usr/bin/env python3
"""Runs the test of each surviving mutant on the real RTL, where it must pass, and on the mutant, where it must fail.

A build error, a run without a verdict, a crash or a time-out counts against the check in both cases.
"""
import argparse
import json
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[2]
SRAM_MODELS = ["RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
LOCKED_BENCH = ["tb/sync_ref_pkg.sv", "tb/sync_table_pkg.sv", "tb/sync_model_pkg.sv", "tb/sync_stim_pkg.sv",
                "tb/fe_driver.sv", "tb/rpt_sink.sv", "tb/sync_top_tb.sv"]
VERILATOR = ["verilator", "--binary", "--timing", "--assert", "-Wno-fatal", "-Wno-lint", "-Wno-style",
             "-DFUNCTIONAL", "--x-initial", "unique", "--x-assign", "unique"]

# mutant: (test, cases)
TESTS = {
    "scan_start_inverted": ("scan_start", ["steady", "late_word", "period_between"]),
    "tail_go_read": ("buffer_rules", ["confirm", "wrap"]),
}


def build_scan_start(rtl, out, jobs):
    return ["--top-module", "scan_start_tb", "-j", str(jobs), "--Mdir", str(out), "-o", "bench",
            str(rtl / "rtl/sync_pkg.sv"), str(rtl / "rtl/sched_hyp.sv"), str(ROOT / "tests/unit/sched_hyp/scan_start_tb.sv")]


def build_buffer_rules(rtl, out, jobs):
    design = json.loads((rtl / "designs/sync_top.json").read_text())
    sram = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
    return ["--top-module", "sync_top_tb", "-j", str(jobs), "--Mdir", str(out), "-o", "bench", "-O1",
            "--timescale", "1ns/1ps", "-Wno-UNOPTFLAT", "-Wno-MODDUP", f"-I{ROOT / 'tb'}", f"-I{rtl / 'rtl'}",
            *[str(sram / name) for name in SRAM_MODELS], str(ROOT / "tests/unit/sync_top/sg13g2_slgcp_1.v"),
            *[str(rtl / path) for path in design["files"]], *[str(ROOT / path) for path in LOCKED_BENCH],
            str(ROOT / "tests/unit/hfb_ctrl/buffer_rules.sv")]


BUILDERS = {"scan_start": build_scan_start, "buffer_rules": build_buffer_rules}


def verdict(test, lines, status, timed_out):
    if timed_out:
        return "time-out"
    text = "\n".join(lines)
    if "BENCH FAIL" in text or "BUFFER FAIL" in text or "Assertion failed" in text or "ERROR:" in text:
        return "fail"
    closing = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
    wanted = ["BENCH PASS"] + (["BUFFER PASS"] if test == "buffer_rules" else [])
    if status == 0 and all(word in closing for word in wanted):
        return "pass"
    return "no verdict"


def run(test, cases, rtl, out, jobs, timeout):
    out.mkdir(parents=True, exist_ok=True)
    log = out / "build.log"
    with open(log, "w") as handle:
        try:
            built = subprocess.run(VERILATOR + BUILDERS[test](rtl, out / "obj", jobs), stdout=handle,
                                   stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout).returncode
        except (subprocess.TimeoutExpired, FileNotFoundError) as problem:
            handle.write(f"\n{problem}\n")
            built = -1
    if built != 0:
        print(f"  {test}: build failed, see {log}")
        return {case: "build failed" for case in cases}
    results = {}
    for case in cases:
        case_log = out / f"{case}.log"
        start = time.time()
        timed_out = False
        with open(case_log, "w") as handle:
            try:
                status = subprocess.run([str(out / "obj/bench"), f"+test={case}"], stdout=handle,
                                        stderr=subprocess.STDOUT, cwd=ROOT, timeout=timeout).returncode
            except subprocess.TimeoutExpired:
                status, timed_out = -1, True
        lines = case_log.read_text(errors="replace").splitlines()
        results[case] = verdict(test, lines, status, timed_out)
        shown = [line.strip() for line in lines if line.startswith(("ERROR", "BUFFER FAIL", "buffer rules", "%Error"))
                 or "Assertion failed" in line][:3]
        print(f"  {test} {case}: {results[case]} ({time.time() - start:.1f} s)")
        for line in shown:
            print(f"      {line[:160]}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True, type=pathlib.Path)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=600)
    parser.add_argument("--mutant-root", action="append", default=[], metavar="NAME=FOLDER",
                        help="use FOLDER as the mutated copy of NAME instead of applying the mutant")
    parser.add_argument("mutants", nargs="*", default=sorted(TESTS))
    args = parser.parse_args()
    out = args.out.resolve()
    given = dict(item.split("=", 1) for item in args.mutant_root)
    missed = []
    for name in args.mutants or sorted(TESTS):
        test, cases = TESTS[name]
        if name in given:
            copy = pathlib.Path(given[name]).resolve()
        else:
            copy = out / name / "src"
            applied = subprocess.run([sys.executable, str(ROOT / "tests/mutants/apply.py"), name, "--out", str(copy)], cwd=ROOT)
            if applied.returncode != 0:
                print(f"survivors: {name}: the mutant could not be applied")
                missed.append(name)
                continue
        print(f"survivors: {name}, real RTL")
        real = run(test, cases, ROOT, out / name / "real", args.jobs, args.timeout)
        print(f"survivors: {name}, mutant")
        mutant = run(test, cases, copy, out / name / "mutant", args.jobs, args.timeout)
        passes = all(result == "pass" for result in real.values())
        killed = any(result == "fail" for result in mutant.values()) and all(result in ("pass", "fail") for result in mutant.values())
        print(f"survivors: {name}: real RTL {'passes' if passes else 'does not pass'}, "
              f"mutant {'killed' if killed else 'not killed'}")
        if not (passes and killed):
            missed.append(name)
    count = len(args.mutants or TESTS)
    print(f"survivors: {count - len(missed)} passed, {len(missed)} failed" + (f" ({', '.join(missed)})" if missed else ""))
    sys.exit(1 if missed else 0)


if __name__ == "__main__":
    main()
