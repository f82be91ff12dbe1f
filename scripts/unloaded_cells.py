"""List the cells of a level's final netlist whose outputs reach no load and no port, and fail on any.

A cell whose loads are all such cells is unloaded as well, so the search repeats until no cell is
added, and each cone of unloaded cells is reported with the cells that start it.
"""

import argparse
import gzip
import re
import sys
from collections import defaultdict

# cells that have no load by design: taps, fill, decaps and ties of the kit, and the dummy loads with
# open outputs that the clock tree builder places on its nets to balance them
EXCEPTED_MASTERS = re.compile(r"^(TAPCELL|FILLER|DECAP|TIEHI|TIELO)")
TREE_LOAD = re.compile(r"^clkload\d+$")
TREE_LOAD_MASTERS = re.compile(r"^(BUF|HB|INV|CKINV)")

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
CONSTANT = re.compile(r"\d+'")


class NetlistError(Exception):
    pass


def read_liberty(paths):
    """Direction of every pin and bus of every cell, by the cell's name."""
    directions = {}
    group = re.compile(r'\b(cell|pin|bus|pg_pin)\s*\(\s*"?([^)"]+?)"?\s*\)\s*\{|direction\s*:\s*"?(\w+)|[{}]')
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"can't read Liberty {path}: {error}")
        stack = []
        cell = None
        for match in group.finditer(text):
            kind, name, direction = match.groups()
            if kind:
                stack.append((kind, name))
                if kind == "cell":
                    cell = directions.setdefault(name, {})
            elif direction:
                if stack and stack[-1][0] in ("pin", "bus") and cell is not None:
                    cell[stack[-1][1]] = direction
            elif match.group(0) == "{":
                stack.append((None, None))
            elif stack:
                kind, _ = stack.pop()
                if kind == "cell":
                    cell = None
        if not directions:
            raise NetlistError(f"no cell in Liberty {path}")
    return directions


def identifier(token):
    """An escaped identifier that is also a plain one is the same name."""
    if token.startswith("\\") and re.fullmatch(r"[A-Za-z_][\w$]*", token[1:]):
        return token[1:]
    return token


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        if name not in self.ranges or self.ranges[name] is None:
            return [name]
        high, low = self.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


class Parser:
    def __init__(self, path):
        try:
            with open(path) as handle:
                text = handle.read()
        except OSError as error:
            raise NetlistError(f"can't read {path}: {error}")
        text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.path = path
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def next(self):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.path}: unexpected end of file")
        self.position += 1
        return token

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            raise NetlistError(f"{self.path}: expected '{wanted}', found '{token}' at token {self.position}")

    def number(self):
        token = self.next()
        if not token.isdigit():
            raise NetlistError(f"{self.path}: expected a number, found '{token}'")
        return int(token)

    def modules(self):
        found = {}
        while self.peek() is not None:
            token = self.next()
            if token != "module":
                raise NetlistError(f"{self.path}: expected 'module', found '{token}'")
            module = self.module()
            found[module.name] = module
        return found

    def module(self):
        module = Module(identifier(self.next()))
        if self.peek() == "(":
            depth = 0
            while True:
                token = self.next()
                depth += {"(": 1, ")": -1}.get(token, 0)
                if depth == 0:
                    break
        self.expect(";")
        while True:
            token = self.next()
            if token == "endmodule":
                return module
            if token in ("input", "output", "inout", "wire"):
                self.declaration(module, token)
            elif token == "assign":
                left = self.expression(module)
                self.expect("=")
                right = self.expression(module)
                self.expect(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
                module.assigns.extend(zip(left, right))
            else:
                self.instance(module, token)

    def declaration(self, module, kind):
        span = None
        if self.peek() == "[":
            self.next()
            high = self.number()
            self.expect(":")
            low = self.number()
            self.expect("]")
            span = (high, low)
        while True:
            name = identifier(self.next())
            module.ranges[name] = span
            if kind != "wire":
                module.ports[name] = kind
            token = self.next()
            if token == ";":
                return
            if token != ",":
                raise NetlistError(f"{self.path}: expected ',' or ';' in a declaration, found '{token}'")

    def instance(self, module, master):
        if self.peek() == "#":
            raise NetlistError(f"{self.path}: parameters on an instance of {master} are not read")
        name = identifier(self.next())
        self.expect("(")
        pins = {}
        while self.peek() != ")":
            if self.next() != ".":
                raise NetlistError(f"{self.path}: instance {name} connects a pin by position")
            pin = identifier(self.next())
            self.expect("(")
            pins[pin] = [] if self.peek() == ")" else self.expression(module)
            self.expect(")")
            if self.peek() == ",":
                self.next()
        self.expect(")")
        self.expect(";")
        module.instances.append((name, identifier(master), pins))

    def expression(self, module):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression(module))
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{self.path}: expected ',' or '}}' in a concatenation, found '{token}'")
        if CONSTANT.match(token):
            width = int(token.split("'")[0])
            return ["constant"] * width
        name = identifier(token)
        if self.peek() != "[":
            return module.bits(name)
        self.next()
        high = self.number()
        low = high
        if self.peek() == ":":
            self.next()
            low = self.number()
        self.expect("]")
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]


def block_directions(paths):
    """Port directions of the hierarchical blocks that the level instantiates, from their netlists."""
    directions = {}
    for path in paths:
        for name, module in Parser(path).modules().items():
            directions[name] = dict(module.ports)
    return directions


def find_unloaded(module, liberty, blocks):
    """The unloaded cells with the round in which each was found, the excepted cells, and the loads."""
    aliases = {}

    def root(net):
        while aliases.get(net, net) != net:
            net = aliases[net]
        return net

    for left, right in module.assigns:
        left, right = root(left), root(right)
        if left != right:
            aliases[left] = right

    ports = set()
    for name, kind in module.ports.items():
        if kind in ("output", "inout"):
            ports.update(root(bit) for bit in module.bits(name))

    outputs = {}
    loads = defaultdict(set)
    masters = {}
    unknown = set()
    for name, master, pins in module.instances:
        masters[name] = master
        directions = liberty.get(master, blocks.get(master))
        if directions is None:
            unknown.add(f"cell {master} has no Liberty or netlist")
            continue
        outputs[name] = set()
        for pin, nets in pins.items():
            direction = directions.get(pin)
            if direction is None:
                unknown.add(f"pin {pin} of {master} has no direction")
                continue
            for net in nets:
                if net == "constant":
                    continue
                net = root(net)
                if direction == "input":
                    loads[net].add(name)
                else:
                    outputs[name].add(net)
                    if direction == "inout":
                        loads[net].add(name)
    if unknown:
        raise NetlistError("; ".join(sorted(unknown)[:10]))

    excepted = {}
    candidates = []
    for name, master in masters.items():
        if EXCEPTED_MASTERS.match(master):
            excepted[name] = "kit"
        elif TREE_LOAD.match(name) and TREE_LOAD_MASTERS.match(master) and not outputs[name]:
            excepted[name] = "tree load"
        else:
            candidates.append(name)

    found = {}
    rounds = 0
    while True:
        rounds += 1
        added = []
        for name in candidates:
            if name in found:
                continue
            live = False
            for net in outputs[name]:
                if net in ports or any(load != name and load not in found for load in loads[net]):
                    live = True
                    break
            if not live:
                added.append(name)
        if not added:
            break
        for name in added:
            found[name] = rounds
    return found, excepted, masters, outputs, loads


def cones(found, outputs, loads):
    """Group the unloaded cells into cones joined by their nets, each named by the cells that start it."""
    parent = {name: name for name in found}

    def root(name):
        while parent[name] != name:
            parent[name] = parent[parent[name]]
            name = parent[name]
        return name

    for name in found:
        for net in outputs[name]:
            for load in loads[net]:
                if load in found:
                    parent[root(load)] = root(name)
    grouped = defaultdict(list)
    for name in found:
        grouped[root(name)].append(name)
    return sorted(grouped.values(), key=lambda members: (-len(members), min(members)))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True, help="the level's module")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--block", nargs="*", default=[], help="netlists or stubs of the blocks that the level instantiates")
    parser.add_argument("--report", help="file for the list of unloaded cells")
    args = parser.parse_args()

    check = "UNLOADED CELLS"
    try:
        liberty = read_liberty(args.liberty)
        blocks = block_directions(args.block)
        modules = Parser(args.netlist).modules()
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {args.netlist}")
        module = modules[args.top]
        if not module.instances:
            raise NetlistError(f"module {args.top} has no instances")
        found, excepted, masters, outputs, loads = find_unloaded(module, liberty, blocks)
    except NetlistError as error:
        print(f"FAIL: {error}")
        print(f"{check} FAIL {args.top}: the check could not run")
        sys.exit(2)

    first = sorted(name for name, found_round in found.items() if found_round == 1)
    behind = sorted(name for name, found_round in found.items() if found_round > 1)
    kit = sum(1 for reason in excepted.values() if reason == "kit")
    tree = sum(1 for reason in excepted.values() if reason == "tree load")
    print(f"{args.top}: {len(masters)} cells in {args.netlist}")
    print(f"  excepted: {kit} tap, fill, decap and tie cells, {tree} dummy loads of the clock tree builder")
    print(f"  outputs reaching no load and no port: {len(first)} cells")
    print(f"  loading only unloaded cells: {len(behind)} cells")
    grouped = cones(found, outputs, loads)
    print(f"  unloaded in all: {len(found)} cells in {len(grouped)} {'cone' if len(grouped) == 1 else 'cones'}")

    lines = []
    for members in grouped:
        starts = [name for name in members if found[name] == 1]
        lines.append(f"cone of {len(members)} cells, started by {len(starts)} without loads")
        for name in sorted(members, key=lambda name: (found[name], name)):
            kind = "no load" if found[name] == 1 else f"round {found[name]}"
            nets = " ".join(sorted(outputs[name])) or "(output open)"
            lines.append(f"  {kind:9} {masters[name]:28} {name}  -> {nets}")
    for line in lines:
        print(line)
    if args.report:
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + ("\n" if lines else ""))

    if found:
        print(f"{check} FAIL {args.top}: {len(found)} unloaded cells, {len(first)} without loads "
              f"and {len(behind)} loading only those")
        sys.exit(1)
    print(f"{check} PASS {args.top}")


if __name__ == "__main__":
    main()
