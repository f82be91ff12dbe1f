"""Hold a level's hand-off views against its final layout and its timing: the abstract, netlist, GDS
and SPEF against the database, each corner's Liberty views (the core clock's, and at the top the scan
clock's) against the layout's own timing at that corner, at the top the flat timing of both levels,
and each mode's hand-off SDC against the mode's constraints as sign-off reads them."""

import argparse
import hashlib
import itertools
import re
import sys
from pathlib import Path

# the nominal conditions of the kit's libraries at each corner
CORNER_CONDITIONS = {"slow": (0.63, 100.0), "typical": (0.70, 25.0), "fast": (0.77, 0.0)}
TOLERANCE_PS = 0.5
SHOWN = 5


class Check:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def result(self, part, good, message, details=()):
        print(f"{'PASS' if good else 'FAIL'} {part}: {message}")
        for line in list(details)[:SHOWN]:
            print(f"     {line}")
        if good:
            self.passed += 1
        else:
            self.failed.append(part)


def require(path):
    if not path.is_file() or path.stat().st_size == 0:
        raise FileNotFoundError(f"missing or empty {path}")
    return path


def read_text(path):
    return require(path).read_text(errors="replace")


# liberty

LIBERTY_TOKEN = re.compile(r'\s*(?:(/\*.*?\*/)|("(?:[^"\\]|\\.)*")|([{}();:,])|([^\s{}();:,"]+))', re.S)


def liberty_tokens(text):
    position = 0
    while position < len(text):
        match = LIBERTY_TOKEN.match(text, position)
        if not match or match.end() == position:
            break
        position = match.end()
        if match.group(1) is None:
            yield match.group(2) or match.group(3) or match.group(4)


def parse_liberty(text):
    tokens = list(liberty_tokens(text))
    index = 0

    def group():
        nonlocal index
        node = {"type": tokens[index], "args": [], "attrs": {}, "groups": []}
        index += 2
        while tokens[index] != ")":
            if tokens[index] != ",":
                node["args"].append(tokens[index].strip('"'))
            index += 1
        index += 1
        if tokens[index] == ";":
            index += 1
            return node
        index += 1
        while tokens[index] != "}":
            if tokens[index + 1] == ":":
                key = tokens[index]
                index += 2
                value = []
                # OpenSTA writes the cell's area without a closing semicolon
                while tokens[index] not in (";", "}") and not (value and tokens[index + 1] == ":"):
                    value.append(tokens[index])
                    index += 1
                if tokens[index] == ";":
                    index += 1
                node["attrs"][key] = " ".join(value).strip('"')
            else:
                node["groups"].append(group())
        index += 1
        return node

    return group()


def liberty_pins(node, pins):
    for child in node["groups"]:
        if child["type"] == "pin":
            pins[child["args"][0]] = child
        elif child["type"] == "bus":
            liberty_pins(child, pins)
    return pins


def arc_table(arc, name):
    for child in arc["groups"]:
        if child["type"] == name:
            values = [child2 for child2 in child["groups"] if child2["type"] == "values"]
            index = [child2 for child2 in child["groups"] if child2["type"] == "index_1"]
            numbers = [float(value) for value in values[0]["args"][0].split(",")]
            axis = [float(value) for value in index[0]["args"][0].split(",")] if index else None
            return axis, numbers
    return None


def table_value(table, load):
    axis, values = table
    if axis is None:
        return values[0]
    for position in range(len(axis) - 1):
        if load <= axis[position + 1] or position == len(axis) - 2:
            low, high = axis[position], axis[position + 1]
            return values[position] + (values[position + 1] - values[position]) * (load - low) / (high - low)


# the layout's figures, written by scripts/views_check.tcl

def read_layout(work):
    die = None
    pins = {}
    for line in read_text(work / "layout.tsv").splitlines():
        fields = line.split("\t")
        if fields[0] == "die":
            die = [float(value) for value in fields[1:5]]
        elif fields[0] == "pin":
            shapes = set()
            for shape in fields[4:]:
                layer, *corners = shape.split()
                shapes.add((layer, *(round(float(value), 3) for value in corners)))
            pins[fields[1]] = {"io": fields[2], "use": fields[3], "shapes": shapes}
    if die is None or not pins:
        raise ValueError(f"{work / 'layout.tsv'} has no outline or no pins")
    return die, pins


def read_port_slacks(path):
    clocks = {}
    ports = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "clock":
            clocks[fields[1]] = (float(fields[2]), tuple(fields[3].split()))
        elif fields[0] == "port":
            values = [None if value == "none" else float(value) for value in fields[3:7]]
            ports[fields[1]] = {"direction": fields[2], "setup": values[0:2], "hold": values[2:4]}
    if not ports:
        raise ValueError(f"{path} lists no port")
    return clocks, ports


def read_clock_latency(path):
    """{(edge, side): ps} of the network latency in a report_clock_latency -include_internal_latency report,
    each number's column found by where it ends under the min and max heads."""
    latency = {}
    edge = None
    columns = None
    for line in read_text(path).splitlines():
        heading = re.match(r"^(rise|fall) -> \1$", line)
        if heading:
            edge = heading.group(1)
        elif edge and line.split() == ["min", "max"]:
            columns = {"min": line.index("min") + 3, "max": line.index("max") + 3}
        elif edge and columns and "network latency" in line:
            number = re.match(r"^(\s*)(-?[\d.]+)", line)
            end = number.end()
            side = min(columns, key=lambda key: abs(columns[key] - end))
            latency[(edge, side)] = float(number.group(2))
    if len(latency) != 4:
        raise ValueError(f"{path} gives {len(latency)} of the 4 network latencies")
    return latency


# lef

def parse_lef(text, design):
    macro = re.search(rf"^MACRO {re.escape(design)}\s*$(.*?)^END {re.escape(design)}\s*$", text, re.S | re.M)
    if not macro:
        raise ValueError(f"no MACRO {design}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE ([\d.]+) BY ([\d.]+) ;", body, re.M)
    pins = {}
    for pin in re.finditer(r"^  PIN (\S+)\s*$(.*?)^  END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+) ;", pin.group(2))
        use = re.search(r"USE (\w+) ;", pin.group(2))
        shapes = set()
        layer = None
        for line in pin.group(2).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes.add((layer, *(round(float(value), 3) for value in words[1:5])))
        pins[pin.group(1)] = {"direction": direction.group(1) if direction else None,
                              "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    obstructions = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.S | re.M)
    obstruction_layers = set(re.findall(r"LAYER (\S+) ;", obstructions.group(1))) if obstructions else set()
    return (float(size.group(1)), float(size.group(2))) if size else None, pins, obstruction_layers


LEF_DIRECTION = {"INPUT": "input", "OUTPUT": "output", "INOUT": "inout"}
LAYOUT_USE = {"POWER": "POWER", "GROUND": "GROUND"}


def check_lef(check, args, design, die, layout_pins):
    lef_path = args.views / f"{design}.lef"
    size, pins, obstruction_layers = parse_lef(read_text(lef_path), design)
    width, height = die[2] - die[0], die[3] - die[1]
    check.result("lef size", size is not None and abs(size[0] - width) < 0.001 and abs(size[1] - height) < 0.001,
                 f"{size} against the die's {width:.3f} by {height:.3f} um")

    wrong = []
    for name in sorted(set(pins) | set(layout_pins)):
        if name not in pins:
            wrong.append(f"{name}: in the layout, not in the LEF")
            continue
        if name not in layout_pins:
            wrong.append(f"{name}: in the LEF, not in the layout")
            continue
        pin, layout = pins[name], layout_pins[name]
        if pin["direction"] != layout["io"]:
            wrong.append(f"{name}: direction {pin['direction']}, {layout['io']} in the layout")
        if LAYOUT_USE.get(layout["use"], "SIGNAL") != LAYOUT_USE.get(pin["use"], "SIGNAL"):
            wrong.append(f"{name}: use {pin['use']}, {layout['use']} in the layout")
        if layout["shapes"] and layout["shapes"] != pin["shapes"]:
            missing = sorted(layout["shapes"] - pin["shapes"])
            extra = sorted(pin["shapes"] - layout["shapes"])
            wrong.append(f"{name}: shapes differ, layout only {missing[:2]}, LEF only {extra[:2]}")
    signal = [name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")]
    supply = [name for name, pin in pins.items() if pin["use"] in ("POWER", "GROUND")]
    check.result("lef pins", not wrong,
                 f"{len(pins)} pins ({len(signal)} signal, {len(supply)} supply) against {len(layout_pins)} in the layout"
                 f", {len(wrong)} differ", wrong)

    fresh = args.work / f"{design}.lef"
    view_text, fresh_text = read_text(lef_path), read_text(fresh)
    if view_text == fresh_text:
        check.result("lef layout", True, f"equal to the abstract written afresh from the database "
                     f"({len(obstruction_layers)} obstructed layers)")
    else:
        wrong = lef_cover(view_text, fresh_text)
        check.result("lef layout", not wrong, "differs from the abstract written afresh from the database only in "
                     "obstructions that cover the abstract's" if not wrong else
                     "differs from the abstract written afresh from the database", wrong)
    return pins


def obstruction_rects(text):
    section = re.search(r"^  OBS\s*$(.*?)^  END\s*$", text, re.S | re.M)
    rects, layer = {}, None
    for line in (section.group(1).splitlines() if section else []):
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            rects.setdefault(layer, []).append(tuple(float(value) for value in words[1:5]))
    return rects


# A level that keeps a released LEF passes when its view and the fresh abstract agree outside their
# obstructions, and each obstruction of the fresh abstract lies inside one of the view's on its layer.
def lef_cover(view_text, fresh_text):
    outside = [re.sub(r"^  OBS\s*$.*?^  END\s*$", "", text, flags=re.S | re.M) for text in (view_text, fresh_text)]
    if outside[0] != outside[1]:
        return ["the LEF and the fresh abstract differ outside their obstructions"]
    view, fresh = obstruction_rects(view_text), obstruction_rects(fresh_text)
    wrong = []
    for layer, rects in sorted(fresh.items()):
        for rect in rects:
            if not any(other[0] <= rect[0] + 1e-4 and other[1] <= rect[1] + 1e-4 and other[2] >= rect[2] - 1e-4
                       and other[3] >= rect[3] - 1e-4 for other in view.get(layer, [])):
                wrong.append(f"{layer}: layout obstruction {rect} outside the LEF's {view.get(layer, [])}")
    return wrong


# netlist

def verilog_ports(text, design):
    module = re.search(rf"\bmodule {re.escape(design)}\b(.*?)\bendmodule\b", text, re.S)
    if not module:
        raise ValueError(f"no module {design}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\b\s*(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", re.M)
    for direction, width, names in declaration.findall(module.group(1)):
        for name in (part.strip() for part in names.split(",")):
            if width:
                high, low = (int(value) for value in re.findall(r"\d+", width))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    return ports


def check_netlist(check, args, design, lef_pins):
    text = read_text(args.views / f"{design}.v")
    same = text == read_text(args.work / f"{design}.v")
    check.result("netlist layout", same, f"{'equal to' if same else 'differs from'} the netlist written afresh from "
                 "the database")
    ports = verilog_ports(text, design)
    signal = {name: LEF_DIRECTION.get(pin["direction"]) for name, pin in lef_pins.items()
              if pin["use"] not in ("POWER", "GROUND")}
    wrong = [f"{name}: {ports.get(name)} in the netlist, {signal.get(name)} in the LEF"
             for name in sorted(set(ports) | set(signal)) if ports.get(name) != signal.get(name)]
    check.result("netlist ports", not wrong, f"{len(ports)} ports against the LEF's {len(signal)} signal pins", wrong)


# gds

def check_gds(check, args, design, die):
    view = args.views / f"{design}.gds"
    final = args.results / "6_final.gds"
    digests = []
    for path in (view, final):
        digest = hashlib.sha256()
        with open(path, "rb") as file:
            for block in iter(lambda: file.read(1 << 20), b""):
                digest.update(block)
        digests.append(digest.hexdigest())
    check.result("gds layout", digests[0] == digests[1], f"sha256 {digests[0][:16]}, {final} {digests[1][:16]}")

    import klayout.db as kdb
    layout = kdb.Layout()
    layout.read(str(view))
    tops = [cell.name for cell in layout.top_cells()]
    box = layout.top_cells()[0].dbbox() if tops else None
    inside = box is not None and box.left >= die[0] - 0.001 and box.bottom >= die[1] - 0.001 \
        and box.right <= die[2] + 0.001 and box.top <= die[3] + 0.001
    covered = box is not None and box.width() * box.height() >= 0.99 * (die[2] - die[0]) * (die[3] - die[1])
    check.result("gds outline", tops == [design] and inside and covered,
                 f"top cells {tops}, extent {box} within the die {die} and covering 99% of it")


# spef

def spef_without_date(path):
    with open(path, errors="replace") as file:
        for line in file:
            if not line.startswith("*DATE"):
                yield line


def check_spef(check, args, design, corner):
    view = args.views / f"{design}_{corner}.spef"
    fresh = args.work / f"{design}_{corner}.spef"
    require(fresh)
    with open(require(view), errors="replace") as file:
        named = re.search(r'^\*DESIGN "(\S+)"', file.read(4096), re.M)
    nets = 0
    equal = True
    for line, other in itertools.zip_longest(spef_without_date(view), spef_without_date(fresh)):
        if line != other:
            equal = False
            break
        nets += line.startswith("*D_NET")
    check.result(f"spef {corner}", equal and named is not None and named.group(1) == design,
                 f"design {named.group(1) if named else None}, "
                 f"{f'{nets} nets, equal to' if equal else 'differs from'} the extraction of the database at {corner}")


# liberty

def liberty_label(corner, timing):
    return f"liberty {corner}" if timing == "func" else f"liberty {timing} {corner}"


def check_liberty(check, args, design, corner, lef_pins, timing):
    # the func views keep the design's name, the views of another mode carry the mode's
    stem = design if timing == "func" else f"{design}_{timing}"
    label = liberty_label(corner, timing)
    prefix = "" if timing == "func" else f"{timing}_"
    path = args.views / f"{stem}_{corner}.lib"
    library = parse_liberty(read_text(path))
    cells = [child for child in library["groups"] if child["type"] == "cell"]
    voltage = float(library["attrs"].get("nom_voltage", "nan"))
    temperature = float(library["attrs"].get("nom_temperature", "nan"))
    expected = CORNER_CONDITIONS[corner]
    check.result(f"{label} library",
                 library["args"] == [f"{stem}_{corner}"] and [cell["args"] for cell in cells] == [[design]]
                 and abs(voltage - expected[0]) < 0.001 and abs(temperature - expected[1]) < 0.01,
                 f"library {library['args']}, cells {[cell['args'] for cell in cells]}, "
                 f"{voltage} V and {temperature} C against {expected[0]} V and {expected[1]} C")
    if len(cells) != 1:
        return
    pins = liberty_pins(cells[0], {})

    wrong = []
    for name in sorted(set(pins) | set(lef_pins)):
        if name not in pins or name not in lef_pins:
            wrong.append(f"{name}: {'only in the LEF' if name in lef_pins else 'only in the Liberty'}")
        elif lef_pins[name]["use"] not in ("POWER", "GROUND") \
                and pins[name]["attrs"].get("direction") != LEF_DIRECTION.get(lef_pins[name]["direction"]):
            wrong.append(f"{name}: {pins[name]['attrs'].get('direction')} in the Liberty, "
                         f"{lef_pins[name]['direction']} in the LEF")
    check.result(f"{label} pins", not wrong, f"{len(pins)} pins against the LEF's {len(lef_pins)}", wrong)

    clocks, ports = read_port_slacks(args.work / f"{prefix}{corner}_ports.tsv")
    if len(clocks) != 1:
        check.result(f"{label} timing", False, f"{len(clocks)} clocks in the views' constraints, 1 expected")
        return
    period, sources = next(iter(clocks.values()))
    clock_pins = [name for name, pin in pins.items() if pin["attrs"].get("clock") == "true"]
    compared = []
    wrong = []
    if sorted(clock_pins) != sorted(sources):
        wrong.append(f"clock pins {sorted(clock_pins)} in the view, {sorted(sources)} in the layout's constraints")
    left_out = 0
    for name, pin in sorted(pins.items()):
        if name in clock_pins or name not in ports:
            left_out += sum(1 for arc in pin["groups"] if arc["type"] == "timing")
            continue
        port = ports[name]
        arcs = {}
        for arc in pin["groups"]:
            if arc["type"] != "timing":
                continue
            kind = arc["attrs"].get("timing_type", "combinational")
            if arc["attrs"].get("related_pin") not in clock_pins or kind not in ("setup_rising", "hold_rising", "rising_edge"):
                wrong.append(f"{name}: a {kind} arc from {arc['attrs'].get('related_pin')}, which the check does not compare")
                continue
            arcs[kind] = arc
        expected_kinds = ("setup_rising", "hold_rising") if port["direction"] == "input" else ("rising_edge",)
        for kind in expected_kinds:
            timed = [value for value in (port["setup"] if kind != "hold_rising" else port["hold"]) if value is not None]
            if kind not in arcs:
                if timed:
                    wrong.append(f"{name}: no {kind} arc, but the layout times {len(timed)} paths")
                continue
            for position, edge in enumerate(("rise", "fall")):
                table_name = f"{edge}_constraint" if kind != "rising_edge" else f"cell_{edge}"
                table = arc_table(arcs[kind], table_name)
                slack = (port["hold"] if kind == "hold_rising" else port["setup"])[position]
                if table is None or slack is None:
                    if (table is None) != (slack is None):
                        wrong.append(f"{name} {kind} {edge}: {'no table' if table is None else 'no timed path'}")
                    continue
                if kind == "rising_edge":
                    model = table_value(table, float(pin["attrs"].get("capacitance", 0)))
                    layout = period - slack
                elif kind == "setup_rising":
                    model = table_value(table, 0)
                    layout = period - slack
                else:
                    model = table_value(table, 0)
                    layout = -slack
                compared.append((abs(model - layout), name, kind, edge, model, layout))
                if abs(model - layout) > TOLERANCE_PS:
                    wrong.append(f"{name} {kind} {edge}: {model:.2f} ps in the view, {layout:.2f} ps in the layout")
    tree_arcs = sum(1 for name in clock_pins for arc in pins[name]["groups"] if arc["type"] == "timing"
                    and arc["attrs"].get("timing_type") in ("min_clock_tree_path", "max_clock_tree_path"))
    left_out -= tree_arcs
    worst = max(compared) if compared else None
    figure = f"worst {worst[0]:.4f} ps ({worst[1]} {worst[2]} {worst[3]})" if worst else "nothing compared"
    check.result(f"{label} timing", not wrong and bool(compared),
                 f"{len(compared)} arcs against the layout's timing at {corner} within {TOLERANCE_PS} ps, {figure}, "
                 f"{len(wrong)} differ; {left_out} arcs not compared, {tree_arcs} clock tree arcs below", wrong)
    check_clock_tree(check, args, label, prefix, corner, pins, clock_pins)


def read_clock_sinks(path):
    """(count, {side: (ps, pin)}) of the rising edge's earliest and latest arrival at the register and macro
    clock pins, written by the flat session of scripts/views_check.tcl."""
    count = None
    sides = {}
    for line in read_text(path).splitlines():
        fields = line.split("\t")
        if fields[0] == "sinks":
            count = int(fields[1])
        elif fields[0] in ("min", "max") and len(fields) == 3:
            sides[fields[0]] = (float(fields[1]), fields[2])
    if not count or len(sides) != 2:
        raise ValueError(f"{path} gives no clock pins or not both of the earliest and latest arrival")
    return count, sides


def check_clock_tree(check, args, label, prefix, corner, pins, clock_pins):
    """The clock pin's shortest and longest clock tree path, rising and falling, against the network latency
    of the layout's clock. At a level written flat, the rising edge's paths are also held to the earliest
    and latest arrival at every register and macro clock pin of both levels."""
    wrong = []
    model = {}
    for name in clock_pins:
        for arc in pins[name]["groups"]:
            kind = arc["attrs"].get("timing_type")
            if arc["type"] != "timing" or kind not in ("min_clock_tree_path", "max_clock_tree_path"):
                continue
            for edge in ("rise", "fall"):
                table = arc_table(arc, f"cell_{edge}")
                if table is None:
                    wrong.append(f"{name} {kind}: no cell_{edge} table")
                elif (edge, kind[:3]) in model:
                    wrong.append(f"{name} {kind}: a second {edge} arc")
                else:
                    model[(edge, kind[:3])] = table_value(table, 0)
    if len(clock_pins) != 1 or len(model) != 4:
        check.result(f"{label} clock tree", False, f"{len(model)} of the 4 clock tree path figures on the clock "
                     f"pins {sorted(clock_pins)}, one clock pin with a min and a max path expected", wrong)
        return
    latency = read_clock_latency(args.work / f"{prefix}{corner}_latency.txt")
    for key, value in sorted(model.items()):
        if abs(value - latency[key]) > TOLERANCE_PS:
            wrong.append(f"{key[1]} {key[0]}: {value:.2f} ps in the view, network latency {latency[key]:.2f} ps "
                         "in the layout")
    figure = (f"min {model[('rise', 'min')]:.1f} / {model[('fall', 'min')]:.1f} ps and max "
              f"{model[('rise', 'max')]:.1f} / {model[('fall', 'max')]:.1f} ps rising / falling")
    if args.flat:
        count, sinks = read_clock_sinks(args.work / f"{prefix}{corner}_clock.tsv")
        for side in ("min", "max"):
            arrival, pin = sinks[side]
            if abs(model[("rise", side)] - arrival) > TOLERANCE_PS:
                wrong.append(f"{side} rise: {model[('rise', side)]:.2f} ps in the view, {arrival:.2f} ps at {pin}")
        figure += (f"; the rising edge reaches the {count} register and macro clock pins of both levels from "
                   f"{sinks['min'][0]:.1f} ps ({sinks['min'][1]}) to {sinks['max'][0]:.1f} ps ({sinks['max'][1]})")
    check.result(f"{label} clock tree", not wrong,
                 f"{clock_pins[0]}: {figure}, within {TOLERANCE_PS} ps; {len(wrong)} differ", wrong)


# sdc

def check_sdc(check, args, design, mode):
    results = {}
    for source in ("signoff", "handoff"):
        done = read_text(args.work / f"{mode}_{source}.done").split()
        results[source] = (tuple(float(value) for value in done[1:3]),
                           read_port_slacks(args.work / f"{mode}_{source}.tsv"))
    (signoff_worst, (signoff_clocks, signoff_ports)) = results["signoff"]
    (handoff_worst, (handoff_clocks, handoff_ports)) = results["handoff"]
    wrong = []
    if signoff_clocks != handoff_clocks:
        wrong.append(f"clocks {handoff_clocks}, {signoff_clocks} in sign-off's reading")
    for name in sorted(set(signoff_ports) | set(handoff_ports)):
        ours, theirs = handoff_ports.get(name), signoff_ports.get(name)
        if ours is None or theirs is None:
            wrong.append(f"{name}: only in one reading")
            continue
        for kind in ("setup", "hold"):
            for edge, one, other in zip(("rise", "fall"), ours[kind], theirs[kind]):
                if (one is None) != (other is None) or (one is not None and abs(one - other) > 0.01):
                    wrong.append(f"{name} {kind} {edge}: {one} ps with the hand-off SDC, {other} ps with the constraints")
    if any(abs(one - other) > 0.01 for one, other in zip(handoff_worst, signoff_worst)):
        wrong.append(f"worst setup and hold {handoff_worst}, {signoff_worst} with the constraints")
    check.result(f"sdc {mode}", not wrong,
                 f"{len(signoff_ports)} ports at the slow corner, worst setup {handoff_worst[0]:.1f} ps and hold "
                 f"{handoff_worst[1]:.1f} ps, with the constraints that sign-off reads {signoff_worst[0]:.1f} ps and "
                 f"{signoff_worst[1]:.1f} ps; {len(wrong)} port figures differ", wrong)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, help="the design: lsf_stripe or larch_lsf")
    parser.add_argument("--views", type=Path, required=True)
    parser.add_argument("--results", type=Path, required=True, help="the folder of 6_final.odb and 6_final.gds")
    parser.add_argument("--work", type=Path, required=True, help="the sessions' output")
    parser.add_argument("--parts", nargs="+", default=["lef", "netlist", "gds", "spef", "liberty", "sdc"])
    parser.add_argument("--corners", nargs="+", default=["slow", "typical", "fast"])
    parser.add_argument("--modes", nargs="+", default=["func", "bist", "shift"])
    parser.add_argument("--timings", nargs="+", default=["func"], help="the modes that the Liberty views are written in")
    parser.add_argument("--flat", action="store_true",
                        help="the timing views are written from the flat design of both levels")
    args = parser.parse_args()
    design = args.level
    check = Check()

    try:
        die, layout_pins = read_layout(args.work)
    except (OSError, ValueError) as error:
        check.result("layout", False, str(error))
        die, layout_pins = None, None

    lef_pins = None
    if die is not None:
        try:
            lef_pins = check_lef(check, args, design, die, layout_pins) if "lef" in args.parts \
                else parse_lef(read_text(args.views / f"{design}.lef"), design)[1]
        except (OSError, ValueError, AttributeError) as error:
            check.result("lef", False, str(error))
    for part, run in (("netlist", lambda: check_netlist(check, args, design, lef_pins)),
                      ("gds", lambda: check_gds(check, args, design, die))):
        if part not in args.parts:
            continue
        try:
            if lef_pins is None or die is None:
                raise ValueError("no layout figures or no LEF to compare with")
            run()
        except (OSError, ValueError, ImportError) as error:
            check.result(part, False, str(error))
    for corner in args.corners:
        runs = [("spef", f"spef {corner}", lambda: check_spef(check, args, design, corner))]
        for timing in args.timings:
            runs.append(("liberty", liberty_label(corner, timing),
                         lambda timing=timing: check_liberty(check, args, design, corner, lef_pins, timing)))
        for part, label, run in runs:
            if part not in args.parts:
                continue
            try:
                if part == "liberty" and lef_pins is None:
                    raise ValueError("no LEF to compare with")
                run()
            except (OSError, ValueError, IndexError, KeyError) as error:
                check.result(label, False, str(error))
    if "sdc" in args.parts:
        for mode in args.modes:
            try:
                check_sdc(check, args, design, mode)
            except (OSError, ValueError, IndexError) as error:
                check.result(f"sdc {mode}", False, str(error))

    if check.failed or not check.passed:
        print(f"VIEWS CHECK FAIL {design}: {check.passed} passed, {len(check.failed)} failed ({', '.join(check.failed)})")
        sys.exit(1)
    print(f"VIEWS CHECK PASS {design}: {check.passed} passed")


if __name__ == "__main__":
    main()
