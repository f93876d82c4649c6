# Resistance is fitted on the detailed routes: each routed signal net's total extracted
# resistance (the sum of its resistors) against its routed length on each layer and its
# via count on each cut layer. Capacitance is fitted on global routes of the same
# placement, which is what the estimate sees: each net's extracted total capacitance
# (the SPEF holds no pin capacitance, and coupling counts in full, as the timer grounds
# it) against the length that the global router gives it on each layer. Both are plain
# least squares without a constant term, because the estimate has none.

import argparse
import collections
import os
import subprocess
import sys

import numpy
import odb

parser = argparse.ArgumentParser()
parser.add_argument("--db", required=True, help="detail-routed database")
parser.add_argument("--spef", required=True, help="sign-off extraction of that database, one corner")
parser.add_argument("--source", required=True, help="run and corner, for the first line of the output")
parser.add_argument("--output", required=True)
parser.add_argument("--work", required=True, help="folder for the global-route database and its SPEF files")
parser.add_argument("--platform", default=os.path.expandvars("$FLOW_HOME/platforms/asap7/setRC.tcl"))
arguments = parser.parse_args()

layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
classes = [("M2/M3", ["M2", "M3"]), ("M4/M5", ["M4", "M5"]), ("M6/M7", ["M6", "M7"])]
minimum_vias = 100


def fail(message):
    print("calibrate_parasitics: " + message, file=sys.stderr)
    sys.exit(1)


def read_spef(path):
    names = {}
    nets = {}
    units = {"C": 1.0, "R": 1.0}
    scale = {"PF": 1e3, "FF": 1.0, "OHM": 1.0, "KOHM": 1e3}
    in_map = False
    in_resistors = False
    net = None
    with open(path) as spef:
        for line in spef:
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith(("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*D_NET")):
                in_map = False
            elif in_map and line.startswith("*"):
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            if line.startswith(("*C_UNIT", "*R_UNIT")):
                _, value, unit = line.split()
                units[line[1]] = float(value) * scale[unit.upper()]
            elif line.startswith("*D_NET"):
                _, key, total = line.split()
                net = names.get(key, key.replace("\\", ""))
                nets[net] = [float(total) * units["C"], 0.0]
            elif line.startswith("*RES"):
                in_resistors = True
            elif line.startswith("*END"):
                in_resistors = False
            elif in_resistors and line.strip():
                nets[net][1] += float(line.split()[3]) * units["R"]
    if not nets:
        fail("no nets in " + path)
    return nets


# detailed routes: length per layer and vias per cut layer
def read_routes(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    per_micron = block.getDbUnitsPerMicron()
    decoder = odb.dbWireDecoder
    routes = {}
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        lengths = collections.Counter()
        vias = collections.Counter()
        wire = decoder()
        wire.begin(net.getWire())
        last = None
        while True:
            step = wire.next()
            if step == decoder.END_DECODE:
                break
            if step in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
                last = None
            elif step in (decoder.POINT, decoder.POINT_EXT):
                point = wire.getPoint()[:2]
                if last is not None:
                    lengths[wire.getLayer().getName()] += (abs(point[0] - last[0]) + abs(point[1] - last[1])) / per_micron
                last = point
            elif step in (decoder.TECH_VIA, decoder.VIA):
                via = wire.getTechVia() if step == decoder.TECH_VIA else wire.getVia()
                vias["V" + via.getBottomLayer().getName()[1:]] += 1
        routes[net.getName().replace("\\", "")] = {
            "clock": net.getSigType() == "CLOCK",
            "rule": net.getNonDefaultRule() is not None,
            "lengths": lengths,
            "vias": vias,
        }
    return routes


# global routes: one estimate per layer with 1 fF/um on that layer alone, so that each
# net's estimated capacitance is its global-route length there
probe_script = """
source flow/setup.tcl
read_views slow
read_db $::env(CALIBRATE_DB)
set_cell_rules
set_parasitics_model
remove_fillers
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30
foreach probe {%s} {
    foreach layer {%s} {
        set_layer_rc -layer $layer -resistance 1e-10 -capacitance [expr {$layer eq $probe ? 1.0 : 1e-10}]
    }
    estimate_parasitics -global_routing -spef_file $::env(CALIBRATE_WORK)/$probe.spef
}
""" % (" ".join(layers), " ".join(layers))


def read_global_routes(path, work):
    os.makedirs(work, exist_ok=True)
    threads = os.environ.get("THREADS", "4")
    environment = dict(os.environ, CALIBRATE_DB=os.path.abspath(path), CALIBRATE_WORK=os.path.abspath(work))
    with open(os.path.join(work, "global_route.tcl"), "w") as script:
        script.write(probe_script)
    with open(os.path.join(work, "global_route.log"), "w") as log:
        done = subprocess.run(["openroad", "-no_init", "-no_splash", "-threads", threads, "-exit",
                               os.path.join(work, "global_route.tcl")], stdout=log, stderr=subprocess.STDOUT,
                              env=environment)
    if done.returncode:
        fail("global routing failed, see " + os.path.join(work, "global_route.log"))
    lengths = collections.defaultdict(collections.Counter)
    for layer in layers:
        for net, (length, _) in read_spef(os.path.join(work, layer + ".spef")).items():
            lengths[net][layer] = length
    return lengths


def read_platform(path):
    values = {}
    with open(path) as platform:
        for line in platform:
            words = line.split()
            if words[:1] != ["set_layer_rc"]:
                continue
            options = dict(zip(words[1::2], words[2::2]))
            layer = options.get("-layer", options.get("-via"))
            values[layer] = (float(options.get("-resistance", "nan")) * 1e3, float(options.get("-capacitance", "nan")))
    return values


extracted = read_spef(arguments.spef)
routes = read_routes(arguments.db)
global_lengths = read_global_routes(arguments.db, arguments.work)
platform = read_platform(arguments.platform)

# samples: signal nets without a non-default rule
missing = [name for name in routes if name not in extracted or name not in global_lengths]
if missing:
    fail("%d routed nets are missing from the extraction or the global routes, %s first" % (len(missing), missing[0]))
samples = [(name, route) for name, route in routes.items()
           if not route["clock"] and not route["rule"] and sum(route["lengths"][layer] for layer in layers) > 0]
if len(samples) < 1000:
    fail("only %d nets to fit" % len(samples))

# Metal off the signal layers would be charged to them, so it stops the fit.
total = sum(sum(route["lengths"].values()) for _, route in samples)
outside = sum(length for _, route in samples for layer, length in route["lengths"].items() if layer not in layers)
if outside > 0.01 * total:
    fail("%.1f%% of the routed length lies outside %s" % (100 * outside / total, " ".join(layers)))

via_layers = sorted({via for _, route in samples for via in route["vias"]})
via_layers = [via for via in via_layers if sum(route["vias"][via] for _, route in samples) >= minimum_vias]

detailed = numpy.array([[route["lengths"][layer] for layer in layers] for _, route in samples])
via_counts = numpy.array([[route["vias"][via] for via in via_layers] for _, route in samples])
routed = numpy.array([[global_lengths[name][layer] for layer in layers] for name, _ in samples])
capacitance = numpy.array([extracted[name][0] for name, _ in samples])
resistance = numpy.array([extracted[name][1] for name, _ in samples])


def least_squares(matrix, measured):
    fitted, *_ = numpy.linalg.lstsq(matrix, measured, rcond=None)
    residual = measured - matrix @ fitted
    variance = (residual ** 2).sum() / (len(measured) - len(fitted))
    error = numpy.sqrt(numpy.diag(variance * numpy.linalg.inv(matrix.T @ matrix)))
    return fitted, error, residual


capacitance_fit, capacitance_error, capacitance_residual = least_squares(routed, capacitance)
resistance_fit, resistance_error, resistance_residual = least_squares(numpy.hstack([detailed, via_counts]), resistance)
if (capacitance_fit <= 0).any() or (resistance_fit <= 0).any():
    fail("a fitted value is not positive: C %s R %s" % (capacitance_fit, resistance_fit))

wire_capacitance = dict(zip(layers, capacitance_fit))
wire_resistance = dict(zip(layers, resistance_fit[:len(layers)]))
via_resistance = dict(zip(via_layers, resistance_fit[len(layers):]))

# figures
def relative_rms(measured, predicted):
    return 100 * float(numpy.sqrt((((measured - predicted) / predicted) ** 2).mean()))


print("%d nets, %.0f um of detailed and %.0f um of global routes" % (len(samples), detailed.sum(), routed.sum()))
print("capacitance residual rms %.3f fF on a mean of %.3f fF" % (numpy.sqrt((capacitance_residual ** 2).mean()), capacitance.mean()))
print("resistance residual rms %.2f ohm on a mean of %.1f ohm" % (numpy.sqrt((resistance_residual ** 2).mean()), resistance.mean()))
print("layer  platform R  fitted R (ohm/um)   platform C  fitted C (fF/um)   detailed um  global um")
for index, layer in enumerate(layers):
    old = platform.get(layer, (float("nan"), float("nan")))
    print("%-5s  %9.2f  %7.2f +- %.2f  %10.4f  %7.4f +- %.4f  %11.0f  %9.0f" % (
        layer, old[0], wire_resistance[layer], resistance_error[index], old[1], wire_capacitance[layer],
        capacitance_error[index], detailed[:, index].sum(), routed[:, index].sum()))
for index, via in enumerate(via_layers):
    old = platform.get(via, (float("nan"), 0))
    print("%-5s  %9.2f  %7.2f +- %.2f  ohm per via, %d vias" % (
        via, old[0], via_resistance[via], resistance_error[len(layers) + index], via_counts[:, index].sum()))

# residual by class, on the nets that run mostly in one class
stock = routed @ numpy.array([platform[layer][1] for layer in layers])
fitted = routed @ capacitance_fit
print("class  nets  C extracted/estimated  rms error   platform: extracted/estimated  rms error")
for label, members in classes:
    share = routed[:, [layers.index(layer) for layer in members]].sum(axis=1) / routed.sum(axis=1)
    chosen = share >= 0.8
    if chosen.sum() < 20:
        print("%-6s %5d  too few nets" % (label, chosen.sum()))
        continue
    print("%-6s %5d  %21.3f  %8.1f%%  %30.3f  %8.1f%%" % (
        label, chosen.sum(), capacitance[chosen].sum() / fitted[chosen].sum(), relative_rms(capacitance[chosen], fitted[chosen]),
        capacitance[chosen].sum() / stock[chosen].sum(), relative_rms(capacitance[chosen], stock[chosen])))
print("all    %5d  %21.3f  %8.1f%%  %30.3f  %8.1f%%" % (
    len(samples), capacitance.sum() / fitted.sum(), relative_rms(capacitance, fitted),
    capacitance.sum() / stock.sum(), relative_rms(capacitance, stock)))

# clock nets, for the clock wire estimate
for label, rule in (("clock nets", False), ("clock nets with a non-default rule", True)):
    chosen = [(name, route) for name, route in routes.items() if route["clock"] and route["rule"] == rule]
    if not chosen:
        continue
    length = sum(sum(route["lengths"].values()) for _, route in chosen)
    print("%s: %d, %.0f um, %.2f ohm/um and %.4f fF/um over the detailed length" % (
        label, len(chosen), length, sum(extracted[name][1] for name, _ in chosen) / length,
        sum(extracted[name][0] for name, _ in chosen) / length))

# The values are written in the timer's units (kohm and fF), as the platform writes them.
with open(arguments.output, "w") as output:
    output.write("# generated by scripts/calibrate_parasitics.py from %s; do not edit\n" % arguments.source)
    output.write("# sourced after the platform's setRC.tcl, whose M1, M8, M9 and clock values stand\n")
    for layer in layers:
        output.write("set_layer_rc -layer %s -resistance %.5E -capacitance %.5E\n" % (
            layer, wire_resistance[layer] / 1e3, wire_capacitance[layer]))
    for via in via_layers:
        output.write("set_layer_rc -via %s -resistance %.4E\n" % (via, via_resistance[via] / 1e3))
print("written " + arguments.output)
