#!/usr/bin/env python3
# ==============================================================================
# path_classes.py: endpoint slacks grouped by path class
# ==============================================================================

import argparse
import csv
import re
import sys
from pathlib import Path

# ------------------------------------------------------------------------------
# Classes: first rule whose start and end patterns both match
# ------------------------------------------------------------------------------

CROSSING = "Clock-domain crossings (bounded)"

RULES = [
    ("Scan chain links (SI pins)", None, r"/SI$"),
    (CROSSING, None, None),
    ("Credit count against issue depth", r"^lnk_credit", None),
    ("Credit count against issue depth", None, r"^u_link/credit"),
    ("Synchronizer outputs (resets, holds, pointers)", r"_sync/stage_q", None),
    ("Probe to pending lookup", r"^(prb_|u_pending/(prb_|lookup_))", None),
    ("Release output", None, r"^rel_"),
    ("Request input", r"^req_", None),
    ("Request input", None, r"^(req_ready$|u_front/)"),
    ("Hazard compare", r"^u_(front|pending)/", r"^u_pending/(has_pred_q|g_entry\[\d+\]\.entry_pred_q)"),
    ("Request set into the tracker (edge 0 to 1)", r"^u_front/", r"^u_tracker/"),
    ("Tracker bypass, tag stage", r"^u_tracker/", r"^u_tracker/(s[123]_|tag_|hist_|read1_|replace_q|g_tag|g_hist)"),
    ("Tracker bypass, counter macro select", r"^u_tracker/", r"^u_tracker/g_ctr\[\d+\]\.u_ctr_sram/"),
    ("Tracker bypass, counter stage and buffers", r"^u_tracker/(?!d5_)", r"^u_tracker/"),
    ("Credit count against issue depth", r"^u_link/credit", None),
    ("Decision to the speculative FIFO", r"^u_tracker/d5_", None),
    ("Pending entries, demand select and issue", None, r"^(u_pending|u_issue)/"),
    ("Link side", r"^(lnk_|u_link/|u_spec_fifo/|u_out_fifo/|u_back_fifo/)", None),
    ("Throttle, rate and registers", r"^u_(throttle|csr|rate|regport)/", None),
    ("Other", None, None),
]
ORDER = list(dict.fromkeys(rule[0] for rule in RULES))


def plain(name):
    return re.sub(r"\$_[A-Z_]+_", "", name)


def classify(row):
    start, end = plain(row["start"]), plain(row["end"])
    for name, start_pattern, end_pattern in RULES:
        if name == CROSSING:
            if row["start_clock"] not in ("-", row["end_clock"]) and row["end_clock"] != "-":
                return name
            continue
        if start_pattern and not re.search(start_pattern, start):
            continue
        if end_pattern and not re.search(end_pattern, end):
            continue
        return name
    raise ValueError(f"no class for {start} to {end}")


def read(path):
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        raise ValueError(f"{path} has no endpoint")
    for row in rows:
        row["slack"] = float(row["slack"])
        row["class"] = classify(row)
    return rows


# ------------------------------------------------------------------------------
# Tables
# ------------------------------------------------------------------------------

def rst_table(header, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("=" * width for width in widths)
    line = lambda cells: "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()
    return "\n".join([rule, line(header), rule] + [line(row) for row in rows] + [rule])


def class_table(rows, margin):
    table = []
    for name in ORDER:
        members = [row for row in rows if row["class"] == name]
        if not members:
            continue
        failing = [row["slack"] for row in members if row["slack"] < 0]
        near = [row for row in members if 0 <= row["slack"] < margin]
        table.append([name, len(members), f"{min(row['slack'] for row in members):+.1f}",
                      f"{sum(failing):.1f}", len(failing), len(near)])
    return rst_table(["Class", "Endpoints", "WNS (ps)", "TNS (ps)", "Failing", f"Under +{margin:g} ps"], table)


def worst_table(rows, count):
    table = []
    for rank, row in enumerate(sorted(rows, key=lambda row: row["slack"])[:count], 1):
        table.append([rank, f"{row['slack']:+.1f}", plain(row["start"]), plain(row["end"]), row["cells"], row["class"]])
    return rst_table(["Rank", "Slack (ps)", "Start", "End", "Cells", "Class"], table)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--margin", type=float, default=50.0)
    parser.add_argument("--worst", type=int, default=10)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sections = []
    try:
        for mode in args.modes:
            rows = read(Path(args.dir) / f"{mode}.endpoints.tsv")
            failing = [row["slack"] for row in rows if row["slack"] < 0]
            summary = (f"{mode}: {len(rows)} endpoints, WNS {min(row['slack'] for row in rows):+.1f} ps, "
                       f"TNS {sum(failing):.1f} ps, {len(failing)} failing")
            print(f"path_classes: {summary}")
            sections.append(f"{summary}\n\n{class_table(rows, args.margin)}\n\n"
                            f"Worst {args.worst} endpoints of {mode}\n\n{worst_table(rows, args.worst)}\n")
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"path_classes: FAIL can't judge: {error}")
    Path(args.out).write_text("\n".join(sections))
    print(f"path_classes: {args.out}")


if __name__ == "__main__":
    main()
