"""Fits the flow's layer parasitics to the extraction of a routed level and times the estimate against it."""

import argparse
import csv
import math
import os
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
set channel [open $::env(RC_RESULTS) w]

# parasitics
if {$::env(RC_MODEL) eq "extraction"} {
    foreach corner {slow fast} {
        read_spef -corner $corner $::env(RC_SPEF_[string toupper $corner])
    }

    # The tree's dummy loads and unused ports drive nothing and have no parasitics; only drivers with a load count.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    foreach line [split [sta::redirect_string_end] \n] {
        set pin [sta::find_pin [string trim $line]]
        if {[string match "Found*" $line] || $pin eq "NULL" || $pin eq ""} {
            continue
        }
        set connected [$pin connected_pin_iterator]
        while {[$connected has_next]} {
            set other [$connected next]
            if {[$other is_leaf] && [$other is_load]} {
                puts $channel "unannotated\t[get_full_name $pin]"
                break
            }
        }
        $connected finish
    }
} else {
    source $::env(RC_TCL)
    estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]

# endpoints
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
    """The resistance unit in ohm; the capacitance unit must be the flow's 1 PF and pin capacitance left out."""
    header = {}
    with open(path, errors="replace") as handle:
        for line in handle:
            if line.startswith(("*NAME_MAP", "*PORTS", "*D_NET")):
                break
            if line.startswith("*"):
                header[line.split(None, 1)[0]] = line.split()
    if header.get("*C_UNIT") != ["*C_UNIT", "1", "PF"]:
        raise Stop(f"{path} has no line '*C_UNIT 1 PF' (found {' '.join(header.get('*C_UNIT', ['none']))}); the "
                   "corner scales 1.12 and 0.88 apply to the flow's unscaled SPEF only")
    flow = " ".join(header.get("*DESIGN_FLOW", []))
    if '"PIN_CAP' in flow and '"PIN_CAP NONE"' not in flow:
        raise Stop(f"{path} counts pin capacitance in its nets; the fit takes the wire only")
    resistance = header.get("*R_UNIT", [])
    scales = {"OHM": 1.0, "KOHM": 1000.0}
    if len(resistance) != 3 or resistance[2] not in scales:
        raise Stop(f"{path} has no '*R_UNIT' line in OHM or KOHM")
    return float(resistance[1]) * scales[resistance[2]]


def read_spef(path, resistance_unit):
    """Per net: the D_NET total and the sum of the CAP entries (ground and coupling) in pF, the RES sum in ohm."""
    names = {}
    nets = {}
    section = None
    with open(path, errors="replace") as handle:
        for number, line in enumerate(handle, 1):
            try:
                if line.startswith("*"):
                    word = line.split(None, 1)[0]
                    if word == "*NAME_MAP":
                        section = "names"
                    elif word == "*D_NET":
                        fields = line.split()
                        name = bare(names.get(fields[1], fields[1]))
                        net = [float(fields[2]), 0.0, 0.0]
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
                        net[1] += float(fields[-1])
                elif section == "res":
                    fields = line.split()
                    if fields:
                        net[2] += float(fields[-1]) * resistance_unit
            except (ValueError, IndexError):
                raise Stop(f"{path}, line {number}: cannot read '{line.strip()[:100]}'") from None
    return nets


def has_driver_and_load(net):
    """An input port drives its net and an output port loads it."""
    drivers = loads = 0
    for iterm in net.getITerms():
        direction = iterm.getIoType()
        drivers += direction in ("OUTPUT", "INOUT")
        loads += direction in ("INPUT", "INOUT")
    for bterm in net.getBTerms():
        direction = bterm.getIoType()
        drivers += direction in ("INPUT", "INOUT")
        loads += direction in ("OUTPUT", "INOUT")
    return drivers > 0 and loads > 0


def routed_geometry(block):
    """Per net: centre-line wire length per layer in um and vias per cut layer, from the dbWire paths."""
    dbu = block.getDbUnitsPerMicron()
    decoder = odb.dbWireDecoder()
    starts = {odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT, odb.dbWireDecoder.VWIRE}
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
            elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
                x, y = decoder.getPoint()[:2] if opcode == odb.dbWireDecoder.POINT else decoder.getPoint_ext()[:2]
                if previous is not None:
                    lengths[decoder.getLayer().getName()] += abs(x - previous[0]) + abs(y - previous[1])
                previous = (x, y)
            elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
                via = decoder.getVia() if opcode == odb.dbWireDecoder.VIA else decoder.getTechVia()
                cuts[via.getBottomLayer().getUpperLayer().getName()] += 1
        geometry[net.getName()] = ({layer: length / dbu for layer, length in lengths.items()}, cuts)
    return geometry


def top_pin_layer(master_term):
    levels = [box.getTechLayer().getRoutingLevel() for pin in master_term.getMPins() for box in pin.getGeometry()
              if box.getTechLayer() is not None and box.getTechLayer().getType() == "ROUTING"]
    return max(levels) if levels else 1


def estimate_geometry(block):
    """Per net: the global-route estimate's wire length per layer in um and vias per cut layer.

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
        raise Stop("the gcells are not square")
    pin_layers = {}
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

        # pin stubs
        pins = []
        for iterm in net.getITerms():
            master_term = iterm.getMTerm()
            if master_term not in pin_layers:
                pin_layers[master_term] = top_pin_layer(master_term)
            pins.append((iterm.getBBox(), pin_layers[master_term]))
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
    """Least squares with no coefficient below zero, solved exactly over the subsets of columns."""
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
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))] if ordered else math.nan


def current_figures(rc_tcl, env, scratch):
    """The slow corner's figures of the estimate file, in kohm/um, pF/um and kohm, capacitance back at 1 PF."""
    script = scratch / "read_rc.tcl"
    script.write_text(READ_RC)
    results = scratch / "rc_figures.txt"
    run = subprocess.run([shutil.which("openroad"), "-no_splash", "-no_init", "-exit", str(script)],
                         env=dict(env, RC_TCL=str(rc_tcl), RC_RESULTS=str(results)), capture_output=True, text=True)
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
        if "-resistance" in options:
            entry["resistance"] = float(options["-resistance"])
        if "-capacitance" in options:
            entry["capacitance"] = float(options["-capacitance"]) / CORNERS["slow"][2]
    if not any(key[0] == "layer" for key in figures):
        raise Stop(f"{rc_tcl} sets no layer figures")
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
    """Worst slack and each endpoint's (slack, data path delay) in ns, by check; drivers without parasitics."""
    model, process, results, log = session
    code = process.wait()
    log.close()
    text = results.read_text() if results.is_file() else ""
    if code or not text.endswith("done\n"):
        tail = Path(log.name).read_text(errors="replace").strip().splitlines()[-3:]
        raise Stop(f"the {model} timing session failed ({code}): {' | '.join(tail)} (see {log.name})")
    worst = {}
    endpoints = defaultdict(dict)
    unannotated = []
    for line in text.splitlines():
        fields = line.split("\t")
        if fields[0] == "worst":
            worst[fields[1]] = float(fields[2])
        elif fields[0] == "endpoint":
            endpoints[fields[1]][fields[2]] = (float(fields[3]), float(fields[4]))
        elif fields[0] == "unannotated":
            unannotated.append(fields[1])
    return worst, endpoints, unannotated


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


def calibrate(names, routed, estimated, spef_nets, method):
    """Fits the routed layers to the extraction and carries the fit over to the estimate's lengths."""
    layers = [layer for layer in ROUTING_LAYERS if any(routed[name][0].get(layer, 0) for name in names)]
    estimate_layers = [layer for layer in ROUTING_LAYERS if any(estimated[name][0].get(layer, 0) for name in names)]
    groups = list(dict.fromkeys(VIA_GROUPS[cut] for cut in CUT_LAYERS
                                if any(routed[name][1].get(cut) for name in names)))
    estimate_groups = list(dict.fromkeys(VIA_GROUPS[cut] for cut in CUT_LAYERS
                                         if any(estimated[name][1].get(cut) for name in names)))
    lengths = numpy.array([[routed[name][0].get(layer, 0.0) for layer in layers] for name in names])
    vias = numpy.array([[sum(count for cut, count in routed[name][1].items() if VIA_GROUPS[cut] == group)
                         for group in groups] for name in names], dtype=float)
    estimate_lengths = numpy.array([[estimated[name][0].get(layer, 0.0) for layer in estimate_layers]
                                    for name in names])
    estimate_vias = numpy.array([[sum(count for cut, count in estimated[name][1].items() if VIA_GROUPS[cut] == group)
                                  for group in estimate_groups] for name in names], dtype=float)
    capacitance = numpy.array([spef_nets[bare(name)][1] for name in names])
    resistance = numpy.array([spef_nets[bare(name)][2] for name in names])
    result = {"layers": layers, "estimate_layers": estimate_layers, "groups": groups, "lengths": lengths,
              "capacitance": capacitance, "resistance": resistance,
              "totals": numpy.array([spef_nets[bare(name)][0] for name in names])}

    # routed fit
    result["cap_per_um"] = nonnegative_fit(lengths, capacitance)
    result["cap_fitted"] = lengths @ result["cap_per_um"]
    both = numpy.hstack([lengths, vias])
    fit = nonnegative_fit(both, resistance)
    result["res_per_um"], result["res_per_via"] = fit[:len(layers)] / 1000.0, fit[len(layers):] / 1000.0
    result["res_fitted"] = both @ fit

    # detour
    routed_total = {layer: float(lengths[:, index].sum()) for index, layer in enumerate(layers)}
    estimate_total = {layer: float(estimate_lengths[:, index].sum()) for index, layer in enumerate(estimate_layers)}
    result["detour"] = {layer: routed_total[layer] / estimate_total[layer] for layer in layers
                        if layer in estimate_total}
    net_detours = defaultdict(list)
    for row, name in enumerate(names):
        for index, layer in enumerate(layers):
            if estimated[name][0].get(layer, 0.0) > 1.0:
                net_detours[layer].append(lengths[row, index] / estimated[name][0][layer])
        if estimate_lengths[row].sum() > 1.0:
            net_detours["all"].append(lengths[row].sum() / estimate_lengths[row].sum())
    result["net_detours"] = net_detours

    # A routed layer that the estimate has no wire on (Metal1, below the lowest routing layer, where the
    # estimate draws none) is charged to the next layer up that it has, which carries the pin stubs.
    charged = {layer: next((above for above in ROUTING_LAYERS[ROUTING_LAYERS.index(layer):]
                            if above in estimate_total), None) for layer in layers}
    uncharged = [layer for layer, target in charged.items() if target is None]
    if uncharged:
        raise Stop(f"the estimate has no wire on {' '.join(uncharged)} or above, where the routed nets have")
    by_detour = {}
    for layer in estimate_layers:
        sources = [source for source in layers if charged[source] == layer]
        if sources:
            by_detour[layer] = tuple(sum(per_um[layers.index(source)] * routed_total[source] for source in sources)
                                     / estimate_total[layer]
                                     for per_um in (result["res_per_um"], result["cap_per_um"]))
    routed_cuts = Counter()
    estimate_cuts = Counter()
    for name in names:
        routed_cuts.update(routed[name][1])
        estimate_cuts.update(estimated[name][1])
    via_by_detour = {cut: result["res_per_via"][groups.index(VIA_GROUPS[cut])] * routed_cuts[cut] / estimate_cuts[cut]
                     for cut in CUT_LAYERS if VIA_GROUPS[cut] in groups and routed_cuts[cut] and estimate_cuts[cut]}

    # direct fit on the estimate's lengths
    direct_cap = nonnegative_fit(estimate_lengths, capacitance)
    direct_res = nonnegative_fit(numpy.hstack([estimate_lengths, estimate_vias]), resistance) / 1000.0
    by_fit = {layer: (direct_res[index], direct_cap[index]) for index, layer in enumerate(estimate_layers)}
    via_by_fit = {cut: direct_res[len(estimate_layers) + estimate_groups.index(VIA_GROUPS[cut])]
                  for cut in CUT_LAYERS if estimate_cuts[cut] and VIA_GROUPS[cut] in estimate_groups}

    result.update(routed_cuts=routed_cuts, estimate_cuts=estimate_cuts, estimate_lengths=estimate_lengths,
                  by_detour=by_detour, by_fit=by_fit, via_by_detour=via_by_detour, via_by_fit=via_by_fit)
    result["calibrated"], result["vias"] = (by_detour, via_by_detour) if method == "detour" else (by_fit, via_by_fit)
    return result


def write_estimate_file(path, fit, current, sources, wires):
    calibrated = fit["calibrated"]
    lines = [f"# fitted on {sources['final']} and {sources['spef']} ({sources['nets']} nets),",
             f"# estimate lengths from {sources['grt']}, {sources['method']}"]
    kept = ([layer for layer in ROUTING_LAYERS if layer not in calibrated and ("layer", layer) in current]
            + [cut for cut in CUT_LAYERS if cut not in fit["vias"] and ("via", cut) in current])
    if kept:
        lines.append(f"# {' '.join(kept)} keep the figures of {sources['rc_tcl']}, for want of wire or vias there")
    lines += ["source $::env(PLATFORM_DIR)/setRC.tcl", "", "set layers {"]
    for layer in ROUTING_LAYERS:
        if layer in calibrated:
            resistance, capacitance = calibrated[layer]
        elif ("layer", layer) in current:
            resistance, capacitance = (current[("layer", layer)][name] for name in ("resistance", "capacitance"))
        else:
            continue
        lines.append(f"    {layer} {resistance:.5E} {max(capacitance, 1e-10):.5E}")
    lines += ["}", "set vias {"]
    for cut in CUT_LAYERS:
        if cut in fit["vias"]:
            lines.append(f"    {cut} {fit['vias'][cut]:.5E}")
        elif ("via", cut) in current:
            lines.append(f"    {cut} {current[('via', cut)]['resistance']:.5E}")
    lines += ["}",
              "foreach {corner scale} {slow 1.12 fast 0.88} {",
              "    foreach {layer resistance capacitance} $layers {",
              "        set_layer_rc -corner $corner -layer $layer -resistance $resistance \\",
              "            -capacitance [expr {$capacitance * $scale}]",
              "    }"]
    for kind in ("signal", "clock"):
        resistance, capacitance = wires[kind]
        lines.append(f"    set_wire_rc -corner $corner -{kind} -resistance {resistance:.5E} "
                     f"-capacitance [expr {{{capacitance:.5E} * $scale}}]")
    lines += ["    foreach {via resistance} $vias {",
              "        set_layer_rc -corner $corner -via $via -resistance $resistance",
              "    }",
              "}"]
    path.write_text("\n".join(lines) + "\n")


def describe_fit(fit, current):
    capacitance, lengths = fit["capacitance"], fit["lengths"]
    layers = fit["layers"]
    lines = []
    quantities = (("capacitance", 1, "pF/um at 1 PF (the file sets 1.12 times at slow and 0.88 times at fast)",
                   fit["cap_per_um"], fit["cap_fitted"], capacitance),
                  ("resistance", 0, "kohm/um and kohm a via", fit["res_per_um"], fit["res_fitted"], fit["resistance"]))
    for quantity, index, units, per_um, fitted, extracted in quantities:
        lines += [f"{quantity}, {units}",
                  f"  routed fit R^2 {r_squared(fitted, extracted):.4f}, "
                  f"fitted/extracted {fitted.sum() / extracted.sum():.4f}",
                  "  layer       current  routed fit  detour  by detour  direct fit"]
        for layer in ROUTING_LAYERS:
            if layer in layers or layer in fit["estimate_layers"]:
                lines.append(f"  {layer:<9} {current.get(('layer', layer), {}).get(quantity, math.nan):9.3e} "
                             f"{per_um[layers.index(layer)] if layer in layers else math.nan:11.3e} "
                             f"{fit['detour'].get(layer, math.nan):7.3f} "
                             f"{fit['by_detour'].get(layer, (math.nan, math.nan))[index]:10.3e} "
                             f"{fit['by_fit'].get(layer, (math.nan, math.nan))[index]:11.3e}")
        lines.append("")
    lines.pop()
    for cut in CUT_LAYERS:
        routed_count, estimate_count = fit["routed_cuts"][cut], fit["estimate_cuts"][cut]
        if not routed_count and not estimate_count:
            continue
        group = VIA_GROUPS[cut]
        lines.append(f"  {cut:<9} {current.get(('via', cut), {}).get('resistance', math.nan):9.3e} "
                     f"{fit['res_per_via'][fit['groups'].index(group)] if group in fit['groups'] else math.nan:11.3e} "
                     f"{routed_count / estimate_count if estimate_count else math.nan:7.3f} "
                     f"{fit['via_by_detour'].get(cut, math.nan):10.3e} {fit['via_by_fit'].get(cut, math.nan):11.3e}"
                     f"   {routed_count} routed, {estimate_count} estimated")

    lines += ["", "detour, routed over estimated length of a net (the estimate's guide steps and pin stubs)",
              "  layer        nets  median  90th pct  sum over nets"]
    for layer in ROUTING_LAYERS + ["all"]:
        values = fit["net_detours"].get(layer)
        if values:
            total = (fit["detour"].get(layer) if layer != "all"
                     else lengths.sum() / fit["estimate_lengths"].sum())
            lines.append(f"  {layer:<9} {len(values):7d} {statistics.median(values):7.3f} "
                         f"{quantile(values, 0.9):9.3f} {total:14.3f}")

    lines += ["", "routed fit against extraction by routed length, fitted minus extracted capacitance",
              "  length um        nets  extracted pF  mean %   rms %"]
    total_length = lengths.sum(axis=1)
    for low, high in zip(LENGTH_BINS, LENGTH_BINS[1:]):
        chosen = (total_length >= low) & (total_length < high)
        if chosen.any():
            extracted = numpy.maximum(capacitance[chosen], 1e-9)
            relative = (fit["cap_fitted"][chosen] - extracted) / extracted * 100
            lines.append(f"  {low:>5}-{high:<8} {int(chosen.sum()):7d} {capacitance[chosen].mean():12.3e} "
                         f"{relative.mean():7.2f} {math.sqrt((relative ** 2).mean()):7.2f}")

    lines += ["", "estimate against extraction by estimated length, estimated over extracted wire capacitance",
              "  length um        nets   current  by detour  direct fit"]
    estimate_lengths = fit["estimate_lengths"]
    models = {"current": [current.get(("layer", layer), {}).get("capacitance", 0.0)
                          for layer in fit["estimate_layers"]],
              "detour": [fit["by_detour"][layer][1] for layer in fit["estimate_layers"]],
              "direct": [fit["by_fit"][layer][1] for layer in fit["estimate_layers"]]}
    estimates = {model: estimate_lengths @ numpy.array(values) for model, values in models.items()}
    total_estimate = estimate_lengths.sum(axis=1)
    for low, high in zip(LENGTH_BINS, LENGTH_BINS[1:]):
        chosen = (total_estimate >= low) & (total_estimate < high)
        if chosen.any():
            ratios = [estimates[model][chosen].sum() / capacitance[chosen].sum() for model in models]
            lines.append(f"  {low:>5}-{high:<8} {int(chosen.sum()):7d} {ratios[0]:9.3f} {ratios[1]:10.3f} "
                         f"{ratios[2]:11.3f}")
    return lines


def correlate(results, endpoint_count, out):
    lines = ["", "timing in ns, propagated clocks; a difference is the estimate's slack minus the extraction's",
             f"  check      model          worst  worst {endpoint_count}: mean diff  max diff  "
             "bias % of path delay"]
    with open(out / "correlation.csv", "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["check", "rank", "endpoint", "extraction_slack_ns", "current_slack_ns",
                        "calibrated_slack_ns", "current_minus_extraction_ns", "calibrated_minus_extraction_ns",
                        "extraction_path_delay_ns"])
        for check, corner in (("setup", "slow"), ("hold", "fast")):
            extraction = results["extraction"][1][check]
            worst = sorted(extraction.items(), key=lambda item: item[1][0])[:endpoint_count]
            for rank, (endpoint, (slack, delay)) in enumerate(worst, 1):
                found = [results[model][1][check].get(endpoint) for model in ("current", "calibrated")]
                table.writerow([check, rank, endpoint, f"{slack:.4f}"]
                               + [f"{value[0]:.4f}" if value else "" for value in found]
                               + [f"{value[0] - slack:.4f}" if value else "" for value in found]
                               + [f"{delay:.4f}"])
            lines.append(f"  {check:<5} {corner:<4} extraction {results['extraction'][0][check]:9.4f}")
            for model in ("current", "calibrated"):
                pairs = [(results[model][1][check][endpoint][0] - slack, delay)
                         for endpoint, (slack, delay) in worst if endpoint in results[model][1][check]]
                if not pairs:
                    lines.append(f"  {check:<5} {corner:<4} {model:<10} {results[model][0][check]:9.4f}  "
                                 "no common endpoints")
                    continue
                differences = [difference for difference, _ in pairs]
                delays = sum(delay for _, delay in pairs)
                lines.append(f"  {check:<5} {corner:<4} {model:<10} {results[model][0][check]:9.4f} "
                             f"{statistics.mean(differences):19.4f} {max(differences, key=abs):9.4f} "
                             f"{sum(differences) / delays * 100 if delays > 0 else math.nan:10.2f}"
                             f"   ({len(pairs)} of {len(worst)} endpoints)")
            for model in ("current", "calibrated"):
                differences = [results[model][1][check][endpoint][0] - slack
                               for endpoint, (slack, _) in extraction.items() if endpoint in results[model][1][check]]
                lines.append(f"  {check:<5} {corner:<4} {model:<10} every endpoint: mean diff "
                             f"{statistics.mean(differences):.4f}, deviation {statistics.pstdev(differences):.4f} "
                             f"({len(differences)} endpoints)")
    return lines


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
    parser.add_argument("--rc-tcl", type=Path, required=True, help="the estimate file, flow/common/ihp_signoff_rc.tcl")
    parser.add_argument("--sdc", type=Path, required=True, help="6_final.sdc")
    parser.add_argument("--out", type=Path, required=True)
    parser.add_argument("--lib-slow", nargs="*", default=[], help="more slow Liberty, e.g. a partition's view")
    parser.add_argument("--lib-fast", nargs="*", default=[])
    parser.add_argument("--method", choices=["detour", "direct"], default="detour",
                        help="detour: routed fit times routed over estimated length; direct: fit on estimated length")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--endpoints", type=int, default=100)
    parser.add_argument("--max-missing", type=int, default=10,
                        help="routed signal nets that the SPEF may lack, and loaded drivers the timer may find bare")
    parser.add_argument("--min-nets", type=int, default=1000)
    parser.add_argument("--no-timing", action="store_true", help="fit and write the file only")
    parser.add_argument("--selftest", action="store_true")
    args = parser.parse_args(argv)
    args.out = Path(os.path.abspath(args.out))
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
    env = dict(os.environ, PLATFORM_DIR=str(platform), RC_SDC=os.path.abspath(args.sdc),
               RC_LIBERTY_SLOW=" ".join(str(path) for path in liberty["slow"]),
               RC_LIBERTY_FAST=" ".join(str(path) for path in liberty["fast"]))
    current = current_figures(os.path.abspath(args.rc_tcl), env, scratch)

    # The extraction and the current estimate are timed during the fit, and the calibrated estimate after it.
    sessions = {}
    spefs = {}
    if not args.no_timing:
        for corner, (_, _, scale) in CORNERS.items():
            spefs[corner] = scratch / f"6_final_{corner}.spef"
            write_scaled_spef(args.spef, spefs[corner], scale)
        share = max(1, args.threads // 2)
        sessions["extraction"] = start_session("extraction", os.path.abspath(args.final_odb), env, scratch, share,
                                               spefs=spefs)
        sessions["current"] = start_session("current", os.path.abspath(args.grt_odb), env, scratch,
                                            max(1, args.threads - share - 1), rc_tcl=os.path.abspath(args.rc_tcl))

    # geometry
    final_db = odb.dbDatabase.create()
    odb.read_db(final_db, str(args.final_odb))
    final_block = final_db.getChip().getBlock()
    routed = routed_geometry(final_block)
    eligible = [net.getName() for net in final_block.getNets()
                if net.getSigType() == "SIGNAL" and net.getName() in routed and has_driver_and_load(net)]
    clock_count = sum(net.getSigType() == "CLOCK" for net in final_block.getNets())
    grt_db = odb.dbDatabase.create()
    odb.read_db(grt_db, str(args.grt_odb))
    grt_block = grt_db.getChip().getBlock()
    estimated = estimate_geometry(grt_block)
    clock_nets = [net.getName() for net in grt_block.getNets() if net.getSigType() == "CLOCK"]
    geometry_time = time.time() - started

    # extraction
    spef_nets = read_spef(args.spef, resistance_unit)
    missing = sorted(name for name in eligible if bare(name) not in spef_nets)
    if len(missing) > args.max_missing:
        raise Stop(f"{len(missing)} routed signal nets are not in {args.spef} (at most {args.max_missing}): "
                   f"{' '.join(missing[:10])}")
    no_guides = [name for name in eligible if name not in estimated]
    names = sorted(name for name in eligible if bare(name) in spef_nets and name in estimated)
    if len(names) < args.min_nets:
        raise Stop(f"only {len(names)} nets to fit (at least {args.min_nets})")
    spef_time = time.time() - started - geometry_time

    # fit
    fit = calibrate(names, routed, estimated, spef_nets, args.method)
    wires = {}
    for kind, nets in (("signal", names), ("clock", clock_nets)):
        weights = Counter()
        for name in nets:
            weights.update(estimated.get(name, ({}, None))[0])
        total = sum(weights[layer] for layer in fit["calibrated"])
        if total:
            wires[kind] = tuple(sum(figures[index] * weights[layer] for layer, figures in fit["calibrated"].items())
                                / total for index in (0, 1))
        else:
            wires[kind] = (current[("wire", kind)]["resistance"], current[("wire", kind)]["capacitance"])
    calibrated_tcl = args.out / "rc_calibrated.tcl"
    method = ("routed fit times detour" if args.method == "detour" else "direct fit on estimated lengths")
    write_estimate_file(calibrated_tcl, fit, current,
                        {"final": os.path.abspath(args.final_odb), "spef": os.path.abspath(args.spef),
                         "grt": os.path.abspath(args.grt_odb), "rc_tcl": args.rc_tcl.name, "nets": len(names),
                         "method": method}, wires)
    fit_time = time.time() - started - geometry_time - spef_time

    with open(args.out / "nets.csv", "w", newline="") as handle:
        table = csv.writer(handle)
        table.writerow(["net"] + [f"routed_{layer}_um" for layer in fit["layers"]]
                       + [f"vias_{cut}" for cut in CUT_LAYERS if fit["routed_cuts"][cut]]
                       + [f"estimated_{layer}_um" for layer in fit["estimate_layers"]]
                       + ["extracted_cap_pf", "fitted_cap_pf", "extracted_res_ohm", "fitted_res_ohm"])
        for row, name in enumerate(names):
            table.writerow([name] + [f"{value:.3f}" for value in fit["lengths"][row]]
                           + [routed[name][1].get(cut, 0) for cut in CUT_LAYERS if fit["routed_cuts"][cut]]
                           + [f"{value:.3f}" for value in fit["estimate_lengths"][row]]
                           + [f"{fit['capacitance'][row]:.6g}", f"{fit['cap_fitted'][row]:.6g}",
                              f"{fit['resistance'][row]:.6g}", f"{fit['res_fitted'][row]:.6g}"])

    difference = fit["totals"] - fit["capacitance"]
    summary = [f"rc_calibrate: {len(names)} nets of {args.final_odb} fitted to {args.spef}, "
               f"estimate from {args.grt_odb}",
               f"  left out: {len(missing)} nets not in the SPEF, {len(no_guides)} without guides, "
               f"{clock_count} clock nets",
               f"  D_NET total less the sum of its CAP entries: median {statistics.median(difference):.2e} pF, "
               f"largest {max(difference, key=abs):.2e} pF (no pin capacitance in the SPEF)",
               f"  {calibrated_tcl} by {method}; signal wire {wires['signal'][0]:.3e} kohm/um "
               f"{wires['signal'][1]:.3e} pF/um, clock wire {wires['clock'][0]:.3e} kohm/um "
               f"{wires['clock'][1]:.3e} pF/um",
               ""] + describe_fit(fit, current)
    if missing:
        summary += ["", f"nets not in the SPEF: {' '.join(missing)}"]

    # timing
    if sessions:
        results = {"current": finish_session(sessions["current"])}
        sessions["calibrated"] = start_session("calibrated", os.path.abspath(args.grt_odb), env, scratch,
                                               max(1, args.threads - max(1, args.threads // 2)), rc_tcl=calibrated_tcl)
        results["extraction"] = finish_session(sessions["extraction"])
        for spef in spefs.values():
            spef.unlink()
        results["calibrated"] = finish_session(sessions["calibrated"])
        unannotated = results["extraction"][2]
        if len(unannotated) > args.max_missing:
            raise Stop(f"{len(unannotated)} drivers with loads have no parasitics from {args.spef}: "
                       f"{' '.join(unannotated[:10])}")
        summary += correlate(results, args.endpoints, args.out)
        summary.append(f"  drivers with loads and without parasitics in the extraction: {len(unannotated)}")
    summary.append(f"  run time {time.time() - started:.0f} s: geometry {geometry_time:.0f} s, "
                   f"SPEF {spef_time:.0f} s, fit {fit_time:.0f} s")

    (args.out / "summary.txt").write_text("\n".join(summary) + "\n")
    print("\n".join(summary))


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
