#!/usr/bin/env python3
"""Bad copies for the self-tests of the netlist checks (the database cases run with openroad -python)."""

import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))


def load(path):
    import openroad

    # the design holds no reference to its tech, so both go back to the caller
    tech = openroad.Tech()
    design = openroad.Design(tech)
    design.readDb(str(path))
    return tech, design, design.getBlock()


def short_chain(args):
    """Netlist of the database with one flop of chain 1 bypassed, while the database keeps the full chain."""
    import netdb

    tech, design, block = load(args.odb)
    chains, _, problems = netdb.trace_chains(block)
    if problems or 1 not in chains or chains[1]["own"] < 3:
        sys.exit(f"make_bad: no usable chain 1 in {args.odb}")
    names = chains[1]["flops"]
    position = len(names) // 2
    skipped = block.findInst(names[position - 1])
    moved = block.findInst(names[position])
    scan_in = skipped.findITerm("SCD").getNet()
    moved.findITerm("SCD").disconnect()
    moved.findITerm("SCD").connect(scan_in)
    design.evalTclString(f"write_verilog {{{pathlib.Path(args.out).resolve()}}}")
    print(f"make_bad: {moved.getName()} shifts from {scan_in.getName()}, so {skipped.getName()} leaves chain 1")


def extra_stage(args):
    """Database with one more register ahead of u_search3's bc_data[0]."""
    import netdb
    import odb

    database, block = netdb.read_block(args.odb)
    partition = block.findInst("u_search3")
    if partition is None:
        sys.exit(f"make_bad: no u_search3 in {args.odb}")
    pin = partition.findITerm("bc_data[0]")
    clock = block.findNet("clk")
    master = database.findMaster("sg13g2_dfrbpq_1")
    tie = next((inst for inst in block.getInsts() if netdb.master_name(inst) == "sg13g2_tiehi"), None)
    if pin is None or pin.getNet() is None or clock is None or master is None or tie is None:
        sys.exit(f"make_bad: {args.odb} lacks the pin, clock, tie or flop master")
    source = pin.getNet()
    flop = odb.dbInst_create(block, master, "netver_extra_stage")
    delayed = odb.dbNet_create(block, "netver_extra_stage_q")
    flop.findITerm("D").connect(source)
    flop.findITerm("CLK").connect(clock)
    flop.findITerm("RESET_B").connect(tie.findITerm("L_HI").getNet())
    flop.findITerm("Q").connect(delayed)
    pin.disconnect()
    pin.connect(delayed)
    odb.write_db(database, str(args.out))
    print(f"make_bad: u_search3 bc_data[0] now takes {source.getName()} through one more flop")


def no_reset(args):
    """Netlist with every reset pin tied inactive."""
    text = pathlib.Path(args.netlist).read_text()
    text, count = re.subn(r"\.RESET_B\s*\([^()]*\)", ".RESET_B(1'b1)", text)
    if not count:
        sys.exit(f"make_bad: no RESET_B pin in {args.netlist}")
    pathlib.Path(args.out).write_text(text)
    print(f"make_bad: {count} reset pins tied high")


def late_east(args):
    """RTL of the spine with one more register on the east copy's samples."""
    text = pathlib.Path(args.rtl).read_text()
    old = "    east_bc_data <= replay_data;\n"
    if text.count(old) != 1 or "  logic confirm_valid;\n" not in text:
        sys.exit(f"make_bad: {args.rtl} has no single east_bc_data assignment")
    text = text.replace(old, "    east_late <= replay_data;\n    east_bc_data <= east_late;\n")
    text = text.replace("  logic confirm_valid;\n", "  logic confirm_valid;\n  logic [2*SAMPLE_WIDTH-1:0] east_late;\n", 1)
    pathlib.Path(args.out).write_text(text)
    print("make_bad: the east copy's samples take one more register")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    cases = parser.add_subparsers(dest="case", required=True)
    case = cases.add_parser("short-chain")
    case.add_argument("--odb", required=True)
    case.add_argument("--out", required=True)
    case.set_defaults(make=short_chain)
    case = cases.add_parser("extra-stage")
    case.add_argument("--odb", required=True)
    case.add_argument("--out", required=True)
    case.set_defaults(make=extra_stage)
    case = cases.add_parser("no-reset")
    case.add_argument("--netlist", required=True)
    case.add_argument("--out", required=True)
    case.set_defaults(make=no_reset)
    case = cases.add_parser("late-east")
    case.add_argument("--rtl", required=True)
    case.add_argument("--out", required=True)
    case.set_defaults(make=late_east)
    args = parser.parse_args()
    pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
    args.make(args)


if __name__ == "__main__":
    main()
