#!/usr/bin/env python3
# ==============================================================================
# check_clock_mux_gating.py: enables of the clock muxes change while low
# ==============================================================================

import argparse
import sys
from pathlib import Path

# gate of each source and the clock that it passes
GATES = {
    "u_core_clk_mux/u_gate0": "fab_clk",
    "u_core_clk_mux/u_gate1": "scan_clk",
    "u_link_clk_mux/u_gate0": "lnk_clk_f",
    "u_link_clk_mux/u_gate1": "lnk_clk_h",
    "u_link_clk_mux/u_gate2": "scan_clk",
    "u_reg_clk_mux/u_gate0": "reg_clk",
    "u_reg_clk_mux/u_gate1": "scan_clk",
}
HEADER = ["gate", "side", "edge", "startpoint", "endpoint", "clock", "slack_ps"]
CHECK = {"max": "setup", "min": "hold"}


def read_report(path):
    lines = Path(path).read_text().splitlines()
    head = {}
    rows = []
    ended = False
    for number, line in enumerate(lines, start=1):
        fields = line.split("\t")
        if ended:
            raise ValueError(f"{path}:{number}: lines after the end")
        if line == "end":
            ended = True
        elif fields[0] in ("mode", "corner", "enables") and len(fields) == 2 and not rows:
            head[fields[0]] = fields[1]
        elif fields == HEADER and not rows:
            rows.append(None)
        elif rows and len(fields) == len(HEADER):
            record = dict(zip(HEADER, fields))
            try:
                record["slack_ps"] = float(record["slack_ps"])
            except ValueError:
                raise ValueError(f"{path}:{number}: unparsed line '{line}'") from None
            rows.append(record)
        else:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
    if not ended:
        raise ValueError(f"{path}: no end line")
    for key in ("mode", "corner", "enables"):
        if key not in head:
            raise ValueError(f"{path}: no {key} line")
    if not rows:
        raise ValueError(f"{path}: no header line")
    return head, rows[1:]


def check(path):
    faults = []
    lines = []
    head, rows = read_report(path)
    label = f"{head['mode']} {head['corner']}"
    if head["enables"] != str(len(GATES)):
        faults.append(f"{label}: {head['enables']} enables released, planned {len(GATES)}")
    for gate, clock in GATES.items():
        source = gate.rsplit("u_gate", 1)[1]
        for side, check_name in CHECK.items():
            for edge in ("rise", "fall"):
                paths = [row for row in rows if row["gate"] == gate and row["side"] == side and row["edge"] == edge]
                what = f"{gate} {check_name} of the enable's {edge}"
                if len(paths) != 1:
                    faults.append(f"{label}: {what}: {len(paths)} paths, planned 1")
                    continue
                path_row = paths[0]
                if not path_row["startpoint"].startswith(f"{gate.split('/')[0]}/u_en{source}_s2/"):
                    faults.append(f"{label}: {what} starts at {path_row['startpoint']}")
                if path_row["endpoint"] != f"{gate}/B":
                    faults.append(f"{label}: {what} ends at {path_row['endpoint']}")
                if path_row["clock"] != clock:
                    faults.append(f"{label}: {what} on {path_row['clock']}, planned {clock}")
                lines.append(f"{label:15s} {gate:24s} {clock:10s} {check_name:5s} {edge:4s} slack {path_row['slack_ps']:8.2f} ps")
                if path_row["slack_ps"] < 0:
                    faults.append(f"{label}: {what}: slack {path_row['slack_ps']:.2f} ps")
    extra = {row["gate"] for row in rows} - set(GATES)
    for gate in sorted(extra):
        faults.append(f"{label}: unplanned gate {gate}")
    return faults, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="reports of clock_mux_gating.tcl")
    args = parser.parse_args()
    faults = []
    for path in args.reports:
        try:
            report_faults, lines = check(path)
        except (OSError, ValueError) as error:
            report_faults, lines = [f"can't judge: {error}"], []
        faults += report_faults
        for line in lines:
            print(f"check_clock_mux_gating: {line}")
    for fault in faults:
        print(f"check_clock_mux_gating: FAIL {fault}")
    print(f"check_clock_mux_gating: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
