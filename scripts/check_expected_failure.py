#!/usr/bin/env python3
"""Passes only when a sign-off bench run failed on a peak word, as a wrapped sum makes the strong-cell run fail."""

import argparse
import json
import pathlib
import re
import sys

MISMATCH = re.compile(r"word \d+ .*: [0-9a-f]{8}, (tests/cases expects|expected) [0-9a-f]{8}")


def verdict(out, run):
    report_path = out / "report.json"
    if not report_path.is_file():
        return False, [f"{report_path} is missing"]
    report = json.loads(report_path.read_text())
    bench = report.get("checks", {}).get("bench")
    if bench is None:
        return False, ["the report has no bench check"]
    items = [item for item in bench["items"] if item["name"].startswith(f"run/{run}")]
    if len(items) != 1:
        return False, [f"{len(items)} bench items named run/{run}*"]
    item = items[0]
    logs = sorted((out / "bench").glob(f"run.{run}*.log"))
    if len(logs) != 1:
        return False, [f"{len(logs)} logs of run {run} in {out / 'bench'}"]
    lines = logs[0].read_text(errors="replace").splitlines()

    if item["status"] == "pass":
        shown = [line for line in lines if line.startswith(("strong_cell:", "summary:"))]
        return False, [f"{item['name']} passed, so no peak was lost or misranked"] + shown
    mismatches = [line for line in lines if MISMATCH.search(line)]
    if not mismatches:
        errors = [line for line in lines if "ERROR" in line or "Error" in line][:5]
        return False, [f"{item['name']} failed ({item['text']}), but on no peak word"] + errors
    return True, [f"{item['name']} failed on {len(mismatches)} peak words, as expected"] + mismatches[:4]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", help="output folder of the signoff run")
    parser.add_argument("--run", default="test=strong_cell")
    args = parser.parse_args()
    passed, lines = verdict(pathlib.Path(args.out), args.run)
    for line in lines:
        print(f"  {line}")
    print("EXPECTED FAILURE SEEN" if passed else "EXPECTED FAILURE NOT SEEN")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
