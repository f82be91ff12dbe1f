#!/usr/bin/env python3
"""Open cycles of the stripe's register clock gates in bench runs with gate_monitor.sv bound in, judged against each gate's rule."""

import argparse
import collections
import re
import sys

CLASSES = {
    "bist": (8, "the stripe's bist_en port high or its rst_n port low at the edge before"),
    "expect": (8, "a read at the macro's pins with the stripe's bist_en port high two edges before, or reset"),
    "compare": (8, "the cycle after such a BIST read, or reset"),
    "shadow": (1, "a TABLE packet in the stripe's level input registers, or reset"),
    "active": (1, "a swap of the level buffers at the same edge, or reset"),
    "staging": (3, "a KERNEL packet of the gate's quarter in the stripe's level input registers"),
    "set": (2, "a level word landing in the set, a one-column shift of its window while it is active, or reset"),
}

# the gates of release 1.2, which the monitor does not follow
EARLIER_GATES = re.compile(r"\.(u_lane_gate|u_kernel_read\.g_set\[\d+\]\.u_set_gate|.*\.u_write_gate)$")

# where each class must open outside reset, and why
MUST_OPEN = {
    "workload": {"shadow": "the run loads tables", "active": "the run swaps its level buffers at a frame",
                 "staging": "the run loads kernels", "set": "the run streams pixels"},
    "bist": {"bist": "the run runs BIST", "expect": "BIST reads every macro", "compare": "BIST reads every macro"},
}

# classes that the plan keeps closed through the pixel band, where BIST is off
CLOSED_IN_BAND = ("bist", "expect", "compare")

MONITOR = re.compile(r"GATE MONITOR (\S+)\.gate_monitor cycles (\d+) band (\d+) unjudged (\d+) band_ns (none|[\d.]+ [\d.]+)$")
GATE = re.compile(r"GATE (\w+) (\S+)\.gate_monitor (\S+) open (\d+) (\d+) (\d+) allowed (\d+) violations (\d+) first (-?[\d.]+)$")
PROBE = re.compile(r"GATE PROBE (\S+)\.gate_probe open (\d+) (\d+)$")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def read_run(name, path):
    """The stripes' cycle counts, the monitor's gates and every gate wrapper's own count, from one run's log."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"run {name}: cannot read {path}: {error.strerror}")
        return None
    printed = [line for line in lines if not line.startswith(("- ", "GATE "))]
    if not printed or printed[-1] != "BENCH PASS" or any("BENCH FAIL" in line for line in printed):
        fail(f"run {name}: the bench does not pass; see {path}")
    stripes, gates, probes = {}, {}, {}
    for number, line in enumerate(lines, 1):
        if not line.startswith("GATE "):
            continue
        if match := MONITOR.match(line):
            stripes[match[1]] = {"cycles": int(match[2]), "band": int(match[3]), "unjudged": int(match[4]),
                                 "band_ns": None if match[5] == "none" else tuple(map(float, match[5].split()))}
        elif match := GATE.match(line):
            gates[f"{match[2]}.{match[3]}"] = {
                "class": match[1], "stripe": match[2], "run": int(match[4]), "band": int(match[5]), "running": int(match[6]),
                "allowed": int(match[7]), "violations": int(match[8]), "first": float(match[9])}
        elif match := PROBE.match(line):
            probes[match[1]] = (int(match[2]), int(match[3]))
        else:
            fail(f"run {name}: {path} line {number} is not read: {line!r}")
    return stripes, gates, probes


def judge(name, stripes, gates, probes, band):
    if not stripes or not gates:
        fail(f"run {name}: the monitor finds no gate instance (no stripe or gate line in the log)")
        return
    if not probes:
        fail(f"run {name}: no gate wrapper reports its open cycles")

    # every new gate is followed, and the monitor sees what the gate itself sees
    for path, (run, band_open) in sorted(probes.items()):
        stripe = next((stripe for stripe in stripes if path.startswith(stripe + ".")), None)
        if stripe is None or EARLIER_GATES.search(path.removeprefix(stripe)):
            continue
        if path not in gates:
            fail(f"run {name}: {path} is a clock gate of the stripe that the monitor does not follow")
        elif (gates[path]["run"], gates[path]["band"]) != (run, band_open):
            fail(f"run {name}: the monitor counts {gates[path]['run']} open cycles of {path}, the gate itself {run}")
    for path in sorted(set(gates) - set(probes)):
        fail(f"run {name}: the monitor follows {path}, which is no gate wrapper of the design")
    for stripe in sorted(stripes):
        counts = collections.Counter(gate["class"] for gate in gates.values() if gate["stripe"] == stripe)
        for gate_class, (expected, _) in CLASSES.items():
            if counts[gate_class] != expected:
                fail(f"run {name}: {stripe} has {counts[gate_class]} {gate_class} gates in the monitor, not {expected}")

    # the band is measured in the workload run only
    for stripe, figures in sorted(stripes.items()):
        if band is not None and figures["band_ns"] != band:
            fail(f"run {name}: {stripe} counted the band over {figures['band_ns']}, not {band[0]:g} to {band[1]:g} ns")
        if band is not None and figures["band"] == 0:
            fail(f"run {name}: {stripe} has no clock edge in the band")

    # each gate opens only where its rule allows
    for path, gate in sorted(gates.items()):
        if gate["violations"]:
            fail(f"run {name}: {path} ({gate['class']}) is open in {gate['violations']} cycles that its rule does not allow, "
                 f"the first at the edge of {gate['first']:g} ns; it may open only for {CLASSES[gate['class']][1]}")
        if band is not None and gate["class"] in CLOSED_IN_BAND and gate["band"]:
            fail(f"run {name}: {path} ({gate['class']}) is open in {gate['band']} cycles of the pixel band, where BIST is off")

    # and each class opens where the run needs it
    for gate_class, reason in MUST_OPEN.get(name, {}).items():
        shut = sorted(path for path, gate in gates.items() if gate["class"] == gate_class and gate["running"] == 0)
        if shut:
            fail(f"run {name}: {len(shut)} {gate_class} gates never open outside reset, although {reason}: {', '.join(shut[:4])}"
                 + (" ..." if len(shut) > 4 else ""))


def table(name, stripes, gates, band):
    cycles = max(figures["cycles"] for figures in stripes.values())
    band_cycles = max(figures["band"] for figures in stripes.values())
    header = ["class", "gates", "band_open", "band_pct", "run_open", "run_pct", "running_open", "rule_allows", "violations"]
    lines = []
    for gate_class in CLASSES:
        chosen = [gate for gate in gates.values() if gate["class"] == gate_class]
        if not chosen:
            continue
        count = len(chosen)
        total = {key: sum(gate[key] for gate in chosen) for key in ("band", "run", "running", "allowed", "violations")}
        band_columns = [str(total["band"]), f"{100 * total['band'] / (count * band_cycles):.2f}"] if band else ["-", "-"]
        lines.append([gate_class, str(count), *band_columns, str(total["run"]), f"{100 * total['run'] / (count * cycles):.2f}",
                      str(total["running"]), str(total["allowed"]), str(total["violations"])])
    unjudged = max(figures["unjudged"] for figures in stripes.values())
    window = f", band {band[0]:g} to {band[1]:g} ns of {band_cycles} cycles" if band else ", no band"
    print(f"run {name}: {len(stripes)} stripes, {cycles} cycles{window}; cycles not judged (before the first reset and the last): {unjudged}")
    widths = [max(len(line[column]) for line in [header] + lines) for column in range(len(header))]
    for line in [header] + lines:
        print("  ".join(word.ljust(widths[column]) if column == 0 else word.rjust(widths[column]) for column, word in enumerate(line)))
    print("open cycles are summed over the class's gates; percentages are of the gates' cycles together")
    print()


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("runs", nargs="+", metavar="TEST=LOG", help="a bench run's log with the monitor bound in")
    parser.add_argument("--band-run", default="workload", help="the run whose pixel band is counted")
    parser.add_argument("--from-ns", type=float, required=True)
    parser.add_argument("--to-ns", type=float, required=True)
    parser.add_argument("--out", help="TSV of every gate's figures")
    arguments = parser.parse_args()

    rows = []
    for run in arguments.runs:
        name, _, path = run.partition("=")
        if not path:
            parser.error(f"{run!r} is not TEST=LOG")
        band = (arguments.from_ns, arguments.to_ns) if name == arguments.band_run else None
        read = read_run(name, path)
        if read is None:
            continue
        stripes, gates, probes = read
        judge(name, stripes, gates, probes, band)
        if stripes and gates:
            table(name, stripes, gates, band)
        rows += [[name, path, gate["class"], str(gate["run"]), str(gate["band"]) if band else "-", str(gate["running"]),
                  str(gate["allowed"]), str(gate["violations"])] for path, gate in sorted(gates.items())]

    for gate_class, (count, rule) in CLASSES.items():
        print(f"{gate_class:8} {count} a stripe, open only for {rule}")
    if arguments.out:
        with open(arguments.out, "w") as file:
            header = ["run", "gate", "class", "run_open", "band_open", "running_open", "rule_allows", "violations"]
            file.write("\n".join("\t".join(line) for line in [header] + rows) + "\n")
    if failures:
        print(f"gate-activity: FAIL, findings: {len(failures)}")
        sys.exit(1)
    print("gate-activity: PASS, every gate opens only where its rule allows and every class opens where its run needs it")


if __name__ == "__main__":
    main()
