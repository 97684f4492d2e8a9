#!/usr/bin/env python3
"""Scan shift through every chain of a placed or final database (run with openroad -python)."""

import argparse
import json
import os
import pathlib
import subprocess
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netdb  # noqa: E402

ROOT = pathlib.Path(__file__).resolve().parents[2]
TESTS = ROOT / "tests" / "netver"
PDK = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
CELL_LIBERTY = PDK / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_typ_1p20V_25C.lib"
SRAM_MODELS = [PDK / "sg13g2_sram" / "verilog" / name for name in (
    "RM_IHPSG13_1P_256x64_c2_bm_bist.v", "RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v")]


def fail(message):
    print(f"FAIL scan_shift: {message}")
    sys.exit(1)


def run(command, log, environment=None):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=environment)
    if result.returncode:
        tail = pathlib.Path(log).read_text().splitlines()[-15:]
        print("\n".join(tail))
        fail(f"{command[0]} stopped with status {result.returncode}, see {log}")


def write_netlist(odb_path, netlist, out):
    environment = dict(os.environ, NETVER_ODB=str(odb_path), NETVER_NETLIST=str(netlist))
    run(["openroad", "-no_splash", "-no_init", "-exit", str(ROOT / "scripts" / "netver" / "write_netlist.tcl")],
        out / f"{netlist.stem}.log", environment)


def cell_models(out):
    models = out / "cells.v"
    if not models.exists():
        # Liberty leaves the clock gate out, so its model comes from tests/netver
        run(["yosys", "-q", "-p", f"read_liberty -ignore_miss_func -ignore_miss_dir {CELL_LIBERTY}; write_verilog -noattr {models}"],
            out / "cells.log")
    return models


def shifted(lines, chains):
    stream_in = {chain: [] for chain in chains}
    stream_out = {chain: [] for chain in chains}
    for line in lines:
        _, _, scan_in, scan_out = line.split()
        value_in = int(scan_in, 16)
        value_out = int(scan_out, 16)
        for chain in chains:
            stream_in[chain].append((value_in >> chain) & 1)
            stream_out[chain].append((value_out >> chain) & 1)
    return stream_in, stream_out


def lag_matches(bits_in, bits_out, lag):
    return bits_out[lag:] == bits_in[:len(bits_in) - lag]


def stitch_report(path):
    chains = {}
    current = None
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 3 and words[0] == "chain":
            current = chains.setdefault(int(words[1]), [])
        elif words and current is not None:
            current.append(words[0])
    return chains


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed or final database of pss_search or sync_top")
    parser.add_argument("--partition-odb", help="the partition's database, for sync_top")
    parser.add_argument("--netlist", help="netlist to simulate in place of the one written from --odb")
    parser.add_argument("--partition-netlist", help="the partition's netlist in place of the one from --partition-odb")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--pattern", type=int, default=256, help="cycles of pattern seen at every chain's end")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    for path in (args.odb, args.partition_odb, args.netlist, args.partition_netlist):
        if path is not None and not pathlib.Path(path).is_file():
            fail(f"no file {path}")
    out = pathlib.Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)

    # chains in the databases
    database, block = netdb.read_block(args.odb)
    top = block.getName()
    masters = {inst.getMaster().getName() for inst in block.getInsts() if inst.getMaster().isBlock()}
    unknown = {name for name in masters if name != "pss_search" and not name.startswith("RM_IHPSG13_")}
    if unknown:
        fail(f"{top} holds blocks {sorted(unknown)} with no known chains")
    inner = {}
    netlists = []
    if "pss_search" in masters:
        if args.partition_odb is None:
            fail(f"{top} holds pss_search, and no --partition-odb was given")
        partition_database, partition = netdb.read_block(args.partition_odb)
        partition_chains, unchained, problems = netdb.trace_chains(partition)
        if problems or unchained:
            fail(f"pss_search: {'; '.join(problems) or f'{unchained} flops on no chain'}")
        inner["pss_search"] = partition_chains
        if args.partition_netlist:
            netlists.append(pathlib.Path(args.partition_netlist).resolve())
        else:
            netlists.append(out / "pss_search.v")
            write_netlist(pathlib.Path(args.partition_odb).resolve(), netlists[-1], out)
    chains, unchained, problems = netdb.trace_chains(block, inner)
    if problems:
        fail(f"{top}: {'; '.join(problems)}")
    if unchained:
        fail(f"{top}: {unchained} flops on no chain")
    if sorted(chains) != list(range(len(chains))):
        fail(f"{top}: chains on scan_in {sorted(chains)}, expected 0 to {len(chains) - 1}")

    # partition k's chains on ports 4k to 4k+3
    for port, chain in sorted(chains.items()):
        expected = [(f"u_search{port // 4}", port % 4)] if inner and port < 16 else []
        if [(name, lane) for name, lane, _ in chain["parts"]] != expected:
            fail(f"{top}: chain {port} runs through {chain['parts'] or 'no partition'}, expected {expected or 'none'}")
    (out / "chains.json").write_text(json.dumps(chains, indent=1))

    # the stitcher's report beside the database, where there is one
    report = pathlib.Path(args.odb).resolve().parent / "scan_chains.txt"
    if report.is_file():
        for port, names in sorted(stitch_report(report).items()):
            if port not in chains or chains[port]["flops"] != names:
                fail(f"{top}: chain {port} in the database differs from {report}")
        order = f", order as in {report.name}"
    else:
        order = f", no {report.name} beside the database"

    if args.netlist:
        netlists.append(pathlib.Path(args.netlist).resolve())
    else:
        netlists.append(out / f"{top}.v")
        write_netlist(pathlib.Path(args.odb).resolve(), netlists[-1], out)

    # simulation
    bench = {"pss_search": "scan_partition_tb", "sync_top": "scan_top_tb"}.get(top)
    if bench is None:
        fail(f"no bench for {top}")
    sources = [TESTS / f"{bench}.sv", cell_models(out), TESTS / "sg13g2_slgcp_1.v"] + netlists
    if top == "sync_top":
        sources += SRAM_MODELS
    for path in sources:
        if not path.is_file():
            fail(f"no file {path}")
    objects = out / "obj"
    # the DFG optimizer took 150 of the 250 s that Verilator spent on the top with its partitions
    run(["verilator", "--binary", "--timing", "-j", str(args.jobs), "--top-module", bench, "-Mdir", str(objects),
         "-DFUNCTIONAL", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
         "-Wno-TIMESCALEMOD", "-Wno-MODDUP", "-fno-dfg", "-CFLAGS", "-O1"] + [str(path) for path in sources],
        out / "build.log")
    longest = max(chain["length"] for chain in chains.values())
    cycles = longest + args.pattern
    run([str(objects / f"V{bench}"), f"+cycles={cycles}", f"+verilator+seed+{args.seed}"], out / "sim.log")

    lines = [line for line in (out / "sim.log").read_text().splitlines() if line.startswith("SHIFT ")]
    if not lines or lines[-1] != "SHIFT END" or len(lines) != cycles + 1:
        fail(f"the simulation printed {len(lines)} lines for {cycles} cycles, see {out / 'sim.log'}")
    stream_in, stream_out = shifted(lines[:-1], chains)

    # every chain's pattern at scan_out after exactly its length
    wrong = []
    for chain, info in sorted(chains.items()):
        length = info["length"]
        if lag_matches(stream_in[chain], stream_out[chain], length):
            continue
        seen = [lag for lag in range(cycles - args.pattern + 1)
                if lag_matches(stream_in[chain], stream_out[chain], lag)]
        wrong.append(f"chain {chain} of {length} flops shows {'lag ' + str(seen[0]) if seen else 'no shifted pattern'}")

    lengths = " ".join(str(chains[chain]["length"]) for chain in sorted(chains))
    summary = f"{top}, {len(chains)} chains of {lengths} flops{order}, {cycles} shift cycles"
    if wrong:
        print(f"FAIL scan_shift: {summary}: {'; '.join(wrong)}")
        sys.exit(1)
    print(f"PASS scan_shift: {summary}, every pattern at scan_out after exactly its chain's length and unaltered")


if __name__ == "__main__":
    main()
