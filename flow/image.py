# ============================================================================
# image.py
# PNG picture of a placed or routed level
# ============================================================================

import fnmatch
import os
import struct
import sys
import zlib

import numpy
import odb

# ----------------------------------------------------------------------------
# Database
# ----------------------------------------------------------------------------

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["INPUT"])
block = database.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
die = block.getDieArea()
width = int(os.environ.get("WIDTH", "1600"))
scale = width / die.dx()
height = int(round(die.dy() * scale))
image = numpy.full((height, width, 3), 255, dtype=numpy.uint8)

COLORS = {
    "cell":      (110, 110, 110),
    "macro":     (240, 190, 100),
    "partition": (170, 200, 240),
    "frame":     (120, 70, 0),
    "macro_pin": (200, 0, 0),
    "port":      (0, 0, 0),
    "M5":        (80, 110, 255),
    "M6":        (230, 80, 80),
    "M7":        (40, 170, 40),
    "M8":        (190, 170, 0),
    "M9":        (170, 80, 210),
}


def fill(x0, y0, x1, y1, color, grow=0):
    left = max(int((x0 - die.xMin()) * scale) - grow, 0)
    right = min(int((x1 - die.xMin()) * scale) + 1 + grow, width)
    top = max(height - int((y1 - die.yMin()) * scale) - 1 - grow, 0)
    bottom = min(height - int((y0 - die.yMin()) * scale) + grow, height)
    image[top:bottom, left:right] = color


def frame(box, color):
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMin(), color)
    fill(box.xMin(), box.yMax(), box.xMax(), box.yMax(), color)
    fill(box.xMin(), box.yMin(), box.xMin(), box.yMax(), color)
    fill(box.xMax(), box.yMin(), box.xMax(), box.yMax(), color)


# ----------------------------------------------------------------------------
# Supply straps from M5 up
# ----------------------------------------------------------------------------

# NETS (a pattern) draws only the routes of the nets it matches, without
# the straps
net_pattern = os.environ.get("NETS", "")

for net in block.getNets():
    if not net.isSpecial() or net_pattern:
        continue
    for wire in net.getSWires():
        for shape in wire.getWires():
            if shape.isVia():
                continue
            layer = shape.getTechLayer().getName()
            if layer in COLORS:
                fill(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), COLORS[layer])

# ----------------------------------------------------------------------------
# Cells and macros
# ----------------------------------------------------------------------------

macros = []
for inst in block.getInsts():
    master = inst.getMaster()
    box = inst.getBBox()
    if master.isBlock():
        macros.append(inst)
    elif master.getType() not in ("CORE_WELLTAP", "ENDCAP"):
        fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLORS["cell"])

for inst in macros:
    box = inst.getBBox()
    kind = "partition" if inst.getMaster().getName().startswith("gemv_") else "macro"
    fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLORS[kind])
    frame(box, COLORS["frame"])

# ----------------------------------------------------------------------------
# Signal routes (ROUTES=1)
# ----------------------------------------------------------------------------

ROUTE_COLORS = {
    "M2": (150, 210, 150),
    "M3": (120, 170, 230),
    "M4": (230, 170, 90),
    "M5": (60, 90, 230),
    "M6": (220, 60, 60),
    "M7": (40, 170, 40),
}

if os.environ.get("ROUTES") == "1" or net_pattern:
    grow = 1 if net_pattern else 0
    for net in block.getNets():
        if net.isSpecial() or net.getWire() is None:
            continue
        if net_pattern and not fnmatch.fnmatch(net.getName(), net_pattern):
            continue
        paths = odb.dbWirePathItr()
        paths.begin(net.getWire())
        path = odb.dbWirePath()
        segment = odb.dbWirePathShape()
        while paths.getNextPath(path):
            while paths.getNextShape(segment):
                shape = segment.shape
                if shape.isVia():
                    continue
                color = ROUTE_COLORS.get(shape.getTechLayer().getName())
                if color:
                    fill(shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax(), color, grow)

# ----------------------------------------------------------------------------
# Macro pins and ports
# ----------------------------------------------------------------------------

for inst in macros:
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND") or iterm.getNet() is None:
            continue
        pin = iterm.getBBox()
        fill(pin.xMin(), pin.yMin(), pin.xMax(), pin.yMax(), COLORS["macro_pin"], grow=1)

for bterm in block.getBTerms():
    if bterm.getSigType() in ("POWER", "GROUND"):
        continue
    for pin in bterm.getBPins():
        for box in pin.getBoxes():
            fill(box.xMin(), box.yMin(), box.xMax(), box.yMax(), COLORS["port"], grow=1)

frame(die, (0, 0, 0))

# ----------------------------------------------------------------------------
# PNG
# ----------------------------------------------------------------------------

rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


with open(os.environ["OUTPUT"], "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(rows, 6)))
    out.write(chunk(b"IEND", b""))
print(f"image: {os.environ['OUTPUT']} {width} x {height}", file=sys.stderr)
