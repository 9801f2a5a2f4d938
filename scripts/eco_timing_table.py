#!/usr/bin/env python3
# ==============================================================================
# eco_timing_table.py: worst slacks before and after the ECO
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^worst slack (max|min) (-?[0-9.]+)$")
ENDPOINT = re.compile(r"^endpoint (\S+) (max|min) (-?[0-9.]+)$")
MISSING = re.compile(r"^endpoint (\S+) none$")


def read_report(path):
    if not path.is_file():
        sys.exit(f"FAIL can't judge: no report {path}")
    slacks = {}
    endpoints = {}
    for line in path.read_text().splitlines():
        match = SLACK.match(line.strip())
        if match:
            slacks[match.group(1)] = float(match.group(2))
        match = ENDPOINT.match(line.strip())
        if match:
            endpoints.setdefault(match.group(1), {})[match.group(2)] = float(match.group(3))
        match = MISSING.match(line.strip())
        if match:
            endpoints.setdefault(match.group(1), {})
    if set(slacks) != {"max", "min"}:
        sys.exit(f"FAIL can't judge: {path} has no worst slack line for {sorted({'max', 'min'} - set(slacks))}")
    if not endpoints:
        sys.exit(f"FAIL can't judge: {path} has no endpoint line")
    return slacks, endpoints


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--dir", type=Path, required=True)
    args = parser.parse_args()

    # worst slack of the block
    print(f"{'mode':<12} {'corner':<6} {'setup before':>12} {'setup after':>12} {'hold before':>12} {'hold after':>12}")
    reports = {}
    for corner in args.corners:
        for mode in args.modes:
            before, _ = read_report(args.dir / f"before_{mode}_{corner}.rpt")
            after, endpoints = read_report(args.dir / f"after_{mode}_{corner}.rpt")
            reports[mode, corner] = endpoints
            print(f"{mode:<12} {corner:<6} {before['max']:>12.1f} {after['max']:>12.1f} "
                  f"{before['min']:>12.1f} {after['min']:>12.1f}")

    # the ECO's register inputs after the change
    print()
    print(f"{'mode':<12} {'corner':<6} {'endpoint':<40} {'setup':>8} {'hold':>8}")
    for (mode, corner), endpoints in reports.items():
        for name, slack in sorted(endpoints.items()):
            if set(slack) != {"max", "min"}:
                sys.exit(f"FAIL {mode} {corner}: no path to {name} after the ECO")
            print(f"{mode:<12} {corner:<6} {name:<40} {slack['max']:>8.1f} {slack['min']:>8.1f}")

    # verdict on the layout after the change
    faults = []
    for (mode, corner), endpoints in reports.items():
        after, _ = read_report(args.dir / f"after_{mode}_{corner}.rpt")
        for delay, kind in (("max", "setup"), ("min", "hold")):
            if after[delay] < 0:
                faults.append(f"{mode} {corner}: worst {kind} slack {after[delay]:.1f} ps after the ECO")
    for fault in faults:
        print(f"FAIL {fault}")
    print(f"eco_timing: {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
