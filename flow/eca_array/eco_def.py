# ============================================================================
# eco_def.py    Libraries, DEF reading and wire patches for the ECO
# ============================================================================

import os
import re
import sys

from openroad import Design, Tech


def read_design(def_path):
    platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
    tech = Tech()
    tech.readLef(os.path.join(platform, "lef", "asap7_tech_1x_201209.lef"))
    for tag in ("L", "R", "SL"):
        tech.readLef(os.path.join(platform, "lef", f"asap7sc7p5t_28_{tag}_1x_220121a.lef"))
    tech.readLef(os.path.join(platform, "lef", "fakeram_256x64.lef"))
    tech.readLef(os.environ["TILE_LEF"])
    design = Design(tech)
    design.readDef(def_path)
    return tech, design


# DEF patches (RECT) of every routed net, which the wire path iterator does
# not return
def wire_patches(path):
    patches = {}
    name = None
    in_nets = False
    pattern = re.compile(r"NEW (\S+) \( (-?\d+) (-?\d+) \) RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)")
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
            for layer, x, y, dx1, dy1, dx2, dy2 in pattern.findall(text):
                x = int(x)
                y = int(y)
                box = (x + int(dx1), y + int(dy1), x + int(dx2), y + int(dy2))
                patches.setdefault(name, []).append((layer, box))
    if not in_nets:
        sys.exit(f"no NETS section in {path}")
    return patches


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]
