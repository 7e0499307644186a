#!/usr/bin/env python3
# ============================================================================
# scan_check.py    Shift simulation through every tile scan chain
# ============================================================================

import argparse
import os
import random
import re
import subprocess
import sys

CELL_MODELS = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]

# Scan inputs are read through this net delay, in ns. The cell models have
# no clock-to-output delay, so without it a flop whose clock comes through
# more tree stages than its predecessor's would take the new value in the
# same time step.
SCAN_INPUT_DELAY = 0.1

# Bits checked at scan_out of every chain after it has filled
CHECKED_BITS = 300


def read_chains(path):
    lengths = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                lengths[int(fields[0])] = int(fields[1])
    if sorted(lengths) != list(range(len(lengths))) or not lengths:
        sys.exit(f"scan_check: {path} does not list chains 0 to n-1")
    return [lengths[chain] for chain in range(len(lengths))]


def prepare_netlist(source, target):
    with open(source) as handle:
        text = handle.read()

    # The kit ships behavioural models for RVT only. The other flavours have
    # the same function, so their cells are simulated as the RVT ones.
    text = re.sub(r"(_ASAP7_75t_)(?:L|SL)\b", r"\1R", text)

    delayed = []

    def delay_scan_input(match):
        delayed.append(match.group(1))
        return f".SI(scan_input_delayed_{len(delayed) - 1})"

    text = re.sub(r"\.SI\(\s*(\\\S+\s|[^\s()]+)\s*\)", delay_scan_input, text)
    if not delayed:
        sys.exit("scan_check: the netlist has no scan flop")
    wires = "".join(
        f" wire #{SCAN_INPUT_DELAY} scan_input_delayed_{index} = {net.strip()} ;\n"
        for index, net in enumerate(delayed))
    declarations = list(re.finditer(r"^\s*wire\s[^;]*;\n", text, re.M))
    position = declarations[-1].end() if declarations else text.find(");") + 3
    text = text[:position] + wires + text[position:]
    with open(target, "w") as handle:
        handle.write(text)
    return len(delayed)


def read_ports(netlist, top):
    with open(netlist) as handle:
        text = handle.read()
    start = text.find(f"module {top} ")
    end = text.find(");", start)
    body = text[end:text.find("endmodule", end)]
    ports = []
    for direction, width, name in re.findall(r"^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+)\s*;", body, re.M):
        size = 1
        if width:
            high, low = map(int, width[1:-1].split(":"))
            size = abs(high - low) + 1
        ports.append((direction, size, name))
    return ports


def write_bench(path, top, ports, lengths, patterns, inversions=None):
    chains = len(lengths)
    longest = max(lengths)
    cycles = longest + CHECKED_BITS
    lines = [
        "`timescale 1ns/10ps",
        "module scan_check_tb;",
        "  reg clk = 1'b0;",
        "  reg scan_en = 1'b1;",
        f"  reg [{chains - 1}:0] scan_in = 0;",
        f"  wire [{chains - 1}:0] scan_out;",
    ]
    connections = []
    for direction, size, name in ports:
        if name in ("clk", "scan_en", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif direction == "input":
            connections.append(f".{name}({size}'b0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {top} dut ({', '.join(connections)});")
    lines.append("")
    for chain in range(chains):
        bits = "".join(str(bit) for bit in reversed(patterns[chain]))
        lines.append(f"  localparam [{cycles - 1}:0] PATTERN_{chain} = {cycles}'b{bits};")
    lines += [
        "",
        "  integer cycle;",
        "  integer errors = 0;",
        f"  integer checked [0:{chains - 1}];",
        "",
        "  always #5 clk = ~clk;",
        "",
        "  initial begin",
    ]
    for chain in range(chains):
        lines.append(f"    checked[{chain}] = 0;")
    lines += [
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
    ]
    for chain in range(chains):
        lines.append(f"      scan_in[{chain}] = PATTERN_{chain}[cycle];")
    lines.append("      @(posedge clk);")
    lines.append("      #2;")
    if inversions is None:
        inversions = [length % 2 for length in lengths]
    for chain, length in enumerate(lengths):
        inverted = inversions[chain]
        lines += [
            f"      if (cycle >= {length - 1} && cycle - {length - 1} < {CHECKED_BITS}) begin",
            f"        checked[{chain}] = checked[{chain}] + 1;",
            f"        if (scan_out[{chain}] !== (PATTERN_{chain}[cycle - {length - 1}] ^ 1'b{inverted})) begin",
            "          errors = errors + 1;",
            "          if (errors <= 10)",
            f"            $display(\"chain {chain}: cycle %0d scan_out %b, expected %b\", cycle, scan_out[{chain}],",
            f"                     PATTERN_{chain}[cycle - {length - 1}] ^ 1'b{inverted});",
            "        end",
            "      end",
        ]
    lines += [
        "      @(negedge clk);",
        "    end",
    ]
    for chain, length in enumerate(lengths):
        lines.append(f"    $display(\"chain {chain}: {length} flops, %0d bits checked\", checked[{chain}]);")
    lines += [
        "    if (errors == 0)",
        "      $display(\"SCAN CHECK PASS\");",
        "    else",
        "      $display(\"SCAN CHECK FAIL: %0d bits wrong\", errors);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--top", default="eca_tile")
    args = parser.parse_args()

    models = os.path.join(os.environ["FLOW_HOME"], "platforms/asap7/verilog/stdcell")
    os.makedirs(args.work, exist_ok=True)
    lengths = read_chains(args.chains)

    # Every chain gets a run of ones, a run of zeros, alternation and then
    # random bits from a fixed seed.
    generator = random.Random(7)
    cycles = max(lengths) + CHECKED_BITS
    head = [1] * 8 + [0] * 8 + [1, 0] * 8
    patterns = [head + [generator.randint(0, 1) for _ in range(cycles - len(head))] for _ in lengths]

    netlist = os.path.join(args.work, "netlist.v")
    flops = prepare_netlist(args.netlist, netlist)
    if flops != sum(lengths):
        print(f"scan_check: {flops} scan flops in the netlist, {sum(lengths)} in the chain list")
        print("SCAN CHECK FAIL")
        sys.exit(1)

    bench = os.path.join(args.work, "scan_check_tb.v")
    write_bench(bench, args.top, read_ports(args.netlist, args.top), lengths, patterns)

    binary = os.path.join(args.work, "scan_check.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_check_tb", bench, netlist]
    compile_command += [os.path.join(models, name) for name in CELL_MODELS]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    errors = [line for line in result.stderr.splitlines() if "error" in line.lower()]
    if result.returncode or errors:
        print("\n".join(errors[:20]) or result.stderr[-2000:])
        print("SCAN CHECK FAIL: the netlist does not compile")
        sys.exit(1)

    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True)
    print(result.stdout, end="")
    if result.returncode or "SCAN CHECK PASS" not in result.stdout:
        sys.exit(1)


if __name__ == "__main__":
    main()
