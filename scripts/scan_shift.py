#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist in Icarus and check each bit.

The netlist's kit cells are simulated with the platform's Verilog models in every
flavour (scripts/kit_cells.py). The chains invert at every
SDFH flop (QN only), so a chain of odd length returns the pattern inverted.
"""

import argparse
import os
import random
import re
import subprocess
import sys

import kit_cells


def chain_lengths(report):
    lengths = {}
    with open(report) as lines:
        for line in lines:
            found = re.match(r"chain (\d+) length (\d+)", line)
            if not found:
                sys.exit(f"scan shift: unparsed line in {report}: {line.strip()}")
            lengths[int(found.group(1))] = int(found.group(2))
    if not lengths:
        sys.exit(f"scan shift: no chain in {report}")
    return lengths


def cell_library(work):
    return kit_cells.write_library(os.path.join(work, "cells.v"))


def missing_cells(netlist, library):
    with open(library) as lib:
        known = set(re.findall(r"^\s*module\s+(\w+)", lib.read(), re.MULTILINE))
    with open(netlist) as net:
        used = set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", net.read(), re.MULTILINE))
    return sorted(used - known)


def write_bench(path, top, chains, lengths, enable, scan_in, scan_out, holds, pattern):
    cycles = len(pattern[0])
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;", "  reg clk = 0;",
             f"  reg [{chains - 1}:0] shift_in = 0;", f"  wire [{chains - 1}:0] shift_out;",
             "  integer errors = 0;", "  integer cycle;", "  always #5 clk = ~clk;", ""]
    connections = [f".{enable}(1'b1)", f".{scan_in}(shift_in)", f".{scan_out}(shift_out)"]
    connections += [f".{port}({value})" for port, value in holds]
    lines.append(f"  {top} dut (.clk(clk), {', '.join(connections)});")
    lines.append("")
    for chain in range(chains):
        bits = "".join(str(bit) for bit in reversed(pattern[chain]))
        lines.append(f"  reg [{cycles - 1}:0] pattern_{chain} = {cycles}'b{bits};")
    lines += ["", "  initial begin"]
    lines.append(f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin")
    for chain in range(chains):
        lines.append(f"      shift_in[{chain}] = pattern_{chain}[cycle];")
    lines.append("      #1;")
    for chain in range(chains):
        length = lengths[chain]
        invert = length % 2
        lines.append(f"      if (cycle >= {length} && shift_out[{chain}] !== (pattern_{chain}[cycle - {length}] ^ 1'b{invert})) begin")
        lines.append(f"        errors = errors + 1;")
        lines.append(f"        if (errors < 20) $display(\"chain {chain} cycle %0d: out %b, expected %b\", cycle, shift_out[{chain}], pattern_{chain}[cycle - {length}] ^ 1'b{invert});")
        lines.append("      end")
    lines += ["      @(posedge clk);", "      #1;", "    end",
              "    $display(\"SCAN SHIFT %s: %0d wrong bits\", errors == 0 ? \"PASS\" : \"FAIL\", errors);",
              "    $finish;", "  end", "endmodule"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains-report", required=True)
    parser.add_argument("--enable", required=True)
    parser.add_argument("--scan-in", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held during the shift")
    parser.add_argument("--model", action="append", default=[], help="macro models and their packages")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    os.makedirs(args.work, exist_ok=True)
    lengths = chain_lengths(args.chains_report)
    chains = max(lengths) + 1
    if sorted(lengths) != list(range(chains)):
        sys.exit("scan shift: the report skips a chain")
    rng = random.Random(args.seed)
    cycles = max(lengths.values()) + 64
    pattern = [[rng.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    holds = [tuple(item.split("=", 1)) for item in args.hold]

    library = cell_library(args.work)
    missing = missing_cells(args.netlist, library)
    if missing:
        with open(library, "a") as lib:
            for cell in missing:
                if not re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                    sys.exit(f"scan shift: no model for {cell}")
                lib.write(f"module {cell}(); endmodule\n")
    bench = os.path.join(args.work, "scan_shift_bench.v")
    write_bench(bench, args.top, chains, lengths, args.enable, args.scan_in, args.scan_out, holds, pattern)

    binary = os.path.join(args.work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_bench"] + args.model + \
                      [library, args.netlist, bench]
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("scan shift: compile failed\n" + result.stdout + result.stderr)
    result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=1800)
    print(result.stdout, end="")
    verdict = [line for line in result.stdout.splitlines() if line.startswith("SCAN SHIFT ")]
    if result.returncode != 0 or len(verdict) != 1 or not verdict[0].startswith("SCAN SHIFT PASS"):
        print(f"scan shift: {chains} chains of {min(lengths.values())} to {max(lengths.values())} flops failed")
        sys.exit(1)
    print(f"scan shift: {chains} chains of {min(lengths.values())} to {max(lengths.values())} flops shifted "
          f"{cycles} bits each")


if __name__ == "__main__":
    main()
