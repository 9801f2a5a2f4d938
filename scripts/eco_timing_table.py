#!/usr/bin/env python3
# ==============================================================================
# eco_timing_table.py: worst slacks before and after the ECO
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^worst slack (max|min) (-?[0-9.]+)$")


def read_report(path):
    if not path.is_file():
        sys.exit(f"FAIL can't judge: no report {path}")
    slacks = {}
    for line in path.read_text().splitlines():
        match = SLACK.match(line.strip())
        if match:
            slacks[match.group(1)] = float(match.group(2))
    if set(slacks) != {"max", "min"}:
        sys.exit(f"FAIL can't judge: {path} has no worst slack line for {sorted({'max', 'min'} - set(slacks))}")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--dir", type=Path, required=True)
    args = parser.parse_args()

    # table
    print(f"{'mode':<12} {'corner':<6} {'setup before':>12} {'setup after':>12} {'hold before':>12} {'hold after':>12}")
    for corner in args.corners:
        for mode in args.modes:
            before = read_report(args.dir / f"before_{mode}_{corner}.rpt")
            after = read_report(args.dir / f"after_{mode}_{corner}.rpt")
            print(f"{mode:<12} {corner:<6} {before['max']:>12.1f} {after['max']:>12.1f} "
                  f"{before['min']:>12.1f} {after['min']:>12.1f}")


if __name__ == "__main__":
    main()
