# ============================================================================
# eco_hold.py    Scratch DEF with the untouched wires held as special
# ============================================================================
#
# Run as openroad -python. The detailed router keeps no wire that it may
# route, so every net that the ECO did not touch is made special here, with
# its wire copied shape by shape into special wiring: the router then sees
# those shapes as fixed and routes only the touched nets. The routed nets
# are spliced back into the ECO's own DEF afterwards (def_splice.py), so the
# held nets keep their original regular wiring.
#
# A held net with a shape on M1 or M2 over a new, resized or moved cell
# would leave that cell's pins without an access point (DRT-1231), so such
# a net is released: its wire is removed and it is routed with the touched
# nets. Nets with many pins are held all the same (below).

import os
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb
from eco_def import overlaps, read_design, wire_patches

scratch = os.environ["ECO_SCRATCH"]
eco_in = os.path.join(os.environ["ARRAY_OUT"], os.environ["ECO_IN"])
halo = int(os.environ.get("ECO_RELEASE_HALO", "100"))
release_layers = {"M1", "M2"}

# A net with more pins than this is held even over a touched cell. Routed
# again, the 87-pin scan-enable net net14039 came out with 328 ps of slew
# at its far pins, against 271 ps before.
release_max_pins = int(os.environ["ECO_RELEASE_MAX_PINS"])


def read_names(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


# ----------------------------------------------------------------------------
# Libraries and the ECO's DEF
# ----------------------------------------------------------------------------

start = time.time()
tech, design = read_design(eco_in + ".def")
block = design.getBlock()
tech_layers = {layer.getName(): layer for layer in tech.getDB().getTech().getLayers()}

touched_nets = read_names(eco_in + "_nets.txt")
touched_cells = read_names(eco_in + "_cells.txt")
patches = wire_patches(eco_in + ".def")

# Cells that the ECO added, resized or moved, with the halo
cell_boxes = []
for name in touched_cells:
    inst = block.findInst(name)
    if inst is None:
        sys.exit(f"eco_hold: no cell {name} in {eco_in}.def")
    box = inst.getBBox()
    cell_boxes.append((box.xMin() - halo, box.yMin() - halo, box.xMax() + halo, box.yMax() + halo))
grid = 5000
cell_grid = {}
for box in cell_boxes:
    for gx in range(box[0] // grid, box[2] // grid + 1):
        for gy in range(box[1] // grid, box[3] // grid + 1):
            cell_grid.setdefault((gx, gy), []).append(box)


def over_touched_cell(layer, box):
    if layer not in release_layers:
        return False
    for gx in range(box[0] // grid, box[2] // grid + 1):
        for gy in range(box[1] // grid, box[3] // grid + 1):
            for cell in cell_grid.get((gx, gy), ()):
                if overlaps(box, cell):
                    return True
    return False


# ----------------------------------------------------------------------------
# Held and released nets
# ----------------------------------------------------------------------------

held = []
released = []
kept_large = []
path_itr = odb.dbWirePathItr()
path = odb.dbWirePath()
path_shape = odb.dbWirePathShape()
for net in block.getNets():
    wire = net.getWire()
    if net.isSpecial() or wire is None or net.getName() in touched_nets:
        continue

    segments = []
    vias = []
    path_itr.begin(wire)
    while path_itr.getNextPath(path):
        while path_itr.getNextShape(path_shape):
            shape = path_shape.shape
            if shape.isVia():
                via = shape.getTechVia() or shape.getVia()
                x, y = shape.getViaXY()
                vias.append((via, x, y, (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
            else:
                segments.append((shape.getTechLayer().getName(), (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())))
    segments.extend(patches.get(net.getName(), ()))

    release = any(over_touched_cell(layer, box) for layer, box in segments)
    if not release:
        for via, x, y, box in vias:
            layers = {via.getBottomLayer().getName(), via.getTopLayer().getName()}
            if layers & release_layers and over_touched_cell(
                    min(layers & release_layers), box):
                release = True
                break
    if release and len(net.getITerms()) + len(net.getBTerms()) > release_max_pins:
        release = False
        kept_large.append(net.getName())
    if release:
        odb.dbWire.destroy(wire)
        released.append(net.getName())
        continue

    swire = odb.dbSWire.create(net, "ROUTED")
    for layer, (x1, y1, x2, y2) in segments:
        if x2 - x1 >= y2 - y1:
            direction = odb.dbSBox.HORIZONTAL
            width = y2 - y1
        else:
            direction = odb.dbSBox.VERTICAL
            width = x2 - x1
        odb.dbSBox.create(swire, tech_layers[layer], x1, y1, x2, y2, "NONE", direction, width)
    for via, x, y, box in vias:
        odb.dbSBox.create(swire, via, x, y, "NONE")
    odb.dbWire.destroy(wire)
    net.setSpecial()
    for iterm in net.getITerms():
        iterm.setSpecial()
    held.append(net.getName())

odb.write_def(block, scratch + ".def")
with open(scratch + "_released.txt", "w") as handle:
    handle.write("\n".join(sorted(released)) + "\n")
print(f"eco_hold: {len(touched_nets)} touched nets, {len(touched_cells)} touched cells, "
      f"{len(held)} nets held as special wiring ({len(kept_large)} of them over touched cells, "
      f"with more than {release_max_pins} pins), {len(released)} released over touched cells "
      f"({time.time() - start:.0f} s)")
