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

# In scan shift scan_clk drives all three trees, and the chains cross between
# them through lockup latches, so its skew is judged on each tree. A register's
# tree is the functional clock that it carries in func_full.
TREES = {"fab_clk": "core tree", "lnk_clk_f": "link tree", "reg_clk": "register tree"}
SPARE_PREFIX = "spare_"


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


def left_out(pin, master):
    # Memories are not registers here, the clock-mux select flip-flops sit on
    # the raw sources ahead of the trees, with no data path into them, and the
    # spare flip-flops have their clock pins tied off.
    return "_ASAP7_75t_" not in master or "_clk_mux/" in pin or pin.startswith(SPARE_PREFIX)


def tree_registers(path):
    registers = {}
    skipped = 0
    for pin, master, clocks, arrival in read_arrivals(path):
        if left_out(pin, master):
            skipped += 1
            continue
        registers[pin] = (clocks, arrival)
    return registers, skipped


def check_scan(corner, path, functional_path):
    faults = []
    lines = []
    trees = {}
    functional, _ = tree_registers(functional_path)
    registers, skipped = tree_registers(path)
    if set(registers) != set(functional):
        faults.append(f"scan_shift: {len(set(registers) ^ set(functional))} registers not in both modes")
    for pin, (clocks, arrival) in sorted(registers.items()):
        if clocks != ["scan_clk"]:
            faults.append(f"scan_shift: {pin} carries {','.join(clocks) or 'none'}, not scan_clk")
            continue
        functional_clocks = functional.get(pin, ([], 0.0))[0]
        if len(functional_clocks) != 1 or functional_clocks[0] not in TREES:
            faults.append(f"scan_shift: {pin} is on no tree in func_full")
            continue
        trees.setdefault(TREES[functional_clocks[0]], []).append(arrival)

    for tree in TREES.values():
        arrivals = trees.get(tree)
        if not arrivals:
            faults.append(f"scan_shift: no register on the {tree}")
            continue
        skew = max(arrivals) - min(arrivals)
        mean = sum(arrivals) / len(arrivals)
        lines.append(f"{corner} scan_shift scan_clk   {len(arrivals):6d} registers  "
                     f"arrival {min(arrivals):6.1f} to {max(arrivals):6.1f} ps  mean {mean:6.1f} ps  "
                     f"skew {skew:5.1f} ps on the {tree}")
        if skew > SKEW_MAX_PS:
            faults.append(f"scan_shift: scan_clk skew {skew:.1f} ps on the {tree}, over {SKEW_MAX_PS:.0f}")
    if trees:
        every = [arrival for arrivals in trees.values() for arrival in arrivals]
        lines.append(f"{corner} scan_shift scan_clk   spread {max(every) - min(every):5.1f} ps across the trees, "
                     f"taken by the lockup latches")
    lines.append(f"{corner} scan_shift {skipped} clock pins of memories, clock-mux selects and spares left out")
    return faults, lines


def check(mode, corner, path):
    faults = []
    lines = []
    domains = {}
    skipped = 0
    for pin, master, clocks, arrival in read_arrivals(path):
        if left_out(pin, master):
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
    lines.append(f"{corner} {mode:10s} {skipped} clock pins of memories, clock-mux selects and spares left out")
    return faults, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--corner", default="SS", help="library corner of the arrivals, for the report")
    parser.add_argument("arrivals", nargs="+", help="MODE=FILE, from clock_arrivals.tcl")
    args = parser.parse_args()
    faults = []
    files = dict(item.partition("=")[::2] for item in args.arrivals)
    for mode, path in files.items():
        try:
            if mode == "scan_shift":
                if "func_full" not in files:
                    raise ValueError("scan_shift needs the func_full arrivals to place registers on trees")
                mode_faults, lines = check_scan(args.corner, path, files["func_full"])
            elif mode not in DOMAINS:
                raise ValueError(f"unknown mode '{mode}'")
            else:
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
