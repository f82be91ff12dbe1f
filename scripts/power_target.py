#!/usr/bin/env python3
"""Judge a build's power against a reference release's figures, from the power tables by unit and sign-off's reports."""

import argparse
import decimal
import functools
import hashlib
import json
import math
import os
import re
import sys
import textwrap

LEVELS = ("lsf_stripe", "larch_lsf")
SPANS = ("whole", "band")
SPAN_TITLES = {"whole": "whole run", "band": "pixel band"}
PARTS = ("internal", "switching", "leakage", "total")
TABLE_HEADER = ["unit", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw",
                "clock_mw", "sequential_mw", "combinational_mw", "macro_mw"]
REFERENCE_HEADER = ["level", "span", "row", "instances", "internal_mw", "switching_mw", "leakage_mw", "total_mw"]
REFERENCE_KEYS = ("release", "workload", "band_ns", "mode", "corner")
CELLS = "standard cells"
SIGNOFF = "sign-off power_mw"
BAND_SAVING = 0.15

# The unit tables give mW to four decimals, so a part and a sum of parts may differ by a few of the
# last digit, and a table agrees with its run's figures to half of it.
TABLE_ROUNDING = 2e-4


class Unreadable(Exception):
    pass


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        raise Unreadable(f"{where}: {text!r} is not a number")
    if not math.isfinite(value):
        raise Unreadable(f"{where}: {text!r} is not a finite number")
    return value


def read_table(path):
    """{unit: [internal, switching, leakage, total]} of a table of power_units.py, in its order, and {unit: instances}."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != TABLE_HEADER:
        raise Unreadable(f"{path}: the first line is not the header of a table of power_units.py")
    units, counts = {}, {}
    for index, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        where = f"{path} line {index}"
        if len(fields) != len(TABLE_HEADER):
            raise Unreadable(f"{where}: not a row of {len(TABLE_HEADER)} fields: {line!r}")
        if fields[0] in units:
            raise Unreadable(f"{where}: {fields[0]} is listed twice")
        if not fields[1].isdigit():
            raise Unreadable(f"{where}: {fields[1]!r} is not a count of instances")
        watts = [number(field, where) for field in fields[2:6]]
        if abs(sum(watts[:3]) - watts[3]) > TABLE_ROUNDING:
            raise Unreadable(f"{where}: the total is not the sum of the parts")
        units[fields[0]], counts[fields[0]] = watts, fields[1]
    for row in (CELLS, "all"):
        if row not in units:
            raise Unreadable(f"{path} has no row {row!r}")
    return units, counts


@functools.lru_cache(maxsize=None)
def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def read_report(path, level, build):
    """Sign-off's power figures of one run of a level, with the run's settings and its band, if any."""
    try:
        report = json.load(open(path))
        power, figures = report["checks"]["power"], report["figures"]
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    except (ValueError, KeyError, TypeError) as error:
        raise Unreadable(f"{path} is not a sign-off report with a power check ({error!r})")
    if not all(isinstance(value, dict) for value in (report, power, figures)):
        raise Unreadable(f"{path} is not a sign-off report with a power check")
    if report.get("top") != level:
        raise Unreadable(f"{path} is a report of {report.get('top')}, not of {level}")
    if power.get("status") != "pass":
        raise Unreadable(f"{path}: the power check did not pass ({power.get('status')})")
    names = ["internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw", "workload_ns"]
    if missing := [name for name in names if not isinstance(figures.get(name), (int, float)) or not math.isfinite(figures[name])]:
        raise Unreadable(f"{path} gives no {', '.join(missing)}")
    settings = [re.search(r" on the run (\S+), mode (\S+), corner (\S+)$", item.get("text", ""))
                for item in power.get("items", []) if item.get("name") == "total"]
    if not settings or not settings[0]:
        raise Unreadable(f"{path}: the power check names no run, mode and corner")
    windows = [re.fullmatch(r"activity is counted from (\S+) to (\S+) ns of the run's (\S+)", note) for note in power.get("notes", [])]
    windows = [window for window in windows if window]
    # the report must be of the build's own database
    built = os.path.join(build, "flow", level, "results", "6_final.odb")
    try:
        if sha256(built) not in (report.get("inputs") or {}).values():
            raise Unreadable(f"{path} is a run on another database than {built}")
    except OSError as error:
        raise Unreadable(f"cannot read {built}: {error.strerror}")
    blocks = dict(re.findall(r"each (\S+) counts with the (\S+) mW of its own run", "\n".join(power.get("notes", []))))
    return {
        "path": path,
        "blocks": blocks,
        "parts": [figures["internal_power_mw"], figures["switching_power_mw"], figures["leakage_power_mw"], figures["power_mw"]],
        "workload": (settings[0][1], figures["workload_ns"] if not windows else number(windows[0][3], path)),
        "band": (number(windows[0][1], path), number(windows[0][2], path)) if windows else None,
        "mode": settings[0][2],
        "corner": settings[0][3],
    }


def same_run(table, table_path, report):
    """A table and a report come from one power run when the table's sums give the run's parts."""
    for part, mine, theirs in zip(PARTS[:3], table["all"], report["parts"]):
        if abs(mine - theirs) > TABLE_ROUNDING:
            raise Unreadable(f"{table_path} gives {mine:.4f} mW of {part} power, its run {report['path']} {theirs:.4f} mW")


def read_run(whole_runs, band_runs, build, level, span):
    """The report of one level's run over the whole workload or over the band."""
    folder = os.path.join(whole_runs, level) if span == "whole" else os.path.join(band_runs, f"{level}_band")
    report = read_report(os.path.join(folder, "report.json"), level, build)
    if (span == "band") != (report["band"] is not None):
        raise Unreadable(f"{report['path']} is " + ("not a run over a band" if span == "band" else "a run over a band"))
    return report


def counted_stripes(top, stripe):
    """Whether the top's run counts each stripe with the power of the stripe's own run."""
    counted, own = top["blocks"].get("lsf_stripe"), f"{stripe['parts'][3]:.4g}"
    if counted is None:
        raise Unreadable(f"{top['path']} counts the stripes by their Liberty, without the stripe's run")
    if counted != own:
        raise Unreadable(f"{top['path']} counts each stripe with {counted} mW, the stripe's run {stripe['path']} gives {own} mW")


def read_run_table(units, level, span, report):
    """The table of one level and span with its instance counts, checked against its run's report."""
    path = os.path.join(units, f"{level}_{span}.tsv")
    table, counts = read_table(path)
    same_run(table, path, report)
    return table, counts


def read_reference(path):
    """The keys and the rows {(level, span, row): [internal, switching, leakage, total]} of a reference file."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"cannot read {path}: {error.strerror}")
    keys, rows, header = {}, {}, None
    for index, line in enumerate(lines, 1):
        where = f"{path} line {index}"
        if match := re.fullmatch(r"# (\w+): (.+)", line):
            if match[1] in REFERENCE_KEYS:
                keys[match[1]] = match[2]
            continue
        if line.startswith("#"):
            continue
        fields = line.split("\t")
        if header is None:
            if fields != REFERENCE_HEADER:
                raise Unreadable(f"{where}: not the reference's header")
            header = fields
            continue
        if len(fields) != len(REFERENCE_HEADER) or fields[0] not in LEVELS or fields[1] not in SPANS:
            raise Unreadable(f"{where}: not a row of the reference: {line!r}")
        if tuple(fields[:3]) in rows:
            raise Unreadable(f"{where}: {' '.join(fields[:3])} is listed twice")
        watts = [number(field, where) for field in fields[4:]]
        if fields[2] != SIGNOFF and abs(sum(watts[:3]) - watts[3]) > TABLE_ROUNDING:
            raise Unreadable(f"{where}: the total is not the sum of the parts")
        rows[tuple(fields[:3])] = watts
    if missing := [key for key in REFERENCE_KEYS if key not in keys]:
        raise Unreadable(f"{path} states no {', '.join(missing)}")
    try:
        run, length = keys["workload"].split()
        start, end = keys["band_ns"].split()
        keys["workload"] = (run, number(length, path))
        keys["band_ns"] = (number(start, path), number(end, path))
    except ValueError:
        raise Unreadable(f"{path}: the workload or the band is not read")
    return keys, rows


def attempt(function, *arguments):
    try:
        return function(*arguments), None
    except Unreadable as error:
        return None, str(error)


def write_reference(arguments):
    rows, runs, bands, whole = [], set(), set(), {}
    for level in LEVELS:
        for span in SPANS:
            try:
                report = read_run(arguments.whole_runs, arguments.band_runs, arguments.build, level, span)
                table, counts = read_run_table(arguments.units, level, span, report)
            except Unreadable as error:
                sys.exit(f"power_target: {error}")
            runs.add((report["workload"], report["mode"], report["corner"]))
            if span == "band":
                bands.add(report["band"])
            rows += [[level, span, unit, counts[unit], *(f"{value:.4f}" for value in watts)] for unit, watts in table.items()]
            if span == "whole":
                rows.append([level, span, SIGNOFF, "-", *map(repr, report["parts"])])
                whole[level] = report
    try:
        counted_stripes(whole["larch_lsf"], whole["lsf_stripe"])
    except Unreadable as error:
        sys.exit(f"power_target: {error}")
    if len(bands) != 1 or len(runs) != 1:
        sys.exit(f"power_target: the runs were not made alike: {sorted(map(str, runs | bands))}")
    (workload, mode, corner), = runs
    band, = bands
    heading = (f"Release {arguments.release}'s power by unit and sign-off's power_mw, generated by make {arguments.target} "
               f"(scripts/power_target.py) from {arguments.source}.")
    for line in textwrap.wrap(" ".join(heading.split()), 98):
        print(f"# {line}")
    print(f"# release: {arguments.release}")
    print(f"# workload: {workload[0]} {workload[1]!r}")
    print(f"# band_ns: {band[0]!r} {band[1]!r}")
    print(f"# mode: {mode}")
    print(f"# corner: {corner}")
    print("\t".join(REFERENCE_HEADER))
    for row in rows:
        print("\t".join(row))


def change(before, after):
    if before is None or after is None or before == 0:
        return "-"
    return f"{100 * (after - before) / before:+.1f}%"


def print_table(title, units, before, after):
    """A before-and-after table by unit and part, as a reStructuredText simple table."""
    # Half-way figures round up, as in the run records, where binary fractions would round some down.
    def cell(values, index):
        if values is None:
            return "-"
        return str(decimal.Decimal(repr(values[index])).quantize(decimal.Decimal("0.001"), decimal.ROUND_HALF_UP))

    lines = [[unit, *(text for index in range(len(PARTS)) for text in (cell(before.get(unit), index), cell(after.get(unit), index))),
              change(*(None if side.get(unit) is None else side[unit][3] for side in (before, after)))] for unit in units]
    heads = [("unit", "")] + [(part, side) for part in PARTS for side in ("before", "after")] + [("total", "change")]
    widths = [max([len(head[0]), len(head[1])] + [len(line[column]) for line in lines]) for column, head in enumerate(heads)]
    border = "  ".join("=" * width for width in widths)
    print(title)
    print()
    print(border)
    for row in range(2):
        print("  ".join(head[row].ljust(width) for head, width in zip(heads, widths)).rstrip())
    print(border)
    for line in lines:
        print("  ".join(text.ljust(width) if column == 0 else text.rjust(width) for column, (text, width) in enumerate(zip(line, widths))))
    print(border)
    print()


def judge(arguments):
    reference, reference_problem = attempt(read_reference, arguments.reference)
    keys, rows = reference or ({}, {})
    release = f"release {keys['release']}" if keys else "the reference"

    # each run measured as the reference's was, and each table checked against its run
    reports, tables, problems = {}, {}, {}
    for level in LEVELS:
        for span in SPANS:
            report, problem = attempt(read_run, arguments.whole_runs, arguments.band_runs, arguments.build, level, span)
            if report and keys:
                differences = [f"{name} {mine} against {theirs}" for name, mine, theirs in (
                    ("workload", report["workload"], keys["workload"]), ("mode", report["mode"], keys["mode"]),
                    ("corner", report["corner"], keys["corner"]), ("band", report["band"], keys["band_ns"] if span == "band" else None))
                    if mine != theirs]
                if differences:
                    report, problem = None, f"{report['path']} was not measured as {release} was: {', '.join(differences)}"
            reports[level, span], problems["run", level, span] = report, problem
            if report:
                tables[level, span], problems["table", level, span] = attempt(read_run_table, arguments.units, level, span, report)
            else:
                tables[level, span], problems["table", level, span] = None, problem

    # the top's power_mw holds the stripes' power only when its run found the stripe's
    top, stripe = reports["larch_lsf", "whole"], reports["lsf_stripe", "whole"]
    if top and stripe:
        _, problems["stripes"] = attempt(counted_stripes, top, stripe)
    else:
        problems["stripes"] = None if not top else f"the stripes that the top counts are not checked: {problems['run', 'lsf_stripe', 'whole']}"

    print(f"power of {arguments.name} ({arguments.build}) against {release} ({arguments.reference})")
    if keys:
        print(f"workload {keys['workload'][0]} of {keys['workload'][1]:g} ns, mode {keys['mode']}, corner {keys['corner']}, "
              f"pixel band from {keys['band_ns'][0]:g} to {keys['band_ns'][1]:g} ns; before is {release}, after is {arguments.name}")
    print()
    for level in LEVELS:
        for span in SPANS:
            before = {row: watts for (where, when, row), watts in rows.items() if (where, when) == (level, span)}
            after = dict(tables[level, span][0]) if tables[level, span] else {}
            if span == "whole" and reports[level, span]:
                after[SIGNOFF] = reports[level, span]["parts"]
            units = list(dict.fromkeys(list(before) + list(after)))
            if units:
                print_table(f"{level}, {SPAN_TITLES[span]}, mW", units, before, after)

    verdicts = []

    def verdict(target, inputs, rule):
        """PASS or FAIL a target, failing on the first input that is missing or unread."""
        for problem in [reference_problem] + [problems[key] for key in inputs]:
            if problem:
                verdicts.append(("FAIL", target, problem))
                return
        passed, text = rule()
        verdicts.append(("PASS" if passed else "FAIL", target, text))

    def reference_row(key):
        if key not in rows or rows[key][3] <= 0:
            raise Unreadable(f"{arguments.reference} gives no power above zero for {' '.join(key)}")
        return rows[key][3]

    def band_cells():
        before, after = reference_row(("lsf_stripe", "band", CELLS)), tables["lsf_stripe", "band"][0][CELLS][3]
        limit = (1 - BAND_SAVING) * before
        saving = 1 - after / before
        side = f"{100 * saving:.1f}% below" if saving >= 0 else f"{-100 * saving:.1f}% above"
        return after <= limit, (f"{after:.4f} mW over the band, {side} {release}'s {before:.4f} mW "
                                f"(at least {100 * BAND_SAVING:.0f}% below, at most {limit:.4f} mW)")

    def signoff_power(level):
        before, after = reference_row((level, "whole", SIGNOFF)), reports[level, "whole"]["parts"][3]
        return after <= before, f"{after:.4f} mW over the whole run, {release} {before:.4f} mW ({change(before, after)}, not above)"

    def top_cells():
        before, after = reference_row(("larch_lsf", "whole", CELLS)), tables["larch_lsf", "whole"][0][CELLS][3]
        return after <= before, f"{after:.4f} mW over the whole run, {release} {before:.4f} mW ({change(before, after)}, not above)"

    def guarded(rule, *values):
        def run():
            outcome, problem = attempt(rule, *values)
            return outcome if outcome else (False, problem)
        return run

    verdict("stripe standard cells over the band", [("table", "lsf_stripe", "band")], guarded(band_cells))
    for level in LEVELS:
        verdict(f"sign-off power_mw of {level}", [("run", level, "whole")] + ["stripes"] * (level == "larch_lsf"),
                guarded(signoff_power, level))
    verdict("top's own standard cells", [("table", "larch_lsf", "whole")], guarded(top_cells))
    passed = sum(outcome == "PASS" for outcome, _, _ in verdicts)
    targets = len(verdicts)
    # the record quotes every table, though not every one enters a target
    if problem := problems["table", "lsf_stripe", "whole"] or problems["table", "larch_lsf", "band"]:
        verdicts.append(("FAIL", "before-and-after table", problem))

    for outcome, target, text in verdicts:
        print(f"{outcome} {target}: {text}")
    failed = passed < len(verdicts)
    print(f"POWER TARGET {'FAIL' if failed else 'PASS'}: {passed} of {targets} targets passed"
          + ("; the before-and-after table is incomplete" if len(verdicts) > targets else ""))
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("action", choices=("judge", "reference"))
    parser.add_argument("--units", required=True, help="folder of the tables of power_units.py, LEVEL_whole.tsv and LEVEL_band.tsv")
    parser.add_argument("--whole-runs", required=True, help="folder of sign-off's runs, LEVEL/report.json")
    parser.add_argument("--band-runs", required=True, help="folder of the band's runs, LEVEL_band/report.json")
    parser.add_argument("--build", required=True, help="build root whose flow/LEVEL/results/6_final.odb the runs must have measured")
    parser.add_argument("--reference", help="the reference file (judge)")
    parser.add_argument("--name", default="the build", help="name of the measured build (judge)")
    parser.add_argument("--release", help="the reference's release (reference)")
    parser.add_argument("--target", help="the make target that writes the reference (reference)")
    parser.add_argument("--source", help="the runs that the reference is written from (reference)")
    arguments = parser.parse_args()
    if arguments.action == "reference":
        if not (arguments.release and arguments.target and arguments.source):
            parser.error("reference needs --release, --target and --source")
        write_reference(arguments)
        return 0
    if not arguments.reference:
        parser.error("judge needs --reference")
    return judge(arguments)


if __name__ == "__main__":
    sys.exit(main())
