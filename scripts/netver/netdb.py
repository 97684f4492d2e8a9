"""Connectivity helpers for the netlist checks, on OpenROAD databases (import under openroad -python)."""

import re

import odb

FLOP = re.compile(r"^sg13g2_s?df")
FOLLOWER = re.compile(r"^sg13g2_(buf|inv|dlygate)")
INVERTER = re.compile(r"^sg13g2_inv")


class NetlistError(Exception):
    pass


def read_block(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, str(path))
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        raise NetlistError(f"{path} holds no block")
    return db, chip.getBlock()


def master_name(inst):
    return inst.getMaster().getName()


def is_flop(inst):
    return bool(FLOP.match(master_name(inst)))


def is_follower(inst):
    return bool(FOLLOWER.match(master_name(inst)))


def output_nets(inst):
    return [iterm.getNet() for iterm in inst.getITerms()
            if iterm.isOutputSignal() and iterm.getNet() is not None]


def loads(net):
    return [iterm for iterm in net.getITerms() if iterm.isInputSignal()]


def pin(iterm):
    return iterm.getMTerm().getName()


def scan_sinks(net, inverted=False, seen=None):
    """Scan inputs reached from net through buffers and inverters: (kind, object, inverted) tuples."""
    seen = set() if seen is None else seen
    if net.getId() in seen:
        return []
    seen.add(net.getId())
    found = []
    for bterm in net.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out["):
            found.append(("port", bterm, inverted))
    for iterm in loads(net):
        inst = iterm.getInst()
        name = pin(iterm)
        if is_flop(inst):
            if name == "SCD":
                found.append(("flop", inst, inverted))
        elif inst.getMaster().isBlock():
            if name.startswith("scan_in["):
                found.append(("block", iterm, inverted))
        elif is_follower(inst):
            flip = inverted != bool(INVERTER.match(master_name(inst)))
            for out in output_nets(inst):
                found.extend(scan_sinks(out, flip, seen))
    return found


def port_index(name):
    match = re.match(r"^\w+\[(\d+)\]$", name)
    if not match:
        raise NetlistError(f"port {name} has no index")
    return int(match.group(1))


def trace_chains(block, inner=None):
    """Chains from each scan_in port to its scan_out port. inner maps a block master to its own chains."""
    chains = {}
    problems = []
    chained = set()
    for bterm in block.getBTerms():
        if bterm.getIoType() != "INPUT" or not bterm.getName().startswith("scan_in["):
            continue
        port = port_index(bterm.getName())
        net = bterm.getNet()
        flops = []
        parts = []
        inversions = 0
        end = None
        while net is not None:
            sinks = scan_sinks(net)
            if len(sinks) != 1:
                if sinks:
                    problems.append(f"chain {port} branches after {len(flops)} flops")
                break
            kind, item, inverted = sinks[0]
            inversions += int(inverted)
            if kind == "port":
                end = port_index(item.getName())
                break
            if kind == "block":
                inst = item.getInst()
                lane = port_index(pin(item))
                inner_chains = (inner or {}).get(master_name(inst))
                if inner_chains is None or lane not in inner_chains:
                    problems.append(f"chain {port} enters {inst.getName()} {pin(item)}, which has no traced chain")
                    break
                parts.append((inst.getName(), lane, inner_chains[lane]["length"]))
                inversions += inner_chains[lane]["inversions"]
                out = inst.findITerm(f"scan_out[{lane}]")
                net = out.getNet() if out is not None else None
                continue
            if item.getId() in chained:
                problems.append(f"chain {port} loops at {item.getName()}")
                break
            chained.add(item.getId())
            flops.append(item)
            q = item.findITerm("Q")
            net = q.getNet() if q is not None else None
        if end is None and not any(p.startswith(f"chain {port} ") for p in problems):
            problems.append(f"chain {port} reaches no scan_out port")
        if end is not None and end != port:
            problems.append(f"chain {port} ends on scan_out[{end}]")
        length = len(flops) + sum(part[2] for part in parts)
        chains[port] = {
            "length": length,
            "own": len(flops),
            "parts": parts,
            "inversions": inversions,
            "end": end,
            "flops": [inst.getName() for inst in flops],
        }
    unchained = sum(1 for inst in block.getInsts() if is_flop(inst) and inst.getId() not in chained)
    return chains, unchained, problems
