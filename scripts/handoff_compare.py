#!/usr/bin/env python3
# ==============================================================================
# handoff_compare.py: timing views against the flat block, port by port
# ==============================================================================

import argparse
import re
import sys

NUMBER = r"(-?\d+\.\d+)"
SIDES = {"SS": ["max"], "FF": ["min"], "TT": ["max", "min"]}


def fail(message):
    sys.exit(f"handoff_compare: FAIL {message}")


def read_reports(paths):
    reports = {}
    for path in paths:
        with open(path) as file:
            text = file.read()
        for block in re.split(r"^== ", text, flags=re.M)[1:]:
            head, _, body = block.partition("\n")
            source, mode, corner, port, direction, side = head.split()
            reports[(source, mode, corner, port, side)] = (direction, side, body)
    return reports


def time_of(lines, pattern, where):
    for line in lines:
        match = re.match(rf"^\s*{NUMBER}\s+{NUMBER}\s+.*{pattern}", line)
        if match:
            return float(match.group(2))
    fail(f"no line '{pattern}' in {where}")


# The figures are counted between the block's pins, from the clock's arrival
# at its port: setup and hold of an input, clock-to-output of an output.
def figure(direction, side, body, where):
    if "No paths found" in body or "data arrival time" not in body:
        fail(f"no path in {where}")
    launch, _, capture = body.partition("data arrival time")
    launch = launch.splitlines()
    capture = capture.split("data required time")[0].splitlines()
    arrival = float(re.search(rf"{NUMBER}\s+data arrival time", body).group(1))
    if direction == "output":
        check = "clock-to-output " + side
        return check, arrival - time_of(launch, r"\(in\)$", where)
    required = float(re.search(rf"{NUMBER}\s+data required time", body).group(1))
    data_pin = time_of(launch, r"\(in\)$", where)
    clock_pin = time_of(capture, r"\(in\)$", where)
    if side == "max":
        return "setup", clock_pin - required + arrival - data_pin
    return "hold", required - (arrival - data_pin) - clock_pin


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ports", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True, choices=sorted(SIDES))
    parser.add_argument("--memories", nargs="+", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("reports", nargs="+")
    args = parser.parse_args()
    reports = read_reports(args.reports)

    rows = []
    for port in args.ports:
        for mode in args.modes:
            for corner in args.corners:
                for side in SIDES[corner]:
                    values = {}
                    for source in ("view", "flat", "top"):
                        key = (source, mode, corner, port, side)
                        if key not in reports:
                            fail(f"no {source} report of {port} in {mode} at {corner}, {side} side")
                        check, values[source] = figure(*reports[key], " ".join(key))
                    # A memory has a typical view only, so a figure through one
                    # is an estimate at any corner.
                    if any(memory in reports[("flat", mode, corner, port, side)][2] for memory in args.memories):
                        check += ", memory"
                    rows.append((port, mode, corner, check, values["view"], values["flat"],
                                 values["view"] - values["flat"], values["top"],
                                 values["top"] - values["flat"]))

    # The view alone is read from its tables. At the top it also gets the
    # derates and the clock uncertainty of the mode.
    header = ("Port", "Mode", "Corner", "Check", "View", "Flat", "View - flat", "Top", "Top - flat")
    cells = [header] + [row[:4] + tuple(f"{value:.1f}" for value in row[4:]) for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(text.ljust(width) for text, width in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append("  ".join(text.rjust(width) if column >= 4 else text.ljust(width)
                               for column, (text, width) in enumerate(zip(row, widths))).rstrip())
    lines.append(rule)
    with open(args.table, "w") as file:
        file.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    through = sum(row[3].endswith(", memory") for row in rows)
    print(f"handoff_compare: {len(rows)} port paths, {through} through a memory")


if __name__ == "__main__":
    main()
