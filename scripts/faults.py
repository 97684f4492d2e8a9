#!/usr/bin/env python3
"""Builds a port-fault bench of sync_top with Verilator and runs its tests.

With --expect pass every test must end on BENCH PASS; with --expect fail (the RTL before the port repairs)
every test must report its fault with BENCH FAIL or a failed assertion. A build error, a crash without a
verdict or a time-out is an error in both cases.
"""
import argparse
import json
import os
import subprocess
import sys
import time

TB_PACKAGES = ["tb/sync_ref_pkg.sv", "tb/sync_table_pkg.sv", "tb/sync_model_pkg.sv", "tb/sync_stim_pkg.sv",
               "tb/fe_driver.sv", "tb/rpt_sink.sv"]
SRAM_MODELS = ["RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
               "RM_IHPSG13_1P_core_behavioral_bm_bist.v"]


def build(args, root):
    design = json.load(open(os.path.join(args.rtl_root, "designs/sync_top.json")))
    sources = [os.path.join(args.rtl_root, path) for path in design["files"]]
    sram = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
    models = [os.path.join(sram, name) for name in SRAM_MODELS]
    models.append(os.path.join(root, "tests/unit/sync_top/sg13g2_slgcp_1.v"))
    bench = [os.path.join(root, path) for path in TB_PACKAGES]
    bench.append(os.path.join(root, f"tb/faults_{args.bench}_tb.sv"))
    obj = os.path.join(args.out, "obj")
    os.makedirs(obj, exist_ok=True)
    command = ["verilator", "--binary", "--timing", "--assert", "--timescale", "1ns/1ps", "-j", str(args.jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-DFUNCTIONAL",
               "--x-initial", "unique", "--x-assign", "unique", "-O1",
               "--top-module", f"faults_{args.bench}_tb", "--Mdir", obj, "-o", "bench",
               "-I" + os.path.join(root, "tb"), "-I" + os.path.join(args.rtl_root, "rtl")]
    command += models + sources + bench
    log = os.path.join(args.out, "build.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=root).returncode
    if status != 0:
        sys.stdout.write(open(log).read()[-3000:])
        print(f"faults: {args.bench}: build failed (see {log})")
        sys.exit(2)
    return os.path.join(obj, "bench")


def verdict(lines, status, timed_out):
    if timed_out:
        return "time-out"
    failed = any("BENCH FAIL" in line or "Assertion failed" in line for line in lines)
    # Verilator's own closing lines ($finish, simulation report) start with "- "
    last = next((line.strip() for line in reversed(lines) if line.strip() and not line.startswith("- ")), "")
    if failed:
        return "fail"
    if status == 0 and last == "BENCH PASS":
        return "pass"
    return "no verdict"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bench", required=True)
    parser.add_argument("--rtl-root", default=".", help="folder that holds rtl/ and designs/")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=900)
    parser.add_argument("tests", nargs="+")
    args = parser.parse_args()
    root = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
    args.rtl_root = os.path.abspath(args.rtl_root)
    args.out = os.path.abspath(args.out)
    binary = build(args, root)
    errors = 0
    for test in args.tests:
        log = os.path.join(args.out, f"{test}.log")
        start = time.time()
        timed_out = False
        with open(log, "w") as handle:
            try:
                status = subprocess.run([binary, f"+test={test}"], stdout=handle, stderr=subprocess.STDOUT,
                                        cwd=root, timeout=args.timeout).returncode
            except subprocess.TimeoutExpired:
                status, timed_out = -1, True
        lines = open(log, errors="replace").read().splitlines()
        result = verdict(lines, status, timed_out)
        reported = [line for line in lines if "BENCH FAIL" in line or "Assertion failed" in line][:3]
        good = result == args.expect
        errors += not good
        print(f"faults: {args.bench} {test}: {result} ({time.time() - start:.1f} s), expected {args.expect}"
              + ("" if good else "  <- not as expected"))
        for line in reported:
            print(f"    {line.strip()[:200]}")
    if errors:
        print(f"faults: {args.bench}: {errors} of {len(args.tests)} tests not as expected")
        sys.exit(1)
    print(f"faults: {args.bench}: all {len(args.tests)} tests {args.expect} as expected")


if __name__ == "__main__":
    main()
