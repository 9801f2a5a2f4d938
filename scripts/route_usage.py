#!/usr/bin/env python3
# ==============================================================================
# route_usage.py: global-route usage of the core and of each macro channel
# ==============================================================================

import argparse
import json
import sys
from pathlib import Path

import spares

WINDOW = 8


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", required=True, help="from route_usage.tcl")
    parser.add_argument("--channels", required=True, help="plan.json of spare_plan.py")
    args = parser.parse_args()

    cells = {}
    for number, line in enumerate(Path(args.table).read_text().splitlines()[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            sys.exit(f"route_usage: {args.table}:{number}: unparsed line")
        cells[(float(fields[0]), float(fields[1]))] = (float(fields[2]), float(fields[3]))
    xs = sorted({x for x, _ in cells})
    ys = sorted({y for _, y in cells})

    def windows(box):
        best = (0.0, None)
        inside_x = [i for i, x in enumerate(xs) if box[0] <= x < box[2]]
        inside_y = [j for j, y in enumerate(ys) if box[1] <= y < box[3]]
        # windows that lie wholly in the region
        for i in [i for i in inside_x if i + WINDOW - 1 in inside_x]:
            for j in [j for j in inside_y if j + WINDOW - 1 in inside_y]:
                capacity = usage = 0.0
                for a in xs[i:i + WINDOW]:
                    for b in ys[j:j + WINDOW]:
                        capacity += cells[(a, b)][0]
                        usage += cells[(a, b)][1]
                if capacity > 0 and usage / capacity > best[0]:
                    best = (usage / capacity, (xs[i], ys[j]))
        total_capacity = sum(cells[(xs[i], ys[j])][0] for i in inside_x for j in inside_y)
        total_usage = sum(cells[(xs[i], ys[j])][1] for i in inside_x for j in inside_y)
        return (total_usage / total_capacity if total_capacity else 0.0), best

    regions = [("core", (xs[0], ys[0], xs[-1] + 1, ys[-1] + 1))]
    for channel in json.loads(Path(args.channels).read_text())["channels"]:
        names = [spares.macro_label(name) for name in channel["between"]]
        regions.append((f"channel {names[0]} to {names[1]}", channel["box"]))
    for name, box in regions:
        mean, (peak, place) = windows(box)
        where = f"at ({place[0]:.1f}, {place[1]:.1f})" if place else ""
        print(f"route_usage: {name:24s} mean {100 * mean:5.1f}%  highest {WINDOW}x{WINDOW} gcells {100 * peak:5.1f}% {where}")


if __name__ == "__main__":
    main()
