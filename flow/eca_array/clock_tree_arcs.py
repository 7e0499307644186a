#!/usr/bin/env python3
# ============================================================================
# clock_tree_arcs.py    Sets the array Liberty's clock tree path arcs
# ============================================================================

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from liberty_arcs import ArcError, EDGES, clock_pin_bounds, read_arrivals, tile_insertion  # noqa: E402

# write_timing_model takes the sink whose network latency plus its own
# Liberty clock tree path is latest (earliest), then writes only the network
# part. Where that sink is a tile's clk pin, the tile's own insertion is
# lost, so the arcs are set here from the measured arrivals.

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
TYPE = re.compile(r'^\s*timing_type\s*:\s*(\w+)\s*;')
TABLE = re.compile(r'^\s*(cell_rise|cell_fall)\s*\(\s*scalar\s*\)\s*\{')
VALUES = re.compile(r'^(\s*values\s*\(\s*")([^"]*)("\s*\)\s*;\s*)$')


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="Liberty from write_timing_model")
    parser.add_argument("--arrivals", required=True, help="clock_arrivals.tcl output of the same corner")
    parser.add_argument("--tile", required=True, help="tile Liberty of the same corner")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        bounds = clock_pin_bounds(read_arrivals(args.arrivals), tile_insertion(args.tile))
        with open(args.model) as handle:
            lines = handle.read().splitlines(keepends=True)
    except (ArcError, OSError, ValueError) as error:
        print(f"clock_tree_arcs: {error}", file=sys.stderr)
        return 1

    # Value lines of the clock tree path tables of clk, patched once each
    # timing group has ended and its type is known
    depth = 0
    pin = None
    pin_depth = group_depth = 0
    group = None
    table = None
    patched = {}
    for number, line in enumerate(lines):
        if PIN.match(line):
            pin = PIN.match(line).group(1)
            pin_depth = depth
        elif pin == "clk" and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
            group = {"type": None, "values": {}}
            group_depth = depth
        elif group is not None and TYPE.match(line):
            group["type"] = TYPE.match(line).group(1)
        elif group is not None and TABLE.match(line):
            table = TABLE.match(line).group(1)
        elif group is not None and table is not None and VALUES.match(line):
            group["values"][table] = number
            table = None

        depth += line.count("{") - line.count("}")
        if group is not None and depth <= group_depth:
            kind = group["type"]
            if kind in ("min_clock_tree_path", "max_clock_tree_path"):
                if kind in patched or set(group["values"]) != {"cell_rise", "cell_fall"}:
                    print(f"clock_tree_arcs: {args.model}: unexpected {kind} group on clk", file=sys.stderr)
                    return 1
                for edge in EDGES:
                    index = group["values"][f"cell_{edge}"]
                    value = bounds[edge][0 if kind == "min_clock_tree_path" else 1]
                    head, _, tail = VALUES.match(lines[index]).groups()
                    lines[index] = f"{head}{value:.5f}{tail}"
                patched[kind] = True
            group = None
        if pin is not None and depth <= pin_depth:
            pin = None

    if set(patched) != {"min_clock_tree_path", "max_clock_tree_path"} or depth != 0:
        print(f"clock_tree_arcs: {args.model}: clk lacks a clock tree path arc", file=sys.stderr)
        return 1
    with open(args.out, "w") as handle:
        handle.writelines(lines)
    print("clock_tree_arcs: " + ", ".join(
        f"{edge} {bounds[edge][0]:.1f} to {bounds[edge][1]:.1f} ps" for edge in EDGES) + f" in {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
