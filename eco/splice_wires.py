# ============================================================================
# splice_wires.py
# Replay the held route's wiring into the patched database
# ============================================================================

import json
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

from wire_records import decode

started = time.time()


def special_shapes(net):
    shapes = []
    for special_wire in net.getSWires():
        for box in special_wire.getWires():
            if box.isVia():
                via = box.getTechVia() or box.getBlockVia()
                shapes.append(("via", via.getName(), *box.getViaXY()))
            else:
                shapes.append((box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    return sorted(shapes)


def via_boxes(via):
    return sorted([box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()]
                  for box in via.getBoxes())


# ----------------------------------------------------------------------------
# Patched database and routed wiring
# ----------------------------------------------------------------------------

tech = Tech()
design = Design(tech)
design.readDb(os.environ["INPUT"])
block = design.getBlock()
layers = block.getTech()

with open(os.environ["WIRES"]) as stream:
    routed = json.load(stream)
listed = set(routed["listed"])

before = {}
before_special = {}
for net in block.getNets():
    if net.isSpecial():
        before_special[net.getName()] = special_shapes(net)
    elif net.getWire() is not None and net.getName() not in listed:
        before[net.getName()] = decode(net.getWire())
print(f"splice_wires: {len(before)} wired nets to keep, {len(routed['nets'])} nets to replay")

# ----------------------------------------------------------------------------
# Nets to replay
# ----------------------------------------------------------------------------
# A listed net loses its old wiring. Any other net of the file must be
# unwired here too, or the DEF and the database were not the same design.

errors = []
for name in listed - set(routed["nets"]):
    errors.append(f"listed net {name} has no routed wiring")
for name in routed["nets"]:
    net = block.findNet(name)
    if net is None or net.isSpecial():
        errors.append(f"net {name} missing or special in the database")
    elif name in before:
        errors.append(f"net {name} is wired in the database but was not listed")
    elif net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
if errors:
    print("\n".join(f"splice_wires: {error}" for error in errors[:20]))
    sys.exit(1)

# ----------------------------------------------------------------------------
# Block vias
# ----------------------------------------------------------------------------
# A routed via whose name stands here for other geometry is made again
# under a new name.

via_names = {}
for name, definition in routed["vias"].items():
    via = block.findVia(name)
    if via is not None and via_boxes(via) == sorted(definition["boxes"]):
        via_names[name] = name
        continue
    new_name = name
    while block.findVia(new_name) is not None:
        new_name += "_eco"
    via = odb.dbVia_create(block, new_name)
    if definition["params"]:
        params = odb.dbViaParams()
        bottom, cut, top = (layers.findLayer(layer) for layer in definition["params"]["layers"])
        params.setBottomLayer(bottom)
        params.setCutLayer(cut)
        params.setTopLayer(top)
        setters = [params.setXCutSize, params.setYCutSize, params.setXCutSpacing, params.setYCutSpacing,
                   params.setXTopEnclosure, params.setYTopEnclosure,
                   params.setXBottomEnclosure, params.setYBottomEnclosure,
                   params.setNumCutRows, params.setNumCutCols, params.setXOrigin, params.setYOrigin,
                   params.setXTopOffset, params.setYTopOffset, params.setXBottomOffset, params.setYBottomOffset]
        for setter, value in zip(setters, definition["params"]["values"]):
            setter(value)
        via.setViaGenerateRule(layers.findViaGenerateRule(definition["rule"]))
        via.setViaParams(params)
    else:
        for layer, x_min, y_min, x_max, y_max in definition["boxes"]:
            odb.dbBox_create(via, layers.findLayer(layer), x_min, y_min, x_max, y_max)
    if via_boxes(via) != sorted(definition["boxes"]):
        sys.exit(f"splice_wires: via {new_name} does not match {name}")
    via_names[name] = new_name
    print(f"splice_wires: via {new_name} created")

# ----------------------------------------------------------------------------
# Replay
# ----------------------------------------------------------------------------


def layer_rule(rule):
    name, layer = rule
    non_default = block.findNonDefaultRule(name) or layers.findNonDefaultRule(name)
    return non_default.getLayerRule(layers.findLayer(layer))


for name, records in routed["nets"].items():
    net = block.findNet(name)
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for index, record in enumerate(records):
        kind = record[0]
        if kind == "PATH":
            _, layer, wire_type, rule = record
            rule_argument = [layer_rule(rule)] if rule else []
            encoder.newPath(layers.findLayer(layer), wire_type, *rule_argument)
        elif kind == "JUNCTION":
            _, target, wire_type, rule, extension = record
            rule_argument = [layer_rule(rule)] if rule else []
            if extension is None:
                encoder.newPath(junctions[target], wire_type, *rule_argument)
            else:
                encoder.newPathExt(junctions[target], extension, wire_type, *rule_argument)
        elif kind in ("SHORT", "VWIRE"):
            _, target, layer, wire_type, rule = record
            rule_argument = [layer_rule(rule)] if rule else []
            start = encoder.newPathShort if kind == "SHORT" else encoder.newPathVirtualWire
            start(junctions[target], layers.findLayer(layer), wire_type, *rule_argument)
        elif kind == "POINT":
            junctions[index] = encoder.addPoint(record[1], record[2])
        elif kind == "POINT_EXT":
            # The fourth argument (property) keeps SWIG off addPoint(x, y, property)
            junctions[index] = encoder.addPoint(record[1], record[2], record[3], 0)
        elif kind == "VIA":
            junctions[index] = encoder.addVia(block.findVia(via_names[record[1]]))
        elif kind == "TECH_VIA":
            junctions[index] = encoder.addTechVia(layers.findVia(record[1]))
        elif kind == "RECT":
            encoder.addRect(*record[1:])
        elif kind == "ITERM":
            encoder.addITerm(block.findInst(record[1]).findITerm(record[2]))
        elif kind == "BTERM":
            encoder.addBTerm(block.findBTerm(record[1]))
    encoder.end()

output = os.environ["OUTPUT"]
design.writeDb(output)
print(f"splice_wires: replay and write {time.time() - started:.1f} s")

# ----------------------------------------------------------------------------
# Verification on the written database
# ----------------------------------------------------------------------------

check_started = time.time()
written = odb.dbDatabase.create()
odb.read_db(written, output)
written_block = written.getChip().getBlock()

expected = dict(before)
for name, records in routed["nets"].items():
    expected[name] = [["VIA", via_names[record[1]]] if record[0] == "VIA" else record for record in records]

mismatches = []
written_names = set()
for net in written_block.getNets():
    name = net.getName()
    written_names.add(name)
    if net.isSpecial():
        if special_shapes(net) != before_special.get(name):
            mismatches.append(f"special wiring of {name} changed")
        continue
    records = decode(net.getWire()) if net.getWire() is not None else None
    if records != expected.get(name):
        mismatches.append(f"wiring of {name} differs")
for name in set(expected) - written_names:
    mismatches.append(f"net {name} is gone")

print(f"splice_wires: {len(before)} kept and {len(routed['nets'])} replayed nets checked, "
      f"{len(mismatches)} mismatches, {time.time() - check_started:.1f} s")
for mismatch in mismatches[:20]:
    print(f"splice_wires: {mismatch}")

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

antenna_report = os.environ.get("ANTENNA_REPORT", os.path.splitext(output)[0] + "_antennas.rpt")
antenna_violations = design.evalTclString(f"check_antennas -report_file {antenna_report}")
print(f"splice_wires: check_antennas returned {antenna_violations!r}, report {antenna_report}")

# ----------------------------------------------------------------------------
# Faults against held wiring
# ----------------------------------------------------------------------------
# The router of the scratch session does not apply the corner rule between
# a routed wire and a held one, which is special wiring there. The router's
# checker reads the spliced database over the area of every net rerouted so
# far. The nets of a fault that holds one of those are routed again in the
# next round, from this database, with every other wire held. Clock nets
# are never rerouted. A fault among nets that no round has rerouted is in
# release 1.0's wiring and is only counted.

check_started = time.time()
design.evalTclString(f"set_thread_count {os.environ.get('THREADS', '4')}")
if block.getGCellGrid() is None:
    sys.exit("splice_wires: the database has no gcell grid for the router's checker")

rerouted_file = os.environ["REROUTED"]
rerouted = set()
if os.path.exists(rerouted_file):
    with open(rerouted_file) as stream:
        rerouted = {line.strip() for line in stream if line.strip()}
rerouted |= set(routed["nets"])
with open(rerouted_file, "w") as stream:
    stream.writelines(f"{name}\n" for name in sorted(rerouted))

margin = block.getDbUnitsPerMicron()
die = block.getDieArea()
extent = [die.xMax(), die.yMax(), die.xMin(), die.yMin()]
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for name in rerouted:
    paths = odb.dbWirePathItr()
    paths.begin(block.findNet(name).getWire())
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            box = path_shape.shape.getBox()
            extent = [min(extent[0], box.xMin()), min(extent[1], box.yMin()),
                      max(extent[2], box.xMax()), max(extent[3], box.yMax())]
extent = [max(extent[0] - margin, die.xMin()), max(extent[1] - margin, die.yMin()),
          min(extent[2] + margin, die.xMax()), min(extent[3] + margin, die.yMax())]

check_report = os.environ.get("CHECK_REPORT", os.path.splitext(output)[0] + "_check.rpt")
if os.path.exists(check_report):
    os.remove(check_report)
if design.evalTclString(f"catch {{drt::check_drc -box {{{' '.join(map(str, extent))}}} "
                        f"-output_file {check_report} -marker_name eco_route}} message") != "0":
    sys.exit(f"splice_wires: check_drc failed: {design.evalTclString('set message')}")
category = block.findMarkerCategory("eco_route")
marker_count = category.getMarkerCount() if category is not None else 0

# Report blocks of three lines: type, sources, box
markers = []
lines = []
if os.path.exists(check_report):
    with open(check_report) as stream:
        lines = [line.strip() for line in stream if line.strip()]
index = 0
while index < len(lines):
    kind, sources, where = (lines[index:index + 3] + ["", "", ""])[:3]
    if not (kind.startswith("violation type:") and sources.startswith("srcs:") and where.startswith("bbox =")):
        sys.exit(f"splice_wires: unparsed line in {check_report}: {lines[index]}")
    markers.append((kind[len("violation type:"):].strip(), sources.split()[1:], where[len("bbox ="):].strip()))
    index += 3
if len(markers) != marker_count:
    sys.exit(f"splice_wires: {len(markers)} markers read from {check_report}, the checker counted {marker_count}")


# The report escapes brackets that the database may hold plain
def marker_net(source):
    name = source[len("net:"):]
    return block.findNet(name) or block.findNet(name.replace("\\", ""))


# A fault against a clock net recurs, because the clock net stays held and
# its wire stays special. Its box is kept out of the next rounds' routing.
box_pattern = re.compile(r"\(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)$")
route_again = set()
keep_out = []
release_faults = 0
stuck = []
for kind, sources, where in markers:
    nets = [marker_net(source) for source in sources if source.startswith("net:")]
    if None in nets:
        sys.exit(f"splice_wires: a net of marker {kind} {' '.join(sources)} is not in the database")
    if not any(net.getName() in rerouted for net in nets):
        release_faults += 1
        continue
    free = [net.getName() for net in nets if net.getSigType() != "CLOCK"]
    route_again.update(free)
    print(f"splice_wires: fault {kind}: {' '.join(sources)} at {where}")
    if not free:
        stuck.append(kind)
    if len(free) < len(nets):
        match = box_pattern.search(where)
        if match is None:
            sys.exit(f"splice_wires: unparsed marker box {where}")
        corners = [round(float(value) * margin) for value in match.groups()[:4]]
        keep_out.append(f"{match.group(5)} {' '.join(map(str, corners))}\n")

print(f"splice_wires: checker over {[round(value / margin, 1) for value in extent]} um: {marker_count} markers, "
      f"{release_faults} among release 1.0's wiring alone, {marker_count - release_faults} on rerouted nets, "
      f"{len(route_again)} nets to route again, {len(rerouted)} nets rerouted so far, "
      f"{time.time() - check_started:.1f} s")
print(f"splice_wires: {time.time() - started:.1f} s in all")

if mismatches or stuck:
    sys.exit(1)
if route_again:
    with open(os.environ["ROUTE_AGAIN"], "w") as stream:
        stream.writelines(f"{name}\n" for name in sorted(route_again))
    with open(os.environ["KEEP_OUT"], "a") as stream:
        stream.writelines(keep_out)
    next_def = os.environ["NEXT_DEF"]
    if design.evalTclString(f"catch {{write_def {next_def}}} message") != "0":
        sys.exit(f"splice_wires: write_def failed: {design.evalTclString('set message')}")
    sys.exit(2)
