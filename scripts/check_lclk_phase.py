#!/usr/bin/env python3
# ==============================================================================
# check_lclk_phase.py: lclk phases and pulse width on the layout
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

PHASE_MIN_PS = 500.0
LINK_CLOCK = {"func_full": "lnk_clk_f", "func_half": "lnk_clk_h"}
SECTIONS = ["clocks", "mux", "registers", "pulse_width", "end"]
HEADERS = {
    "clocks": ["clock", "period_ps", "rise_ps", "fall_ps"],
    "mux": ["pin", "clocks", "rise_max", "fall_max", "rise_min", "fall_min"],
    "registers": ["pin", "master", "clocks", "rise_max", "fall_max", "rise_min", "fall_min"],
}
PULSE_LINE = re.compile(r"^(\S+) \((high|low)\)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+) \((MET|VIOLATED)\)$")
PULSE_HEADER = [
    re.compile(r"^\s+Required\s+Actual$"),
    re.compile(r"^Pin\s+Width\s+Width\s+Slack$"),
    re.compile(r"^-+$"),
]


def read_report(path):
    lines = Path(path).read_text().splitlines()
    head = {}
    sections = {}
    current = None
    for number, line in enumerate(lines, start=1):
        if line.startswith("== "):
            current = line[3:]
            if current not in SECTIONS or current in sections:
                raise ValueError(f"{path}:{number}: unexpected section '{current}'")
            sections[current] = []
        elif current is None:
            key, _, value = line.partition("\t")
            if key not in ("mode", "corner") or not value:
                raise ValueError(f"{path}:{number}: unparsed line '{line}'")
            head[key] = value
        else:
            sections[current].append((number, line))
    for key in ("mode", "corner"):
        if key not in head:
            raise ValueError(f"{path}: no {key} line")
    missing = [name for name in SECTIONS if name not in sections]
    if missing:
        raise ValueError(f"{path}: no section {', '.join(missing)}")
    if sections["end"]:
        raise ValueError(f"{path}:{sections['end'][0][0]}: lines after the end")
    return head, sections


def table(path, name, rows):
    if not rows or rows[0][1].split("\t") != HEADERS[name]:
        raise ValueError(f"{path}: section {name} has no header line")
    records = []
    for number, line in rows[1:]:
        fields = line.split("\t")
        if len(fields) != len(HEADERS[name]):
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        record = dict(zip(HEADERS[name], fields))
        try:
            for key in HEADERS[name]:
                if key.endswith(("_ps", "_max", "_min")):
                    record[key] = float(record[key])
        except ValueError:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'") from None
        records.append(record)
    return records


def pulse_checks(path, rows):
    checks = []
    header = 0
    for number, line in rows:
        if not line.strip():
            continue
        match = PULSE_LINE.match(line)
        if match:
            pin, sense, required, actual, slack, _ = match.groups()
            checks.append((pin, sense, float(required), float(actual), float(slack)))
        elif header < len(PULSE_HEADER) and PULSE_HEADER[header].match(line):
            header += 1
        else:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
    if header != len(PULSE_HEADER):
        raise ValueError(f"{path}: pulse width report has no header")
    return checks


def phases(record, clock):
    # The arrivals carry the source edges, so a phase is the distance between
    # them, folded into one period; the early and late sets each give one.
    period = clock["period_ps"]
    highs = [(record["fall_max"] - record["rise_max"]) % period,
             (record["fall_min"] - record["rise_min"]) % period]
    return min(highs), min(period - high for high in highs)


def check(path):
    faults = []
    head, sections = read_report(path)
    mode, corner = head["mode"], head["corner"]
    label = f"{mode} {corner}"
    if mode not in LINK_CLOCK:
        raise ValueError(f"{path}: unknown mode '{mode}'")
    expected = LINK_CLOCK[mode]

    clocks = {row["clock"]: row for row in table(path, "clocks", sections["clocks"])}
    muxes = table(path, "mux", sections["mux"])
    registers = table(path, "registers", sections["registers"])
    checks = pulse_checks(path, sections["pulse_width"])

    if len(muxes) != 1:
        raise ValueError(f"{path}: {len(muxes)} mux output lines")
    mux = muxes[0]
    if mux["clocks"] != expected or expected not in clocks:
        faults.append(f"{label}: mux output carries '{mux['clocks']}', not {expected}")
        return faults, []
    clock = clocks[expected]
    source_high = (clock["fall_ps"] - clock["rise_ps"]) % clock["period_ps"]

    lines = []
    high, low = phases(mux, clock)
    lines.append(f"{label:15s} {expected:10s} source high {source_high:7.2f} low {clock['period_ps'] - source_high:7.2f} ps")
    lines.append(f"{label:15s} {expected:10s} mux output  high {high:7.2f} low {low:7.2f} ps  "
                 f"(rise {mux['rise_max']:.2f}, fall {mux['fall_max']:.2f} ps late)")
    for name, value in (("high", high), ("low", low)):
        if value < PHASE_MIN_PS:
            faults.append(f"{label}: {expected} {name} phase {value:.2f} ps at the mux output, under {PHASE_MIN_PS:.0f}")

    # Memories are not registers here, and the select flip-flops of the clock
    # muxes sit on the raw sources ahead of the tree.
    tree = [row for row in registers if "_ASAP7_75t_" in row["master"] and "_clk_mux/" not in row["pin"]]
    if not tree:
        faults.append(f"{label}: no register on {expected} behind the mux")
        return faults, lines
    for row in tree:
        if row["clocks"] != expected:
            faults.append(f"{label}: {row['pin']} carries {row['clocks']}")
    least_high = min(tree, key=lambda row: phases(row, clock)[0])
    least_low = min(tree, key=lambda row: phases(row, clock)[1])
    lines.append(f"{label:15s} {expected:10s} {len(tree)} registers  least high {phases(least_high, clock)[0]:7.2f} ps "
                 f"at {least_high['pin']}")
    lines.append(f"{label:15s} {expected:10s} {len(tree)} registers  least low  {phases(least_low, clock)[1]:7.2f} ps "
                 f"at {least_low['pin']}")

    by_pin = {}
    for pin, sense, required, actual, slack in checks:
        by_pin.setdefault(pin, []).append((slack, sense, required, actual, pin))
    unchecked = [row["pin"] for row in tree if len(by_pin.get(row["pin"], [])) != 2]
    if unchecked:
        faults.append(f"{label}: {len(unchecked)} register clock pins without both pulse width checks, "
                      f"first {unchecked[0]}")
    tree_checks = [item for row in tree for item in by_pin.get(row["pin"], [])]
    if tree_checks:
        slack, sense, required, actual, pin = min(tree_checks)
        lines.append(f"{label:15s} {expected:10s} pulse width slack {slack:7.2f} ps at {pin} ({sense}, "
                     f"{actual:.2f} against {required:.2f} ps)")
        for slack, sense, required, actual, pin in tree_checks:
            if slack < 0:
                faults.append(f"{label}: pulse width {sense} {actual:.2f} ps at {pin}, under {required:.2f}")
    return faults, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+", help="reports of lclk_phase_layout.tcl")
    args = parser.parse_args()
    faults = []
    for path in args.reports:
        try:
            report_faults, lines = check(path)
        except (OSError, ValueError) as error:
            report_faults, lines = [f"can't judge: {error}"], []
        faults += report_faults
        for line in lines:
            print(f"check_lclk_phase: {line}")
    for fault in faults:
        print(f"check_lclk_phase: FAIL {fault}")
    print(f"check_lclk_phase: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
