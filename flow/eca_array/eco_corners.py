# ============================================================================
# eco_corners.py    Line-end patches for corner spacing against held wires
# ============================================================================
#
# Run as openroad -python, after eco_check.tcl. The router keeps its other
# rules against the held special wiring but not the convex corner spacing,
# so a routed line end can stop a few nm short of a held line end on the
# next track. For each such marker the routed net's line end is extended
# past the held corner along its track, which turns the two corners into a
# parallel run at the track spacing. The router's checker then runs again
# on the patched DEF, which judges every patch.

import os
import re
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from eco_def import read_design, wire_patches

scratch = os.environ["ECO_SCRATCH"]
def_in = os.environ["ECO_CORNERS_IN"]
def_out = os.environ["ECO_CORNERS_OUT"]
report = os.environ["ECO_CORNERS_REPORT"]

start = time.time()
with open(os.environ["ECO_SPLICED"]) as handle:
    routed = {line.strip() for line in handle if line.strip()}

# ----------------------------------------------------------------------------
# Markers
# ----------------------------------------------------------------------------

marker_pattern = re.compile(
    r"violation type: (.+?)\n\s*srcs: (.*?)\n\s*bbox = \(\s*(-?[\d.]+),\s*(-?[\d.]+)\)\s*-\s*"
    r"\(\s*(-?[\d.]+),\s*(-?[\d.]+)\) on Layer (\S+)")
with open(report) as handle:
    text = handle.read()
markers = marker_pattern.findall(text)
if text.count("violation type:") != len(markers):
    sys.exit(f"eco_corners: {text.count('violation type:')} markers in {report}, {len(markers)} read")

corner_markers = []
for kind, sources, x1, y1, x2, y2, layer in markers:
    nets = re.findall(r"net:(\S+)", sources)
    mine = [name for name in nets if name in routed]
    if kind.strip() != "Corner Spacing" or not mine:
        continue
    box = tuple(round(float(value) * 1000) for value in (x1, y1, x2, y2))
    corner_markers.append((layer, box, mine[0]))
print(f"eco_corners: {len(markers)} markers, {len(corner_markers)} corner spacing with a routed net")

# ----------------------------------------------------------------------------
# Shapes of the routed nets at the markers
# ----------------------------------------------------------------------------

tech, design = read_design(def_in)
block = design.getBlock()
tech_db = tech.getDB().getTech()
patches = wire_patches(def_in)
path_itr = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()


def net_boxes(net, layer):
    boxes = [box for name, box in patches.get(net.getName(), ()) if name == layer]
    path_itr.begin(net.getWire())
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            boxes.extend(shape_boxes(path_shape.shape, layer))
    return boxes


def shape_boxes(shape, layer):
    boxes = []
    if shape.isVia():
        via = shape.getTechVia() or shape.getVia()
        x, y = shape.getViaXY()
        for via_box in via.getBoxes():
            if via_box.getTechLayer() and via_box.getTechLayer().getName() == layer:
                boxes.append((x + via_box.xMin(), y + via_box.yMin(),
                              x + via_box.xMax(), y + via_box.yMax()))
    elif shape.getTechLayer().getName() == layer:
        boxes.append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return boxes


# The routed shape has its convex corner at one corner of the marker and
# lies outside it. Along the track it is extended past the other corner by
# one grid step: a longer extension came within the end-to-end spacing of
# the next shape on the track.
overlap = int(os.environ.get("ECO_CORNER_OVERLAP", "1"))


def line_end_patch(layer, box, boxes):
    horizontal = tech_db.findLayer(layer).getDirection() == "HORIZONTAL"
    x1, y1, x2, y2 = box
    for bx1, by1, bx2, by2 in boxes:
        if horizontal:
            if not (by2 == y1 or by1 == y2):
                continue
            if bx2 == x1:
                return (x1 - 1, by1, x2 + overlap, by2)
            if bx1 == x2:
                return (x1 - overlap, by1, x2 + 1, by2)
        else:
            if not (bx2 == x1 or bx1 == x2):
                continue
            if by2 == y1:
                return (bx1, y1 - 1, bx2, y2 + overlap)
            if by1 == y2:
                return (bx1, y1 - overlap, bx2, y2 + 1)
    return None


added = {}
unmatched = []
for layer, box, name in corner_markers:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit(f"eco_corners: no routed net {name} in {def_in}")
    patch = line_end_patch(layer, box, net_boxes(net, layer))
    if patch is None:
        unmatched.append((name, layer, box))
        continue
    added.setdefault(name, []).append((layer, patch))
for name, layer, box in unmatched:
    print(f"  no line end of {name} at the marker on {layer} at {box}")

# ----------------------------------------------------------------------------
# Patched DEF
# ----------------------------------------------------------------------------

# Each patch is written as a RECT of the net's routing, relative to its own
# lower-left corner.
written = 0
in_nets = False
current = None
with open(def_in) as source, open(def_out, "w") as target:
    for line in source:
        if not in_nets:
            in_nets = line.startswith("NETS ")
        elif line.startswith("END NETS"):
            in_nets = False
        elif line.lstrip().startswith("- "):
            current = line.split()[1]
        if in_nets and current in added and line.rstrip().endswith(";"):
            body = line.rstrip()[:-1].rstrip()
            extra = "".join(
                f"\n      NEW {layer} ( {x1} {y1} ) RECT ( 0 0 {x2 - x1} {y2 - y1} )"
                for layer, (x1, y1, x2, y2) in added.pop(current))
            written += extra.count("RECT")
            line = f"{body}{extra} ;\n"
        target.write(line)
if added:
    sys.exit(f"eco_corners: nets not found in {def_in}: {', '.join(sorted(added))}")
print(f"eco_corners: {written} line ends extended, {len(unmatched)} markers without a line end "
      f"({time.time() - start:.0f} s)")
