#!/usr/bin/env python3
"""Group a power table of one level by unit, by name and by netlist connectivity."""

import argparse
import collections
import glob
import gzip
import json
import math
import os
import re
import sys

PARTS = ("internal", "switching", "leakage", "total")
CATEGORIES = ("clock", "sequential", "combinational", "macro")

# units of each level, by instance name, in the order in which they are tried
WRAPPER_BIST = r".*\.u_wrapper\.(bist_\w+|compare_\w+|expect_\w+|byte_fail|byte_check|fail|u_bist_gate|u_expect_gate|u_compare_gate)\b"
REPAIR = r"(hold|place|wire|load_slew|rebuffer|split|repair|input|output|scan_out_buffer_|tst_so_buffer_|lockup)\d*(_\d+)?$"
NAMED_UNITS = {
    "lsf_stripe": [
        ("BIST", WRAPPER_BIST),
        ("BIST", r"test_\w+[\[$]"),
        ("level ingest", r"u_level_ingest\."),
        ("level store", r"u_level_store\."),
        ("kernel store and arbiter", r"u_kernel_(store|arbiter)\."),
        ("kernel read", r"u_kernel_read\."),
        ("tap lanes", r"g_lane\["),
        ("adder tree", r"u_adder_tree\."),
        ("field output", r"u_field_output\."),
        ("configuration tables", r"u_config\."),
        ("port registers and request FIFO", r"(u_request_fifo\.|(level_data|level_valid|request_\w+|hold|stripe|reset_n|stat_err)[\[$])"),
        ("clock tree", r"(clkbuf|clkload|clk_|delaybuf|u_lane_gate\.)"),
        ("scan and repair buffers", REPAIR),
    ],
    "larch_lsf": [
        ("spine link interface", r"u_spine\.u_link_interface\."),
        ("spine field return", r"u_spine\.u_field_return\."),
        ("spine BIST controller", r"u_spine\.u_bist_controller\."),
        ("spine sequencer and registers", r"u_spine\.(u_stripe_sequencer|u_registers)\."),
        ("spine reset and clock select", r"(u_spine\.|stripe_reset_delay|stripe_rst_n)"),
        ("clock distribution", r"(clkbuf|clkload|clk_repeater|scan_clk_repeater|delaybuf)"),
        ("scan and repair buffers", REPAIR),
    ],
}
CLOCK_UNIT = {"lsf_stripe": "clock tree", "larch_lsf": "clock distribution"}
MACRO_UNIT = {"fakeram_256x128": "macros", "fakeram_256x64": "macros", "lsf_stripe": "stripes"}
PHYSICAL = re.compile(r"(FILLER|DECAP|TAPCELL)")
ANONYMOUS = re.compile(r"(_\d+_|eco_\d+_|eco_inverter_\d+)$")
FILL_UNIT = "fill, decap and tap cells"
LOST_UNIT = "unattributed"


def fail(message):
    sys.exit(f"power_units: {message}")


def read_table(path):
    rows = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: the first line is not the power table's header")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            watts = [float(field) for field in fields[2:]]
        except ValueError:
            watts = []
        if len(fields) != 6 or len(watts) != 4 or not all(map(math.isfinite, watts)):
            fail(f"{path} line {number}: not an instance with four powers in watts: {line!r}")
        # the timer gives the total as the sum of its three parts
        if abs(watts[3] - sum(watts[:3])) > 1e-6 * max(watts[3], 1e-12) + 1e-15:
            fail(f"{path} line {number}: the total is not the sum of the parts")
        if fields[0] in rows:
            fail(f"{path} line {number}: {fields[0]} is listed twice")
        rows[fields[0]] = (fields[1], watts)
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_directions(paths):
    directions = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].lower()
            elif len(words) >= 2 and words[0] == "USE" and macro and pin and words[1].upper() in ("POWER", "GROUND"):
                directions[macro][pin] = "supply"
    return directions


TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+)|(\S)")


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    for escaped, plain, number, mark in TOKEN.findall(text):
        if escaped:
            yield ("name", escaped)
        elif plain:
            yield ("name", plain)
        elif number:
            yield ("number", number)
        else:
            yield ("mark", mark)


def read_netlist(path):
    """The last module of a flat netlist: its name, instances with their pins' nets, and its assignments."""
    try:
        text = gzip.open(path, "rt").read() if path.endswith(".gz") else open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    modules = list(re.finditer(r"^\s*module\s", text, re.M))
    if not modules:
        fail(f"{path} holds no module")
    stream = list(tokens(text[modules[-1].start():]))
    position = 0
    vectors = {}

    def take():
        nonlocal position
        position += 1
        return stream[position - 1]

    def peek():
        return stream[position] if position < len(stream) else ("end", "")

    def expression():
        """The nets of one connection: a name, a bit of a bus, a constant or a concatenation."""
        kind, word = take()
        if kind == "mark" and word == "{":
            nets = []
            while peek() != ("mark", "}"):
                nets += expression()
                if peek() == ("mark", ","):
                    take()
            take()
            return nets
        if kind == "number":
            return []
        if kind != "name":
            fail(f"{path}: unexpected {word!r} in a connection")
        if peek() == ("mark", "["):
            take()
            index = take()[1]
            if take() != ("mark", "]"):
                fail(f"{path}: a part select of {word} is not read")
            return [f"{word}[{index}]"]
        return [f"{word}[{bit}]" for bit in reversed(vectors[word])] if word in vectors else [word]

    take()
    design = take()[1]
    while take() != ("mark", ";"):
        pass
    instances, aliases = {}, []
    while position < len(stream):
        kind, word = take()
        if word == "endmodule":
            break
        if word in ("input", "output", "inout", "wire"):
            width = None
            if peek() == ("mark", "["):
                take()
                high = int(take()[1])
                take()
                low = int(take()[1])
                take()
                width = range(min(high, low), max(high, low) + 1)
            while True:
                name = take()[1]
                if width:
                    vectors[name] = width
                if take() == ("mark", ";"):
                    break
            continue
        if word == "assign":
            left = expression()
            take()
            right = expression()
            take()
            aliases += list(zip(left, right))
            continue
        cell, name = word, take()[1]
        if take() != ("mark", "("):
            fail(f"{path}: instance {name} of {cell} is not read")
        pins = {}
        while peek() != ("mark", ")"):
            if take() != ("mark", "."):
                fail(f"{path}: instance {name} has a connection that is not by name")
            pin = take()[1]
            take()
            pins[pin] = expression() if peek() != ("mark", ")") else []
            take()
            if peek() == ("mark", ","):
                take()
        take()
        take()
        instances[name] = (cell, pins)
    return design, instances, aliases


class Graph:
    def __init__(self, instances, aliases, directions):
        parent = {}

        def root(net):
            while parent.get(net, net) != net:
                net = parent[net]
            return net

        for left, right in aliases:
            parent[root(left)] = root(right)
        self.root = root
        self.driver, self.loads = {}, collections.defaultdict(list)
        self.inputs, self.outputs = collections.defaultdict(list), collections.defaultdict(list)
        missing = set()
        for name, (cell, pins) in instances.items():
            for pin, nets in pins.items():
                way = directions.get(cell, {}).get(pin)
                if way is None:
                    missing.add(f"{cell}/{pin}")
                    continue
                for net in map(root, nets):
                    if way == "output":
                        self.driver[net] = name
                        self.outputs[name].append(net)
                    elif way == "input":
                        self.loads[net].append(name)
                        self.inputs[name].append(net)
        if missing:
            fail(f"no LEF gives the direction of {', '.join(sorted(missing)[:5])}")

    def forward(self, start, named):
        """Units of the first named instances that the cell's outputs reach, through unnamed cells."""
        found, seen, work = collections.Counter(), {start}, [start]
        while work:
            for net in self.outputs[work.pop()]:
                for load in self.loads[net]:
                    if load in seen:
                        continue
                    seen.add(load)
                    if load in named:
                        found[named[load]] += named[load] is not None
                    else:
                        work.append(load)
        return found

    def backward(self, start, named):
        """Units of the first named instances that drive the cell's inputs, through unnamed cells."""
        found, seen, work = collections.Counter(), {start}, [start]
        while work:
            for net in self.inputs[work.pop()]:
                source = self.driver.get(net)
                if source is None or source in seen:
                    continue
                seen.add(source)
                if source in named:
                    found[named[source]] += named[source] is not None
                else:
                    work.append(source)
        return found


def majority(found, order):
    return max(found, key=lambda unit: (found[unit], -order.index(unit)))


def read_categories(path):
    groups = {}
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    for group, name in re.findall(r"^GROUP (\w+) (\S+)$", text, re.M):
        groups[name] = group
    if "sequential" not in groups.values() or "clock" not in groups.values():
        fail(f"{path} lists no sequential or no clock instance")
    return groups


def group(rows, design, instances, aliases, directions, categories):
    rules = [(unit, re.compile(pattern)) for unit, pattern in NAMED_UNITS[design]]
    order = list(dict.fromkeys([unit for unit, _ in NAMED_UNITS[design]] + [CLOCK_UNIT[design], "macros", "stripes", FILL_UNIT, LOST_UNIT]))
    unit_of, how = {}, collections.Counter()
    for name, (cell, _) in rows.items():
        if cell in MACRO_UNIT:
            unit_of[name] = MACRO_UNIT[cell]
        elif PHYSICAL.match(cell):
            unit_of[name] = FILL_UNIT
        elif categories.get(name) == "clock":
            unit_of[name] = CLOCK_UNIT[design]
        elif not ANONYMOUS.match(name):
            unit_of[name] = next((unit for unit, rule in rules if rule.match(name)), None)
    named = {name: unit for name, unit in unit_of.items() if unit and not re.match(REPAIR, name) and unit != FILL_UNIT}
    # Logic that feeds a memory macro belongs to the unit that the macro serves. A hardened block
    # ends a cone without naming a unit, so the logic around it goes to the top's own units.
    for name, (cell, _) in rows.items():
        if cell in MACRO_UNIT:
            named[name] = next((unit for unit, rule in rules if rule.match(name)), None)
    graph = Graph(instances, aliases, directions)
    for name in rows:
        if unit_of.get(name):
            how["by name" if name in named or unit_of[name] == FILL_UNIT else "by name (buffer)"] += 1
            continue
        found = +graph.forward(name, named)
        if found:
            unit_of[name] = majority(found, order)
            how["by output cone"] += 1
            continue
        found = +graph.backward(name, named)
        if found:
            unit_of[name] = majority(found, order)
            how["by input cone"] += 1
            continue
        unit_of[name] = LOST_UNIT
        how["unattributed"] += 1
    return unit_of, how, order, graph


def clock_gate_of(name, instances, graph):
    """The clock gate that a register's clock passes through, or None for a free-running clock."""
    nets = instances[name][1].get("CLK", [])
    seen = set()
    while nets and nets[0] not in seen:
        seen.add(nets[0])
        source = graph.driver.get(graph.root(nets[0]))
        if source is None:
            return None
        if instances[source][0].startswith("ICG"):
            return source
        if len(graph.inputs[source]) != 1:
            return None
        nets = graph.inputs[source]
    return None


def write_registers(path, rows, instances, graph, categories):
    """Each named register of the netlist: its RTL variable, its clock gate and whether it has an enable."""
    lines = ["register\tvariable\tclock_gate\tenable"]
    for name, (cell, _) in rows.items():
        if categories.get(name) != "sequential" or cell in MACRO_UNIT or name not in instances:
            continue
        plain = name.split("$")[0]
        variable = "" if ANONYMOUS.match(name) else re.sub(r"(\[\d+\])+$", "", plain)
        enable = "yes" if re.search(r"\$_\w*E_", name) else "no"
        lines.append("\t".join([name, variable or "-", clock_gate_of(name, instances, graph) or "-", enable]))
    with open(path, "w") as file:
        file.write("\n".join(lines) + "\n")


def category_of(name, cell, categories):
    if cell in MACRO_UNIT:
        return "macro"
    return categories.get(name, "combinational")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="power/instances.tsv of a power run")
    parser.add_argument("netlist", help="the level's final netlist (6_final.v)")
    parser.add_argument("--categories", help="power/clocks.log of the same run (default: beside the table)")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block placed in the netlist")
    parser.add_argument("--out", help="TSV of the units")
    parser.add_argument("--registers", help="TSV of the named registers with their clock gates")
    parser.add_argument("--report", help="report.json of the sign-off run, whose power figures are printed beside")
    parser.add_argument("--title", default="")
    arguments = parser.parse_args()

    figures = read_figures(arguments.report) if arguments.report else None
    rows = read_table(arguments.table)
    categories = read_categories(arguments.categories or os.path.join(os.path.dirname(arguments.table), "clocks.log"))
    design, instances, aliases = read_netlist(arguments.netlist)
    if design not in NAMED_UNITS:
        fail(f"{arguments.netlist}: no units are known for {design}")
    lefs = sorted(glob.glob(os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef/*.lef")))
    if not lefs:
        fail("no ASAP7 LEF under $FLOW_HOME")
    for path in arguments.lef:
        if not os.path.isfile(path):
            fail(f"cannot read {path}")
    directions = read_directions(lefs + arguments.lef)

    # the table and the netlist come from one database
    cells = {name for name, (cell, _) in rows.items() if not PHYSICAL.match(cell)}
    if cells != set(instances):
        extra, absent = sorted(cells - set(instances)), sorted(set(instances) - cells)
        fail(f"the table and {arguments.netlist} differ: {len(extra)} instances only in the table "
             f"({', '.join(extra[:3])}), {len(absent)} only in the netlist ({', '.join(absent[:3])})")
    for name, (cell, _) in instances.items():
        if rows[name][0] != cell:
            fail(f"{name} is a {rows[name][0]} in the table and a {cell} in the netlist")

    unit_of, how, order, graph = group(rows, design, instances, aliases, directions, categories)
    if arguments.registers:
        write_registers(arguments.registers, rows, instances, graph, categories)
    sums = collections.defaultdict(lambda: [0.0] * (len(PARTS) + len(CATEGORIES) + 1))
    for name, (cell, watts) in rows.items():
        line = sums[unit_of[name]]
        for index, value in enumerate(watts):
            line[index] += value
        line[len(PARTS) + CATEGORIES.index(category_of(name, cell, categories))] += watts[3]
        line[-1] += 1

    # every instance lands in exactly one unit
    for index, part in enumerate(PARTS):
        whole = math.fsum(watts[index] for _, watts in rows.values())
        grouped = math.fsum(line[index] for line in sums.values())
        if abs(whole - grouped) > 1e-9 * whole:
            fail(f"the units' {part} power is {grouped * 1e3:.6f} mW, the table's {whole * 1e3:.6f} mW")
    if sum(line[-1] for line in sums.values()) != len(rows):
        fail("the units do not hold every instance of the table")

    units = [unit for unit in order if unit in sums]
    cells_units = [unit for unit in units if unit not in ("macros", "stripes")]
    header = ["unit", "instances", *(f"{part}_mw" for part in PARTS), *(f"{category}_mw" for category in CATEGORIES)]
    lines = [[unit, str(int(sums[unit][-1])), *(f"{value * 1e3:.4f}" for value in sums[unit][:-1])] for unit in units]
    for label, members in (("standard cells", cells_units), ("all", units)):
        total = [math.fsum(sums[unit][index] for unit in members) for index in range(len(PARTS) + len(CATEGORIES))]
        lines.append([label, str(int(sum(sums[unit][-1] for unit in members))), *(f"{value * 1e3:.4f}" for value in total)])
    if arguments.out:
        with open(arguments.out, "w") as file:
            file.write("\n".join("\t".join(line) for line in [header] + lines) + "\n")

    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    print(f"power by unit of {design}{': ' + arguments.title if arguments.title else ''} ({arguments.table})")
    for line in [header] + lines:
        print("  ".join(word.ljust(widths[0]) if column == 0 else word.rjust(widths[column]) for column, word in enumerate(line)))
    anonymous = sum(count for kind, count in how.items() if kind in ("by output cone", "by input cone", "unattributed"))
    print(f"instances {len(rows)}: " + ", ".join(f"{kind} {how[kind]}" for kind in ("by name", "by name (buffer)", "by output cone", "by input cone", "unattributed")) +
          f" (of {anonymous} unnamed)")
    print("sum check: the units add up to the table's internal, switching, leakage and total power")
    if figures:
        print(f"sign-off figures ({arguments.report}): " + ", ".join(f"{name} {value:.4f}" for name, value in figures.items()))


def read_figures(path):
    """Sign-off's power figures of the run, read before any table is written."""
    try:
        figures = json.load(open(path))["figures"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        fail(f"cannot read the figures of {path}: {error}")
    if not isinstance(figures, dict):
        fail(f"cannot read the figures of {path}")
    names = ["power_mw", *(f"{part}_power_mw" for part in ("internal", "switching", "leakage", *CATEGORIES)), "workload_ns"]
    if missing := [name for name in names if not isinstance(figures.get(name), (int, float))]:
        fail(f"{path} gives no {', '.join(missing)}")
    return {name: figures[name] for name in names}


if __name__ == "__main__":
    main()
