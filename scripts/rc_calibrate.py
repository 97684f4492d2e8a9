"""Fits the flow's layer parasitics to the routed extraction and times the estimate against sign-off."""

import argparse
import csv
import math
import os
import re
import shutil
import statistics
import subprocess
import sys
import time
from collections import Counter, defaultdict
from pathlib import Path

import numpy
import odb

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
CUT_LAYERS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
# Via1 to Via4 share one resistance in the fit, as in the kit's LEF (20 ohm a cut).
VIA_GROUPS = {"Via1": "Via", "Via2": "Via", "Via3": "Via", "Via4": "Via", "TopVia1": "TopVia1", "TopVia2": "TopVia2"}
CORNERS = {
    "slow": ("sg13g2_stdcell_slow_1p08V_125C", "slow_1p08V_125C", 1.12),
    "fast": ("sg13g2_stdcell_fast_1p32V_m40C", "fast_1p32V_m55C", 0.88),
}
SRAMS = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_256x48_c2_bm_bist"]
LENGTH_BINS = [0, 10, 30, 100, 300, 1000, math.inf]
RUNNING = []

STA_SESSION = r"""
set_thread_count $::env(RC_THREADS)
define_corners slow fast
foreach corner {slow fast} {
    foreach liberty $::env(RC_LIBERTY_[string toupper $corner]) {
        read_liberty -corner $corner $liberty
    }
}
read_db $::env(RC_ODB)
read_sdc $::env(RC_SDC)

# parasitics
if {$::env(RC_MODEL) eq "extraction"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RC_SPEF_[string toupper $corner])
    }
    report_parasitic_annotation
} else {
    source $::env(RC_TCL)
    estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]

# endpoints
set channel [open $::env(RC_RESULTS) w]
foreach {check corner min_max} {setup slow max hold fast min} {
    puts $channel "worst\t$check\t[sta::worst_slack -corner $corner -$min_max]"
    foreach path_end [find_timing_paths -corner $corner -path_delay $min_max -group_path_count 10000000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set path [$path_end path]
        set delay [sta::time_sta_ui [expr {[$path arrival] - [[$path start_path] arrival]}]]
        set slack [sta::time_sta_ui [$path_end slack]]
        puts $channel "endpoint\t$check\t[get_full_name [$path_end pin]]\t$slack\t$delay"
    }
}
puts $channel "done"
close $channel
"""

# Sourcing the estimate file with its two commands replaced gives the figures that the flow sets.
READ_RC = r"""
set ::figures {}
proc set_layer_rc {args} {
    lappend ::figures $args
}
proc set_wire_rc {args} {
    lappend ::figures [concat -wire $args]
}
source $::env(RC_TCL)
set channel [open $::env(RC_RESULTS) w]
foreach figure $::figures {
    puts $channel $figure
}
close $channel
"""


class Stop(Exception):
    pass


def require_files(paths):
    for path in paths:
        if not path.is_file() or path.stat().st_size == 0:
            raise Stop(f"no file {path}")


def bare(name):
    return name.replace("\\", "")


def spef_units(path):
    """The resistance unit in ohm; the capacitance unit must be the flow's 1 PF."""
    capacitance = resistance = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                break
            if line.startswith("*C_UNIT"):
                capacitance = line.split()
            elif line.startswith("*R_UNIT"):
                resistance = line.split()
    if capacitance != ["*C_UNIT", "1", "PF"]:
        raise Stop(f"{path} has no line '*C_UNIT 1 PF' (found {' '.join(capacitance or ['none'])}); the corner "
                   "scales 1.12 and 0.88 apply to the flow's unscaled SPEF only")
    scales = {"OHM": 1.0, "KOHM": 1000.0}
    if resistance is None or len(resistance) != 3 or resistance[2] not in scales:
        raise Stop(f"{path} has no '*R_UNIT' line in OHM or KOHM")
    return float(resistance[1]) * scales[resistance[2]]


def read_spef(path, resistance_unit):
    """Per net: total capacitance of the D_NET line, sum of its *CAP entries, coupling part of those, sum of RES."""
    names = {}
    nets = {}
    section = None
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith("*"):
                word = line.split(None, 1)[0]
                if word == "*NAME_MAP":
                    section = "names"
                elif word == "*D_NET":
                    fields = line.split()
                    name = bare(names.get(fields[1], fields[1]))
                    net = [float(fields[2]), 0.0, 0.0, 0.0]
                    section = None
                elif word == "*CAP":
                    section = "cap"
                elif word == "*RES":
                    section = "res"
                elif word == "*END":
                    nets[name] = net
                    section = None
                elif section == "names" and word[1:].isdigit():
                    names[word] = line.split(None, 1)[1].strip()
                elif section != "names":
                    section = None
            elif section == "cap":
                fields = line.split()
                if fields:
                    value = float(fields[-1])
                    net[1] += value
                    if len(fields) == 4:
                        net[2] += value
            elif section == "res":
                fields = line.split()
                if fields:
                    net[3] += float(fields[-1]) * resistance_unit
    return nets


def is_driver(direction):
    return direction in ("OUTPUT", "INOUT")


def connections(net):
    """(drivers, loads) of a net; an input port drives the net and an output port loads it."""
    drivers = loads = 0
    for iterm in net.getITerms():
        direction = iterm.getIoType()
        drivers += is_driver(direction)
        loads += direction in ("INPUT", "INOUT")
    for bterm in net.getBTerms():
        direction = bterm.getIoType()
        drivers += direction in ("INPUT", "INOUT")
        loads += is_driver(direction)
    return drivers, loads


def routed_geometry(block):
    """Per net name: wire length per routing layer in um and via count per cut layer, from the dbWire paths."""
    dbu = block.getDbUnitsPerMicron()
    decoder = odb.dbWireDecoder()
    starts = {odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE}
    points = {odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT}
    vias = {odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA}
    geometry = {}
    for net in block.getNets():
        wire = net.getWire()
        if wire is None or net.getSigType() in ("POWER", "GROUND"):
            continue
        lengths = Counter()
        cuts = Counter()
        decoder.begin(wire)
        previous = None
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            if opcode in starts:
                previous = None
            elif opcode in points:
                x, y = decoder.getPoint()[:2] if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if previous is not None:
                    lengths[decoder.getLayer().getName()] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
            elif opcode in vias:
                via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                cuts[via.getBottomLayer().getUpperLayer().getName()] += 1
        geometry[net.getName()] = ({layer: length / dbu for layer, length in lengths.items()}, cuts,
                                   wire.getLength() / dbu)
    return geometry


def pin_layers(master_term):
    levels = [box.getTechLayer().getRoutingLevel() for pin in master_term.getMPins() for box in pin.getGeometry()
              if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING"]
    return max(levels) if levels else 1


def estimate_geometry(block):
    """Per net name: the global-route estimate's wire length per layer in um and via count per cut layer.

    Each guide holds one segment of the router. A wire guide n gcells long is n - 1 steps between gcell centres,
    as the router rebuilds it from the database; steps that overlapping guides repeat count once. A via guide
    names the other layer of its via, and a via kept as two guides counts once. Each pin adds the stub that the
    estimate draws from the pin to the centre of a gcell that the pin touches and the route reaches, on the layer
    above the pin where the route has it there.
    """
    dbu = block.getDbUnitsPerMicron()
    tech = block.getDb().getTech()
    levels = {tech.findRoutingLayer(level).getName(): level for level in range(1, tech.getRoutingLayerCount() + 1)}
    names = {level: name for name, level in levels.items()}
    grid = block.getGCellGrid()
    if grid is None or len(grid.getGridX()) < 2 or len(grid.getGridY()) < 2:
        raise Stop(f"{block.getName()} has no gcell grid: not a global-routed database")
    origin_x, origin_y = grid.getGridX()[0], grid.getGridY()[0]
    tile = grid.getGridX()[1] - origin_x
    if grid.getGridY()[1] - origin_y != tile:
        raise Stop("gcells are not square")
    layer_of_pin = {}
    geometry = {}
    for net in block.getNets():
        guides = net.getGuides()
        if not guides or net.getSigType() in ("POWER", "GROUND"):
            continue
        steps = set()
        via_steps = set()
        covered = defaultdict(list)
        for guide in guides:
            level = levels[guide.getLayer().getName()]
            other = levels[guide.getViaLayer().getName()]
            box = guide.getBox()
            x0 = tile * ((box.xMin() - origin_x) // tile) + tile // 2
            y0 = tile * ((box.yMin() - origin_y) // tile) + tile // 2
            x1 = tile * ((box.xMax() - origin_x) // tile) - tile // 2
            y1 = tile * ((box.yMax() - origin_y) // tile) - tile // 2
            covered[level].append((x0, y0, x1, y1))
            if other != level:
                covered[other].append((x0, y0, x1, y1))
                via_steps.add((x0, y0, min(level, other)))
            elif y0 == y1:
                steps.update((level, x, y0, 0) for x in range(x0, x1, tile))
            elif x0 == x1:
                steps.update((level, x0, y, 1) for y in range(y0, y1, tile))
        lengths = Counter()
        for level, _, _, _ in steps:
            lengths[names[level]] += tile / dbu
        cuts = Counter()
        for _, _, level in via_steps:
            cuts[tech.findRoutingLayer(level).getUpperLayer().getName()] += 1

        pins = []
        for iterm in net.getITerms():
            master_term = iterm.getMTerm()
            if master_term not in layer_of_pin:
                layer_of_pin[master_term] = pin_layers(master_term)
            pins.append((iterm.getBBox(), layer_of_pin[master_term]))
        for bterm in net.getBTerms():
            boxes = [box for bpin in bterm.getBPins() for box in bpin.getBoxes() if box.getTechLayer() is not None]
            if boxes:
                pins.append((bterm.getBBox(), max(box.getTechLayer().getRoutingLevel() for box in boxes)))
        for box, level in pins:
            low_x, low_y = box.xMin() - origin_x, box.yMin() - origin_y
            high_x, high_y = box.xMax() - origin_x, box.yMax() - origin_y
            centres = [(tile * column + tile // 2, tile * row + tile // 2)
                       for column in range(low_x // tile, high_x // tile + 1)
                       for row in range(low_y // tile, high_y // tile + 1)]
            reached = [(layer, x, y) for layer in (level + 1, level) for x, y in centres
                       if any(x0 <= x <= x1 and y0 <= y <= y1 for x0, y0, x1, y1 in covered.get(layer, []))]
            if reached:
                layer, x, y = reached[0]
                stub = abs(min(max(x, low_x), high_x) - x) + abs(min(max(y, low_y), high_y) - y)
                lengths[names[layer]] += stub / dbu
        geometry[net.getName()] = (dict(lengths), cuts)
    return geometry


def nonnegative_fit(matrix, target):
    """Least squares with every coefficient at zero or above, solved exactly over the subsets of columns."""
    columns = matrix.shape[1]
    best = (math.inf, numpy.zeros(columns))
    for mask in range(1, 1 << columns):
        chosen = [index for index in range(columns) if mask >> index & 1]
        solution = numpy.linalg.lstsq(matrix[:, chosen], target, rcond=None)[0]
        if (solution < 0).any():
            continue
        residual = float(((matrix[:, chosen] @ solution - target) ** 2).sum())
        if residual < best[0]:
            coefficients = numpy.zeros(columns)
            coefficients[chosen] = solution
            best = (residual, coefficients)
    return best[1]


def r_squared(fitted, target):
    total = float(((target - target.mean()) ** 2).sum())
    return 1.0 - float(((target - fitted) ** 2).sum()) / total if total else math.nan


def quantile(values, fraction):
    ordered = sorted(values)
    if not ordered:
        return math.nan
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def current_figures(rc_tcl, env, scratch):
    """The layer, via and wire figures that the estimate file sets at the slow corner, in kohm and pF per um."""
    script = scratch / "read_rc.tcl"
    script.write_text(READ_RC)
    results = scratch / "rc_figures.txt"
    run = subprocess.run([shutil.which("openroad"), "-no_splash", "-no_init", "-exit", str(script)],
                         env=dict(env, RC_TCL=str(rc_tcl), RC_RESULTS=str(results)),
                         capture_output=True, text=True)
    if run.returncode or not results.is_file():
        raise Stop(f"sourcing {rc_tcl} failed: {(run.stdout + run.stderr).strip()[-400:]}")
    figures = {}
    for line in results.read_text().splitlines():
        words = line.split()
        kinds = [word for word in words if word in ("-wire", "-signal", "-clock")]
        values = [word for word in words if word not in kinds]
        options = dict(zip(values[0::2], values[1::2]))
        if "-wire" in kinds:
            key = ("wire", "clock" if "-clock" in kinds else "signal")
        elif "-layer" in options:
            key = ("layer", options["-layer"])
        elif "-via" in options:
            key = ("via", options["-via"])
        else:
            continue
        if options.get("-corner", "slow") != "slow":
            continue
        entry = figures.setdefault(key, {})
        for name in ("resistance", "capacitance"):
            if f"-{name}" in options:
                entry[name] = float(options[f"-{name}"])
    return figures


def write_scaled_spef(source, target, scale):
    with open(source, errors="replace") as reader, open(target, "w") as writer:
        for line in reader:
            if line.rstrip("\n") == "*C_UNIT 1 PF":
                line = f"*C_UNIT {scale} PF\n"
            writer.write(line)


def start_session(model, odb_path, env, scratch, threads, rc_tcl=None, spefs=None):
    script = scratch / "sta_session.tcl"
    script.write_text(STA_SESSION)
    results = scratch / f"{model}.txt"
    results.unlink(missing_ok=True)
    session_env = dict(env, RC_MODEL=model, RC_ODB=str(odb_path), RC_RESULTS=str(results), RC_THREADS=str(threads))
    if rc_tcl:
        session_env["RC_TCL"] = str(rc_tcl)
    for corner, spef in (spefs or {}).items():
        session_env[f"RC_SPEF_{corner.upper()}"] = str(spef)
    log = open(scratch / f"{model}.log", "w")
    process = subprocess.Popen([shutil.which("openroad"), "-no_splash", "-no_init", "-exit", str(script)],
                               stdout=log, stderr=subprocess.STDOUT, env=session_env)
    RUNNING.append(process)
    return model, process, results, log


def finish_session(session):
    model, process, results, log = session
    code = process.wait()
    log.close()
    text = results.read_text() if results.is_file() else ""
    if code or not text.endswith("done\n"):
        tail = Path(log.name).read_text(errors="replace").strip().splitlines()[-3:]
        raise Stop(f"the {model} timing session failed ({code}): {' | '.join(tail)} (see {log.name})")
    worst = {}
    endpoints = defaultdict(dict)
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "endpoint":
            endpoints[fields[1]][fields[2]] = (float(fields[3]), float(fields[4]))
    return worst, endpoints


def liberty_lists(args):
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
                                   / "platforms/ihp-sg13g2"))
    sram_dir = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    lists = {}
    for corner, (cells, memories, _) in CORNERS.items():
        extra = args.lib_slow if corner == "slow" else args.lib_fast
        lists[corner] = ([platform / "lib" / f"{cells}.lib"] + [sram_dir / f"{sram}_{memories}.lib" for sram in SRAMS]
                         + [Path(path) for path in extra])
    return platform, lists


def selftest(args):
    """Runs the script on a copy of the SPEF's header without its unit line, which must stop it."""
    scratch = args.out / "selftest"
    scratch.mkdir(parents=True, exist_ok=True)
    bad = scratch / "no_c_unit.spef"
    with open(args.spef, errors="replace") as reader, open(bad, "w") as writer:
        for line in reader:
            if line.startswith("*D_NET"):
                break
            if not line.startswith("*C_UNIT"):
                writer.write(line)
    command = [shutil.which("openroad"), "-python", "-no_splash", "-no_init", "-exit", str(Path(__file__).resolve()),
               "--", "--grt-odb", str(args.grt_odb), "--final-odb", str(args.final_odb), "--spef", str(bad),
               "--rc-tcl", str(args.rc_tcl), "--sdc", str(args.sdc), "--out", str(scratch / "run")]
    print("rc_calibrate: selftest:", " ".join(command))
    run = subprocess.run(command, capture_output=True, text=True)
    message = (run.stdout + run.stderr).strip().splitlines()
    print(f"rc_calibrate: selftest: exit {run.returncode}: {message[-1] if message else ''}")
    if run.returncode == 0 or "C_UNIT" not in run.stderr:
        raise Stop("selftest: a SPEF without '*C_UNIT 1 PF' was accepted")
    print("rc_calibrate: selftest passed")


def main(argv):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grt-odb", type=Path, required=True, help="5_1_grt.odb")
    parser.add_argument("--final-odb", type=Path, required=True, help="6_final.odb")
    parser.add_argument("--spef", type=Path, required=True, help="6_final.spef, at *C_UNIT 1 PF")
    parser.add_argument("--rc-tcl", type=Path, required=True, help="the estimate file, e.g. flow/common/ihp_signoff_rc.tcl")
    parser.add_argument("--sdc", type=Path, required=True, help="6_final.sdc")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--lib-slow", nargs="*", default=[], help="further slow Liberty, e.g. a partition's view")
    parser.add_argument("--lib-fast", nargs="*", default=[])
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--endpoints", type=int, default=100)
    parser.add_argument("--max-missing", type=int, default=10, help="fitted nets that the SPEF may lack")
    parser.add_argument("--min-nets", type=int, default=1000)
    parser.add_argument("--no-timing", action="store_true", help="fit and write the file only")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args(argv)
    args.out = args.out.resolve()
    started = time.time()

    if args.selftest:
        require_files([args.spef])
        selftest(args)
        return

    # inputs
    platform, liberty = liberty_lists(args)
    require_files([args.grt_odb, args.final_odb, args.spef, args.rc_tcl, args.sdc] + liberty["slow"] + liberty["fast"])
    resistance_unit = spef_units(args.spef)
    args.out.mkdir(parents=True, exist_ok=True)
    scratch = args.out / "work"
    scratch.mkdir(exist_ok=True)
    env = dict(os.environ, PLATFORM_DIR=str(platform), RC_SDC=str(args.sdc.resolve()),
               RC_LIBERTY_SLOW=" ".join(str(path) for path in liberty["slow"]),
               RC_LIBERTY_FAST=" ".join(str(path) for path in liberty["fast"]))
    current = current_figures(args.rc_tcl.resolve(), env, scratch)

    # The extraction and the current estimate are timed while the fit runs; the calibrated estimate follows it.
    sessions = []
    if not args.no_timing:
        spefs = {}
        for corner, (_, _, scale) in CORNERS.items():
            spefs[corner] = scratch / f"6_final_{corner}.spef"
            write_scaled_spef(args.spef, spefs[corner], scale)
        sessions.append(start_session("extraction", args.final_odb.resolve(), env, scratch, max(1, args.threads // 2),
                                      spefs=spefs))
        sessions.append(start_session("current", args.grt_odb.resolve(), env, scratch,
                                      max(1, args.threads - args.threads // 2 - 1), rc_tcl=args.rc_tcl.resolve()))

    # routed and estimated geometry
    final_db = odb.dbDatabase.create()
    odb.read_db(final_db, str(args.final_odb))
    final_block = final_db.getChip().getBlock()
    routed = routed_geometry(final_block)
    eligible = {}
    for net in final_block.getNets():
        if net.getSigType() not in ("SIGNAL",) or net.getName() not in routed:
            continue
        drivers, loads = connections(net)
        if drivers and loads:
            eligible[net.getName()] = net.getSigType()
    clock_routed = {net.getName() for net in final_block.getNets() if net.getSigType() == "CLOCK"}
    grt_db = odb.dbDatabase.create()
    odb.read_db(grt_db, str(args.grt_odb))
    estimated = estimate_geometry(grt_db.getChip().getBlock())
    clock_nets = {net.getName() for net in grt_db.getChip().getBlock().getNets() if net.getSigType() == "CLOCK"}
    geometry_time = time.time() - started

    # extraction
    spef_nets = read_spef(args.spef, resistance_unit)
    spef_by_name = {bare(name): values for name, values in spef_nets.items()}
    missing = sorted(name for name in eligible if bare(name) not in spef_by_name)
    if len(missing) > args.max_missing:
        raise Stop(f"{len(missing)} routed signal nets are not in {args.spef} (at most {args.max_missing}): "
                   f"{' '.join(missing[:10])}")
    no_guides = sorted(name for name in eligible if name not in estimated)
    names = sorted(name for name in eligible if bare(name) in spef_by_name and name in estimated)
    if len(names) < args.min_nets:
        raise Stop(f"only {len(names)} nets to fit (at least {args.min_nets})")
    totals = numpy.array([spef_by_name[bare(name)][0] for name in names])
    sums = numpy.array([spef_by_name[bare(name)][1] for name in names])
    pin_part = totals - sums
    parse_time = time.time() - started - geometry_time

    # fit
    layers = [layer for layer in ROUTING_LAYERS if any(routed[name][0].get(layer, 0) for name in names)]
    via_groups = sorted({VIA_GROUPS[cut] for name in names for cut in routed[name][1]},
                        key=lambda group: list(VIA_GROUPS.values()).index(group))
    lengths = numpy.array([[routed[name][0].get(layer, 0.0) for layer in layers] for name in names])
    via_counts = numpy.array([[sum(count for cut, count in routed[name][1].items() if VIA_GROUPS[cut] == group)
                               for group in via_groups] for name in names], dtype=float)
    wire_cap = sums
    wire_res = numpy.array([spef_by_name[bare(name)][3] for name in names])
    cap_per_um = nonnegative_fit(lengths, wire_cap)
    res_fit = nonnegative_fit(numpy.hstack([lengths, via_counts]), wire_res)
    res_per_um, res_per_via = res_fit[:len(layers)], res_fit[len(layers):]
    cap_fitted = lengths @ cap_per_um
    res_fitted = numpy.hstack([lengths, via_counts]) @ res_fit

    # detour
    routed_total = {layer: float(lengths[:, index].sum()) for index, layer in enumerate(layers)}
    estimate_total = {layer: sum(estimated[name][0].get(layer, 0.0) for name in names) for layer in ROUTING_LAYERS}
    detour = {layer: routed_total[layer] / estimate_total[layer] for layer in layers if estimate_total[layer] > 0}
    net_detours = defaultdict(list)
    for row, name in enumerate(names):
        for index, layer in enumerate(layers):
            if estimated[name][0].get(layer, 0.0) > 1.0:
                net_detours[layer].append(lengths[row, index] / estimated[name][0][layer])
        estimate_length = sum(estimated[name][0].values())
        if estimate_length > 1.0:
            net_detours["all"].append(lengths[row].sum() / estimate_length)

    # A routed layer that the estimate has no wire on (Metal1, below the lowest routing layer, where the
    # estimate draws no wire) is charged to the next layer up that it has, which carries the pin stubs.
    charged = {}
    for layer in layers:
        target = next((above for above in ROUTING_LAYERS[ROUTING_LAYERS.index(layer):] if estimate_total[above] > 0),
                      None)
        if target is None:
            raise Stop(f"the estimate has no wire on {layer} or above, where the routed nets have")
        charged[layer] = target
    calibrated = {}
    for layer in ROUTING_LAYERS:
        sources = [source for source in layers if charged[source] == layer]
        if not sources:
            continue
        capacitance = sum(cap_per_um[layers.index(source)] * routed_total[source] for source in sources)
        resistance = sum(res_per_um[layers.index(source)] * routed_total[source] for source in sources)
        calibrated[layer] = (resistance / estimate_total[layer] / 1000.0, capacitance / estimate_total[layer])

    routed_cuts = Counter()
    estimate_cuts = Counter()
    for name in names:
        routed_cuts.update(routed[name][1])
        estimate_cuts.update(estimated[name][1])
    via_resistance = {}
    for cut in CUT_LAYERS:
        group = VIA_GROUPS[cut]
        if group in via_groups and estimate_cuts[cut] > 0 and routed_cuts[cut] > 0:
            via_resistance[cut] = res_per_via[via_groups.index(group)] * routed_cuts[cut] / estimate_cuts[cut] / 1000.0

    def averaged(nets, kind):
        weights = Counter()
        for name in nets:
            weights.update(estimated.get(name, ({}, None))[0])
        weight = sum(weights[layer] for layer in calibrated)
        if weight == 0:
            return current[("wire", kind)]["resistance"], current[("wire", kind)]["capacitance"] / CORNERS["slow"][2]
        return (sum(calibrated[layer][0] * weights[layer] for layer in calibrated) / weight,
                sum(calibrated[layer][1] * weights[layer] for layer in calibrated) / weight)

    signal_wire = averaged(names, "signal")
    clock_wire = averaged(clock_nets, "clock")

    # calibrated estimate file
    calibrated_tcl = args.out / "rc_calibrated.tcl"
    fitted_layers = set(calibrated)
    lines = [f"# fitted on {args.final_odb.resolve()} and {args.spef.resolve()}, {len(names)} nets,",
             f"# detours against {args.grt_odb.resolve()}"]
    kept = [layer for layer in ROUTING_LAYERS if layer not in fitted_layers and ("layer", layer) in current]
    if kept:
        lines.append(f"# {' '.join(kept)} keep the figures of {args.rc_tcl.name}: the design has no estimated wire there")
    lines += ["source $::env(PLATFORM_DIR)/setRC.tcl", "", "set layers {"]
    for layer in ROUTING_LAYERS:
        if layer in calibrated:
            resistance, capacitance = calibrated[layer]
        elif ("layer", layer) in current:
            resistance = current[("layer", layer)]["resistance"]
            capacitance = current[("layer", layer)]["capacitance"] / CORNERS["slow"][2]
        else:
            continue
        lines.append(f"    {layer} {resistance:.5E} {max(capacitance, 1e-10):.5E}")
    lines.append("}")
    lines.append("set vias {")
    for cut in CUT_LAYERS:
        if cut in via_resistance:
            lines.append(f"    {cut} {via_resistance[cut]:.5E}")
        elif ("via", cut) in current:
            lines.append(f"    {cut} {current[('via', cut)]['resistance']:.5E}")
    lines.append("}")
    lines += ["foreach {corner scale} {slow 1.12 fast 0.88} {",
              "    foreach {layer resistance capacitance} $layers {",
              "        set_layer_rc -corner $corner -layer $layer -resistance $resistance \\",
              "            -capacitance [expr {$capacitance * $scale}]",
              "    }",
              f"    set_wire_rc -corner $corner -signal -resistance {signal_wire[0]:.5E} "
              f"-capacitance [expr {{{signal_wire[1]:.5E} * $scale}}]",
              f"    set_wire_rc -corner $corner -clock -resistance {clock_wire[0]:.5E} "
              f"-capacitance [expr {{{clock_wire[1]:.5E} * $scale}}]",
              "    foreach {via resistance} $vias {",
              "        set_layer_rc -corner $corner -via $via -resistance $resistance",
              "    }",
              "}"]
    calibrated_tcl.write_text("\n".join(lines) + "\n")
    fit_time = time.time() - started - geometry_time - parse_time

    # per net table
    estimate_matrix = numpy.array([[estimated[name][0].get(layer, 0.0) for layer in ROUTING_LAYERS]
                                   for name in names])
    direct = nonnegative_fit(estimate_matrix[:, [ROUTING_LAYERS.index(layer) for layer in calibrated]], wire_cap)
    with open(args.out / "nets.csv", "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["net"] + [f"routed_{layer}_um" for layer in layers] + [f"vias_{group}" for group in via_groups]
                       + [f"estimate_{layer}_um" for layer in ROUTING_LAYERS if estimate_total[layer] > 0]
                       + ["spef_total_pf", "spef_cap_sum_pf", "fitted_cap_pf", "spef_res_ohm", "fitted_res_ohm"])
        for row, name in enumerate(names):
            table.writerow([name] + [f"{value:.3f}" for value in lengths[row]] + [int(value) for value in via_counts[row]]
                           + [f"{estimated[name][0].get(layer, 0.0):.3f}" for layer in ROUTING_LAYERS
                              if estimate_total[layer] > 0]
                           + [f"{totals[row]:.6g}", f"{wire_cap[row]:.6g}", f"{cap_fitted[row]:.6g}",
                              f"{wire_res[row]:.6g}", f"{res_fitted[row]:.6g}"])

    summary = [f"rc_calibrate: {len(names)} nets of {args.final_odb} fitted against {args.spef}",
               f"  left out: {len(missing)} not in the SPEF, {len(no_guides)} without guides in {args.grt_odb.name},"
               f" {len(clock_routed)} clock nets",
               f"  D_NET total minus the sum of the net's CAP entries: median {statistics.median(pin_part):.3g} pF, "
               f"largest {max(pin_part, key=abs):.3g} pF; the fit takes the CAP sum (ground and coupling) as the wire",
               f"  geometry {geometry_time:.0f} s, SPEF {parse_time:.0f} s, fit {fit_time:.0f} s", "",
               "capacitance per um (pF/um at 1 PF; the file sets 1.12 times at slow, 0.88 at fast)",
               f"  R^2 {r_squared(cap_fitted, wire_cap):.4f}, total fitted/extracted {cap_fitted.sum() / wire_cap.sum():.4f}",
               "  layer      current    routed fit  detour  calibrated  direct fit on estimate lengths"]
    direct_by_layer = dict(zip(calibrated, direct))
    for layer in ROUTING_LAYERS:
        now = current.get(("layer", layer), {}).get("capacitance", math.nan) / CORNERS["slow"][2]
        fit = cap_per_um[layers.index(layer)] if layer in layers else math.nan
        summary.append(f"  {layer:<9} {now:10.4e} {fit:11.4e} {detour.get(layer, math.nan):7.3f} "
                       f"{calibrated.get(layer, (math.nan, math.nan))[1]:11.4e} "
                       f"{direct_by_layer.get(layer, math.nan):11.4e}")
    summary += ["", "resistance per um (kohm/um) and per via (kohm)",
                f"  R^2 {r_squared(res_fitted, wire_res):.4f}, total fitted/extracted {res_fitted.sum() / wire_res.sum():.4f}",
                "  layer      current    routed fit  detour  calibrated"]
    for layer in ROUTING_LAYERS:
        now = current.get(("layer", layer), {}).get("resistance", math.nan)
        fit = res_per_um[layers.index(layer)] / 1000.0 if layer in layers else math.nan
        summary.append(f"  {layer:<9} {now:10.4e} {fit:11.4e} {detour.get(layer, math.nan):7.3f} "
                       f"{calibrated.get(layer, (math.nan, math.nan))[0]:11.4e}")
    for cut in CUT_LAYERS:
        if routed_cuts[cut] or estimate_cuts[cut]:
            group = VIA_GROUPS[cut]
            fit = res_per_via[via_groups.index(group)] / 1000.0 if group in via_groups else math.nan
            ratio = routed_cuts[cut] / estimate_cuts[cut] if estimate_cuts[cut] else math.nan
            summary.append(f"  {cut:<9} {current.get(('via', cut), {}).get('resistance', math.nan):10.4e} "
                           f"{fit:11.4e} {ratio:7.3f} {via_resistance.get(cut, math.nan):11.4e}"
                           f"   ({routed_cuts[cut]} routed vias, {estimate_cuts[cut]} in the estimate)")
    summary += [f"  signal wire {signal_wire[0]:.4e} kohm/um {signal_wire[1]:.4e} pF/um, clock wire "
                f"{clock_wire[0]:.4e} kohm/um {clock_wire[1]:.4e} pF/um (calibrated layers by estimate length)",
                "", "detour, routed over estimated length per net (estimate: guide steps and pin stubs)",
                "  layer      nets     median  90th pct"]
    for layer in ROUTING_LAYERS + ["all"]:
        if net_detours.get(layer):
            summary.append(f"  {layer:<9} {len(net_detours[layer]):6d} {statistics.median(net_detours[layer]):9.3f} "
                           f"{quantile(net_detours[layer], 0.9):9.3f}")
    summary += ["", "capacitance residual by routed length (fitted minus extracted)",
                "  length um       nets  extracted pF  mean %   rms %"]
    total_length = lengths.sum(axis=1)
    for low, high in zip(LENGTH_BINS, LENGTH_BINS[1:]):
        chosen = (total_length >= low) & (total_length < high)
        if not chosen.any():
            continue
        relative = (cap_fitted[chosen] - wire_cap[chosen]) / numpy.maximum(wire_cap[chosen], 1e-9) * 100
        summary.append(f"  {low:>5}-{high:<7} {int(chosen.sum()):7d} {wire_cap[chosen].mean():12.4e} "
                       f"{relative.mean():7.2f} {math.sqrt((relative ** 2).mean()):7.2f}")
    if missing:
        summary += ["", f"nets not in the SPEF: {' '.join(missing)}"]

    # timing
    if not args.no_timing:
        sessions.append(start_session("calibrated", args.grt_odb.resolve(), env, scratch, 1, rc_tcl=calibrated_tcl))
        results = {}
        for session in sessions:
            results[session[0]] = finish_session(session)
        for spef in spefs.values():
            spef.unlink(missing_ok=True)
        summary += ["", f"timing (ns), propagated clocks; difference is the estimate's slack minus the extraction's",
                    "  check       model        worst   worst-N mean diff  max diff  bias % of path delay"]
        with open(args.out / "correlation.csv", "w", newline="") as handle:
            table = csv.writer(handle)
            table.writerow(["check", "rank", "endpoint", "extraction_slack_ns", "current_slack_ns",
                            "calibrated_slack_ns", "current_minus_extraction_ns", "calibrated_minus_extraction_ns",
                            "extraction_path_delay_ns"])
            for check, corner in (("setup", "slow"), ("hold", "fast")):
                extraction = results["extraction"][1][check]
                worst = sorted(extraction.items(), key=lambda item: item[1][0])[:args.endpoints]
                for rank, (endpoint, (slack, delay)) in enumerate(worst, 1):
                    row = [check, rank, endpoint, f"{slack:.4f}"]
                    for model in ("current", "calibrated"):
                        found = results[model][1][check].get(endpoint)
                        row.append(f"{found[0]:.4f}" if found else "")
                    for model in ("current", "calibrated"):
                        found = results[model][1][check].get(endpoint)
                        row.append(f"{found[0] - slack:.4f}" if found else "")
                    table.writerow(row + [f"{delay:.4f}"])
                summary.append(f"  {check} {corner:<5} extraction {results['extraction'][0][check]:9.4f}")
                for model in ("current", "calibrated"):
                    pairs = [(results[model][1][check][endpoint][0] - slack, delay)
                             for endpoint, (slack, delay) in worst if endpoint in results[model][1][check]]
                    if not pairs:
                        summary.append(f"  {check} {corner:<5} {model:<10} {results[model][0][check]:9.4f}   "
                                       "no common endpoints")
                        continue
                    differences = [difference for difference, _ in pairs]
                    largest = max(differences, key=abs)
                    bias = [difference / delay * 100 for difference, delay in pairs if delay > 0]
                    summary.append(f"  {check} {corner:<5} {model:<10} {results[model][0][check]:9.4f} "
                                   f"{statistics.mean(differences):14.4f} {largest:13.4f} "
                                   f"{statistics.mean(bias) if bias else math.nan:10.2f}"
                                   f"   ({len(pairs)} of {len(worst)} endpoints)")
        annotation = (scratch / "extraction.log").read_text(errors="replace")
        unannotated = re.findall(r"Found (\d+) (unannotated|partially unannotated) drivers", annotation)
        summary.append("  extraction annotation: " + (", ".join(f"{count} {kind}" for count, kind in unannotated)
                                                      or "complete"))
    summary.append(f"  run time {time.time() - started:.0f} s")

    (args.out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))
    print(f"rc_calibrate: {calibrated_tcl}")


if __name__ == "__main__":
    argv = sys.argv[1:]
    if argv[:1] == ["--"]:
        argv = argv[1:]
    try:
        main(argv)
    except Stop as error:
        print(f"rc_calibrate: error: {error}", file=sys.stderr)
        sys.exit(1)
    finally:
        for process in RUNNING:
            if process.poll() is None:
                process.kill()
