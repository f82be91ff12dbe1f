#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a netlist in Icarus and check each bit.

The netlist's kit cells are simulated with the platform's Verilog models in every
flavour (scripts/kit_cells.py). The chains invert at every
SDFH flop (QN only), so a chain of odd length returns the pattern inverted.

Each chain is also traced in the netlist from its scan input port through buffers, scan
flops (SI to QN) and the blocks' scan pins to its scan output port, and must pass the
flops and block chains that the reports give. The shift alone cannot tell apart blocks
whose chains have equal lengths.
"""

import argparse
import os
import random
import re
import subprocess
import sys
import time

import kit_cells


# length, first and last flop of each chain, names as the netlist gives them
def chain_report(report, first=0):
    if not os.path.isfile(report):
        sys.exit(f"scan shift: no chain report {report}")
    chains = {}
    with open(report) as lines:
        for line in lines:
            found = re.fullmatch(r"chain (\d+) length (\d+) first (\S+) last (\S+)", line.strip())
            if not found:
                sys.exit(f"scan shift: unparsed line in {report}: {line.strip()}")
            chain = first + int(found.group(1))
            if chain in chains:
                sys.exit(f"scan shift: chain {chain} given twice in {report}")
            names = [name.replace("\\", "") for name in found.group(3, 4)]
            chains[chain] = (int(found.group(2)), *names)
    if not chains:
        sys.exit(f"scan shift: no chain in {report}")
    return chains


# port directions, widths and least significant bits of one module, as OpenROAD declares them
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
            ports[name] = (direction, width, int(lsb) if msb else None)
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


class NetlistError(Exception):
    pass


ESCAPE = "\\"
NAME = r"\\\S+|[A-Za-z_][\w$]*"
NETLIST_TOKEN = re.compile(rf"(?P<space>\s+)|(?P<name>{NAME})|(?P<number>\d+'[bdho][\da-fA-FxzXZ_]+|\d+)"
                           r"|(?P<symbol>[()\[\]{}.,;:=])|(?P<other>.)")


def unparsed(netlist, text, offset):
    line = text.count("\n", 0, offset) + 1
    return NetlistError(f"unparsed line {line} of {netlist}: {text.splitlines()[line - 1].strip()}")


# one statement a list of (text, offset), split at semicolons outside escaped names
def statements(netlist, text, start, end):
    statement = []
    for token in NETLIST_TOKEN.finditer(text, start, end):
        kind = token.lastgroup
        if kind == "space":
            continue
        if kind == "other":
            raise unparsed(netlist, text, token.start())
        statement.append((token.group(), token.start()))
        if token.group() in (";", "endmodule"):
            yield statement
            statement = []
    if statement:
        yield statement


# bits of an expression, msb first: a net, a bit or part select, a constant, or a concatenation
def expression(words, index, ranges):
    word = words[index]
    if word == "{":
        bits = []
        while True:
            part, index = expression(words, index + 1, ranges)
            bits += part
            if words[index] == "}":
                return bits, index + 1
            if words[index] != ",":
                raise NetlistError(word)
    found = re.fullmatch(r"(\d+)'([bdho])([\da-fA-F_]+)", word)
    if found:
        value = int(found.group(3).replace("_", ""), {"b": 2, "d": 10, "h": 16, "o": 8}[found.group(2)])
        return [f"1'b{(value >> bit) & 1}" for bit in reversed(range(int(found.group(1))))], index + 1
    if not re.fullmatch(NAME, word):
        raise NetlistError(word)
    if words[index + 1] == "[" and words[index + 3] == "]":
        return [f"{word}[{int(words[index + 2])}]"], index + 4
    if words[index + 1] == "[" and words[index + 3] == ":" and words[index + 5] == "]":
        msb, lsb = int(words[index + 2]), int(words[index + 4])
    elif word in ranges:
        msb, lsb = ranges[word]
    else:
        return [word], index + 1
    step = -1 if msb >= lsb else 1
    return [f"{word}[{bit}]" for bit in range(msb, lsb + step, step)], index + 1


# ports, bus ranges, instances (cell and the bits of each pin) and assigns of one module
def read_module(netlists, top):
    for netlist in netlists:
        with open(netlist) as net:
            text = net.read()
        found = re.search(rf"^module\s+{top}\b.*?^endmodule", text, re.MULTILINE | re.DOTALL)
        if found:
            break
    else:
        raise NetlistError(f"no module {top} in {' '.join(netlists)}")
    module = {"ports": {}, "ranges": {}, "instances": {}, "assigns": []}
    for statement in statements(netlist, text, found.start(), found.end()):
        words = [word for word, _ in statement] + [""] * 6
        try:
            if words[0] == "module" or words[0] == "endmodule":
                continue
            if words[0] in ("input", "output", "inout", "wire"):
                name = words[1]
                if words[1] == "[" and words[3] == ":" and words[5] == "]":
                    module["ranges"][words[6]] = (int(words[2]), int(words[4]))
                    name = words[6]
                if words[len(statement) - 1] != ";" or words[len(statement) - 2] != name:
                    raise NetlistError(name)
                if words[0] != "wire":
                    module["ports"][name] = words[0]
            elif words[0] == "assign":
                target, index = expression(words, 1, module["ranges"])
                if words[index] != "=":
                    raise NetlistError(words[index])
                source, index = expression(words, index + 1, module["ranges"])
                if words[index] != ";" or len(target) != len(source):
                    raise NetlistError(words[index])
                module["assigns"] += zip(source, target)
            elif words[2] == "(" and re.fullmatch(r"\w+", words[0]) and re.fullmatch(NAME, words[1]):
                pins = {}
                index = 3
                while words[index] == ".":
                    pin = words[index + 1]
                    if words[index + 2] != "(":
                        raise NetlistError(pin)
                    pins[pin], index = ([], index + 3) if words[index + 3] == ")" else \
                        expression(words, index + 3, module["ranges"])
                    if words[index] != ")" or words[index + 1] not in (",", ")"):
                        raise NetlistError(pin)
                    index += 2 if words[index + 1] == "," else 1
                if words[index:index + 2] != [")", ";"] or index + 2 != len(statement):
                    raise NetlistError(words[index])
                module["instances"][words[1]] = (words[0], pins)
            else:
                raise NetlistError(words[0])
        except (NetlistError, ValueError, IndexError):
            raise unparsed(netlist, text, statement[0][1])
    return module


# scan inputs reached through buffers
def scan_loads(net, loads, module, scan_out, block_in):
    found = []
    nets = [net]
    seen = set()
    while nets:
        net = nets.pop()
        if net in seen:
            continue
        seen.add(net)
        if re.fullmatch(rf"{scan_out}\[\d+\]", net):
            found.append(("port", int(net[len(scan_out) + 1:-1])))
        for instance, pin, bit in loads.get(net, []):
            if instance is None:
                nets.append(pin)
                continue
            cell = module["instances"][instance][0]
            if pin == "SI" and cell.startswith("SDFH"):
                found.append(("flop", instance))
            elif pin == block_in:
                found.append(("block", instance, bit))
            elif pin == "A" and re.match(r"(BUF|HB)", cell):
                nets += module["instances"][instance][1].get("Y", [])
    return found


def hop_text(hop):
    if hop[0] == "flops":
        return f"{hop[1]} flops from {hop[2]} to {hop[3]}"
    return f"{hop[1]} chain {hop[2]}"


def load_text(load, scan_out, block_in):
    if load[0] == "port":
        return f"{scan_out}[{load[1]}]"
    if load[0] == "flop":
        return f"SI of {load[1].lstrip(ESCAPE)}"
    return f"{load[1].lstrip(ESCAPE)} {block_in}[{load[2]}]"


def trace_chains(netlists, top, scan_in, scan_out, expected, block_in, block_out):
    module = read_module(netlists, top)
    for port, direction in ((scan_in, "input"), (scan_out, "output")):
        if module["ports"].get(port) != direction or port not in module["ranges"]:
            raise NetlistError(f"{top} has no {direction} bus {port}")

    # block scan pins, whose bits must count from 0 in the block's netlist
    blocks = {}
    widths = {}
    for instance, (cell, pins) in module["instances"].items():
        if block_in in pins or block_out in pins:
            if cell not in widths:
                widths[cell] = {name: width for name, (_, width, least) in module_ports(netlists, cell).items()
                                if least == 0}
            for pin in (block_in, block_out):
                if len(pins.get(pin, [])) != widths[cell].get(pin):
                    raise NetlistError(f"{instance} ({cell}) connects {len(pins.get(pin, []))} bits of {pin}, "
                                       f"its netlist declares {widths[cell].get(pin, 'no')} bits from bit 0")
            blocks[instance] = pins
    loads = {}
    for instance, (cell, pins) in module["instances"].items():
        for pin, bits in pins.items():
            for position, net in enumerate(bits):
                loads.setdefault(net, []).append((instance, pin, len(bits) - 1 - position))
    for source, target in module["assigns"]:
        loads.setdefault(source, []).append((None, target, 0))

    faults = []
    traced = 0
    for chain in sorted(expected):
        hops = []
        net = f"{scan_in}[{chain}]"
        visited = set()
        while True:
            found = scan_loads(net, loads, module, scan_out, block_in)
            if len(found) != 1:
                place = f"net {net} after {hop_text(hops[-1])}" if hops else f"{scan_in}[{chain}]"
                targets = ", ".join(load_text(load, scan_out, block_in) for load in found)
                faults.append(f"chain {chain}: {place} reaches " +
                              (f"{len(found)} scan inputs ({targets})" if found else "no scan input"))
                break
            load = found[0]
            if load[0] == "port":
                passed = ", ".join(hop_text(hop) for hop in hops) or "no flop"
                if load[1] != chain or hops != [expected[chain]]:
                    faults.append(f"chain {chain}: passes {passed} to {scan_out}[{load[1]}], "
                                  f"expected {hop_text(expected[chain])} to {scan_out}[{chain}]")
                else:
                    traced += 1
                break
            if load[1:] in visited:
                faults.append(f"chain {chain}: loops back to {load_text(load, scan_out, block_in)}")
                break
            visited.add(load[1:])
            if load[0] == "flop":
                name = load[1].lstrip(ESCAPE)
                if hops and hops[-1][0] == "flops":
                    hops[-1] = ("flops", hops[-1][1] + 1, hops[-1][2], name)
                else:
                    hops.append(("flops", 1, name, name))
                net = (module["instances"][load[1]][1].get("QN") or [None])[0]
            else:
                hops.append(("block", load[1].lstrip(ESCAPE), load[2]))
                bits = blocks[load[1]][block_out]
                net = bits[len(bits) - 1 - load[2]] if bits else None
            if net is None or net.startswith("1'b"):
                faults.append(f"chain {chain}: output of {hop_text(hops[-1])} is unconnected")
                break

    # no scan flop off the reported chains
    flops = sum(1 for cell, _ in module["instances"].values() if cell.startswith("SDFH"))
    reported = sum(hop[1] for hop in expected.values() if hop[0] == "flops")
    if flops != reported:
        faults.append(f"{flops} scan flops in {top}, {reported} on the reported chains")
    return traced, faults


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
    parser.add_argument("--block-chains", action="append", default=[], nargs=3,
                        metavar=("REPORT", "INSTANCE", "FIRST"),
                        help="a block's chain report, its chain k in INSTANCE at bit FIRST + k of the scan ports")
    parser.add_argument("--block-scan-in", default="scan_in", help="the blocks' scan input port")
    parser.add_argument("--block-scan-out", default="scan_out", help="the blocks' scan output port")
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

    # chain lengths and the flops or block chains of each from the flow's reports
    lengths = {}
    expected = {}
    reports = [(report, 0, None) for report in args.chains_report]
    reports += [(report, int(first), instance) for report, instance, first in args.block_chains]
    if not reports:
        sys.exit("scan shift: no chain report given")
    for report, first, instance in reports:
        for chain, (length, first_flop, last_flop) in chain_report(report, first).items():
            if chain in lengths:
                sys.exit(f"scan shift: chain {chain} given by two reports")
            lengths[chain] = length
            expected[chain] = ("block", instance, chain - first) if instance else \
                ("flops", length, first_flop, last_flop)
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
    holds += [(port, f"{width}'d0") for port, (direction, width, _) in sorted(ports.items())
              if direction == "input" and port not in named]

    # the chains traced through the netlist
    start = time.monotonic()
    try:
        traced, faults = trace_chains(args.netlist, args.top, args.scan_in, args.scan_out, expected,
                                      args.block_scan_in, args.block_scan_out)
    except NetlistError as error:
        traced, faults = 0, [str(error)]
    for fault in faults[:40]:
        print(f"scan trace: {fault}")
    print(f"SCAN TRACE {'FAIL' if faults else 'PASS'}: {traced} of {chains} chains as reported, "
          f"traced in {time.monotonic() - start:.0f} s")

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
    if faults:
        sys.exit("scan shift: the chains do not pass the reported flops and blocks")


if __name__ == "__main__":
    main()
