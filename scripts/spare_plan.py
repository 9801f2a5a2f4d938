#!/usr/bin/env python3
# ==============================================================================
# spare_plan.py: spare cell clusters of the grade's layout
# ==============================================================================

import argparse
import collections
import json
import re
import statistics
import sys
from pathlib import Path

import spares

# Full clusters stand on a staggered grid: rows 22 um apart, points 44 um
# apart in a row and offset by 22 um from row to row, so no point of the open
# area is more than 22 um (Manhattan) from a grid point. That leaves 8 um of
# the 30 um reach for the spread of a cluster's cells around its point.
GRID_ROW_UM = 22.0
GRID_COLUMN_UM = 44.0
GRID_SHIFT_UM = 11.0

# macro, halo and hold strip kept clear of a cluster's point
MACRO_CLEARANCE_UM = 5.0
# gap between two macros of a row that makes a channel, not open area
CHANNEL_MAX_UM = 30.0
# a full cluster for a likely change is left out where one stands this near
HOT_SPACING_UM = 6.0
# planned reach of a core-set cluster, short of the 30 um for the spread
PLAN_REACH_UM = 25.0

# logic where small changes are most likely
HOT_UNITS = [
    ("register port", r"^u_regport/"),
    ("status and configuration registers", r"^u_csr/"),
    ("throttle", r"^u_throttle/"),
    ("pending-table control", r"^u_pending/(?!g_entry)"),
    ("link issue and credits", r"^u_link/"),
    ("issue arbitration", r"^u_issue/"),
    ("core clock mux", r"^u_core_clk_mux/"),
    ("link clock mux", r"^u_link_clk_mux/"),
    ("register clock mux", r"^u_reg_clk_mux/"),
]


def core_box(def_path):
    rows = re.findall(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", Path(def_path).read_text(), re.M)
    if not rows:
        sys.exit("spare_plan: no rows")
    x0 = min(int(r[0]) for r in rows)
    y0 = min(int(r[1]) for r in rows)
    x1 = max(int(r[0]) + int(r[2]) * int(r[3]) for r in rows)
    y1 = max(int(r[1]) for r in rows) + 270
    return [v / 1000.0 for v in (x0, y0, x1, y1)]


def channels(macros):
    """Gaps narrower than CHANNEL_MAX_UM between the macros of one row."""
    rows = collections.defaultdict(list)
    for name, box in macros.items():
        rows[(round(box[1], 2), round(box[3], 2))].append((box, name))
    found = []
    for (y0, y1), row in rows.items():
        row.sort()
        for (left, left_name), (right, right_name) in zip(row, row[1:]):
            gap = right[0] - left[2]
            if 1.0 < gap < CHANNEL_MAX_UM:
                found.append({"box": (left[2], y0, right[0], y1), "between": (left_name, right_name)})
    return found


def inside(point, box, margin=0.0):
    return box[0] - margin <= point[0] <= box[2] + margin and box[1] - margin <= point[1] <= box[3] + margin


def is_open(point, core, macros, channel_boxes):
    if not inside(point, (core[0] + 2, core[1] + 2, core[2] - 2, core[3] - 2)):
        return False
    if any(inside(point, box, MACRO_CLEARANCE_UM) for box in macros.values()):
        return False
    return not any(inside(point, box) for box in channel_boxes)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    layout = spares.Layout(args.def_path, spares.read_lef_sizes(args.lef))
    core = core_box(args.def_path)
    macros = layout.macros()
    channel_list = channels(macros)
    channel_boxes = [item["box"] for item in channel_list]
    registers = layout.registers()
    if not registers:
        sys.exit("spare_plan: no register in the layout")
    position = {name: layout.centre(name) for name in registers}
    domain = layout.domains(registers)
    untraced = [name for name in registers if domain[name] == "none"]
    if untraced:
        sys.exit(f"spare_plan: {len(untraced)} registers on no clock mux, first {untraced[0]}")

    clusters = []

    def add(kind, point, place):
        clusters.append({"kind": kind, "x": round(point[0], 3), "y": round(point[1], 3), "place": place})

    # grid of full clusters over the open area
    row = 0
    y = core[1] + GRID_SHIFT_UM
    while y < core[3]:
        x = core[0] + GRID_SHIFT_UM + (GRID_ROW_UM if row % 2 else 0.0)
        while x < core[2]:
            point = None
            for shift in [step * 0.5 for step in range(0, int(2 * GRID_SHIFT_UM) + 1)]:
                for candidate in ((x + shift, y), (x - shift, y)):
                    if is_open(candidate, core, macros, channel_boxes):
                        point = candidate
                        break
                if point:
                    break
            if point:
                add("full", point, f"grid row {row}")
            x += GRID_COLUMN_UM
        y += GRID_ROW_UM
        row += 1

    # a full cluster more where changes are most likely
    for label, pattern in HOT_UNITS:
        members = [name for name in registers if re.match(pattern, name)]
        if not members:
            sys.exit(f"spare_plan: no register of the {label}")
        centre = (statistics.fmean(position[n][0] for n in members), statistics.fmean(position[n][1] for n in members))
        nearest = min(members, key=lambda n: spares.distance(position[n], centre))
        point = position[nearest]
        near = [c for c in clusters if c["kind"] == "full" and spares.distance(point, (c["x"], c["y"])) < HOT_SPACING_UM]
        if near:
            print(f"spare_plan: {label} at ({point[0]:.2f}, {point[1]:.2f}) served by the full cluster of {near[0]['place']}")
            continue
        add("full", point, label)

    # a core-set cluster in each macro channel that holds registers
    for channel in channel_list:
        box = channel["box"]
        members = [name for name in registers if inside(position[name], box)]
        if not members:
            continue
        point = ((box[0] + box[2]) / 2, statistics.median(position[n][1] for n in members))
        left, right = (spares.macro_label(name) for name in channel["between"])
        add("core", point, f"channel {left} to {right}")

    # more core-set clusters until every register is within the planned reach
    def uncovered():
        points = [(c["x"], c["y"]) for c in clusters]
        return [n for n in registers if min(spares.distance(position[n], p) for p in points) > PLAN_REACH_UM]

    left_over = uncovered()
    while left_over:
        best = max(left_over, key=lambda n: (sum(spares.distance(position[n], position[m]) <= PLAN_REACH_UM
                                                 for m in left_over), n))
        inside_channel = [item for item in channel_list if inside(position[best], item["box"])]
        add("core", position[best], "channel, second" if inside_channel else "reach")
        left_over = uncovered()

    # names and clock domain, from the registers nearest each cluster
    for index, cluster in enumerate(clusters):
        cluster["name"] = f"c{index:02d}"
        point = (cluster["x"], cluster["y"])
        near = sorted(registers, key=lambda n: spares.distance(position[n], point))[:24]
        cluster["domain"] = collections.Counter(domain[n] for n in near).most_common(1)[0][0]
        cluster["region"] = next((region for region, boxes in layout.regions.items()
                                  if any(inside(point, box) for box in boxes)), "")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lines = ["# spare clusters and cells, written by scripts/spare_plan.py",
             "# cluster NAME KIND X_UM Y_UM DOMAIN REGION PLACE",
             "# cell NAME TYPE MASTER CLUSTER PIN=TIE_CELL ..."]
    cell_count = 0
    for cluster in clusters:
        lines.append(f"cluster {cluster['name']} {cluster['kind']} {cluster['x']:.3f} {cluster['y']:.3f} "
                     f"{cluster['domain']} {cluster['region'] or '-'} {{{cluster['place']}}}")
        for name, cell_type, master, ties in spares.cluster_cells(cluster["name"], cluster["kind"]):
            pins = " ".join(f"{pin}={tie}" for pin, tie in ties.items())
            lines.append(f"cell {name} {cell_type} {master} {cluster['name']} {pins}".rstrip())
            cell_count += 1
    (out / "plan.txt").write_text("\n".join(lines) + "\n")
    (out / "plan.json").write_text(json.dumps({"clusters": clusters, "cells": cell_count,
                                               "channels": [{"box": c["box"], "between": c["between"]}
                                                            for c in channel_list]}, indent=1) + "\n")

    # cluster table of the implementation document
    rows = [(c["name"], c["kind"], f"{c['x']:.1f}, {c['y']:.1f}", c["domain"], c["place"],
             str(sum(spares.type_counts(c["kind"]).values()))) for c in clusters]
    header = ("Cluster", "Kind", "Point (um)", "Domain", "Place", "Cells")
    widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    table = [rule, "  ".join(v.ljust(w) for v, w in zip(header, widths)).rstrip(), rule]
    table += ["  ".join(v.ljust(w) for v, w in zip(row, widths)).rstrip() for row in rows]
    table.append(rule)
    (out / "clusters.rst").write_text("\n".join(table) + "\n")

    kinds = collections.Counter(c["kind"] for c in clusters)
    print(f"spare_plan: {len(clusters)} clusters ({kinds['full']} full, {kinds['core']} core set), {cell_count} cells, "
          f"{len(registers)} registers, {len(channel_list)} macro channels")
    for cluster in clusters:
        print(f"spare_plan: {cluster['name']} {cluster['kind']:4s} ({cluster['x']:7.2f}, {cluster['y']:7.2f}) "
              f"{cluster['domain']:7s} {cluster['place']}")


if __name__ == "__main__":
    main()
