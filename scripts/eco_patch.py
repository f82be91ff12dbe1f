"""Derive a functional ECO patch from a level's released netlist and its resynthesized netlist.

Both netlists are simulated with the same random values on every register, port and macro output.
A net of the new netlist whose values equal those of a net of the released one is taken from the
released layout; the cells of the new netlist that are left, and the new registers, form the patch.
The patch is written as JSON for flow/eco_insert.tcl, and the sign-off equivalence check proves the
patched layout against the changed RTL.
"""

import argparse
import gzip
import itertools
import json
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = ("DFF", "SDF", "ICG", "DHL", "DLL", "ASYNC")
VECTORS = 16384
MASK = (1 << VECTORS) - 1


def read_liberty(paths):
    functions = {}
    outputs = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell_match in re.finditer(r'\bcell\s*\(\s*"?(\w+)"?\s*\)', text):
            name = cell_match.group(1)
            base = re.sub(r"_ASAP7_75t_\w+$", "", name)
            if base in functions:
                continue
            start = cell_match.end()
            end = text.find("\n  cell (", start)
            body = text[start:end if end > 0 else len(text)]
            pins = {}
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                pin_body = body[pin_match.end():pin_match.end() + 4000]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r'\bfunction\s*:\s*"([^"]*)"', pin_body)
                if direction and direction.group(1) == "output":
                    pins[pin_match.group(1)] = function.group(1) if function else None
            functions[base] = pins
    return functions


def compile_function(expression):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b(\d)\b", lambda m: "MASK" if m.group(1) == "1" else "0", python)
    names = sorted(set(re.findall(r"[A-Za-z_]\w*", python)) - {"MASK"})
    code = compile(f"lambda {', '.join(names + ['MASK'])}: ({python}) & MASK", "<liberty>", "eval")
    return names, eval(code)


class Netlist:
    def __init__(self, path):
        text = open(path).read()
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.widths = {}
        self.ports = {}
        self.cells = {}
        self.aliases = {}
        body = text[text.index(");", text.index("module")) + 2:text.rindex("endmodule")]
        for statement in self.statements(body):
            self.read_statement(statement)

    @staticmethod
    def statements(body):
        token = re.compile(r"\\\S+\s|[^;\\]+|;|\\")
        current = []
        for piece in token.findall(body):
            if piece == ";":
                yield "".join(current).strip()
                current = []
            else:
                current.append(piece)

    def bits(self, expression):
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in self.split_concatenation(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = re.fullmatch(r"(\d+)'([bh])([0-9a-fA-FxXzZ]+)", expression)
        if constant:
            width = int(constant.group(1))
            value = int(constant.group(3).replace("x", "0").replace("z", "0"), 2 if constant.group(2) == "b" else 16)
            return [f"1'b{(value >> i) & 1}" for i in reversed(range(width))]
        if expression.startswith("\\"):
            return [expression[1:].strip()]
        select = re.fullmatch(r"(\w+)\s*\[(\d+)(?::(\d+))?\]", expression)
        if select:
            name, high = select.group(1), int(select.group(2))
            low = int(select.group(3)) if select.group(3) is not None else high
            step = -1 if high >= low else 1
            return [f"{name}[{i}]" for i in range(high, low + step, step)]
        if expression in self.widths and self.widths[expression] is not None:
            high, low = self.widths[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{i}]" for i in range(high, low + step, step)]
        return [expression]

    @staticmethod
    def split_concatenation(text):
        parts, depth, current = [], 0, []
        for piece in re.findall(r"\\\S+\s|[{},]|[^{},\\]+", text):
            if piece == "{":
                depth += 1
            elif piece == "}":
                depth -= 1
            if piece == "," and depth == 0:
                parts.append("".join(current))
                current = []
            else:
                current.append(piece)
        if "".join(current).strip():
            parts.append("".join(current))
        return parts

    def read_statement(self, statement):
        declaration = re.match(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            kind = declaration.group(1)
            width = (int(declaration.group(2)), int(declaration.group(3))) if declaration.group(2) else None
            for name in [n.strip() for n in declaration.group(4).split(",")]:
                name = name[1:].strip() if name.startswith("\\") else name
                self.widths[name] = width
                if kind != "wire":
                    self.ports[name] = kind
            return
        assignment = re.match(r"assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
        if assignment:
            for left, right in zip(self.bits(assignment.group(1)), self.bits(assignment.group(2))):
                self.aliases[left] = right
            return
        instance = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)$", statement, re.S)
        if instance:
            master, name = instance.group(1), instance.group(2).strip().lstrip("\\")
            pins = {}
            for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\\\S+\s)*)\)", instance.group(3)):
                if expression.strip():
                    pins[pin] = self.bits(expression)
            self.cells[name] = (master, pins)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net

    def port_bits(self, direction):
        result = []
        for name, kind in self.ports.items():
            if kind == direction:
                result.extend(self.bits(name))
        return result


def base_name(master):
    return re.sub(r"_ASAP7_75t_\w+$", "", master)


def register_name(instance):
    return instance.split("$")[0]


class Evaluation:
    """Signatures of every net of one netlist over shared random values."""

    def __init__(self, netlist, functions, free_values, renamed=None, overrides=None):
        self.netlist = netlist
        self.renamed = renamed if renamed is not None else {}
        self.overrides = overrides if overrides is not None else {}
        self.functions = functions
        self.free_values = free_values
        self.driver = {}
        self.signature = {}
        for name, (master, pins) in netlist.cells.items():
            base = base_name(master)
            outputs = functions.get(base)
            for pin, nets in pins.items():
                for index, net in enumerate(nets):
                    net = netlist.resolve(net)
                    if outputs is not None and pin in outputs:
                        self.driver[net] = (name, pin)
                    elif outputs is None and self.is_macro_output(master, pin):
                        self.driver[net] = (name, f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin)
        for net in netlist.port_bits("input"):
            self.signature[net] = free_values(("port", net))
        self.compiled = {}

    macro_outputs = {}

    def is_macro_output(self, master, pin):
        return pin in self.macro_outputs.get(master, ())

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.signature:
            return self.signature[net]
        if net == "1'b0":
            return 0
        if net == "1'b1":
            return MASK
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signature:
                stack.pop()
                continue
            if current in self.overrides:
                evaluation, other = self.overrides[current]
                self.signature[current] = evaluation.value(other)
                stack.pop()
                continue
            source = self.driver.get(current)
            if source is None:
                self.signature[current] = self.free_values(("undriven", current))
                stack.pop()
                continue
            name, pin = source
            master, pins = self.netlist.cells[name]
            base = base_name(master)
            if base not in self.functions:
                self.signature[current] = self.free_values(("macro", name, pin))
                stack.pop()
                continue
            if base.startswith(SEQUENTIAL):
                key = register_name(name)
                state = self.free_values(("register", self.renamed.get(key, key)))
                self.signature[current] = (MASK ^ state) if pin in ("QN",) else state
                stack.pop()
                continue
            names, function = self.cell_function(base, pin)
            inputs = [self.netlist.resolve(pins[n][0]) if n in pins else "1'b0" for n in names]
            missing = [n for n in inputs if n not in self.signature and n not in ("1'b0", "1'b1")]
            if missing:
                stack.extend(missing)
                continue
            values = [0 if n == "1'b0" else MASK if n == "1'b1" else self.signature[n] for n in inputs]
            self.signature[current] = function(*values, MASK)
            stack.pop()
        return self.signature[net]

    def cell_function(self, base, pin):
        key = (base, pin)
        if key not in self.compiled:
            expression = self.functions[base][pin]
            if expression is None:
                raise SystemExit(f"eco_patch: no function for {base}/{pin}")
            self.compiled[key] = compile_function(expression)
        return self.compiled[key]


def tcl_word(text):
    return "{" + text + "}"


def tcl_reference(reference):
    if "patch" in reference:
        return f"{{patch {tcl_word(reference['patch'])}}}"
    if "constant" in reference:
        return f"{{constant {reference['constant']}}}"
    kind = "released" if "released" in reference else "inverted"
    candidates = []
    for candidate in reference.get("released", reference.get("released_inverted")):
        if "port" in candidate:
            candidates.append(f"{{port {tcl_word(candidate['port'])}}}")
        elif candidate.get("before"):
            candidates.append(f"{{before {tcl_word(candidate['instance'])} {candidate['pin']}}}")
        else:
            candidates.append(f"{{pin {tcl_word(candidate['instance'])} {candidate['pin']}}}")
    return f"[list {kind} {' '.join(candidates)}]"


def write_tcl(patch, path, arguments):
    with open(path, "w") as handle:
        handle.write(f"# generated by scripts/eco_patch.py from {arguments.released} and {arguments.changed}\n")
        for item in patch["substitutions"]:
            handle.write(f"eco_substitute {tcl_word(item['instance'])} {item['pin']} {tcl_word(item['net'])}\n")
        for cell in patch["cells"]:
            handle.write(f"eco_cell {tcl_word(cell['name'])} {cell['master']} {int(cell['register'])}\n")
        for cell in patch["cells"]:
            for pin, reference in cell["pins"].items():
                if cell["register"] and pin == "CLK":
                    continue
                handle.write(f"eco_connect {tcl_word(cell['name'])} {pin} {tcl_reference(reference)}\n")
        for name, siblings in patch["clocks"].items():
            handle.write(f"eco_clock {tcl_word(name)} [list {' '.join(tcl_word(s) for s in siblings)}]\n")
        for item in patch["reconnections"]:
            handle.write(f"eco_reconnect {tcl_word(item['instance'])} {item['pin']} {tcl_reference(item['net'])}\n")


def support(evaluation, net, memo):
    """The free variables (registers, ports, macro outputs) that a net's logic reads."""
    netlist = evaluation.netlist
    net = netlist.resolve(net)
    if net in memo:
        return memo[net]
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        if current in ("1'b0", "1'b1"):
            memo[current] = frozenset()
            stack.pop()
            continue
        source = evaluation.driver.get(current)
        if source is None:
            memo[current] = frozenset([("port", current)])
            stack.pop()
            continue
        name, pin = source
        master, pins = netlist.cells[name]
        base = base_name(master)
        if base not in evaluation.functions:
            memo[current] = frozenset([("macro", name, pin)])
            stack.pop()
            continue
        if base.startswith(SEQUENTIAL):
            key = register_name(name)
            memo[current] = frozenset([("register", evaluation.renamed.get(key, key))])
            stack.pop()
            continue
        inputs = [netlist.resolve(nets[0]) for p, nets in pins.items() if p not in evaluation.functions[base]]
        missing = [n for n in inputs if n not in memo]
        if missing:
            stack.extend(missing)
            continue
        result = frozenset()
        for n in inputs:
            result |= memo[n]
        memo[current] = result
        stack.pop()
    return memo[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--released", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-outputs", nargs="*", default=[], help="MASTER:PIN of each macro output bus")
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--rounds", type=int, default=16)
    parser.add_argument("--tcl", help="the patch as commands of flow/eco_insert.tcl")
    parser.add_argument("--substitute", action="store_true", help="mend changed inputs by replacing released nets")
    arguments = parser.parse_args()

    functions = read_liberty(arguments.liberty)
    for item in arguments.macro_outputs:
        master, pin = item.split(":")
        Evaluation.macro_outputs.setdefault(master, set()).add(pin)

    generator = random.Random(arguments.seed)
    free = {}

    def free_values(key):
        if key not in free:
            free[key] = generator.getrandbits(VECTORS)
        return free[key]

    released = Netlist(arguments.released)
    changed = Netlist(arguments.changed)
    old = Evaluation(released, functions, free_values)
    new = Evaluation(changed, functions, free_values)

    def sequential(netlist):
        return {register_name(n): n for n, (m, _) in netlist.cells.items()
                if base_name(m).startswith(SEQUENTIAL)}

    old_registers = sequential(released)
    new_registers = sequential(changed)

    # Registers that synthesis left unnamed are paired by the values of their inputs, first with every
    # unnamed register held at 0 and then at 1, so that the pairing does not depend on itself.
    unnamed_old = sorted(k for k in old_registers if k not in new_registers)
    unnamed_new = sorted(k for k in new_registers if k not in old_registers)
    pairs = {}
    for held in (0, MASK):
        def held_values(key, held=held):
            if key[0] == "register" and (key[1] in unnamed_old or key[1] in unnamed_new) \
                    and key[1] not in pairs and key[1] not in pairs.values():
                return held
            return free_values(key)
        trial_old = Evaluation(released, functions, held_values)
        trial_new = Evaluation(changed, functions, held_values, dict(pairs))
        by_input = defaultdict(list)
        for name in unnamed_old:
            if name not in pairs.values():
                by_input[trial_old.value(released.cells[old_registers[name]][1]["D"][0])].append(name)
        for name in unnamed_new:
            if name in pairs:
                continue
            partners = by_input.get(trial_new.value(changed.cells[new_registers[name]][1]["D"][0]), [])
            if len(partners) == 1:
                pairs[name] = partners[0]
    new.renamed.update(pairs)
    if pairs:
        print(f"eco_patch: {len(pairs)} unnamed registers paired, {len(unnamed_new) - len(pairs)} left new")

    def old_key(instance):
        key = register_name(instance)
        return new.renamed.get(key, key)

    # every net of the released netlist by its values
    for net in list(old.driver):
        old.value(net)
    by_signature = defaultdict(list)
    for net, signature in old.signature.items():
        by_signature[signature].append(net)

    def driver_rank(net):
        source = old.driver.get(net)
        if source is None:
            return (0 if net in released.ports else 3, net)
        base = base_name(released.cells[source[0]][0])
        if base.startswith(SEQUENTIAL):
            return (0, net)
        if base.startswith(("BUF", "HB")):
            return (2, net)
        return (1, net)

    # compare every sink of the changed netlist with its released counterpart
    sinks = []
    for name, (master, pins) in changed.cells.items():
        base = base_name(master)
        outputs = functions.get(base, {}) if base in functions else Evaluation.macro_outputs.get(master, set())
        for pin, nets in pins.items():
            if pin in outputs or pin in ("CLK",):
                continue
            if base in functions and not base.startswith(SEQUENTIAL):
                continue
            for index, net in enumerate(nets):
                bit = f"{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else pin
                sinks.append((name, bit, net))
    for net in changed.port_bits("output"):
        sinks.append(("port", net, net))

    def released_sink(name, bit):
        if name == "port":
            return bit if bit in released.ports or any(bit.startswith(p + "[") for p in released.ports) else None
        key = old_key(name)
        instance = old_registers.get(key, name if name in released.cells else None)
        if instance is None:
            return None
        pins = released.cells[instance][1]
        pin = bit.split("[")[0]
        if pin not in pins:
            return None
        nets = pins[pin]
        index = int(bit.split("[")[1][:-1]) if "[" in bit else 0
        return nets[len(nets) - 1 - index]

    new_instances = []
    compared = []
    for name, bit, net in sinks:
        if name != "port" and base_name(changed.cells[name][0]).startswith(SEQUENTIAL) \
                and old_key(name) not in old_registers:
            if name not in new_instances:
                new_instances.append(name)
            continue
        old_net = released_sink(name, bit)
        if old_net is None:
            raise SystemExit(f"eco_patch: {name} {bit} of the changed netlist has no released counterpart")
        compared.append((name, bit, net, old_net))

    # loads and order of the released logic, for the values behind a replaced net
    old_loads = defaultdict(list)
    for name, (master, pins) in released.cells.items():
        base = base_name(master)
        if base not in functions or base.startswith(SEQUENTIAL):
            continue
        for pin, nets in pins.items():
            if pin not in functions[base]:
                old_loads[released.resolve(nets[0])].append(name)

    def cell_outputs(name):
        master, pins = released.cells[name]
        return [(pin, released.resolve(nets[0])) for pin, nets in pins.items() if pin in functions[base_name(master)]]

    def fanout(nets):
        cells, frontier, seen = set(), list(nets), set(nets)
        while frontier:
            for name in old_loads.get(frontier.pop(), ()):
                if name not in cells:
                    cells.add(name)
                    for _, output in cell_outputs(name):
                        if output not in seen:
                            seen.add(output)
                            frontier.append(output)
        return cells, seen

    def replaced_values(evaluation, replaced):
        cells, _ = fanout(replaced)
        values = dict(replaced)
        remaining = set(cells)
        while remaining:
            progress = False
            for name in sorted(remaining):
                master, pins = released.cells[name]
                base = base_name(master)
                ready = True
                for pin, nets in pins.items():
                    if pin in functions[base]:
                        continue
                    net = released.resolve(nets[0])
                    if net in values or net in ("1'b0", "1'b1"):
                        continue
                    if any(name2 in remaining for name2 in [old.driver.get(net, (None,))[0]]):
                        ready = False
                        break
                if not ready:
                    continue
                for pin, output in cell_outputs(name):
                    names, function = evaluation.cell_function(base, pin)
                    inputs = [released.resolve(pins[n][0]) if n in pins else "1'b0" for n in names]
                    values[output] = function(*[0 if n == "1'b0" else MASK if n == "1'b1"
                                                else values[n] if n in values else evaluation.value(n)
                                                for n in inputs], MASK)
                remaining.discard(name)
                progress = True
            if not progress:
                raise SystemExit("eco_patch: a loop behind a replaced net")
        return values

    def fanin(evaluation, netlist, nets):
        seen, frontier = set(), list(nets)
        while frontier:
            net = netlist.resolve(frontier.pop())
            if net in seen:
                continue
            seen.add(net)
            source = evaluation.driver.get(net)
            if source is None:
                continue
            master, pins = netlist.cells[source[0]]
            base = base_name(master)
            if base not in functions or base.startswith(SEQUENTIAL):
                continue
            for pin, inputs in pins.items():
                if pin not in functions[base]:
                    frontier.extend(inputs)
        return seen

    # A changed register input is mended where possible by giving one released net the function of a
    # net of the changed netlist, which then drives the released net's loads; the released logic
    # behind it stays in use. Nets are tried in order of how few vectors they differ in.
    substitutions = {}

    def search_substitutions(changed_sinks):
        changed_old = [o for n, b, net, o in compared if (n, b, net) in changed_sinks]
        changed_new = [net for n, b, net in changed_sinks]
        released_cone = [m for m in fanin(old, released, changed_old)
                         if m in old.driver and base_name(released.cells[old.driver[m][0]][0]) in functions
                         and not base_name(released.cells[old.driver[m][0]][0]).startswith(SEQUENTIAL)
                         and m not in substitutions]
        pairs = []
        for n in fanin(new, changed, changed_new):
            source = new.driver.get(n)
            if source is None or base_name(changed.cells[source[0]][0]).startswith(SEQUENTIAL):
                continue
            if base_name(changed.cells[source[0]][0]) not in functions:
                continue
            signature = new.value(n)
            if signature in by_signature:
                continue
            distances = sorted((bin(signature ^ old.value(m)).count("1"), m) for m in released_cone)
            pairs.extend((d, m, n) for d, m in distances[:4])
        pairs.sort()
        best = None
        for distance, m, n in pairs[:400]:
            values = replaced_values(old, {**{k: new.value(v) for k, v in substitutions.items()}, m: new.value(n)})
            fixed = broken = 0
            for name, bit, net, old_net in compared:
                before = old_net in values and False
                now = values.get(old_net, old.value(old_net))
                was_changed = (name, bit, net) in changed_sinks
                if was_changed and now == new.value(net):
                    fixed += 1
                elif not was_changed and now != new.value(net):
                    broken += 1
            if broken == 0 and fixed > 0 and (best is None or fixed > best[0]):
                best = (fixed, m, n)
        return best

    def substituted_old():
        return Evaluation(released, functions, free_values, None,
                          {m: (new, n) for m, n in substitutions.items()})

    # the patch cone of every changed sink, replaced net and new register, cut where the released
    # layout has the net
    lower = VECTORS // 256

    # A released net is taken for a net of the changed netlist only where its logic reads no variable
    # that the other's does not. Random register values make some functions nearly constant, such as
    # a check that a table is valid, and a net gated by one would otherwise pass for the ungated net.
    old_support = {}
    new_support = {}

    def within(candidate, net):
        return support(old, candidate, old_support) <= support(new, net, new_support)

    def extract(changed_sinks, forbidden):
        patch_cells = {}
        cut = {}
        inverted = {}
        _, moved = fanout(list(substitutions))
        pending = [net for _, _, net in changed_sinks] + list(substitutions.values())
        for name in new_instances:
            for pin, nets in changed.cells[name][1].items():
                if pin not in ("CLK", "QN", "Q", "GCLK"):
                    pending.extend(nets)
        visited = set()
        while pending:
            net = changed.resolve(pending.pop())
            if net in visited or net in ("1'b0", "1'b1"):
                continue
            visited.add(net)
            signature = new.value(net)
            source = new.driver.get(net)
            register = source and base_name(changed.cells[source[0]][0]).startswith(SEQUENTIAL)
            if register and old_key(source[0]) not in old_registers:
                continue
            balanced = lower <= bin(signature).count("1") <= VECTORS - lower
            if net not in forbidden and net not in substitutions.values() and (source is None or register or balanced):
                equal = [c for c in by_signature.get(signature, ())
                         if (net, c) not in refused and (c not in moved or c in substitutions) and within(c, net)]
                if equal:
                    cut[net] = sorted(equal, key=driver_rank)
                    continue
                opposite = [c for c in by_signature.get(MASK ^ signature, ())
                            if (net, c) not in refused and c not in moved and within(c, net)]
                if opposite and source is not None and not register:
                    inverted[net] = sorted(opposite, key=driver_rank)
                    continue
            if source is None or register:
                raise SystemExit(f"eco_patch: net {net} of the changed netlist has no released match")
            cell = source[0]
            if cell not in patch_cells:
                patch_cells[cell] = changed.cells[cell]
                for pin, nets in changed.cells[cell][1].items():
                    if pin not in functions[base_name(changed.cells[cell][0])]:
                        pending.extend(nets)
        return patch_cells, cut, inverted

    # Rare conditions, such as one opcode with one table select, show in few random vectors, so every
    # decision is checked again over further rounds of new values, and the patch is derived again
    # until no round changes it.
    forbidden = set()
    refused = set()
    refused_substitutions = set()
    for attempt in range(8):
        current_old = substituted_old()
        changed_sinks = [(n, b, net) for n, b, net, o in compared if new.value(net) != current_old.value(o)]
        if arguments.substitute:
            while True:
                found = search_substitutions(changed_sinks)
                if found is None or (found[1], found[2]) in refused_substitutions:
                    break
                substitutions[found[1]] = found[2]
                current_old = substituted_old()
                changed_sinks = [(n, b, net) for n, b, net, o in compared if new.value(net) != current_old.value(o)]
                print(f"eco_patch: net {found[1]} takes the function of {found[2]}, mending {found[0]} sinks")
        patch_cells, cut, inverted = extract(changed_sinks, forbidden)
        grown = False
        for round_index in range(1, arguments.rounds):
            round_generator = random.Random(arguments.seed * 1000 + attempt * 100 + round_index)
            round_free = {}

            def round_values(key):
                if key not in round_free:
                    round_free[key] = round_generator.getrandbits(VECTORS)
                return round_free[key]

            plain_round = Evaluation(released, functions, round_values)
            new_round = Evaluation(changed, functions, round_values, new.renamed)
            old_round = Evaluation(released, functions, round_values, None,
                                   {m: (new_round, n) for m, n in substitutions.items()})
            for name, bit, net, old_net in compared:
                if (name, bit, net) not in changed_sinks and new_round.value(net) != old_round.value(old_net):
                    changed_sinks.append((name, bit, net))
                    grown = True
            for table, flip in ((cut, 0), (inverted, MASK)):
                for net, candidates in table.items():
                    value = new_round.value(net) ^ flip
                    kept = [c for c in candidates if plain_round.value(c) == value]
                    refused.update((net, c) for c in candidates if c not in kept)
                    table[net] = kept
                    if not kept and net not in forbidden:
                        forbidden.add(net)
                        grown = True
        if not grown:
            break
        print(f"eco_patch: derivation {attempt + 1}: {len(changed_sinks)} changed sinks, "
              f"{len(forbidden)} nets refused as cut points")
    else:
        raise SystemExit("eco_patch: the patch did not settle in 8 derivations")

    def reference(net):
        net = changed.resolve(net)
        if net in ("1'b0", "1'b1"):
            return {"constant": int(net[-1])}
        if net in cut:
            return {"released": [released_reference(n) for n in cut[net]]}
        if net in inverted:
            return {"released_inverted": [released_reference(n) for n in inverted[net]]}
        return {"patch": net}

    def released_reference(net):
        if net in substitutions:
            source = old.driver[net]
            return {"instance": source[0], "pin": source[1], "before": True}
        source = old.driver.get(net)
        if source is None:
            return {"port": net}
        return {"instance": source[0], "pin": source[1]}

    cells = []
    for name in list(patch_cells) + new_instances:
        master, pins = changed.cells[name]
        connections = {}
        for pin, nets in pins.items():
            if len(nets) != 1:
                raise SystemExit(f"eco_patch: bus pin {name}/{pin} in the patch")
            connections[pin] = reference(nets[0])
        cells.append({"name": name, "master": master, "register": name in new_instances,
                      "pins": connections})

    reconnections = []
    for name, bit, net in changed_sinks:
        if name == "port":
            raise SystemExit(f"eco_patch: output port {bit} changes; the patch keeps the ports")
        instance = old_registers.get(old_key(name), name)
        reconnections.append({"instance": instance, "pin": bit, "net": reference(net)})

    clocks = {}
    for name in new_instances:
        clock = changed.resolve(changed.cells[name][1]["CLK"][0])
        clocks[name] = sorted(old_registers[k] for k in old_registers
                              if released.resolve(released.cells[old_registers[k]][1].get("CLK", [""])[0]) == clock
                              and base_name(released.cells[old_registers[k]][0]).startswith(("DFF", "SDF")))
        if not clocks[name]:
            raise SystemExit(f"eco_patch: no released register shares the clock {clock} of {name}")

    patch = {"released": arguments.released, "changed": arguments.changed, "vectors": VECTORS,
             "cells": cells, "reconnections": reconnections, "clocks": clocks,
             "substitutions": [{"instance": old.driver[m][0], "pin": old.driver[m][1], "net": n}
                               for m, n in substitutions.items()]}
    with open(arguments.out, "w") as handle:
        json.dump(patch, handle, indent=1)
    if arguments.tcl:
        write_tcl(patch, arguments.tcl, arguments)
    registers = sum(1 for c in cells if c["register"])
    print(f"eco_patch: {len(substitutions)} released nets replaced, {len(changed_sinks)} changed sinks reconnected, {registers} new registers, "
          f"{len(cells) - registers} new logic cells, {len(cut)} nets taken from the released layout, "
          f"{len(inverted)} of them inverted")


if __name__ == "__main__":
    sys.exit(main())
