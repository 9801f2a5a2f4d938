#!/usr/bin/env python3
# ==============================================================================
# check_clock_tree.py: skew and insertion delay of each clock domain
# ==============================================================================

import argparse
import sys
from pathlib import Path

SKEW_MAX_PS = 80.0
INSERTION_MAX_PS = {"fab_clk": 350.0, "lnk_clk_f": 350.0, "lnk_clk_h": 350.0}
DOMAINS = {
    "func_full": ["fab_clk", "lnk_clk_f", "reg_clk"],
    "func_half": ["fab_clk", "lnk_clk_h", "reg_clk"],
}


def read_arrivals(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or lines[0].split("\t") != ["pin", "master", "clocks", "arrival_ps"]:
        raise ValueError(f"{path}: no header line")
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != 4:
            raise ValueError(f"{path}:{number}: unparsed line '{line}'")
        pin, master, clocks, arrival = fields
        rows.append((pin, master, [c for c in clocks.split(",") if c], float(arrival)))
    return rows


def check(mode, corner, path):
    faults = []
    lines = []
    domains = {}
    skipped = 0
    for pin, master, clocks, arrival in read_arrivals(path):
        # Memories are not registers here, and the clock-mux select flip-flops
        # sit on the raw sources ahead of the trees, with no data path into them.
        if "_ASAP7_75t_" not in master or "_clk_mux/" in pin:
            skipped += 1
            continue
        if len(clocks) != 1:
            faults.append(f"{mode}: {pin} carries {len(clocks)} clocks ({','.join(clocks) or 'none'})")
            continue
        domains.setdefault(clocks[0], []).append(arrival)

    for clock in DOMAINS[mode]:
        arrivals = domains.get(clock)
        if not arrivals:
            faults.append(f"{mode}: no register is clocked by {clock}")
            continue
        skew = max(arrivals) - min(arrivals)
        insertion = max(arrivals)
        mean = sum(arrivals) / len(arrivals)
        lines.append(f"{corner} {mode:10s} {clock:10s} {len(arrivals):6d} registers  "
                     f"arrival {min(arrivals):6.1f} to {insertion:6.1f} ps  mean {mean:6.1f} ps  skew {skew:5.1f} ps")
        if skew > SKEW_MAX_PS:
            faults.append(f"{mode}: {clock} skew {skew:.1f} ps, over {SKEW_MAX_PS:.0f}")
        limit = INSERTION_MAX_PS.get(clock)
        if limit is not None and insertion > limit:
            faults.append(f"{mode}: {clock} insertion delay {insertion:.1f} ps, over {limit:.0f}")
    for clock in sorted(set(domains) - set(DOMAINS[mode])):
        faults.append(f"{mode}: {len(domains[clock])} registers on {clock}, which no tree carries in this mode")
    lines.append(f"{corner} {mode:10s} {skipped} clock pins of memories and clock-mux selects left out")
    return faults, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", default="SS", help="library corner of the arrivals, for the report")
    parser.add_argument("arrivals", nargs="+", help="MODE=FILE, from clock_arrivals.tcl")
    args = parser.parse_args()
    faults = []
    for item in args.arrivals:
        mode, _, path = item.partition("=")
        try:
            if mode not in DOMAINS:
                raise ValueError(f"unknown mode '{mode}'")
            mode_faults, lines = check(mode, args.corner, path)
        except (OSError, ValueError) as error:
            mode_faults, lines = [f"{mode}: can't judge: {error}"], []
        faults += mode_faults
        for line in lines:
            print(f"check_clock_tree: {line}")
    for fault in faults:
        print(f"check_clock_tree: FAIL {fault}")
    print(f"check_clock_tree: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
