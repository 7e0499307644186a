#!/usr/bin/env python3
# ============================================================================
# liberty_arcs.py    Clock and port arc tables of the array Liberty
# ============================================================================

import argparse
import re
import sys

OUTPUT_LOAD_FF = 5.76
SINK_KINDS = {"tile": "tile clk pins", "latch": "lockup latches", "flop": "top flops", "sram": "SRAM clk pins"}
EDGES = ("rise", "fall")

# The array's clock tree path arcs may differ from the bounds of the
# measured arrivals by this much, in ps.
ARC_TOLERANCE_PS = 0.5

PIN = re.compile(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]+?)"?\s*;')
TABLE = re.compile(r'^\s*(\w+)\s*\(\s*[\w]*\s*\)\s*\{')
LIST = re.compile(r'^\s*(index_1|values)\s*\(\s*"([^"]*)"\s*\)\s*;')


class ArcError(Exception):
    pass


# Each timing group of each pin, with its tables. A group ends when the
# brace depth falls back to where it opened.
def read_arcs(path):
    arcs = []
    pin = timing = table = None
    pin_depth = timing_depth = table_depth = 0
    depth = 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if PIN.match(line):
                pin = PIN.match(line).group(1)
                pin_depth = depth
            elif pin is not None and re.match(r"^\s*timing\s*\(\s*\)\s*\{", line):
                timing = {"pin": pin, "tables": {}, "line": number}
                timing_depth = depth
            elif timing is not None and TABLE.match(line):
                table = TABLE.match(line).group(1)
                table_depth = depth
                timing["tables"][table] = {"index": None, "values": None}
            elif table is not None and LIST.match(line):
                key, text = LIST.match(line).groups()
                timing["tables"][table]["index" if key == "index_1" else key] = [float(value) for value in text.split(",")]
            elif timing is not None and ATTRIBUTE.match(line):
                key, value = ATTRIBUTE.match(line).groups()
                timing[key] = value

            depth += line.count("{") - line.count("}")
            if table is not None and depth <= table_depth:
                table = None
            if timing is not None and depth <= timing_depth:
                arcs.append(timing)
                timing = None
            if pin is not None and depth <= pin_depth:
                pin = None
    if depth != 0:
        raise ArcError(f"{path}: unbalanced braces")
    return arcs


def table_value(table, path, arc):
    values = table["values"]
    if values is None:
        raise ArcError(f"{path}: arc of {arc['pin']} at line {arc['line']} has no values")
    if len(values) == 1:
        return values[0]
    index = table["index"]
    if index is None or len(index) != len(values):
        raise ArcError(f"{path}: arc of {arc['pin']} at line {arc['line']} has no matching index")
    for load, value in zip(index, values):
        if abs(load - OUTPUT_LOAD_FF) < 1e-3:
            return value
    raise ArcError(f"{path}: arc of {arc['pin']} at line {arc['line']} has no {OUTPUT_LOAD_FF} fF entry")


# Worst of rise and fall for each timing type, by port group
def figures(path):
    arcs = read_arcs(path)
    if not arcs:
        raise ArcError(f"{path}: no timing groups")
    result = {}
    for arc in arcs:
        kind = arc.get("timing_type")
        if arc.get("related_pin", "clk") != "clk":
            raise ArcError(f"{path}: arc of {arc['pin']} related to {arc['related_pin']}")
        group = re.sub(r"\[\d+\]$", "", arc["pin"])
        if kind in ("setup_rising", "hold_rising"):
            names = ("rise_constraint", "fall_constraint")
        elif kind == "rising_edge":
            names = ("cell_rise", "cell_fall")
        elif kind in ("min_clock_tree_path", "max_clock_tree_path"):
            names = ("cell_rise",)
        else:
            raise ArcError(f"{path}: unknown timing type {kind} on {arc['pin']}")
        missing = [name for name in names if name not in arc["tables"]]
        if missing:
            raise ArcError(f"{path}: arc of {arc['pin']} at line {arc['line']} lacks {missing}")
        worst = max(table_value(arc["tables"][name], path, arc) for name in names)
        low, high = result.get((group, kind), (worst, worst))
        result[(group, kind)] = (min(low, worst), max(high, worst))
    return result


# Lines of clock_arrivals.tcl: derating, kind, edge, count, earliest early
# arrival, mean and latest late arrival
def read_arrivals(path):
    table = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 7 or fields[0] not in ("ocv", "plain") or fields[2] not in ("rise", "fall"):
                raise ArcError(f"{path}: unparsed line {line.strip()!r}")
            table[(fields[0], fields[1], fields[2])] = (int(fields[3]), *map(float, fields[4:]))
    for key in [(derate, kind, edge) for derate in ("ocv", "plain") for kind in SINK_KINDS for edge in EDGES]:
        if key not in table:
            raise ArcError(f"{path}: no {key[0]} {key[2]} line for {key[1]} sinks")
    return table


# The tile's own clock tree path arcs, by edge: (min, max)
def tile_insertion(path):
    arcs = [arc for arc in read_arcs(path) if arc["pin"] == "clk"
            and arc.get("timing_type") in ("min_clock_tree_path", "max_clock_tree_path")]
    result = {}
    for edge in EDGES:
        values = {}
        for arc in arcs:
            table = arc["tables"].get(f"cell_{edge}")
            if table is None:
                raise ArcError(f"{path}: {arc['timing_type']} of clk lacks cell_{edge}")
            values[arc["timing_type"]] = table_value(table, path, arc)
        if set(values) != {"min_clock_tree_path", "max_clock_tree_path"}:
            raise ArcError(f"{path}: clk lacks a min or max clock tree path arc")
        result[edge] = (values["min_clock_tree_path"], values["max_clock_tree_path"])
    return result


# Earliest and latest clock pin of any register or macro without derates,
# the registers inside each tile included, by edge: (earliest, latest)
def clock_pin_bounds(arrivals, tile):
    bounds = {}
    for edge in EDGES:
        early = [arrivals[("plain", kind, edge)][1] for kind in SINK_KINDS]
        late = [arrivals[("plain", kind, edge)][3] for kind in SINK_KINDS]
        early.append(arrivals[("plain", "tile", edge)][1] + tile[edge][0])
        late.append(arrivals[("plain", "tile", edge)][3] + tile[edge][1])
        bounds[edge] = (min(early), max(late))
    return bounds


def span(low, high):
    return f"{high:,.1f}" if abs(high - low) < 0.05 else f"{low:,.1f} to {high:,.1f}"


def rst_table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(f"{cell:<{width}}" for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(f"{cell:<{width}}" for cell, width in zip(row, widths)).rstrip() for row in rows]
    lines += [rule, ""]
    return lines


# The clock tree path arcs of clk, by type and edge
def clock_tree_arcs(path):
    result = {}
    for arc in read_arcs(path):
        kind = arc.get("timing_type")
        if arc["pin"] != "clk" or kind not in ("min_clock_tree_path", "max_clock_tree_path"):
            continue
        for edge in EDGES:
            if (kind, edge) in result:
                raise ArcError(f"{path}: more than one {kind} arc on clk")
            table = arc["tables"].get(f"cell_{edge}")
            if table is None:
                raise ArcError(f"{path}: {kind} of clk lacks cell_{edge}")
            result[(kind, edge)] = table_value(table, path, arc)
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        if (kind, "rise") not in result:
            raise ArcError(f"{path}: no {kind} on clk")
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ss", required=True)
    parser.add_argument("--ff", required=True)
    parser.add_argument("--arrivals-ss", required=True)
    parser.add_argument("--arrivals-ff", required=True)
    parser.add_argument("--tile-ss", required=True)
    parser.add_argument("--tile-ff", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        corners = {"SS": figures(args.ss), "FF": figures(args.ff)}
        arcs = {"SS": clock_tree_arcs(args.ss), "FF": clock_tree_arcs(args.ff)}
        arrivals = {"SS": read_arrivals(args.arrivals_ss), "FF": read_arrivals(args.arrivals_ff)}
        tiles = {"SS": tile_insertion(args.tile_ss), "FF": tile_insertion(args.tile_ff)}
    except (ArcError, OSError, ValueError) as error:
        print(f"liberty_arcs: {error}", file=sys.stderr)
        return 1

    # Clock tree path arcs against the clock pins they must bound
    bounds = {corner: clock_pin_bounds(arrivals[corner], tiles[corner]) for corner in arrivals}
    misses = []
    for corner in ("SS", "FF"):
        for edge in EDGES:
            for kind, index in (("min_clock_tree_path", 0), ("max_clock_tree_path", 1)):
                arc = arcs[corner][(kind, edge)]
                measured = bounds[corner][edge][index]
                if abs(arc - measured) > ARC_TOLERANCE_PS:
                    misses.append(f"{corner} {kind} {edge} {arc:.1f} ps, clock pins {measured:.1f} ps")
    for miss in misses:
        print(f"liberty_arcs: {miss}, beyond {ARC_TOLERANCE_PS} ps", file=sys.stderr)
    if misses:
        return 1

    def both_edges(corner, pick):
        return " / ".join(f"{pick(corner, edge):.1f}" for edge in EDGES)

    clock_rows = [
        ["Liberty clock tree path, min", "--"]
        + [both_edges(corner, lambda c, e: arcs[c][("min_clock_tree_path", e)]) for corner in ("SS", "FF")],
        ["Earliest clock pin", "--"]
        + [both_edges(corner, lambda c, e: bounds[c][e][0]) for corner in ("SS", "FF")],
        ["Liberty clock tree path, max", "--"]
        + [both_edges(corner, lambda c, e: arcs[c][("max_clock_tree_path", e)]) for corner in ("SS", "FF")],
        ["Latest clock pin", "--"]
        + [both_edges(corner, lambda c, e: bounds[c][e][1]) for corner in ("SS", "FF")],
    ]
    for derate, label in (("plain", "no derate"), ("ocv", "5% OCV")):
        for kind, name in SINK_KINDS.items():
            cells = []
            for corner in ("SS", "FF"):
                count, early, mean, late = arrivals[corner][(derate, kind, "rise")]
                cells.append(f"{early:.1f} to {late:.1f} ({mean:.1f})")
            clock_rows.append([f"{name[0].upper()}{name[1:]}, {label}", f"{count:,}"] + cells)
            if kind == "tile" and derate == "plain":
                cells = []
                for corner in ("SS", "FF"):
                    count, early, mean, late = arrivals[corner][(derate, kind, "rise")]
                    low, high = tiles[corner]["rise"]
                    cells.append(f"{early + low:.1f} to {late + high:.1f}")
                clock_rows.append([f"Tile registers, {label}", "--"] + cells)

    groups = sorted({group for corner in corners.values() for group, kind in corner
                     if kind != "min_clock_tree_path" and kind != "max_clock_tree_path"})
    inputs = []
    outputs = []
    for group in groups:
        ss = corners["SS"]
        ff = corners["FF"]
        if (group, "setup_rising") in ss:
            keys = [(group, "setup_rising"), (group, "hold_rising")]
            if any(key not in corner for corner in (ss, ff) for key in keys):
                print(f"liberty_arcs: {group} lacks a setup or hold arc at one corner", file=sys.stderr)
                return 1
            inputs.append([group,
                           f"{span(*ss[keys[0]])} / {span(*ss[keys[1]])}",
                           f"{span(*ff[keys[0]])} / {span(*ff[keys[1]])}"])
        elif (group, "rising_edge") in ss:
            if (group, "rising_edge") not in ff:
                print(f"liberty_arcs: {group} lacks its clock-to-output arc at FF", file=sys.stderr)
                return 1
            outputs.append([group, span(*ss[(group, "rising_edge")]), span(*ff[(group, "rising_edge")])])
    if not inputs or not outputs:
        print("liberty_arcs: no input or no output arcs", file=sys.stderr)
        return 1

    lines = [f".. Generated by flow/liberty_arcs.py from the array Liberty views; do not edit.", ""]
    lines += rst_table(["Clock", "Sinks", "SS (ps)", "FF (ps)"], clock_rows)
    lines += rst_table(["Inputs", "SS setup / hold (ps)", "FF setup / hold (ps)"], inputs)
    lines += rst_table(["Outputs", f"SS clock to output at {OUTPUT_LOAD_FF} fF (ps)",
                        f"FF clock to output at {OUTPUT_LOAD_FF} fF (ps)"], outputs)
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {args.out}: {len(inputs)} input and {len(outputs)} output groups")
    return 0


if __name__ == "__main__":
    sys.exit(main())
