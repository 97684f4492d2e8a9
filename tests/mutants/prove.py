#!/usr/bin/env python3
"""Proves that a mutant applied by apply.py is the change that the sign-off draw made in its netlist.

The module is elaborated from the real RTL as the mutant check reads it, the drawn bit is changed in that
netlist (an input inverted or an output stuck), and Yosys proves it equal to the edited copy's module.
"""
import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]

# module, file, source span of the changed cell, its type, port, and the change
SITES = {
    "scan_start_inverted": ("sched_hyp", "rtl/sched_hyp.sv", "rtl/sched_hyp.sv:282.84-288.10", "$and", "A", "inverted"),
    "tail_go_read": ("hfb_ctrl", "rtl/hfb_ctrl.sv", "rtl/hfb_ctrl.sv:154.71-154.95", "$reduce_or", "Y", "stuck at 0"),
}

TIDY = """setattr -unset keep_hierarchy -unset keep
setattr -mod -unset keep_hierarchy -unset keep
proc
flatten
chformal -remove
delete t:$print t:$scopeinfo
tribuf
opt_expr -mux_undef -mux_bool
opt_clean
opt_reduce -fine
wreduce
opt_expr -mux_undef -mux_bool
opt_clean
wreduce
opt_clean"""


def yosys(script, log):
    log.write_text("")
    done = subprocess.run(["yosys", "-q", "-l", str(log), "-s", str(script)], cwd=ROOT, capture_output=True, text=True, timeout=600)
    if done.returncode != 0:
        sys.exit(f"prove: yosys failed, see {log}\n{done.stdout[-2000:]}{done.stderr[-2000:]}")


def elaborate(top, source, rtl_root, out, name):
    box = out / "boxes.v"
    box.write_text("module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);\nendmodule\n")
    files = [rtl_root / "rtl/sync_pkg.sv", rtl_root / "rtl/clock_gate.sv", rtl_root / source]
    script = out / f"{name}.ys"
    script.write_text(f"read_verilog -sv -lib {box}\n"
                      f"read_slang --top {top} --single-unit --ignore-timing --ignore-assertions {' '.join(map(str, files))}\n"
                      f"{TIDY}\nwrite_json {out / name}.json\n")
    yosys(script, out / f"{name}.log")
    path = out / f"{name}.json"
    design = json.loads(path.read_text())
    design["modules"] = {top: design["modules"][top]}
    path.write_text(json.dumps(design))
    return path


def mutate(path, top, span, kind, port, mode):
    design = json.loads(path.read_text())
    module = design["modules"][top]
    cells = module["cells"]
    found = [name for name, cell in cells.items() if cell["type"] == kind and cell["attributes"].get("src", "").startswith(span)]
    if len(found) != 1:
        sys.exit(f"prove: {len(found)} cells of type {kind} at {span}, expected one")
    cell = cells[found[0]]
    fresh = 1 + max(bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    if mode == "inverted":
        old = cell["connections"][port][0]
        cell["connections"][port][0] = fresh
        cells["mutant_not"] = {"type": "$not", "parameters": {"A_SIGNED": 0, "A_WIDTH": 1, "Y_WIDTH": 1}, "attributes": {},
                               "port_directions": {"A": "input", "Y": "output"}, "connections": {"A": [old], "Y": [fresh]}}
    else:
        old = cell["connections"][port][0]
        for other in cells.values():
            for name, bits in other["connections"].items():
                if other["port_directions"].get(name) == "input":
                    bits[:] = ["0" if bit == old else bit for bit in bits]
    module["netnames"]["mutant_wire"] = {"hide_name": 0, "bits": [fresh], "attributes": {}}
    path.write_text(json.dumps(design))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mutant", choices=sorted(SITES))
    parser.add_argument("--copy", required=True, type=pathlib.Path, help="folder written by apply.py")
    parser.add_argument("--out", required=True, type=pathlib.Path)
    args = parser.parse_args()
    top, source, span, kind, port, mode = SITES[args.mutant]
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)

    drawn = elaborate(top, source, ROOT, out, "drawn")
    mutate(drawn, top, span, kind, port, mode)
    edited = elaborate(top, source, args.copy.resolve(), out, "edited")

    script = out / "equiv.ys"
    script.write_text(f"read_verilog -sv -lib {out / 'boxes.v'}\nread_json {drawn}\nrename {top} gold\nread_json {edited}\nrename {top} gate\n"
                      "async2sync\nequiv_make gold gate equiv\nhierarchy -top equiv\nequiv_simple -seq 4\nequiv_induct -seq 4\n"
                      "equiv_status -assert\n")
    yosys(script, out / "equiv.log")
    status = [line.strip() for line in (out / "equiv.log").read_text().splitlines() if line.strip().startswith("Of those cells")]
    if not status or not status[-1].endswith(" 0 are unproven."):
        sys.exit(f"prove: {args.mutant}: no proof in {out / 'equiv.log'}")
    print(f"prove: {args.mutant}: the edited {source} equals the drawn netlist change ({status[-1]})")


if __name__ == "__main__":
    main()
