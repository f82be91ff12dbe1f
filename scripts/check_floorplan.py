"""Hold a placed lsf_stripe and its flow settings to the specification's floorplan and scan targets.

Run inside OpenROAD: openroad -exit -no_init -python scripts/check_floorplan.py PLACED.odb --config flow/lsf_stripe/config.mk
"""

import argparse
import re
import sys

import odb

KERNEL_MACRO = "fakeram_256x128"
LEVEL_MACRO = "fakeram_256x64"
EASTERN_BLOCK_UM = 80.2
PIN_CHANNEL = 10.0
CHANNEL_FILL_MAX = 65
UTILIZATION_PCT = (50.0, 66.0)
ASPECT = (1.38, 1.42)
MIDDLE_SPAN_UM = 100.0
TOP_LAYER = "M6"
PIN_LAYER = "M4"
SUPPLY_PIN_LAYER = "M6"
CHAINS = 12
CHAIN_BALANCE = 0.10
PIN_GROUPS = (("level and configuration", ("lv_",)), ("BIST", ("bist_",)), ("requests and field", ("px_", "fo_")))


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, ok, text):
        print(("pass  " if ok else "FAIL  ") + text)
        if not ok:
            self.failures += 1


def flow_settings(path):
    settings = {}
    with open(path) as config:
        for key, value in re.findall(r"^export\s+(\w+)\s*:?=\s*(.*)$", config.read(), re.MULTILINE):
            settings[key] = value.strip()
    return settings


def driven_through_buffers(net, seen=None):
    """Instances reached from a net, walking through single-input buffers and inverters."""
    reached = []
    for iterm in net.getITerms():
        if not iterm.isInputSignal():
            continue
        inst = iterm.getInst()
        master = inst.getMaster()
        if re.match(r"(BUF|INV|HB)", master.getName()):
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet():
                    reached += driven_through_buffers(out.getNet())
        else:
            reached.append(iterm)
    return reached


def trace_chain(block, chain):
    """Flops from scan_in[chain] to scan_out[chain] along SI and QN."""
    scan_in = block.findBTerm(f"scan_in[{chain}]")
    scan_out = block.findBTerm(f"scan_out[{chain}]")
    if not scan_in or not scan_out or not scan_in.getNet() or not scan_out.getNet():
        return None, "no port or net"
    end_net = scan_out.getNet()
    flops = []
    net = scan_in.getNet()
    while True:
        sinks = [iterm for iterm in driven_through_buffers(net) if iterm.getMTerm().getName() == "SI"]
        if len(sinks) != 1:
            reaches_end = any(bterm.getName() == scan_out.getName() for bterm in net.getBTerms())
            if not sinks and (net == end_net or reaches_end or end_reached(net, end_net)):
                return flops, None
            return flops, f"{len(sinks)} scan inputs after {len(flops)} flops"
        flop = sinks[0].getInst()
        flops.append(flop)
        if len(flops) > 100000:
            return flops, "loop"
        net = flop.findITerm("QN").getNet()
        if net is None:
            return flops, f"{flop.getName()} drives nothing"


def end_reached(net, end_net):
    for iterm in net.getITerms():
        inst = iterm.getInst()
        if iterm.isInputSignal() and re.match(r"(BUF|HB)", inst.getMaster().getName()):
            for out in inst.getITerms():
                if out.isOutputSignal() and out.getNet() and (out.getNet() == end_net or end_reached(out.getNet(), end_net)):
                    return True
    return False


def breakage(block, kind):
    """Apply one deliberate fault, to show that the check catches it."""
    if kind == "macro-orientation":
        macro = next(inst for inst in block.getInsts() if inst.getMaster().getName() == KERNEL_MACRO)
        macro.setPlacementStatus("PLACED")
        macro.setOrient("MY")
    elif kind == "pin-side":
        pin = block.findBTerm("lv_valid").getBPins()[0]
        box = pin.getBoxes()[0]
        die = block.getDieArea()
        odb.dbBox.destroy(box)
        odb.dbBox.create(pin, box.getTechLayer(), die.xMax() - 100, box.yMin(), die.xMax(), box.yMax())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("--config", required=True)
    parser.add_argument("--sync-first-stage", nargs="*", default=[])
    parser.add_argument("--break", dest="fault", choices=("macro-orientation", "pin-side"))
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    settings = flow_settings(args.config)
    if args.fault:
        breakage(block, args.fault)
    result = Checker()

    # outline and utilization
    die = block.getDieArea()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu / dbu
    used = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType() in ("CORE_SPACER", "CORE_WELLTAP") or master.getName().startswith("FILLER"):
            continue
        used += master.getWidth() * master.getHeight() / dbu / dbu
    utilization = 100.0 * used / core_area
    aspect = core.dy() / core.dx()
    result.check(UTILIZATION_PCT[0] <= utilization <= UTILIZATION_PCT[1],
                 f"utilization {utilization:.1f}% of the core, from {UTILIZATION_PCT[0]:g}% at the start")
    result.check(ASPECT[0] <= aspect <= ASPECT[1], f"core {core.dx() / dbu:.2f} x {core.dy() / dbu:.2f} um, aspect {aspect:.3f}")

    # macros
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    kernel = [inst for inst in macros if inst.getMaster().getName() == KERNEL_MACRO]
    level = [inst for inst in macros if inst.getMaster().getName() == LEVEL_MACRO]
    result.check(len(kernel) == 6 and len(level) == 2 and len(macros) == 8,
                 f"{len(kernel)} kernel and {len(level)} level macros of {len(macros)}")
    for inst in kernel:
        box = inst.getBBox()
        east = (core.xMax() - box.xMin()) / dbu
        result.check(inst.getOrient() == "R0" and east <= EASTERN_BLOCK_UM and inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"),
                     f"{inst.getName()} {inst.getOrient()} {east:.2f} um from the east edge, pins west, fixed")
    columns = sorted({inst.getBBox().xMin() for inst in kernel})
    result.check(len(columns) == 3 and all(sum(1 for inst in kernel if inst.getBBox().xMin() == x) == 2 for x in columns),
                 f"kernel macros in {len(columns)} columns of two")
    for left, right in zip(columns, columns[1:]):
        channel = (right - left) / dbu - kernel[0].getMaster().getWidth() / dbu
        result.check(channel >= 9.9, f"pin channel {channel:.2f} um west of the column at {right / dbu:.2f} um")
    ends = []
    for inst in level:
        box = inst.getBBox()
        at_north = box.yMax() >= core.yMax() - dbu
        at_south = box.yMin() <= core.yMin() + dbu
        ends.append("north" if at_north else "south" if at_south else "middle")
        result.check(inst.getOrient() == "MY" and box.xMin() <= core.xMin() + dbu and (at_north or at_south),
                     f"{inst.getName()} {inst.getOrient()} on the pin edge at its {ends[-1]} end, pins east")
    result.check(sorted(ends) == ["north", "south"], "one level macro at each end of the pin edge")

    # keep-outs: no standard cell on a macro or its halo, and each pin channel filled to at most 65%
    halo = round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * dbu)
    inside = 0
    channel_area = [0] * len(columns)
    channel_width = round(PIN_CHANNEL * dbu)
    for inst in block.getInsts():
        if inst.getMaster().isBlock() or not inst.isPlaced():
            continue
        box = inst.getBBox()
        for macro in macros:
            keepout = macro.getBBox()
            if box.xMax() > keepout.xMin() - halo and box.xMin() < keepout.xMax() + halo and \
               box.yMax() > keepout.yMin() and box.yMin() < keepout.yMax():
                inside += 1
        for index, x in enumerate(columns):
            overlap = min(box.xMax(), x) - max(box.xMin(), x - channel_width)
            if overlap > 0:
                channel_area[index] += overlap * (box.yMax() - box.yMin())
    result.check(inside == 0, f"{inside} standard cells inside a macro's keep-out of {halo / dbu:g} um")

    # The channel blockages are removed before detailed placement, so their effect is measured.
    height = core.yMax() - core.yMin()
    fill = [100.0 * area / (channel_width * height) for area in channel_area]
    result.check(len(fill) == 3 and max(fill) <= CHANNEL_FILL_MAX,
                 "pin channels filled to " + ", ".join(f"{value:.0f}%" for value in fill) +
                 f", at most {CHANNEL_FILL_MAX}%")

    # pins
    pins = [bterm for bterm in block.getBTerms() if bterm.getSigType() not in ("POWER", "GROUND")]
    span_low = min((inst.getBBox().yMax() for inst in level), default=core.yMin())
    span_high = max((inst.getBBox().yMin() for inst in level), default=core.yMax())
    off_edge = [b.getName() for b in pins if not b.getBPins() or b.getBBox().xMin() != die.xMin()]
    result.check(not off_edge, f"{len(pins) - len(off_edge)} of {len(pins)} pins on the west edge {off_edge[:4]}")
    outside = [b.getName() for b in pins if b.getBPins() and not span_low <= b.getBBox().yMin() <= span_high]
    extent = (max(b.getBBox().yMax() for b in pins) - min(b.getBBox().yMin() for b in pins)) / dbu
    result.check(not outside and extent <= MIDDLE_SPAN_UM,
                 f"pins over {extent:.1f} um between the level macros, within the middle {MIDDLE_SPAN_UM:g} um {outside[:4]}")
    layers = {box.getTechLayer().getName() for b in pins for pin in b.getBPins() for box in pin.getBoxes()}
    result.check(layers == {PIN_LAYER}, f"signal pins on {sorted(layers)}")
    heights = []
    for name, prefixes in PIN_GROUPS:
        group = [b.getBBox().yMin() for b in pins if b.getName().startswith(prefixes)]
        heights.append((name, min(group, default=0), max(group, default=0)))
    order = all(heights[i][1] > heights[i + 1][2] for i in range(len(heights) - 1))
    result.check(order, "pin groups north to south: " + ", ".join(name for name, _, _ in heights))
    scan = sorted(b.getBBox().yMin() for b in pins if b.getName().startswith("scan_in"))
    spread = (scan[-1] - scan[0]) / (span_high - span_low) if len(scan) > 1 else 0
    result.check(spread > 0.7, f"scan pins spread over {100 * spread:.0f}% of the pin span")

    # supplies and routing layers
    supply = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    supply.setdefault(bterm.getName(), set()).add(box.getTechLayer().getName())
    result.check(set(supply) == {"VDD", "VSS"} and all(layers == {SUPPLY_PIN_LAYER} for layers in supply.values()),
                 f"supply pins {dict((k, sorted(v)) for k, v in supply.items())}")
    unconnected = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts() for iterm in inst.getITerms()
                   if iterm.getSigType() in ("POWER", "GROUND") and iterm.getNet() is None]
    result.check(not unconnected, f"{len(unconnected)} supply pins unconnected {unconnected[:3]}")
    result.check(settings.get("MAX_ROUTING_LAYER") == TOP_LAYER, f"MAX_ROUTING_LAYER {settings.get('MAX_ROUTING_LAYER')}")
    layer_order = [layer.getName() for layer in db.getTech().getLayers() if layer.getType() == "ROUTING"]
    grid_layers = {box.getTechLayer().getName() for net in block.getNets() if net.isSpecial()
                   for wire in net.getSWires() for box in wire.getWires() if box.getTechLayer() is not None}
    above = sorted(layer for layer in grid_layers if layer_order.index(layer) > layer_order.index(TOP_LAYER))
    result.check(grid_layers and not above, f"power grid on {sorted(grid_layers)}, none above {TOP_LAYER}")

    # scan chains
    lengths = []
    for chain in range(CHAINS):
        flops, error = trace_chain(block, chain)
        if error:
            result.check(False, f"chain {chain}: {error}")
            continue
        lengths.append(len(flops))
        last = flops[-1].getName() if flops else ""
        result.check(not any(re.fullmatch(pattern.replace("*", ".*"), last) for pattern in args.sync_first_stage),
                     f"chain {chain}: {len(flops)} flops, ends on {last}")
    if lengths:
        balance = (max(lengths) - min(lengths)) / max(lengths)
        result.check(len(lengths) == CHAINS and balance <= CHAIN_BALANCE,
                     f"{len(lengths)} chains of {min(lengths)} to {max(lengths)} flops, {100 * balance:.1f}% apart")
    plain = sum(1 for inst in block.getInsts() if inst.getMaster().getName().startswith(("DFF", "DHL", "DLL")))
    result.check(plain == 0, f"{plain} flops or latches outside the chains")

    print(f"{'FLOORPLAN CHECK PASS' if result.failures == 0 else 'FLOORPLAN CHECK FAIL'}: {result.failures} failed")
    sys.exit(1 if result.failures else 0)


main()
