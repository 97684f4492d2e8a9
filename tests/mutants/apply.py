#!/usr/bin/env python3
"""Copies rtl/ and designs/ into a folder and applies one surviving mutant of the sign-off draw to the copy.

Each change names its line and the exact text it replaces, and the copy is refused when the line differs,
so an edit of the RTL cannot leave a mutant silently unapplied.
"""
import argparse
import pathlib
import shutil
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# The sign-off draw inverts the condition only where it feeds scan_start, so the count and the arming keep
# the real condition: the start is taken in the cycles without a word of the scan's tag while the count is 15.
MUTANTS = {
    "scan_start_inverted": ("rtl/sched_hyp.sv", [
        (282,
         "      end else if (scan_armed && report_peak_valid && report_peak_tag == scan_tag) begin",
         "      end else if (!(scan_armed && report_peak_valid && report_peak_tag == scan_tag)) begin"
         " scan_start <= scan_words == 4'd15; end else begin"),
        (286,
         "          scan_start <= 1'b1;",
         "          scan_start <= 1'b0;"),
    ]),
    "tail_go_read": ("rtl/hfb_ctrl.sv", [
        (154,
         "  assign tail_go = tail_pending && !(round_busy && tail_overlap) && !(|(read_now & tail_banks));",
         "  assign tail_go = tail_pending && !(round_busy && tail_overlap) && !(1'b0);"),
    ]),
}


def apply(name, out):
    path, changes = MUTANTS[name]
    if out.exists():
        shutil.rmtree(out)
    out.mkdir(parents=True)
    for folder in ("rtl", "designs"):
        shutil.copytree(ROOT / folder, out / folder)
    lines = (out / path).read_text().split("\n")
    for number, old, new in changes:
        if lines[number - 1] != old:
            sys.exit(f"apply: {name}: {path}:{number} is not the expected line\n  expected: {old}\n  found:    {lines[number - 1]}")
        lines[number - 1] = new
    (out / path).write_text("\n".join(lines))
    print(f"apply: {name}: {len(changes)} line(s) of {path} changed in {out}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(MUTANTS))
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    apply(args.mutant, args.out.resolve())


if __name__ == "__main__":
    main()
