"""Compare the clock tree cells of a level's final layout with those of its start."""

import argparse
import sys


def read(path):
    cells = {}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise SystemExit(f"clock_tree_kept: unparsed line in {path}: {line.strip()}")
            name, master, x, y, orient, _ = fields
            cells[name] = (master, int(x), int(y), orient)
    return cells


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--start", required=True)
    parser.add_argument("--final", required=True)
    arguments = parser.parse_args()

    start = read(arguments.start)
    final = read(arguments.final)
    if not start:
        raise SystemExit(f"clock_tree_kept: no clock tree cell in {arguments.start}")
    missing = sorted(set(start) - set(final))
    added = sorted(set(final) - set(start))
    changed = sorted(name for name in set(start) & set(final) if start[name] != final[name])
    for name in missing:
        print(f"  missing {name}")
    for name in added:
        print(f"  added {name} {final[name][0]}")
    for name in changed:
        print(f"  changed {name}: {start[name]} -> {final[name]}")
    kept = len(start) - len(missing) - len(changed)
    status = "PASS" if not (missing or added or changed) else "FAIL"
    print(f"CLOCK TREE KEPT {status}: {arguments.level} {kept} of {len(start)} clock tree cells of the start "
          f"at their place and size, {len(added)} added")
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
