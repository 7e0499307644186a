#!/usr/bin/env python3
# ============================================================================
# flat_timing.py    Flat timing sessions, crossbar slack table and verdict
# ============================================================================

import argparse
import csv
import os
import re
import subprocess
import sys
import time

SESSIONS = [
    ("func", "SS"),
    ("func", "FF"),
    ("shift", "SS"),
    ("shift", "FF"),
    ("shift_free", "SS"),
    ("shift_free", "FF"),
]

# The crossbar table comes from functional setup at the slow corner
TABLE_SESSION = ("func", "SS")
DIRECTIONS = ["request", "response", "other"]

TILE_NAME = re.compile(r"^tiles\[(\d+)\]\.tile$")
NUMBER = r"(-?\d+(?:\.\d+)?(?:[eE][-+]?\d+)?)"


class ReportError(Exception):
    pass


# ----------------------------------------------------------------------------
# Report parsing
# ----------------------------------------------------------------------------

def read_report(path):
    if not os.path.isfile(path):
        raise ReportError(f"missing report {path}")
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[-1] != "end of report":
        raise ReportError(f"unfinished report {path}")
    return lines[:-1]


def parse_single(path, pattern):
    lines = [line for line in read_report(path) if line.strip()]
    if len(lines) != 1:
        raise ReportError(f"{path}: expected one line, found {len(lines)}")
    match = re.fullmatch(pattern, lines[0].strip())
    if not match:
        raise ReportError(f"{path}: cannot parse '{lines[0]}'")
    return float(match.group(1))


def parse_check_setup(path, noun):
    # Empty when clean, else one count line followed by the indented names
    lines = [line for line in read_report(path) if line.strip()]
    if not lines:
        return 0, []
    match = re.fullmatch(rf"Warning: There (?:is|are) (\d+) {noun}s?\.", lines[0].strip())
    if not match:
        raise ReportError(f"{path}: cannot parse '{lines[0]}'")
    names = [line.strip() for line in lines[1:]]
    if any(not line.startswith(" ") for line in lines[1:]):
        raise ReportError(f"{path}: unexpected line after the count")
    count = int(match.group(1))
    if count != len(names):
        raise ReportError(f"{path}: count {count} but {len(names)} names listed")
    return count, names


def parse_annotation(path, ties, floating):
    lines = read_report(path)
    counts = {}
    drivers = []
    for line in lines:
        if not line.strip():
            continue
        match = re.fullmatch(r"Found (\d+) (unannotated|partially unannotated) drivers\.", line.strip())
        if match:
            counts[match.group(2)] = int(match.group(1))
        elif line.startswith("  "):
            continue
        elif line.startswith(" "):
            drivers.append(line.strip())
        else:
            raise ReportError(f"{path}: cannot parse '{line}'")
    if set(counts) != {"unannotated", "partially unannotated"}:
        raise ReportError(f"{path}: driver counts missing")
    if sum(counts.values()) != len(drivers):
        raise ReportError(f"{path}: counts {counts} but {len(drivers)} drivers listed")

    # SPEF escapes brackets, the timer's names do not
    unexempt = [name for name in drivers
                if name.replace("\\", "").rsplit("/", 1)[0] not in ties and name not in floating]
    ties_found = sum(1 for name in drivers if name.replace("\\", "").rsplit("/", 1)[0] in ties)
    return counts, ties_found, len(drivers) - len(unexempt) - ties_found, unexempt


def parse_listing(path, keyword):
    names = []
    for line in read_report(path):
        match = re.fullmatch(rf"{keyword} (\S+)", line)
        if not match:
            raise ReportError(f"{path}: cannot parse '{line}'")
        names.append(match.group(1))
    return names


# Rising-edge insertion delay, lowest and highest, and their difference
def parse_latency(path):
    text = "\n".join(read_report(path))
    latency = re.search(rf"^\s*{NUMBER}\s+{NUMBER} latency$", text, re.MULTILINE)
    skew = re.search(rf"^\s*{NUMBER} skew$", text, re.MULTILINE)
    if not latency or not skew:
        raise ReportError(f"{path}: no latency or skew line")
    return float(latency.group(1)), float(latency.group(2)), float(skew.group(1))


def parse_stage(path):
    lines = read_report(path)
    header = re.fullmatch(r"stage (\S+) direction (\S+) tiles (\S+)", lines[0]) if lines else None
    if not header:
        raise ReportError(f"{path}: header missing")
    stage = header.group(1)
    empty = [line.split()[1] for line in lines[1:] if line.startswith("empty ")]
    if empty:
        raise ReportError(f"stage {stage}: empty {' and '.join(empty)} list")
    if "No paths found." in (line.strip() for line in lines):
        raise ReportError(f"stage {stage}: no timed path")

    slacks = []
    negatives = []
    start = end = None
    for line in lines[1:]:
        found = re.fullmatch(rf"\s*{NUMBER}\s+slack \((MET|VIOLATED)\)", line)
        if found:
            slacks.append(float(found.group(1)))
        found = re.fullmatch(r"(Startpoint|Endpoint): (\S+).*", line)
        if found and found.group(1) == "Startpoint":
            start = found.group(2)
        elif found:
            end = found.group(2)
        found = re.fullmatch(rf"negative {NUMBER} (\S+) (\S+)", line)
        if found:
            negatives.append((float(found.group(1)), found.group(2), found.group(3)))
    if len(slacks) != 1 or start is None or end is None:
        raise ReportError(f"stage {stage}: expected one path, found {len(slacks)} slack lines")
    return {
        "stage": stage,
        "direction": header.group(2),
        "position": None if header.group(3) == "all" else int(header.group(3)),
        "slack": slacks[0],
        "start": start,
        "end": end,
        "negatives": negatives,
    }


# Every object set of the crossbar must be found, then every listed stage
# must time a path
def parse_channels(folder):
    empty = []
    for line in read_report(os.path.join(folder, "sets.txt")):
        match = re.fullmatch(r"set (\S+) (\d+) (.+)", line)
        if match:
            if int(match.group(2)) == 0:
                empty.append(f"{match.group(1)} ({match.group(3)})")
        elif not re.fullmatch(r"optional \S+ \d+", line):
            raise ReportError(f"{folder}/sets.txt: cannot parse '{line}'")
    if empty:
        raise ReportError("nothing matches " + ", ".join(empty))

    stages = []
    for line in read_report(os.path.join(folder, "stages.txt")):
        match = re.fullmatch(r"stage (\S+) (\S+) (\S+)", line)
        if not match or match.group(2) not in DIRECTIONS:
            raise ReportError(f"{folder}/stages.txt: cannot parse '{line}'")
        stages.append(parse_stage(os.path.join(folder, f"{match.group(1)}.rpt")))
    if not any(stage["position"] is None and stage["direction"] == "request" for stage in stages):
        raise ReportError("no shared request stage timed")
    return stages


# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------

def run_session(args, mode, corner, reports):
    os.makedirs(reports, exist_ok=True)
    done = os.path.join(reports, "session.done")
    if os.path.exists(done):
        os.remove(done)
    env = dict(os.environ)
    env.update({
        "FLAT_MODE": mode,
        "FLAT_CORNER": corner,
        "FLAT_REPORTS": reports,
        "FLAT_CLOCKS": "ideal" if args.ideal_clocks else "propagated",
        "FLAT_CHANNELS": "1" if (mode, corner) == TABLE_SESSION else "0",
        "FLAT_ARRAY_NETLIST": args.array_netlist,
        "FLAT_TILE_NETLIST": args.tile_netlist,
        "FLAT_ARRAY_SPEF": "" if args.no_parasitics else args.array_spef,
        "FLAT_TILE_SPEF": "" if args.no_parasitics else args.tile_spef,
    })
    command = ["sta", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
               "flow/flat_timing.tcl"]
    log_path = os.path.join(args.out, f"{mode}_{corner}.log")
    start = time.monotonic()
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, env=env, stdout=log, stderr=subprocess.STDOUT)
        _, status, usage = os.wait4(process.pid, 0)
    seconds = time.monotonic() - start
    code = os.waitstatus_to_exitcode(status)
    memory_gb = usage.ru_maxrss / 1024 / 1024
    finished = code == 0 and os.path.isfile(done)
    return finished, code, seconds, memory_gb, log_path


def last_error(log_path):
    with open(log_path, errors="replace") as handle:
        errors = [line.strip() for line in handle if line.startswith("Error")]
    return errors[-1] if errors else "no error line"


def judge_session(args, mode, corner, reports):
    result = {}
    result["setup"] = parse_single(os.path.join(reports, "setup_worst.rpt"), rf"worst slack max {NUMBER}")
    result["hold"] = parse_single(os.path.join(reports, "hold_worst.rpt"), rf"worst slack min {NUMBER}")
    result["setup_tns"] = parse_single(os.path.join(reports, "setup_total.rpt"), rf"tns max {NUMBER}")
    result["hold_tns"] = parse_single(os.path.join(reports, "hold_total.rpt"), rf"tns min {NUMBER}")
    result["unclocked"], _ = parse_check_setup(os.path.join(reports, "unclocked.rpt"),
                                               r"unclocked register/latch pin")
    result["unconstrained"], result["unconstrained_names"] = parse_check_setup(
        os.path.join(reports, "unconstrained.rpt"), r"unconstrained endpoint")
    if not args.ideal_clocks:
        result["latency"] = parse_latency(os.path.join(reports, "clock_latency.rpt"))
    result["tiles"] = parse_listing(os.path.join(reports, "tiles.txt"), "tile")
    ties = set(parse_listing(os.path.join(reports, "ties.txt"), "tie"))
    if not args.no_parasitics:
        floating = set(parse_listing(os.path.join(reports, "floating.txt"), "floating"))
        result["annotation"] = parse_annotation(os.path.join(reports, "annotation.rpt"), ties, floating)
    if (mode, corner) == TABLE_SESSION:
        try:
            result["channels"] = parse_channels(os.path.join(reports, "channels"))
        except ReportError as error:
            result["channel_error"] = str(error)
    return result


# ----------------------------------------------------------------------------
# Crossbar table
# ----------------------------------------------------------------------------

def tile_positions(tiles, expected):
    positions = {}
    for tile in tiles:
        match = TILE_NAME.fullmatch(tile)
        if not match:
            raise ReportError(f"tile instance {tile} does not name a tile position")
        positions[int(match.group(1))] = tile
    missing = sorted(set(range(expected)) - set(positions))
    extra = sorted(set(positions) - set(range(expected)))
    if len(tiles) != expected or missing or extra:
        raise ReportError(f"expected tiles 0 to {expected - 1}, found {len(tiles)}"
                          f" (missing {missing}, unexpected {extra})")
    return positions


def rst_table(header, cells):
    widths = [max(len(header[i]), *(len(cell[i]) for cell in cells)) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for cell in cells:
        lines.append("  ".join(text.ljust(width) for text, width in zip(cell, widths)).rstrip())
    lines.append(rule)
    return lines


def write_table(args, stages, estimate):
    row_tiles = args.tiles // 2
    rows = []
    for index in range(args.tiles):
        worst = {}
        for direction in DIRECTIONS:
            slacks = [stage["slack"] for stage in stages if stage["direction"] == direction
                      and stage["position"] in (index, None)]
            if not slacks:
                raise ReportError(f"tile {index}: no {direction} stage timed")
            worst[direction] = min(slacks)
        rows.append({
            "tile": index,
            "row": "upper" if index < row_tiles else "lower",
            "column": index % row_tiles,
            "request_ps": worst["request"],
            "response_ps": worst["response"],
            "crossbar_ps": min(worst["request"], worst["response"]),
            "other_channels_ps": worst["other"],
        })

    # One entry per path, with every tile position whose stages found it
    negatives = {}
    for stage in stages:
        if stage["direction"] == "other":
            continue
        for slack, start, end in stage["negatives"]:
            if slack >= 0:
                continue
            entry = negatives.setdefault((start, end), {"slack": slack, "direction": stage["direction"],
                                                        "positions": set()})
            entry["positions"].add("all" if stage["position"] is None else stage["position"])

    array_parasitics = args.array_spef if not args.no_parasitics else "no parasitics"
    tile_parasitics = args.tile_spef if not args.no_parasitics else "no parasitics"
    sources = (f"array {args.array_netlist} ({array_parasitics}), "
               f"tile {args.tile_netlist} ({tile_parasitics}) at {args.tiles} positions")

    with open(os.path.join(args.out, "crossbar_slack.csv"), "w", newline="") as handle:
        handle.write("# generated by flow/flat_timing.py\n")
        handle.write(f"# {sources}\n")
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    title = "Crossbar Setup Slack by Tile Position"
    lines = [title, "=" * len(title), ""]
    lines.append("This table is generated by flow/flat_timing.py from the array netlist")
    lines.append(f"{args.array_netlist} ({array_parasitics}) and the tile netlist")
    lines.append(f"{args.tile_netlist} ({tile_parasitics}) at each of the {args.tiles} tile positions.")
    if estimate:
        lines.append("")
        lines.append("These figures are estimates: " + ", ".join(estimate) + ".")
    lines.append("")

    section = "1. Slack by Tile Position"
    lines += [section, "-" * len(section), ""]
    lines.append("A crossbar path of a tile position is a register-to-register setup path of")
    lines.append("the counter channel that serves it, timed in functional mode at SS on the")
    lines.append("flat hierarchy. The request direction runs from the tile's request registers")
    lines.append("through its spine port registers and its queue to the SRAM inputs, and")
    lines.append("includes the credit returned to the tile. The response direction runs from")
    lines.append("the SRAM outputs through the lane select to the spine port's response")
    lines.append("registers and on into the tile. A shared stage (the arbiters, and any read or")
    lines.append("lane registers beside the macros) counts for every tile position. Other")
    lines.append("channels covers paths through the tile's sfu\\_, out\\_, cfg\\_ and batch\\_")
    lines.append("pins. The following table gives the worst slack of each in ps.")
    lines.append("")
    header = ["Tile", "Row", "Column", "Request", "Response", "Crossbar", "Other channels"]
    cells = [[str(row["tile"]), row["row"], str(row["column"])]
             + [f"{row[key]:.1f}" for key in
                ("request_ps", "response_ps", "crossbar_ps", "other_channels_ps")]
             for row in rows]
    lines += rst_table(header, cells)
    lines.append("")

    section = "2. Crossbar Paths with Negative Slack"
    lines += [section, "-" * len(section), ""]
    if negatives:
        lines.append("The following table lists the worst path into each crossbar endpoint with")
        lines.append("negative slack, and the tile positions whose stages contain it. Slacks are")
        lines.append("in ps.")
        lines.append("")
        header = ["Slack", "Direction", "Tiles", "Startpoint", "Endpoint"]
        cells = []
        for (start, end), entry in sorted(negatives.items(), key=lambda item: item[1]["slack"]):
            positions = entry["positions"]
            tiles = "all" if "all" in positions else ", ".join(str(index) for index in sorted(positions))
            cells.append([f"{entry['slack']:.1f}", entry["direction"], tiles,
                          f"``{start}``", f"``{end}``"])
        lines += rst_table(header, cells)
    else:
        lines.append("No crossbar path has negative slack.")
    with open(os.path.join(args.out, "crossbar_slack.rst"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    return rows, len(negatives)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--array-netlist", required=True)
    parser.add_argument("--array-spef", default="")
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--tiles", type=int, default=12)
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--no-parasitics", action="store_true")
    parser.add_argument("--ideal-clocks", action="store_true")
    parser.add_argument("--only", nargs="*", default=None,
                        help="sessions as MODE_CORNER, for example func_SS")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    verdicts = []
    failed = []

    def verdict(name, ok, text):
        verdicts.append(f"{'PASS' if ok else 'FAIL'}  {name:<28} {text}")
        if not ok:
            failed.append(name)

    # Estimate settings and partial runs can never pass. A partial run leaves
    # the table's figures as they are.
    estimate = []
    if args.no_parasitics:
        estimate.append("no parasitics read, estimate only")
    if args.ideal_clocks:
        estimate.append("ideal clocks, no clock tree timed")
    table_estimate = list(estimate)
    sessions = SESSIONS
    if args.only is not None:
        sessions = [session for session in SESSIONS if "_".join(session) in args.only]
        if not sessions:
            sys.exit("flat_timing.py: --only names no session")
        if len(sessions) < len(SESSIONS):
            estimate.append("only " + " ".join("_".join(session) for session in sessions) + " run")

    inputs = [args.array_netlist, args.tile_netlist]
    if not args.no_parasitics:
        inputs += [args.array_spef, args.tile_spef]
    missing = [path for path in inputs if not path or not os.path.isfile(path)]
    if missing:
        verdict("inputs", False, "missing " + " ".join(repr(path) for path in missing))
    else:
        verdict("inputs", True, " ".join(inputs))

    results = {}
    usage = []
    if not missing:
        for mode, corner in sessions:
            name = f"{mode} {corner}"
            reports = os.path.join(args.out, f"{mode}_{corner}")
            finished, code, seconds, memory_gb, log_path = run_session(args, mode, corner, reports)
            usage.append((mode, corner, seconds, memory_gb, code))
            print(f"{name}: {seconds:.0f} s, {memory_gb:.2f} GB, exit {code}", flush=True)
            if not finished:
                verdict(f"{name} session", False, f"stopped with exit code {code} at"
                        f" '{last_error(log_path)}', see {log_path}")
                continue
            try:
                results[(mode, corner)] = judge_session(args, mode, corner, reports)
            except ReportError as error:
                verdict(f"{name} reports", False, str(error))

    with open(os.path.join(args.out, "sessions.csv"), "w", newline="") as handle:
        writer = csv.writer(handle)
        writer.writerow(["mode", "corner", "seconds", "peak_memory_gb", "exit_code"])
        for mode, corner, seconds, memory_gb, code in usage:
            writer.writerow([mode, corner, f"{seconds:.0f}", f"{memory_gb:.2f}", code])

    # Per-session checks
    for (mode, corner), result in results.items():
        name = f"{mode} {corner}"
        try:
            tile_positions(result["tiles"], args.tiles)
            verdict(f"{name} tiles", True, f"{len(result['tiles'])} tile instances at positions 0 to {args.tiles - 1}")
        except ReportError as error:
            verdict(f"{name} tiles", False, str(error))

        verdict(f"{name} setup", result["setup"] >= 0,
                f"worst {result['setup']:+.2f} ps, total {result['setup_tns']:.2f} ps")
        verdict(f"{name} hold", result["hold"] >= 0,
                f"worst {result['hold']:+.2f} ps, total {result['hold_tns']:.2f} ps")
        if "latency" in result:
            low, high, skew = result["latency"]
            verdict(f"{name} clock tree", high > low > 0,
                    f"insertion delay {low:.1f} to {high:.1f} ps over the registers of both levels,"
                    f" skew {skew:.1f} ps")
        verdict(f"{name} unclocked", result["unclocked"] == 0,
                f"{result['unclocked']} register clock pins without a clock")

        # With scan_en held, the timer passes no rising edge through a clock
        # gate, so the gated flops are untimed here and timed in shift_free.
        count = result["unconstrained"]
        if mode == "shift" and count:
            free = results.get(("shift_free", corner))
            covered = free is not None and free["unconstrained"] == 0 and free["unclocked"] == 0
            verdict(f"{name} unconstrained", covered,
                    f"{count} endpoints untimed behind held clock gates, "
                    + ("all timed in shift_free " + corner if covered
                       else "shift_free " + corner + " did not time them"))
        else:
            verdict(f"{name} unconstrained", count == 0, f"{count} unconstrained endpoints")

        if "annotation" in result:
            counts, ties_found, floating_found, unexempt = result["annotation"]
            verdict(f"{name} parasitics", not unexempt,
                    f"{counts['unannotated']} unannotated and {counts['partially unannotated']}"
                    f" partially annotated drivers, {ties_found} of them tie cells and"
                    f" {floating_found} outputs without a net"
                    + (f", first {unexempt[0]}" if unexempt else ""))

    # Crossbar table
    table = results.get(TABLE_SESSION)
    if table is None:
        verdict("crossbar table", False, "functional SS session gave no reports")
    elif "channel_error" in table:
        verdict("crossbar table", False, table["channel_error"])
    else:
        try:
            tile_positions(table["tiles"], args.tiles)
            rows, negative_count = write_table(args, table["channels"], table_estimate)
            text = []
            worst_slack = None
            for key, label in (("request_ps", "request"), ("response_ps", "response"),
                               ("other_channels_ps", "other channels")):
                worst = min(rows, key=lambda row: row[key])
                text.append(f"{label} {worst[key]:+.2f} ps at tile {worst['tile']}")
                worst_slack = worst[key] if worst_slack is None else min(worst_slack, worst[key])
            verdict("crossbar table", worst_slack > 0,
                    f"{len(rows)} positions, worst " + ", ".join(text)
                    + f", {negative_count} crossbar paths negative")
        except ReportError as error:
            verdict("crossbar table", False, str(error))

    for reason in estimate:
        verdict("estimate", False, reason)

    final = "FAIL" if failed else "PASS"
    verdicts.append(f"{final}  flat timing" + (f" ({len(failed)} checks failed)" if failed else ""))
    with open(os.path.join(args.out, "verdict.txt"), "w") as handle:
        handle.write("\n".join(verdicts) + "\n")
    print("\n".join(verdicts))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
