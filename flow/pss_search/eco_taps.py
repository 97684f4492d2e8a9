"""Finds the nets of energy_comb that the saturating-sum patch connects to (run with openroad -python).

The registers are looked up by their RTL names. The drivers of update are found by tracing each register's D
pin back through buffers. The old sums (sums[pss][lane_k]) have no name after synthesis, so they are found by
their function: the cells in the fan-in of update are simulated on random register values, and the net whose
values equal the entry that lane_k selects (zero for lanes 24 to 31, as the frozen netlist reads there) is
taken, in either polarity.
"""

import argparse
import random
import re
import sys

import odb

LANES = 24
PSS_COUNT = 3
SUM_WIDTH = 18
ENERGY_WIDTH = 17
LANE_WIDTH = 5
PATTERNS = 1024


def liberty_functions(path):
    functions = {}
    cell = pin = None
    for line in open(path):
        found = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            cell = found.group(1)
            functions[cell] = {}
            continue
        found = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if found:
            pin = found.group(1)
            continue
        found = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if found and cell:
            functions[cell][pin] = found.group(1)
    return functions


def compile_function(text):
    # Liberty's operators on integers that hold one bit for each pattern
    expression = text.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return compile(expression.strip(), text, "eval")


def rtl_name(inst):
    return inst.getName().replace("\\", "").split("$")[0]


class Netlist:
    def __init__(self, block, functions):
        self.block = block
        self.functions = functions
        self.registers = {}
        for inst in block.getInsts():
            if inst.findITerm("CLK") and inst.findITerm("D") and inst.findITerm("Q"):
                name = rtl_name(inst)
                if name in self.registers:
                    sys.exit(f"eco_taps: two registers named {name}")
                self.registers[name] = inst

    def register(self, name):
        if name not in self.registers:
            sys.exit(f"eco_taps: no register {name}")
        return self.registers[name]

    def driver(self, net):
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                return iterm
        return None

    def output_function(self, iterm):
        return self.functions.get(iterm.getInst().getMaster().getName(), {}).get(iterm.getMTerm().getName())

    def is_buffer(self, inst):
        outputs = [iterm for iterm in inst.getITerms() if iterm.isOutputSignal()]
        return len(outputs) == 1 and self.output_function(outputs[0]) == "A"

    def trace(self, load):
        """The first driver before load that is not a buffer, and the pin on its net that leads to load."""
        source = self.driver(load.getNet())
        while source is not None and self.is_buffer(source.getInst()):
            load = source.getInst().findITerm("A")
            source = self.driver(load.getNet())
        if source is None:
            sys.exit(f"eco_taps: no driving cell before {load.getInst().getName()}/{load.getMTerm().getName()}")
        return source, load


def simulate(netlist, roots, free_values):
    """Values of every net in the fan-in of roots, with register outputs and ports taken from free_values."""
    mask = (1 << PATTERNS) - 1
    values = {}
    order = []
    seen = set()
    stack = [(net, False) for net in roots]
    while stack:
        net, expanded = stack.pop()
        name = net.getName()
        if expanded:
            order.append(net)
            continue
        if name in seen:
            continue
        seen.add(name)
        source = netlist.driver(net)
        function = netlist.output_function(source) if source else None
        if source is None or function in (None, "IQ", "IQN") or source.getInst().findITerm("CLK"):
            values[name] = free_values(net)
            continue
        stack.append((net, True))
        for iterm in source.getInst().getITerms():
            if iterm.isInputSignal() and iterm.getNet() is not None:
                stack.append((iterm.getNet(), False))
    codes = {}
    for net in order:
        source = netlist.driver(net)
        inst = source.getInst()
        function = netlist.output_function(source)
        if function not in codes:
            codes[function] = compile_function(function)
        pins = {}
        for iterm in inst.getITerms():
            if iterm.isInputSignal():
                pins[iterm.getMTerm().getName()] = values[iterm.getNet().getName()] if iterm.getNet() else 0
        if function in ("0", "1"):
            values[net.getName()] = mask if function == "1" else 0
        else:
            values[net.getName()] = eval(codes[function], {}, pins) & mask
    return values


def tcl_name(name):
    return "{" + name + "}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--out", required=True, help="Tcl file of dictionaries for eco_patch.tcl")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    netlist = Netlist(block, liberty_functions(args.liberty))

    # update, traced from every register that takes it
    roots = {}
    branches = {}
    owners = {}
    for pss in range(PSS_COUNT):
        for bit in range(SUM_WIDTH):
            index = pss * SUM_WIDTH + bit
            names = [f"u_energy/sum_value[{index}]"] + [f"u_energy/gen_file[{lane}].entry[{index}]" for lane in range(LANES)]
            found = []
            for name in names:
                source, load = netlist.trace(netlist.register(name).findITerm("D"))
                net = source.getNet()
                branches.setdefault(net.getName(), set()).add((load.getInst().getName(), load.getMTerm().getName()))
                if net.getName() not in [item.getName() for item in found]:
                    found.append(net)
            for net in found:
                owner = owners.setdefault(net.getName(), (pss, bit))
                if owner != (pss, bit):
                    sys.exit(f"eco_taps: update[{pss}][{bit}] and update{list(owner)} share the net {net.getName()}")
            roots[(pss, bit)] = found

    # random register values
    generator = random.Random(1)
    register_values = {}

    def free_values(net):
        source = netlist.driver(net)
        if source is None:
            return generator.getrandbits(PATTERNS)
        key = source.getInst().getName()
        if key not in register_values:
            register_values[key] = generator.getrandbits(PATTERNS)
        return register_values[key]

    all_roots = [net for nets in roots.values() for net in nets]
    values = simulate(netlist, all_roots, free_values)

    def register_value(name):
        inst = netlist.register(name)
        return values.get(inst.findITerm("Q").getNet().getName())

    lane_bits = [register_value(f"u_energy/lane_k[{bit}]") for bit in range(LANE_WIDTH)]
    if any(value is None for value in lane_bits):
        sys.exit("eco_taps: lane_k is not in the fan-in of update")
    mask = (1 << PATTERNS) - 1
    selects = []
    for lane in range(LANES):
        select = mask
        for bit in range(LANE_WIDTH):
            select &= lane_bits[bit] if (lane >> bit) & 1 else ~lane_bits[bit] & mask
        selects.append(select)

    by_value = {}
    for name, value in values.items():
        by_value.setdefault(value, []).append(name)

    def pick(names):
        # the net nearest its logic: one whose driver is not a buffer
        nets = [block.findNet(name) for name in sorted(names)]
        direct = [net for net in nets if not netlist.is_buffer(netlist.driver(net).getInst())]
        return (direct or nets)[0].getName()

    old_sums = {}
    for pss in range(PSS_COUNT):
        for bit in range(SUM_WIDTH):
            index = pss * SUM_WIDTH + bit
            reference = 0
            for lane in range(LANES):
                entry = register_value(f"u_energy/gen_file[{lane}].entry[{index}]")
                if entry is None:
                    sys.exit(f"eco_taps: entry {lane} of bit {index} is not in the fan-in of update")
                reference |= selects[lane] & entry
            if reference in by_value:
                old_sums[(pss, bit)] = (pick(by_value[reference]), 0)
            elif (~reference & mask) in by_value:
                old_sums[(pss, bit)] = (pick(by_value[~reference & mask]), 1)
            else:
                sys.exit(f"eco_taps: no net carries the old sum of PSS {pss} bit {bit}")

    def q_net(name):
        return netlist.register(name).findITerm("Q").getNet().getName()

    with open(args.out, "w") as out:
        out.write("# written by flow/pss_search/eco_taps.py\n")
        out.write(f"set eco_first_k {tcl_name(q_net('u_energy/first_k'))}\n")
        out.write("set eco_roots [dict create]\nset eco_branches [dict create]\n")
        out.write("set eco_old_sums [dict create]\nset eco_energy [dict create]\n")
        for (pss, bit), nets in sorted(roots.items()):
            names = " ".join(tcl_name(net.getName()) for net in nets)
            out.write(f"dict set eco_roots {pss} {bit} [list {names}]\n")
            net, inverted = old_sums[(pss, bit)]
            out.write(f"dict set eco_old_sums {pss} {bit} [list {tcl_name(net)} {inverted}]\n")
            if bit < ENERGY_WIDTH:
                out.write(f"dict set eco_energy {pss} {bit} {tcl_name(q_net(f'u_energy/energy[{pss * ENERGY_WIDTH + bit}]'))}\n")
        for root, loads in sorted(branches.items()):
            pins = " ".join(f"[list {tcl_name(inst)} {pin}]" for inst, pin in sorted(loads))
            out.write(f"dict set eco_branches {tcl_name(root)} [list {pins}]\n")

    inverted = sum(flag for _, flag in old_sums.values())
    print(f"eco_taps: {len(branches)} drivers of update, {len(old_sums)} old sum bits ({inverted} inverted), "
          f"{len(values)} nets simulated on {PATTERNS} patterns")


if __name__ == "__main__":
    main()
