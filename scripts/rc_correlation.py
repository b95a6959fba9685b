import os
import re
import sys

import numpy as np
import odb
from openroad import Design, Tech

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(PROJECT, "build")
RESULTS = os.path.join(BUILD, "baitfish_rx/results/ihp-sg13g2/baitfish_rx/base")
SIGNOFF = os.path.join(BUILD, "signoff/baitfish_rx")

GLOBAL_ROUTE_DB = os.environ.get("RC_GLOBAL_ROUTE_DB", os.path.join(RESULTS, "5_1_grt.odb"))
ROUTED_DB = os.environ.get("RC_ROUTED_DB", os.path.join(RESULTS, "6_final.odb"))
EXTRACTED = {
    "slow": os.environ.get("RC_SLOW_SPEF", os.path.join(SIGNOFF, "parasitics/slow_1p08V_125C.spef")),
    "fast": os.environ.get("RC_FAST_SPEF", os.path.join(SIGNOFF, "parasitics/fast_1p32V_m40C.spef")),
}
REPORTS = os.path.join(SIGNOFF, "timing/func/slow_1p08V_125C")
WORK = os.environ.get("RC_WORK", os.path.join(BUILD, "rc_correlation"))
OUTPUT = os.environ.get("RC_OUTPUT", os.path.join(PROJECT, "flow/baitfish_rx/layer_rc.tcl"))

PLATFORM = os.path.join(os.environ["FLOW_HOME"], "platforms/ihp-sg13g2")
SRAM_LIBS = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.ref/sg13g2_sram/lib")
PARTITION_VIEWS = os.environ.get("VITERBI_ACS_VIEWS",
                                 os.path.join(BUILD, "viterbi_acs/results/ihp-sg13g2/viterbi_acs/base"))

# Signals route on Metal2 to Metal5 and reach Metal1 pins by vias alone.
LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]
CUTS = ["Via1", "Via2", "Via3", "Via4"]
CORNERS = ["slow", "fast"]

# Nets shorter than this carry mostly pin access, which the global routes do not model.
MINIMUM_LENGTH = 20.0
# The flow's repair works to 30% under the 300 fF limit.
REPAIR_MARGIN = 0.30


def fail(message):
    print(f"RC-CORRELATION FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


for path in [GLOBAL_ROUTE_DB, ROUTED_DB, *EXTRACTED.values(), PARTITION_VIEWS,
             os.path.join(REPORTS, "max_capacitance.rpt"), os.path.join(REPORTS, "max_slew.rpt")]:
    if not os.path.exists(path):
        fail(f"missing input {path}")
os.makedirs(WORK, exist_ok=True)


# ROUTED LENGTHS
# Length of a segment runs between the centres of its end vias, so half the
# width is taken off each end. A via counts once per cut layer, whatever its
# number of cuts.
def routed_lengths(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    units = block.getDefUnits()
    nets = {}
    pins = {}
    for net in block.getNets():
        kind = net.getSigType()
        if kind not in ("SIGNAL", "CLOCK"):
            continue
        for iterm in net.getITerms():
            pins[plain(iterm.getInst().getName()) + "/" + iterm.getMTerm().getName()] = plain(net.getName())
        wire = net.getWire()
        if wire is None:
            continue
        lengths = dict.fromkeys(LAYERS, 0.0)
        vias = dict.fromkeys(CUTS, 0)
        other = 0.0
        paths = odb.dbWirePathItr()
        path_record = odb.dbWirePath()
        shape_record = odb.dbWirePathShape()
        paths.begin(wire)
        while paths.getNextPath(path_record):
            while paths.getNextShape(shape_record):
                shape = shape_record.shape
                if shape.isVia():
                    via = shape.getTechVia() or shape.getVia()
                    cut = via.getBottomLayer().getUpperLayer().getName()
                    if cut not in vias:
                        fail(f"via {via.getName()} on {cut} in net {net.getName()}")
                    vias[cut] += 1
                    continue
                box = shape.getBox()
                length = (max(box.dx(), box.dy()) - min(box.dx(), box.dy())) / units
                layer = shape.getTechLayer().getName()
                if layer in lengths:
                    lengths[layer] += length
                else:
                    other += length
        if other > 0:
            fail(f"net {net.getName()} routes {other:.1f} um outside {LAYERS}")
        nets[plain(net.getName())] = (kind, lengths, vias)
    return nets, pins


# SPEF TOTALS
# Capacitance is the D_NET total in fF, which holds the wire's ground and
# coupling capacitance and no pin capacitance (PIN_CAP NONE). Resistance is the
# sum of every resistor of the net in ohms.
def spef_totals(path):
    capacitance_scale = None
    resistance_scale = None
    names = {}
    totals = {}
    net = None
    section = None
    with open(path) as spef:
        for line in spef:
            fields = line.split()
            if not fields:
                continue
            key = fields[0]
            if key == "*C_UNIT":
                capacitance_scale = float(fields[1]) * {"PF": 1e3, "FF": 1.0}[fields[2]]
            elif key == "*R_UNIT":
                resistance_scale = float(fields[1]) * {"KOHM": 1e3, "OHM": 1.0}[fields[2]]
            elif key == "*NAME_MAP":
                section = "names"
            elif key == "*D_NET":
                name = plain(names.get(fields[1], fields[1]))
                net = [float(fields[2]) * capacitance_scale, 0.0]
                totals[name] = net
                section = None
            elif key == "*RES":
                section = "resistance"
            elif key in ("*CONN", "*CAP", "*END", "*PORTS"):
                section = None
            elif key.startswith("*") and section == "names":
                names[key] = fields[1]
            elif section == "resistance":
                if len(fields) != 4:
                    fail(f"{path}: unparsed resistor line {line.strip()}")
                net[1] += float(fields[3]) * resistance_scale
    if capacitance_scale is None or resistance_scale is None or not totals:
        fail(f"{path}: no units or no nets")
    return totals


# FLOW ESTIMATE
# The same corners and libraries as the flow's sessions, on the database that
# its repair after global routing left. A failed command would otherwise pass
# unseen, because evalTclString returns its error as a result.
def tcl(design, command):
    if design.evalTclString(f"catch {{{command}}} ::rc_message") != "0":
        fail(f"{command}: {design.evalTclString('set ::rc_message')}")


# The Tech object is kept for as long as the session is used, since its
# deletion frees the database under the design.
def estimate_session():
    tech = Tech()
    design = Design(tech)
    design.tech = tech
    tcl(design, "define_corners slow fast")
    libraries = {
        "slow": [f"{PLATFORM}/lib/sg13g2_stdcell_slow_1p08V_125C.lib",
                 f"{PLATFORM}/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib",
                 f"{PARTITION_VIEWS}/viterbi_acs_slow.lib"]
                + [f"{SRAM_LIBS}/RM_IHPSG13_1P_{size}_c2_bm_bist_slow_1p08V_125C.lib"
                   for size in ("512x32", "512x64", "64x64")],
        "fast": [f"{PLATFORM}/lib/sg13g2_stdcell_fast_1p32V_m40C.lib",
                 f"{PLATFORM}/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib",
                 f"{PARTITION_VIEWS}/viterbi_acs_fast.lib"]
                + [f"{SRAM_LIBS}/RM_IHPSG13_1P_{size}_c2_bm_bist_fast_1p32V_m55C.lib"
                   for size in ("512x32", "512x64", "64x64")],
    }
    for corner, files in libraries.items():
        for library in files:
            tcl(design, f"read_liberty -corner {corner} {library}")
    tcl(design, f"read_db {GLOBAL_ROUTE_DB}")
    tcl(design, f"source {PLATFORM}/setRC.tcl")
    return design


def estimate(design, name, source="-global_routing"):
    base = os.path.join(WORK, name)
    tcl(design, f"estimate_parasitics {source} -spef_file {base}.spef")
    return {corner: spef_totals(f"{base}_{corner}.spef") for corner in CORNERS}


def platform_values():
    values = {}
    pattern = re.compile(r"set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)(?:\s+-capacitance\s+(\S+))?")
    with open(f"{PLATFORM}/setRC.tcl") as setrc:
        for line in setrc:
            match = pattern.match(line.strip())
            if match:
                capacitance = float(match.group(4)) * 1e3 if match.group(4) else None
                values[match.group(2)] = (float(match.group(3)) * 1e3, capacitance)
    for name in LAYERS + CUTS:
        if name not in values:
            fail(f"setRC.tcl sets no value for {name}")
    return values


# WORST NETS
# Every net with a pin over its limit in the sign-off's slow corner reports,
# apart from the pads' board-side pins.
def reported_nets(pins):
    nets = {}
    for report in ("max_capacitance", "max_slew"):
        with open(os.path.join(REPORTS, report + ".rpt")) as lines:
            for line in lines:
                fields = line.split()
                if len(fields) != 5 or fields[4] != "(VIOLATED)" or fields[0].endswith("/pad"):
                    continue
                if fields[0] not in pins:
                    fail(f"{report}: pin {fields[0]} not in the routed database")
                net = pins[fields[0]]
                nets.setdefault(net, set()).add(report)
                if report == "max_capacitance":
                    nets[net].add(f"{float(fields[2]):.0f} fF with pins")
    if not nets:
        fail("no violations read from the sign-off reports")
    return nets


# FIT
# Least squares over nets, unweighted, so that the long nets which set the
# limits dominate.
def fit(columns, targets):
    solution, _, rank, _ = np.linalg.lstsq(columns, targets, rcond=None)
    if rank < columns.shape[1]:
        fail("the fit is singular")
    return solution


routed, pins = routed_lengths(ROUTED_DB)
extracted = {corner: spef_totals(path) for corner, path in EXTRACTED.items()}
platform = platform_values()
design = estimate_session()
before = estimate(design, "estimate_platform")
placed_before = estimate(design, "placement_platform", "-placement")

names = sorted(name for name in routed
               if all(name in extracted[c] and name in before[c] for c in CORNERS)
               and sum(routed[name][1].values()) >= MINIMUM_LENGTH)
if len(names) < 1000:
    fail(f"only {len(names)} nets are found in every input")
lengths = np.array([[routed[name][1][layer] for layer in LAYERS] for name in names])
vias = np.array([[routed[name][2][cut] for cut in CUTS] for name in names], dtype=float)

fitted = {}
for corner in CORNERS:
    capacitance = np.array([extracted[corner][name][0] for name in names])
    resistance = np.array([extracted[corner][name][1] for name in names])
    wire_capacitance = fit(lengths, capacitance)
    wire_resistance = fit(np.hstack([lengths, vias]), resistance)
    fitted[corner] = {
        "capacitance": dict(zip(LAYERS, wire_capacitance)),
        "resistance": dict(zip(LAYERS + CUTS, wire_resistance)),
    }
    for name, value in fitted[corner]["capacitance"].items():
        if value <= 0:
            fail(f"{corner}: fitted capacitance of {name} is {value}")
    for name, value in fitted[corner]["resistance"].items():
        if value <= 0:
            fail(f"{corner}: fitted resistance of {name} is {value}")

# Lumped values for the placement estimate, weighted by each kind's use of the
# layers on the routed chip
usage = {}
for kind in ("SIGNAL", "CLOCK"):
    total = np.zeros(len(LAYERS))
    for name in names:
        if routed[name][0] == kind:
            total += np.array([routed[name][1][layer] for layer in LAYERS])
    usage[kind] = total / total.sum()


# LAYER RC FILE
def tcl_number(value):
    return f"{value:.5E}"


lines = [
    "# Fitted by scripts/rc_correlation.py to the sign-off extraction of the routed chip.",
]
for corner in CORNERS:
    lines.append("")
    lines.append(f"# {corner.upper()} CORNER")
    for layer in LAYERS:
        lines.append(f"set_layer_rc -corner {corner} -layer {layer}"
                     f" -resistance {tcl_number(fitted[corner]['resistance'][layer] / 1e3)}"
                     f" -capacitance {tcl_number(fitted[corner]['capacitance'][layer] / 1e3)}")
    for cut in CUTS:
        lines.append(f"set_layer_rc -corner {corner} -via {cut}"
                     f" -resistance {tcl_number(fitted[corner]['resistance'][cut] / 1e3)}")
    for kind, option in (("SIGNAL", "-signal"), ("CLOCK", "-clock")):
        weights = usage[kind]
        wire_capacitance = sum(w * fitted[corner]["capacitance"][layer] for w, layer in zip(weights, LAYERS))
        wire_resistance = sum(w * fitted[corner]["resistance"][layer] for w, layer in zip(weights, LAYERS))
        lines.append(f"set_wire_rc -corner {corner} {option}"
                     f" -resistance {tcl_number(wire_resistance / 1e3)} -capacitance {tcl_number(wire_capacitance / 1e3)}")
with open(OUTPUT, "w") as output:
    output.write("\n".join(lines) + "\n")

tcl(design, f"source {OUTPUT}")
after = estimate(design, "estimate_fitted")
placed_after = estimate(design, "placement_fitted", "-placement")


# REPORT
def ratio_summary(label, estimated, corner, selection, index):
    ratios = np.array([extracted[corner][name][index] / estimated[corner][name][index] for name in selection])
    print(f"{label:34s} {len(selection):6d} nets  median {np.median(ratios):5.2f}"
          f"  5% {np.percentile(ratios, 5):5.2f}  95% {np.percentile(ratios, 95):5.2f}")


print(f"\nNets in the fit: {len(names)} (routed length at least {MINIMUM_LENGTH:.0f} um)")
print("\nPer-layer values (capacitance fF/um, resistance ohm/um or ohm per via)")
print(f"{'layer':8s} {'platform C':>11s} " + " ".join(f"{c + ' C':>9s}" for c in CORNERS)
      + f" {'platform R':>11s} " + " ".join(f"{c + ' R':>9s}" for c in CORNERS)
      + f" {'length um':>12s}")
for index, layer in enumerate(LAYERS + CUTS):
    resistance, capacitance = platform[layer]
    fitted_capacitance = " ".join(
        f"{fitted[c]['capacitance'][layer]:9.4f}" if layer in fitted[c]["capacitance"] else f"{'':9s}"
        for c in CORNERS)
    total = lengths[:, index].sum() if layer in LAYERS else vias[:, index - len(LAYERS)].sum()
    platform_capacitance = f"{capacitance:11.4f}" if capacitance is not None else f"{'':11s}"
    print(f"{layer:8s} {platform_capacitance} {fitted_capacitance} {resistance:11.3f} "
          + " ".join(f"{fitted[c]['resistance'][layer]:9.3f}" for c in CORNERS) + f" {total:12.0f}")
for kind in ("SIGNAL", "CLOCK"):
    print(f"{kind.lower()} nets' layer use Metal2..Metal5: " + " ".join(f"{w:.3f}" for w in usage[kind]))

long_nets = [name for name in names if sum(routed[name][1].values()) >= 500]
for index, quantity in enumerate(("capacitance", "resistance")):
    print(f"\nExtracted / estimated {quantity} (slow corner)")
    ratio_summary("platform values, all nets", before, "slow", names, index)
    ratio_summary("platform values, nets over 500 um", before, "slow", long_nets, index)
    ratio_summary("fitted values, all nets", after, "slow", names, index)
    ratio_summary("fitted values, nets over 500 um", after, "slow", long_nets, index)

# The placement estimate runs Steiner trees with the lumped values, and serves
# the clock tree stage and the sessions before global routing.
placed_names = [name for name in names if name in placed_before["slow"] and name in placed_after["slow"]]
placed_long = [name for name in placed_names if sum(routed[name][1].values()) >= 500]
print("\nExtracted / placement estimate of capacitance (slow corner)")
ratio_summary("platform values, all nets", placed_before, "slow", placed_names, 0)
ratio_summary("platform values, nets over 500 um", placed_before, "slow", placed_long, 0)
ratio_summary("fitted values, all nets", placed_after, "slow", placed_names, 0)
ratio_summary("fitted values, nets over 500 um", placed_after, "slow", placed_long, 0)

worst = reported_nets(pins)
rows = []
for name in worst:
    if name not in extracted["slow"] or name not in before["slow"]:
        fail(f"reported net {name} has no extraction or no estimate")
    length = sum(routed[name][1].values())
    rows.append((name, length, extracted["slow"][name][0], before["slow"][name][0], after["slow"][name][0],
                 extracted["slow"][name][1], before["slow"][name][1], after["slow"][name][1],
                 ", ".join(sorted(worst[name]))))
rows.sort(key=lambda row: -row[2])
print(f"\nNets with a pin over its limit (slow corner, wire capacitance fF, resistance ohm): {len(rows)}")
print(f"{'net':64s} {'um':>6s} {'C ext':>6s} {'C plat':>6s} {'ratio':>5s} {'C fit':>6s} {'ratio':>5s}"
      f" {'R ext':>6s} {'R plat':>6s} {'R fit':>6s}")
for name, length, c_ext, c_before, c_after, r_ext, r_before, r_after, reports in rows:
    print(f"{name:64s} {length:6.0f} {c_ext:6.1f} {c_before:6.1f} {c_ext / c_before:5.2f} {c_after:6.1f}"
          f" {c_ext / c_after:5.2f} {r_ext:6.0f} {r_before:6.0f} {r_after:6.0f}  {reports}")

threshold = 300 * (1 - REPAIR_MARGIN)
print(f"\nReported nets with more than {threshold:.0f} fF of estimated wire alone:"
      f" {sum(1 for row in rows if row[3] > threshold)} with the platform's values,"
      f" {sum(1 for row in rows if row[4] > threshold)} with the fitted values, of {len(rows)}")

with open(os.path.join(WORK, "nets.tsv"), "w") as table:
    table.write("net\tkind\t" + "\t".join(LAYERS) + "\t" + "\t".join(CUTS)
                + "\tc_extracted\tc_platform\tc_fitted\tr_extracted\tr_platform\tr_fitted\n")
    for name in names:
        kind, layer_lengths, via_counts = routed[name]
        table.write(f"{name}\t{kind}\t" + "\t".join(f"{layer_lengths[layer]:.2f}" for layer in LAYERS) + "\t"
                    + "\t".join(str(via_counts[cut]) for cut in CUTS)
                    + f"\t{extracted['slow'][name][0]:.3f}\t{before['slow'][name][0]:.3f}\t{after['slow'][name][0]:.3f}"
                    + f"\t{extracted['slow'][name][1]:.1f}\t{before['slow'][name][1]:.1f}\t{after['slow'][name][1]:.1f}\n")
print("RC-CORRELATION DONE")
