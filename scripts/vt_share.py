#!/usr/bin/env python3
"""Count the standard cells of a netlist by threshold-voltage flavour and fail above the SLVT limit."""

import argparse
import collections
import re
import sys

FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT", "SRAM": "SRAM"}
INSTANCE = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|R|SL|SRAM)\s+\\?(\S+)\s*\(", re.MULTILINE)


def count(path):
    with open(path) as netlist:
        text = netlist.read()
    counts = collections.Counter()
    for match in INSTANCE.finditer(text):
        counts[FLAVOURS[match.group(2)]] += 1
    return counts


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-pct", type=float, default=25.0)
    args = parser.parse_args()

    counts = count(args.netlist)
    total = sum(counts.values())
    if total == 0:
        print(f"vt_share: no ASAP7 standard cell found in {args.netlist}")
        return 1
    for flavour in ("LVT", "RVT", "SLVT", "SRAM"):
        print(f"{flavour:5s} {counts[flavour]:7d} {100.0 * counts[flavour] / total:6.1f}%")
    share = 100.0 * counts["SLVT"] / total
    print(f"cells {total}, SLVT {share:.1f}% (limit {args.max_slvt_pct:g}%)")
    if share > args.max_slvt_pct:
        print("vt_share: FAIL, SLVT share over the limit")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
