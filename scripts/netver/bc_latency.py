#!/usr/bin/env python3
"""Register stages from each half-frame SRAM's data outputs to each partition's input register (run with
openroad -python)."""

import argparse
import collections
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import netdb  # noqa: E402

RULE = ("the SRAM read edge is cycle 0, every flop on a path from an A_DOUT pin to a partition's bc_data pin "
        "is one stage, and the partition's input register behind bc_data is the last")
STAGES = 4
SRAM = re.compile(r"^RM_IHPSG13_1P_256x64")
LIMIT = 8


def fail(message):
    print(f"FAIL bc_latency: {message}")
    sys.exit(1)


def forward(block, starts):
    """Stage counts at which block inputs are reached from the start nets, stepping through logic and flops."""
    arrivals = collections.defaultdict(set)
    seen = set()
    queue = collections.deque((net, 0) for net in starts)
    while queue:
        net, stages = queue.popleft()
        if (net.getId(), stages) in seen:
            continue
        seen.add((net.getId(), stages))
        for iterm in netdb.loads(net):
            inst = iterm.getInst()
            master = inst.getMaster()
            if master.isBlock():
                arrivals[(inst.getName(), netdb.pin(iterm))].add(stages)
            elif netdb.is_flop(inst):
                # scan, clock and reset pins carry no data in the functional mode
                if netdb.pin(iterm) == "D" and stages < LIMIT:
                    queue.extend((out, stages + 1) for out in netdb.output_nets(inst))
            elif master.getType() == "CORE" and not master.getName().startswith("sg13g2_slgcp"):
                queue.extend((out, stages) for out in netdb.output_nets(inst))
    return arrivals


def input_registers(block, pin_name):
    """Flops whose D is reached from the input port through logic alone, and the cells on the way."""
    bterm = block.findBTerm(pin_name)
    if bterm is None or bterm.getNet() is None:
        return None, None
    flops = set()
    logic = set()
    seen = set()
    queue = collections.deque([bterm.getNet()])
    while queue:
        net = queue.popleft()
        if net.getId() in seen:
            continue
        seen.add(net.getId())
        for iterm in netdb.loads(net):
            inst = iterm.getInst()
            if netdb.is_flop(inst):
                if netdb.pin(iterm) == "D":
                    flops.add(inst.getName())
            elif inst.getMaster().getType() == "CORE":
                logic.add(inst.getMaster().getName())
                queue.extend(netdb.output_nets(inst))
    return flops, logic


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="sync_top database")
    parser.add_argument("--partition-odb", required=True, help="pss_search database")
    args = parser.parse_args()
    for path in (args.odb, args.partition_odb):
        if not pathlib.Path(path).is_file():
            fail(f"no file {path}")

    print(f"rule: {RULE}")
    database, block = netdb.read_block(args.odb)
    partition_database, partition = netdb.read_block(args.partition_odb)
    srams = sorted((inst for inst in block.getInsts() if SRAM.match(netdb.master_name(inst))),
                   key=lambda inst: inst.getName())
    partitions = sorted(inst.getName() for inst in block.getInsts() if netdb.master_name(inst) == "pss_search")
    if len(srams) != 10 or len(partitions) != 4:
        fail(f"{len(srams)} half-frame SRAMs and {len(partitions)} partitions in {args.odb}, 10 and 4 expected")
    pins = sorted((bterm.getName() for bterm in partition.getBTerms() if bterm.getName().startswith("bc_data[")),
                  key=netdb.port_index)
    if not pins:
        fail(f"no bc_data port in {args.partition_odb}")

    # inside the partition, one register behind each bc_data pin
    problems = []
    inner_logic = set()
    for name in pins:
        flops, logic = input_registers(partition, name)
        if not flops:
            problems.append(f"pss_search {name} reaches no register")
        inner_logic |= logic or set()

    # from every data output of every SRAM to every partition pin
    totals = collections.Counter()
    for sram in srams:
        starts = [iterm.getNet() for iterm in sram.getITerms()
                  if iterm.isOutputSignal() and netdb.pin(iterm).startswith("A_DOUT[") and iterm.getNet() is not None]
        if not starts:
            problems.append(f"{sram.getName()} has no connected A_DOUT pin")
            continue
        arrivals = forward(block, starts)
        for instance in partitions:
            for name in pins:
                stages = arrivals.get((instance, name))
                if not stages:
                    problems.append(f"{sram.getName()} does not reach {instance} {name}")
                    continue
                for count in stages:
                    totals[count + 1] += 1
                    if count + 1 != STAGES:
                        problems.append(f"{sram.getName()} to {instance} {name}: {count + 1} stages")

    paths = sum(totals.values())
    counts = ", ".join(f"{count} stages on {number}" for count, number in sorted(totals.items()))
    summary = (f"{len(srams)} SRAMs to {len(partitions)} partitions through {len(pins)} bc_data pins each, "
               f"{paths} SRAM-to-pin pairs: {counts or 'none'}")
    if inner_logic - {"sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"}:
        summary += f"; logic ahead of the input register: {', '.join(sorted(inner_logic))}"
    if problems:
        print("\n".join(problems[:20]))
        fail(f"{summary}; {len(problems)} problems")
    print(f"PASS bc_latency: {summary}, all equal at {STAGES}")


if __name__ == "__main__":
    main()
