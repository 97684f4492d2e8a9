#!/usr/bin/env python3
"""Builds the testbench on the RTL, with files replaced where asked, and runs one test, which passes only with
BENCH PASS and no failed assertion."""

import argparse
import json
import os
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
SRAM_MODELS = [PDK / "sg13g2_sram" / "verilog" / name for name in (
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]


def fail(message):
    print(f"FAIL assert_run: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--replace", action="append", default=[], metavar="RTL=FILE",
                        help="an RTL file of designs/sync_top.json and the file that stands in for it")
    parser.add_argument("--test", default="workload")
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=300)
    args = parser.parse_args()

    design = json.loads((ROOT / "designs" / "sync_top.json").read_text())
    replaced = {}
    for item in args.replace:
        original, _, stand_in = item.partition("=")
        if original not in design["files"]:
            fail(f"{original} is no RTL file of designs/sync_top.json")
        if not pathlib.Path(stand_in).is_file():
            fail(f"no file {stand_in}")
        replaced[original] = str(pathlib.Path(stand_in).resolve())
    rtl = [replaced.get(name, str(ROOT / name)) for name in design["files"]]
    bench = [str(ROOT / name) for name in design["bench"]["files"]]
    models = [str(path) for path in SRAM_MODELS] + [str(ROOT / "tests" / "netver" / "sg13g2_slgcp_1.v")]
    for path in rtl + bench + models:
        if not pathlib.Path(path).is_file():
            fail(f"no file {path}")

    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    includes = [f"-I{ROOT / folder}" for folder in design["bench"]["inc"]] + [f"-I{ROOT / 'rtl'}"]
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-j", str(args.jobs), "-Mdir", str(out / "obj"), "--top-module", design["bench"]["top"],
               "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-TIMESCALEMOD",
               "--x-initial", "unique", "--x-assign", "unique"] + includes + models + rtl + bench
    with open(out / "build.log", "w") as log:
        if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT).returncode:
            fail(f"the bench did not build, see {out / 'build.log'}")

    period = design["clocks"][0]["period_ns"]
    binary = out / "obj" / f"V{design['bench']['top']}"
    try:
        with open(out / "run.log", "w") as log:
            subprocess.run([str(binary), f"+test={args.test}", f"+period_ns={period}"], stdout=log,
                           stderr=subprocess.STDOUT, cwd=ROOT, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        fail(f"+test={args.test} ran over {args.timeout} s")
    text = (out / "run.log").read_text()
    failed = re.findall(r"^.*Assertion failed in .*$", text, re.M)
    passed = re.search(r"^BENCH PASS$", text, re.M) and not re.search(r"^BENCH FAIL$", text, re.M)
    note = f" with {', '.join(replaced)} replaced" if replaced else ""
    if failed or not passed:
        print("\n".join(failed[:3]))
        fail(f"+test={args.test}{note}: {len(failed)} failed assertions, {'BENCH PASS' if passed else 'no BENCH PASS'}")
    print(f"PASS assert_run: +test={args.test}{note}, BENCH PASS and no failed assertion")


if __name__ == "__main__":
    main()
