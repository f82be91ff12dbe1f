#!/usr/bin/env python3
"""Share of a time window's cycles in which each register group takes a new value, from an RTL run of the workload."""

import argparse
import collections
import json
import os
import re
import subprocess
import sys

BENCH_INSTANCE = "larch_lsf_tb.dut"
STRIPE_INSTANCE = "larch_lsf_tb.dut.u_stripe0"
KIT_MODELS = ["AO_RVT_TT_201020.v", "INVBUF_RVT_TT_201020.v", "SEQ_RVT_TT_220101.v", "SIMPLE_RVT_TT_201020.v"]
STROBES = ("clk", "lk_valid", "lk_ready", "st_ready", "st_frame", "st_line", "st_pixel", "fs_valid")


def fail(message):
    sys.exit(f"register_activity: {message}")


def read_registers(path, scope):
    """{RTL variable under scope: [clock gate, enable] of each of its registers}, and the unnamed registers."""
    variables, unnamed = collections.defaultdict(list), 0
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["register", "variable", "clock_gate", "enable"]:
        fail(f"{path} is not a register list of power_units.py")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 4:
            fail(f"{path} line {number} is not read: {line!r}")
        if fields[1] == "-":
            unnamed += 1
            continue
        variables[f"{scope}.{fields[1]}"].append((fields[2], fields[3]))
    if not variables:
        fail(f"{path} lists no register")
    return variables, unnamed


def build(root, folder, jobs):
    design = json.load(open(os.path.join(root, "designs/larch_lsf.json")))
    flow_home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    models = [os.path.join(flow_home, "platforms/asap7/verilog/stdcell/asap7sc7p5t_" + name) for name in KIT_MODELS]
    command = ["verilator", "--binary", "--timing", "--trace", "--trace-max-array", "4096", "-j", str(jobs),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", design["bench"]["top"], "--Mdir", os.path.join(folder, "obj"),
               *design["files"], *design["bench"]["files"], *(word for model in models for word in ("-v", model)),
               os.path.join(os.path.dirname(os.path.abspath(__file__)), "register_dump.sv")]
    with open(os.path.join(folder, "build.log"), "w") as log:
        if subprocess.run(command, cwd=root, stdout=log, stderr=subprocess.STDOUT).returncode:
            fail(f"the bench does not build; see {log.name}")
    return os.path.join(folder, "obj", "V" + design["bench"]["top"])


def simulate(root, folder, program, dump):
    with open(os.path.join(folder, "run.log"), "w") as log:
        outcome = subprocess.run([program, "+test=workload", "+seed=1", "+period_ns=1", f"+register_dump={dump}"],
                                 cwd=root, stdout=log, stderr=subprocess.STDOUT, timeout=600)
    printed = [line for line in open(log.name).read().splitlines() if not line.startswith("- ")]
    if outcome.returncode or not printed or printed[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in printed):
        fail(f"the workload run fails; see {log.name}")
    return [line for line in printed if line.startswith("FIGURE")]


def read_dump(path, variables, start, end):
    """Times of new values of each variable within (start, end], the window's clock edges and the band's marks."""
    watched, strobe_ids, scope, unit = collections.defaultdict(list), {}, [], None
    found = set()
    with open(path) as dump:
        for line in dump:
            words = line.split()
            if not words:
                continue
            if words[0] == "$timescale":
                text = " ".join(words[1:-1]) if len(words) > 2 else next(dump).strip()
                match = re.match(r"(\d+)\s*(s|ms|us|ns|ps|fs)", text)
                if not match:
                    fail(f"{path}: timescale {text!r} is not read")
                unit = int(match[1]) * {"s": 1e15, "ms": 1e12, "us": 1e9, "ns": 1e6, "ps": 1e3, "fs": 1}[match[2]] / 1e6
            elif words[0] == "$scope":
                scope.append(words[2])
            elif words[0] == "$upscope":
                scope.pop()
            elif words[0] == "$var":
                code, reference = words[3], words[4]
                where = ".".join(scope)
                base = re.sub(r"\[.*", "", reference)
                key = f"{where}.{base}"
                if key in variables:
                    watched[code].append(key)
                    found.add(key)
                if where == "larch_lsf_tb" and reference in STROBES:
                    strobe_ids[code] = reference
            elif words[0] == "$enddefinitions":
                break
        if unit is None:
            fail(f"{path} states no timescale")
        if missing := sorted(set(variables) - found):
            fail(f"the dump holds no signal of {len(missing)} registers' variables, among them {', '.join(missing[:3])}")
        if set(strobe_ids.values()) != set(STROBES):
            fail(f"the dump lacks the bench's {', '.join(sorted(set(STROBES) - set(strobe_ids.values())))}")

        changes = collections.defaultdict(set)
        last, strobes, before = {}, dict.fromkeys(STROBES, 0), dict.fromkeys(STROBES, 0)
        edges, first_pixel, last_word, time = 0, None, None, 0.0
        marks = {"frame": None, "link": None}

        def close_step():
            nonlocal edges, first_pixel, last_word
            if before["clk"] == 0 and strobes["clk"] == 1:
                edges += start < time <= end
                if before["lk_valid"] and before["lk_ready"] and first_pixel is None:
                    marks["link"] = time
                if before["st_ready"] and before["st_frame"] and marks["frame"] is None:
                    marks["frame"] = time
                if before["st_ready"] and before["st_pixel"] and not before["st_frame"] and not before["st_line"]:
                    first_pixel = time if first_pixel is None else first_pixel
                if before["fs_valid"]:
                    last_word = time
            before.update(strobes)

        for line in dump:
            mark = line[0]
            if mark == "#":
                close_step()
                time = int(line[1:]) * unit
                continue
            if mark in "bBrR":
                value, code = line[1:].split()
            elif mark in "01xzXZ":
                value, code = mark, line[1:].strip()
            else:
                continue
            if code in strobe_ids:
                strobes[strobe_ids[code]] = int(value, 2) if re.fullmatch(r"[01]+", value) else 0
            if code in watched and last.get(code) != value:
                last[code] = value
                if start < time <= end:
                    for key in watched[code]:
                        changes[key].add(time)
        close_step()
    return changes, edges, first_pixel, last_word, marks


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stripe", required=True, help="register list of the stripe (power_units.py --registers)")
    parser.add_argument("--top", required=True, help="register list of the top")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--build", required=True, help="folder for the bench, its log and its dump")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--out", help="TSV of the register groups")
    parser.add_argument("--keep-dump", action="store_true")
    arguments = parser.parse_args()

    stripe, stripe_unnamed = read_registers(arguments.stripe, STRIPE_INSTANCE)
    top, top_unnamed = read_registers(arguments.top, BENCH_INSTANCE)
    variables = stripe | top
    root = os.getcwd()
    folder = os.path.abspath(arguments.build)
    os.makedirs(folder, exist_ok=True)
    program = build(root, folder, arguments.jobs)
    dump = os.path.join(folder, "registers.vcd")
    figures = simulate(root, folder, program, dump)
    changes, edges, first_pixel, last_word, marks = read_dump(dump, variables, arguments.from_ns, arguments.to_ns)
    if not arguments.keep_dump:
        os.remove(dump)
    if edges == 0:
        fail(f"no clock edge lies between {arguments.from_ns:g} and {arguments.to_ns:g} ns")

    # a group is one variable, with the copies of generate loops and wrappers taken together
    groups = collections.defaultdict(list)
    for key in variables:
        level = "stripe" if key.startswith(STRIPE_INSTANCE + ".") else "top"
        name = key.removeprefix(STRIPE_INSTANCE + ".").removeprefix(BENCH_INSTANCE + ".")
        groups[(level, re.sub(r"\[\d+\]", "[*]", name))].append(key)
    header = ["level", "group", "copies", "registers", "clock_gate", "enable", "any_copy_pct", "each_copy_pct"]
    lines = []
    for (level, name), keys in sorted(groups.items()):
        registers = [register for key in keys for register in variables[key]]
        gates = {re.sub(r"\[\d+\]", "[*]", gate) for gate, _ in registers}
        gated = "none" if gates == {"-"} else ", ".join(sorted(gates - {"-"})) + (" (part)" if "-" in gates else "")
        enables = {enable for _, enable in registers}
        enable = enables.pop() if len(enables) == 1 else "part"
        union = set().union(*(changes[key] for key in keys))
        each = sum(len(changes[key]) for key in keys) / len(keys)
        lines.append([level, name, str(len(keys)), str(len(registers)), gated, enable,
                      f"{100 * len(union) / edges:.2f}", f"{100 * each / edges:.2f}"])
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write("\n".join("\t".join(line) for line in [header] + lines) + "\n")

    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    for line in [header] + lines:
        print("  ".join(word.ljust(widths[column]) if column < 2 or column in (4, 5) else word.rjust(widths[column])
                        for column, word in enumerate(line)))
    print(f"window {arguments.from_ns:g} to {arguments.to_ns:g} ns: {edges} clock edges")
    if first_pixel is None or last_word is None:
        fail("the run shows no pixel strobe or no field word")
    print(f"loading: last link word before the first pixel at the edge of {marks['link']:g} ns, first frame strobe at {marks['frame']:g} ns")
    print(f"band by its rule: first pixel strobe at the edge of {first_pixel:g} ns, last field word at {last_word:g} ns, "
          f"so from {first_pixel - 0.5:g} to {last_word + 0.5:g} ns")
    print(f"registers without a name, not followed: {stripe_unnamed} in the stripe, {top_unnamed} at the top")
    for figure in figures:
        print(figure)


if __name__ == "__main__":
    main()
