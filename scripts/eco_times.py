"""Wall time of a level's ECO stages against that of its full flow from the floorplan on."""

import argparse
import glob
import os
import re
import sys


def flow_seconds(log_folder):
    total = 0.0
    steps = 0
    for path in sorted(glob.glob(os.path.join(log_folder, "[2-6]_*.log"))):
        with open(path) as handle:
            match = re.search(r"Elapsed time: (?:(\d+):)?(\d+):(\d+(?:\.\d+)?)", handle.read())
        if match:
            hours = int(match.group(1) or 0)
            total += hours * 3600 + int(match.group(2)) * 60 + float(match.group(3))
            steps += 1
    return total, steps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--release-logs", required=True, help="log folder of the release build")
    parser.add_argument("--results", required=True, help="results folder of the ECO")
    parser.add_argument("--ready", nargs="*", default=[],
                        help="files whose writing the ECO waited for, such as the release's last view")
    arguments = parser.parse_args()

    # Each stage writes one file, and the stages run one after another, so a stage's time is the
    # time between its output and the one before.
    stages = ["1_2_yosys.v", "eco_patch.tcl", "eco_1_insert.odb", "eco_2_repair.odb", "eco_3_route.odb",
              "eco_4_timing.odb", "6_final.gds"]
    times = []
    for name in stages:
        path = os.path.join(arguments.results, name)
        if not os.path.isfile(path):
            print(f"eco_times: {path} is missing")
            return 1
        times.append(os.path.getmtime(path))
    for path in arguments.ready:
        if not os.path.isfile(path):
            print(f"eco_times: {path} is missing")
            return 1
        times[0] = max(times[0], os.path.getmtime(path))
    eco = times[-1] - times[0]
    flow, steps = flow_seconds(arguments.release_logs)
    if steps == 0:
        print(f"eco_times: no step times in {arguments.release_logs}")
        return 1
    for name, start, end in zip(stages[1:], times, times[1:]):
        print(f"{arguments.level} {name:18s} {end - start:8.0f} s")
    print(f"{arguments.level} ECO stages after synthesis and the start {eco:.0f} s; full flow from the floorplan on "
          f"{flow:.0f} s in {steps} steps")
    return 0


if __name__ == "__main__":
    sys.exit(main())
