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
import time

import kit_cells


def chain_lengths(report, first=0):
    if not os.path.isfile(report):
        sys.exit(f"scan shift: no chain report {report}")
    lengths = {}
    with open(report) as lines:
        for line in lines:
            found = re.match(r"chain (\d+) length (\d+)", line)
            if not found:
                sys.exit(f"scan shift: unparsed line in {report}: {line.strip()}")
            chain = first + int(found.group(1))
            if chain in lengths:
                sys.exit(f"scan shift: chain {chain} given twice in {report}")
            lengths[chain] = int(found.group(2))
    if not lengths:
        sys.exit(f"scan shift: no chain in {report}")
    return lengths


# port directions and widths of one module, from the declarations that OpenROAD writes
def module_ports(netlists, top):
    for netlist in netlists:
        with open(netlist) as net:
            text = net.read()
        found = re.search(rf"^module\s+{top}\s*\((.*?)^endmodule", text, re.MULTILINE | re.DOTALL)
        if not found:
            continue
        ports = {}
        for direction, msb, lsb, name in re.findall(
                r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\w+)\s*;", found.group(1), re.MULTILINE):
            width = abs(int(msb) - int(lsb)) + 1 if msb else 1
            ports[name] = (direction, width)
        if not ports:
            sys.exit(f"scan shift: no port declarations of {top} in {netlist}")
        return ports
    sys.exit(f"scan shift: no module {top} in {' '.join(netlists)}")


def cell_library(work):
    return kit_cells.write_library(os.path.join(work, "cells.v"))


def missing_cells(netlists, library):
    with open(library) as lib:
        known = set(re.findall(r"^\s*module\s+(\w+)", lib.read(), re.MULTILINE))
    used = set()
    for netlist in netlists:
        with open(netlist) as net:
            used |= set(re.findall(r"^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(", net.read(), re.MULTILINE))
    return sorted(used - known)


def write_bench(path, top, clock, chains, lengths, enable, scan_in, scan_out, holds, pattern):
    cycles = len(pattern[0])
    lines = ["`timescale 1ns/1ps", "module scan_shift_bench;", "  reg clk = 0;",
             f"  reg [{chains - 1}:0] shift_in = 0;", f"  wire [{chains - 1}:0] shift_out;",
             "  integer errors = 0;", "  integer cycle;", "  always #5 clk = ~clk;", ""]
    connections = [f".{clock}(clk)", f".{enable}(1'b1)", f".{scan_in}(shift_in)", f".{scan_out}(shift_out)"]
    connections += [f".{port}({value})" for port, value in holds]
    lines.append(f"  {top} dut ({', '.join(connections)});")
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
    parser.add_argument("--netlist", required=True, action="append",
                        help="the top's netlist, then the netlists of its hardened blocks")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains-report", action="append", default=[],
                        help="the flow's chain report, chain numbers as the scan ports number them")
    parser.add_argument("--block-chains", action="append", default=[], nargs=2, metavar=("REPORT", "FIRST"),
                        help="a block's chain report, its chain k at bit FIRST + k of the scan ports")
    parser.add_argument("--clock", default="clk", help="the port that takes the shift clock")
    parser.add_argument("--enable", required=True)
    parser.add_argument("--scan-in", required=True)
    parser.add_argument("--scan-out", required=True)
    parser.add_argument("--hold", action="append", default=[],
                        help="PORT=VALUE held during the shift; every other input is held at 0")
    parser.add_argument("--model", action="append", default=[], help="macro models and their packages")
    parser.add_argument("--work", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the simulation")
    args = parser.parse_args()

    for netlist in args.netlist:
        if not os.path.isfile(netlist):
            sys.exit(f"scan shift: no netlist {netlist}")
    os.makedirs(args.work, exist_ok=True)

    # chain lengths from the flow's reports
    lengths = {}
    reports = [(report, 0) for report in args.chains_report]
    reports += [(report, int(first)) for report, first in args.block_chains]
    if not reports:
        sys.exit("scan shift: no chain report given")
    for report, first in reports:
        for chain, length in chain_lengths(report, first).items():
            if chain in lengths:
                sys.exit(f"scan shift: chain {chain} given by two reports")
            lengths[chain] = length
    chains = max(lengths) + 1
    if sorted(lengths) != list(range(chains)):
        missing = sorted(set(range(chains)) - set(lengths))
        sys.exit(f"scan shift: the reports skip chains {missing}")

    # the scan ports must carry exactly the reported chains
    ports = module_ports(args.netlist, args.top)
    for port, direction in ((args.scan_in, "input"), (args.scan_out, "output"), (args.enable, "input"),
                            (args.clock, "input")):
        if ports.get(port, ("", 0))[0] != direction:
            sys.exit(f"scan shift: {args.top} has no {direction} {port}")
    for port in (args.scan_in, args.scan_out):
        if ports[port][1] != chains:
            sys.exit(f"scan shift: {port} has {ports[port][1]} bits for {chains} reported chains")
    holds = [tuple(item.split("=", 1)) for item in args.hold]
    for port, _ in holds:
        if ports.get(port, ("", 0))[0] != "input":
            sys.exit(f"scan shift: {args.top} has no input {port} to hold")
    named = {args.clock, args.enable, args.scan_in} | {port for port, _ in holds}
    holds += [(port, f"{width}'d0") for port, (direction, width) in sorted(ports.items())
              if direction == "input" and port not in named]

    rng = random.Random(args.seed)
    cycles = max(lengths.values()) + 64
    pattern = [[rng.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]

    library = cell_library(args.work)
    missing = missing_cells(args.netlist, library)
    if missing:
        with open(library, "a") as lib:
            for cell in missing:
                if not re.match(r"(TAPCELL|FILLER|DECAP)", cell):
                    sys.exit(f"scan shift: no model for {cell}")
                lib.write(f"module {cell}(); endmodule\n")
    bench = os.path.join(args.work, "scan_shift_bench.v")
    write_bench(bench, args.top, args.clock, chains, lengths, args.enable, args.scan_in, args.scan_out, holds,
                pattern)

    binary = os.path.join(args.work, "scan_shift.vvp")
    compile_command = ["iverilog", "-g2012", "-o", binary, "-s", "scan_shift_bench"] + args.model + \
                      [library] + args.netlist + [bench]
    start = time.monotonic()
    result = subprocess.run(compile_command, capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit("scan shift: compile failed\n" + result.stdout + result.stderr)
    compiled = time.monotonic()
    try:
        result = subprocess.run(["vvp", "-n", binary], capture_output=True, text=True, timeout=args.timeout)
    except subprocess.TimeoutExpired:
        sys.exit(f"scan shift: simulation timed out after {args.timeout} s")
    finished = time.monotonic()
    print(result.stdout, end="")
    print(f"scan shift: compiled in {compiled - start:.0f} s, simulated in {finished - compiled:.0f} s")
    verdict = [line for line in result.stdout.splitlines() if line.startswith("SCAN SHIFT ")]
    if result.returncode != 0 or len(verdict) != 1 or not verdict[0].startswith("SCAN SHIFT PASS"):
        print(f"scan shift: {chains} chains of {min(lengths.values())} to {max(lengths.values())} flops failed")
        sys.exit(1)
    print(f"scan shift: {chains} chains of {min(lengths.values())} to {max(lengths.values())} flops shifted "
          f"{cycles} bits each")


if __name__ == "__main__":
    main()
