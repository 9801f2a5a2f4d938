#!/usr/bin/env python3
# ==============================================================================
# view_shift.py: port timing of two releases' views compared
# ==============================================================================

import argparse
import sys


# Columns are cut at the rule's gaps, since a check's name can hold a space.
def read_table(path):
    rows = {}
    spans = []
    with open(path) as handle:
        for line in handle:
            line = line.rstrip("\n")
            if line.startswith("="):
                spans = [(start, start + len(rule)) for start, rule in _rules(line)]
                continue
            if not spans or line.startswith("Port") or not line.strip():
                continue
            fields = [line[start:end].strip() for start, end in spans]
            port, mode, corner, check, view = fields[:5]
            rows[port, mode, corner, check] = float(view)
    if not rows:
        sys.exit(f"view_shift: FAIL can't judge: no port path in {path}")
    return rows


def _rules(line):
    index = 0
    for part in line.split(" "):
        if part:
            yield index, part
        index += len(part) + 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="table.rst of handoff-compare, earlier release")
    parser.add_argument("--new", required=True, help="table.rst of handoff-compare, this release")
    args = parser.parse_args()

    old = read_table(args.old)
    new = read_table(args.new)
    if set(old) != set(new):
        sys.exit(f"view_shift: FAIL can't judge: the tables hold {len(old)} and {len(new)} port paths, not the same")
    shifts = {key: new[key] - old[key] for key in old}
    worst = max(shifts, key=lambda key: abs(shifts[key]))
    mean = sum(abs(value) for value in shifts.values()) / len(shifts)
    print(f"view_shift: {len(shifts)} port paths, view slack moved {mean:.1f} ps on the mean, "
          f"{shifts[worst]:+.1f} ps at most ({' '.join(worst)})")


if __name__ == "__main__":
    main()
