#!/usr/bin/env python3
# ==============================================================================
# sdc_exceptions.py: exception commands kept by each stage's constraints
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

COMMANDS = ("set_false_path", "set_multicycle_path", "set_max_delay", "set_min_delay", "set_clock_groups")
COMMAND = re.compile(r"^(" + "|".join(COMMANDS) + r")\b", re.M)


def count(path):
    text = Path(path).read_text()
    found = {}
    for match in COMMAND.finditer(text):
        found[match.group(1)] = found.get(match.group(1), 0) + 1
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", nargs="+", required=True, metavar="STAGE=SDC",
                        help="stages before the scan lockups exist, each held to the first")
    parser.add_argument("--after", nargs="*", default=[], metavar="STAGE=SDC",
                        help="stages with the lockups, each held to the first of them")
    args = parser.parse_args()

    rows = []
    faults = []
    for group in (args.before, args.after):
        reference = None
        for item in group:
            stage, _, path = item.partition("=")
            if not Path(path).is_file():
                faults.append(f"{stage}: no {path}")
                continue
            found = count(path)
            total = sum(found.values())
            rows.append((stage, total, found))
            if reference is None:
                reference = (stage, total)
                if total == 0:
                    faults.append(f"{stage}: no exception in {path}")
            elif total < reference[1]:
                faults.append(f"{stage}: {total} exception commands, {reference[0]} has {reference[1]}")

    for stage, total, found in rows:
        detail = ", ".join(f"{name} {found.get(name, 0)}" for name in COMMANDS)
        print(f"sdc_exceptions: {stage:<12} {total:>3} ({detail})")
    for fault in faults:
        print(f"sdc_exceptions: FAIL {fault}")
    print("sdc_exceptions: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
