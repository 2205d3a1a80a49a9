# ============================================================================
# route_held.py
# Route the ECO's nets with every other net held
# ============================================================================

import json
import os
import sys
import time

import odb
from openroad import Design, Tech

from wire_records import decode

started = time.time()
step_started = started


# The Tcl bridge hands back a command's error as text and goes on, so each
# command runs under catch
def tcl(command):
    if design.evalTclString(f"catch {{{command}}} message") != "0":
        sys.exit(f"route_held: {command.split()[0]} failed: {design.evalTclString('set message')}")


def step(name):
    global step_started
    now = time.time()
    print(f"route_held: {name} {now - step_started:.1f} s")
    step_started = now


# ----------------------------------------------------------------------------
# Scratch session from the DEF
# ----------------------------------------------------------------------------
# Nets made special in a database read from the .odb crash the router, so
# the session starts from the DEF of the same design.

lef_dir = os.environ["FLOW_HOME"] + "/platforms/asap7/lef"
tech_lef = os.environ.get("TECH_LEF", f"{lef_dir}/asap7_tech_1x_201209.lef")
cell_lefs = os.environ.get("CELL_LEFS", " ".join(
    f"{lef_dir}/asap7sc7p5t_28_{tag}_1x_220121a.lef" for tag in ("L", "R", "SL"))).split()
macro_lefs = os.environ.get("MACRO_LEFS", "").split()

tech = Tech()
for lef in [tech_lef, *cell_lefs, *macro_lefs]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["DEF"])
block = design.getBlock()
if block is None:
    sys.exit(f"route_held: no design read from {os.environ['DEF']}")

# The global router gives the clock layers to clock nets without a register
# clock pin, and only Liberty tells those pins. Without it every clock net
# is kept to the clock layers.
for liberty in os.environ.get("LIBERTY", "").split():
    tcl(f"read_liberty {liberty}")
if not os.environ.get("LIBERTY"):
    print("route_held: no LIBERTY, so every clock net routes on the clock layers")

# Mask colours are not carried over
if any(layer.getNumMasks() > 1 for layer in block.getTech().getLayers()):
    sys.exit("route_held: the technology has multiple-mask layers")
step("read")

# ----------------------------------------------------------------------------
# Nets to route
# ----------------------------------------------------------------------------

with open(os.environ["NETS"]) as stream:
    listed = [line.strip() for line in stream if line.strip()]
listed_names = set(listed)

# Names against the DEF
missing = [name for name in listed if block.findNet(name) is None]
if missing:
    sys.exit(f"route_held: {len(missing)} listed nets not in the DEF, first {missing[0]}")
special = [name for name in listed if block.findNet(name).isSpecial()]
if special:
    sys.exit(f"route_held: {len(special)} listed nets are special, first {special[0]}")

# A held wire on the lowest layers over a new cell can leave one of its pins
# without access, so such nets are freed and routed too. A clock net is
# freed only where its wire, or the bottom of a via, lies on a layer that
# the new cell itself uses, which would short to the cell's metal, and only
# a net of the tree (clknet_*), never the trunk or a clock port.
new_boxes = []
if os.environ.get("NEW_CELLS"):
    with open(os.environ["NEW_CELLS"]) as stream:
        for name in (line.strip() for line in stream):
            inst = block.findInst(name) if name else None
            if inst is None:
                continue
            box = inst.getBBox()
            master = inst.getMaster()
            shapes = [*master.getObstructions(),
                      *(geometry for mterm in master.getMTerms() for mpin in mterm.getMPins()
                        for geometry in mpin.getGeometry())]
            metal = {shape.getTechLayer().getName() for shape in shapes if shape.getTechLayer() is not None}
            new_boxes.append((box.xMin(), box.yMin(), box.xMax(), box.yMax(), metal))
low_layers = {"M1", "M2", "V1", "V2"}


def over_new_cell(wire, clock=False):
    scan = odb.dbWirePathItr()
    scan.begin(wire)
    scan_path = odb.dbWirePath()
    scan_shape = odb.dbWirePathShape()
    while scan.getNextPath(scan_path):
        while scan.getNextShape(scan_shape):
            shape = scan_shape.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                layer = via.getBottomLayer().getName()
            else:
                layer = shape.getTechLayer().getName()
            if layer not in low_layers:
                continue
            box = shape.getBox()
            if any(box.xMin() < x1 and box.xMax() > x0 and box.yMin() < y1 and box.yMax() > y0
                   and (not clock or layer in metal)
                   for x0, y0, x1, y1, metal in new_boxes):
                return True
    return False


# Listed nets lose their wiring here. Unwired nets of two or more pins are
# routed too, and every other wired net is held.
route = []
held = []
freed = []
for net in block.getNets():
    if net.isSpecial():
        continue
    wire = net.getWire()
    clock = net.getSigType() == "CLOCK"
    if net.getName() not in listed_names and wire is not None and new_boxes \
            and (not clock or net.getName().startswith("clknet_")) \
            and over_new_cell(wire, clock):
        freed.append(net.getName())
        listed_names.add(net.getName())
        listed.append(net.getName())
    if net.getName() in listed_names:
        if wire is not None:
            odb.dbWire_destroy(wire)
        route.append(net)
    elif wire is not None:
        held.append(net)
    elif len(net.getITerms()) + len(net.getBTerms()) >= 2:
        route.append(net)

# ----------------------------------------------------------------------------
# Held nets as special wiring
# ----------------------------------------------------------------------------
# The path iterator skips the router's patches (RECT), so those come from
# the decoder, as offsets from the point before them.

path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
decoder = odb.dbWireDecoder()
held_shapes = 0

for net in held:
    wire = net.getWire()
    special_wire = odb.dbSWire_create(net, "ROUTED")

    # Segments and vias
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    while paths.getNextPath(path):
        while paths.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() if shape.getType() == odb.dbShape.TECH_VIA else shape.getVia()
                odb.dbSBox_create(special_wire, via, path_shape.point.x(), path_shape.point.y(), "NONE")
            else:
                box = shape.getBox()
                odb.dbSBox_create(special_wire, shape.getTechLayer(),
                                  box.xMin(), box.yMin(), box.xMax(), box.yMax(), "NONE")
            held_shapes += 1

    # Patches
    decoder.begin(wire)
    point = None
    while (opcode := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if opcode == odb.dbWireDecoder.POINT:
            point = decoder.getPoint()
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            point = decoder.getPoint_ext()[:2]
        elif opcode == odb.dbWireDecoder.RECT:
            index = decoder.getJunctionId()
            left, bottom, right, top = (wire.getData(index + offset) for offset in range(4))
            odb.dbSBox_create(special_wire, decoder.getLayer(),
                              point[0] + left, point[1] + bottom, point[0] + right, point[1] + top, "NONE")
            held_shapes += 1

    odb.dbWire_destroy(wire)
    net.setSpecial()

# Boxes of earlier faults against clock wires, grown by KEEP_OUT_HALO um,
# are obstructions on their layer, so that no routed corner comes back there
halo = int(float(os.environ.get("KEEP_OUT_HALO", "0.03")) * block.getDbUnitsPerMicron())
keep_outs = 0
if os.environ.get("KEEP_OUT") and os.path.exists(os.environ["KEEP_OUT"]):
    with open(os.environ["KEEP_OUT"]) as stream:
        for line in stream:
            layer_name, *corners = line.split()
            layer = block.getTech().findLayer(layer_name)
            if layer is None or len(corners) != 4:
                sys.exit(f"route_held: unparsed keep-out line {line.strip()}")
            x0, y0, x1, y1 = map(int, corners)
            odb.dbObstruction_create(block, layer, x0 - halo, y0 - halo, x1 + halo, y1 + halo)
            keep_outs += 1
print(f"route_held: {keep_outs} keep-out boxes")

held_names = {net.getName() for net in held}
for name in freed:
    print(f"route_held: freed {name}, whose wire lies over a new cell")
print(f"route_held: {len(held)} nets held as {held_shapes} special shapes, {len(route)} nets to route")
step("hold")

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

tcl(f"set_thread_count {os.environ.get('THREADS', '4')}")
signal_layers = os.environ.get("SIGNAL_LAYERS", "M2-M7")
clock_layers = os.environ.get("CLOCK_LAYERS", "M5-M7")
layer_adjustments = os.environ.get("LAYER_ADJUSTMENTS", "M2 0.45 M3 0.30 M4 0.15 M5 0.15 M6 0.15 M7 0.15").split()

# Layers and adjustments of the flow's closure.tcl
tcl(f"set_routing_layers -signal {signal_layers} -clock {clock_layers}")
for layer, adjustment in zip(layer_adjustments[0::2], layer_adjustments[1::2]):
    tcl(f"set_global_routing_layer_adjustment {layer} {adjustment}")
tcl("global_route -congestion_iterations 50 -allow_congestion -verbose")
step("global_route")

# ----------------------------------------------------------------------------
# Routing window
# ----------------------------------------------------------------------------
# The detailed router spends its time on the fixed shapes of the whole
# block, not on the few nets that it routes. Cells, held nets and supply
# shapes farther than WINDOW_MARGIN um from every guide are taken out of the
# scratch block (0 keeps them all), and the routed wiring must stay within
# half that margin, which is checked after routing.

window_margin = float(os.environ.get("WINDOW_MARGIN", "10"))
dbu = block.getDbUnitsPerMicron()
tile = 2 * dbu


def window(margin):
    reach = int(margin * dbu)
    tiles = set()
    for net in route:
        for guide in net.getGuides():
            box = guide.getBox()
            for x in range((box.xMin() - reach) // tile, (box.xMax() + reach) // tile + 1):
                for y in range((box.yMin() - reach) // tile, (box.yMax() + reach) // tile + 1):
                    tiles.add((x, y))
    return tiles


def box_tiles(box):
    return [(x, y) for x in range(box.xMin() // tile, box.xMax() // tile + 1)
            for y in range(box.yMin() // tile, box.yMax() // tile + 1)]


if window_margin > 0:
    outer = window(window_margin)
    route_instances = {iterm.getInst().getName() for net in route for iterm in net.getITerms()}
    removed_instances = removed_nets = removed_shapes = 0

    # Cells
    for inst in list(block.getInsts()):
        if inst.getName() not in route_instances and outer.isdisjoint(box_tiles(inst.getBBox())):
            odb.dbInst_destroy(inst)
            removed_instances += 1
    # Held nets and supply shapes
    for net in block.getNets():
        if net.getName() in held_names:
            boxes = [box for special_wire in net.getSWires() for box in special_wire.getWires()]
            if all(outer.isdisjoint(box_tiles(box)) for box in boxes):
                net.destroySWires()
                removed_nets += 1
        elif net.isSpecial():
            for special_wire in net.getSWires():
                for box in list(special_wire.getWires()):
                    if outer.isdisjoint(box_tiles(box)):
                        odb.dbSBox_destroy(box)
                        removed_shapes += 1
    print(f"route_held: window of {window_margin} um keeps {len(outer) * (tile / dbu) ** 2:.0f} um2; "
          f"{removed_instances} cells, {removed_nets} held nets and {removed_shapes} supply shapes out")
    step("window")

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

output = os.environ["OUTPUT"]
drc_report = os.environ.get("DRC_REPORT", os.path.splitext(output)[0] + "_drc.rpt")
tcl(f"detailed_route -output_drc {drc_report} -verbose 1")

violations = int(design.evalTclString("detailed_route_num_drvs"))
step("detailed_route")

# A new cell under a held wire can leave no clean way to its pin. The held
# nets in violations are named, to be listed and rerouted with the rest.
blocking = set()
with open(drc_report if os.path.exists(drc_report) else os.devnull) as stream:
    for line in stream:
        if line.strip().startswith("srcs:"):
            blocking.update(source[len("net:"):] for source in line.split()[1:]
                            if source.startswith("net:") and source[len("net:"):] in held_names)
if blocking:
    print(f"route_held: held nets in violations: {' '.join(sorted(blocking))}")

# ----------------------------------------------------------------------------
# Routed wiring
# ----------------------------------------------------------------------------

nets = {}
unrouted = []
for net in route:
    wire = net.getWire()
    if wire is None:
        unrouted.append(net.getName())
        continue
    nets[net.getName()] = decode(wire)

# Wiring inside the window
if window_margin > 0:
    inner = window(window_margin / 2)
    outside = set()
    for name in nets:
        paths = odb.dbWirePathItr()
        paths.begin(block.findNet(name).getWire())
        while paths.getNextPath(path):
            while paths.getNextShape(path_shape):
                if not inner.issuperset(box_tiles(path_shape.shape.getBox())):
                    outside.add(name)
    if outside:
        sys.exit(f"route_held: {len(outside)} nets routed outside the window, first {min(outside)}; "
                 "raise WINDOW_MARGIN")

# Block vias of the routed wiring
vias = {}
for records in nets.values():
    for record in records:
        if record[0] != "VIA" or record[1] in vias:
            continue
        via = block.findVia(record[1])
        definition = {"rule": None, "params": None,
                      "boxes": [[box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()]
                                for box in via.getBoxes()]}
        if via.hasParams():
            params = via.getViaParams()
            definition["rule"] = via.getViaGenerateRule().getName()
            definition["params"] = {
                "layers": [params.getBottomLayer().getName(), params.getCutLayer().getName(),
                           params.getTopLayer().getName()],
                "values": [params.getXCutSize(), params.getYCutSize(),
                           params.getXCutSpacing(), params.getYCutSpacing(),
                           params.getXTopEnclosure(), params.getYTopEnclosure(),
                           params.getXBottomEnclosure(), params.getYBottomEnclosure(),
                           params.getNumCutRows(), params.getNumCutCols(),
                           params.getXOrigin(), params.getYOrigin(),
                           params.getXTopOffset(), params.getYTopOffset(),
                           params.getXBottomOffset(), params.getYBottomOffset()]}
        vias[record[1]] = definition

# Wiring file
with open(output, "w") as stream:
    json.dump({"design": block.getName(), "listed": listed, "violations": violations,
               "nets": nets, "vias": vias}, stream)
step("write")

# Verdict
print(f"route_held: {violations} violations, {len(nets)} nets routed, {len(unrouted)} unrouted, "
      f"{time.time() - started:.1f} s in all")
if unrouted:
    print(f"route_held: nets without wiring: {' '.join(unrouted[:20])}")
if violations or any(name in listed_names for name in unrouted):
    sys.exit(1)
