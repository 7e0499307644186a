#!/usr/bin/env python3
# ============================================================================
# scan_check_array.py    Shift simulation through every array scan chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_check  # noqa: E402

PROJECT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SRAM_MODEL = os.path.join(PROJECT, "tb", "fakeram_256x64.sv")


def fail(message):
    print(f"scan_check_array: {message}")
    print("SCAN CHECK FAIL")
    sys.exit(1)


def read_text(path):
    if not os.path.isfile(path):
        fail(f"{path} is missing")
    with open(path) as handle:
        return handle.read()


# Array chains file, one line a chain:
#   chain  spine_flops  first_flop  last_flop  tile_chain  tile ...
def read_array_chains(path):
    chains = {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if not fields:
            continue
        if len(fields) < 6:
            fail(f"{path}: short line '{line}'")
        chains[int(fields[0])] = {
            "spine_flops": int(fields[1]),
            "tile_chain": int(fields[4]),
            "tiles": [name.replace("\\", "") for name in fields[5:]],
        }
    if not chains or sorted(chains) != list(range(len(chains))):
        fail(f"{path} does not list chains 0 to n-1")
    return [chains[chain] for chain in range(len(chains))]


# Tile instances and the width of each of their ports, taken from the
# connections of the first instance in the netlist.
def read_tiles(text):
    names = [name.lstrip("\\") for name in re.findall(r"^\s*eca_tile\s+(\\\S+|\w+)\s*\(", text, re.M)]
    if not names:
        fail("the netlist has no eca_tile instance")
    start = re.search(r"^\s*eca_tile\s", text, re.M).end()
    body = text[start:text.find(");", start)]
    widths = {}
    for name, connection in re.findall(r"\.(\w+)\(((?:\{[^}]*\})|[^()]*)\)", body):
        if connection.startswith("{"):
            widths[name] = len(re.findall(r"(?:\\\S+\s|[^\s,{}]+)", connection[1:-1]))
        else:
            widths[name] = 1
    return names, widths


def write_tile_model(path, widths, lengths):
    if widths.get("scan_in") != len(lengths) or widths.get("scan_out") != len(lengths):
        fail(f"the tile has {widths.get('scan_in')} scan inputs, its chains file {len(lengths)} chains")
    ports = sorted(widths)
    lines = [
        "`timescale 1ns/10ps",
        f"module eca_tile ({', '.join(ports)});",
    ]
    # Only scan_out is driven. The tile's other outputs float, so that any
    # path from them into a chain reads as z or x.
    for name in ports:
        direction = "output" if name == "scan_out" else "input"
        width = f" [{widths[name] - 1}:0]" if widths[name] > 1 else ""
        lines.append(f"  {direction}{width} {name};")
    lines.append("")
    for chain, length in enumerate(lengths):
        lines.append(f"  reg [{length - 1}:0] chain_{chain};")
    lines += [
        "",
        "  always @(posedge clk) begin",
        "    if (scan_en === 1'b1) begin",
    ]
    for chain, length in enumerate(lengths):
        shifted = f"{{chain_{chain}[{length - 2}:0], scan_in[{chain}]}}" if length > 1 else f"scan_in[{chain}]"
        lines.append(f"      chain_{chain} <= {shifted};")
    lines.append("    end else begin")
    for chain, length in enumerate(lengths):
        lines.append(f"      chain_{chain} <= {{{length}{{1'bx}}}};")
    lines += [
        "    end",
        "  end",
        "",
    ]
    # Every scan flop of the tile gives QN, so a chain of odd length inverts.
    # The output changes a little after the edge, as the scan inputs of the
    # netlist's flops are read a little after it.
    for chain, length in enumerate(lengths):
        lines.append(f"  assign #{scan_check.SCAN_INPUT_DELAY} scan_out[{chain}] = "
                     f"chain_{chain}[{length - 1}] ^ 1'b{length % 2};")
    lines.append("endmodule")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--tile-chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="eca_array")
    args = parser.parse_args()

    models = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    os.makedirs(args.work, exist_ok=True)
    text = read_text(args.netlist)
    read_text(args.tile_chains)
    tile_lengths = scan_check.read_chains(args.tile_chains)
    chains = read_array_chains(args.chains)

    # Every chain of every tile must be passed exactly once.
    tiles, widths = read_tiles(text)
    passed = sorted((tile, chain["tile_chain"]) for chain in chains for tile in chain["tiles"])
    expected = sorted((tile, bit) for tile in tiles for bit in range(len(tile_lengths)))
    if passed != expected:
        fail(f"the chains file passes {len(passed)} tile chains, the netlist has {len(expected)}")

    lengths = []
    inversions = []
    for chain in chains:
        tile_flops = len(chain["tiles"]) * tile_lengths[chain["tile_chain"]]
        tile_inversions = len(chain["tiles"]) * (tile_lengths[chain["tile_chain"]] % 2)
        lengths.append(tile_flops + chain["spine_flops"])
        inversions.append((tile_inversions + chain["spine_flops"]) % 2)

    generator = random.Random(7)
    cycles = max(lengths) + scan_check.CHECKED_BITS
    head = [1] * 8 + [0] * 8 + [1, 0] * 8
    patterns = [head + [generator.randint(0, 1) for _ in range(cycles - len(head))] for _ in lengths]

    netlist = os.path.join(args.work, "netlist.v")
    flops = scan_check.prepare_netlist(args.netlist, netlist)
    spine_flops = sum(chain["spine_flops"] for chain in chains)
    if flops != spine_flops:
        fail(f"{flops} scan flops in the netlist, {spine_flops} in the chain list")

    tile_model = os.path.join(args.work, "eca_tile_model.v")
    write_tile_model(tile_model, widths, tile_lengths)

    bench = os.path.join(args.work, "scan_check_tb.v")
    scan_check.write_bench(bench, args.top, scan_check.read_ports(args.netlist, args.top),
                           lengths, patterns, inversions)

    binary = os.path.join(args.work, "scan_check.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_check_tb",
                       bench, netlist, tile_model, SRAM_MODEL]
    compile_command += [os.path.join(models, name) for name in scan_check.CELL_MODELS]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    if result.returncode or errors:
        print("\n".join(errors[:20]) or result.stderr[-2000:])
        fail("the netlist does not compile")

    for chain, (length, inverted) in enumerate(zip(lengths, inversions)):
        print(f"chain {chain}: {len(chains[chain]['tiles'])} tiles on tile chain "
              f"{chains[chain]['tile_chain']}, {chains[chain]['spine_flops']} spine flops, "
              f"{length} in all, {'inverting' if inverted else 'not inverting'}")
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode or "SCAN CHECK PASS" not in result.stdout:
        sys.exit(1)


if __name__ == "__main__":
    main()
