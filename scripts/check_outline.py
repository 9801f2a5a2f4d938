#!/usr/bin/env python3
# ==============================================================================
# check_outline.py: starting utilization and aspect of the floorplan
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

UTILIZATION = 0.54
UTILIZATION_TOLERANCE = 0.005
ASPECT = 1.6
ASPECT_TOLERANCE = 0.01
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLCELL")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE":
                sizes[master] = (float(words[1]), float(words[3]))
                master = None
    return sizes


def core_box(text, units):
    # rows bound the core; each is "ROW name site x y orient DO n BY 1 STEP sx 0"
    boxes = []
    for found in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
        x, y, count, _, step, _ = (int(v) for v in found.groups())
        boxes.append((x, y, x + count * step))
    if not boxes:
        raise ValueError("no ROW in the DEF")
    row_height = sorted({b[1] for b in boxes})
    pitch = min(b - a for a, b in zip(row_height, row_height[1:])) if len(row_height) > 1 else None
    if pitch is None:
        raise ValueError("one row height only, can't derive the row pitch")
    return (min(b[0] for b in boxes) / units, min(b[1] for b in boxes) / units,
            max(b[2] for b in boxes) / units, (max(b[1] for b in boxes) + pitch) / units)


def check(args):
    text = Path(args.def_file).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    sizes = read_lef_sizes(args.lef)
    x0, y0, x1, y1 = core_box(text, units)
    width, height = x1 - x0, y1 - y0

    # instance area, physical cells aside
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not body:
        raise ValueError("no COMPONENTS section")
    area = 0.0
    count = 0
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", body.group(1), re.M):
        if master.startswith(PHYSICAL):
            continue
        if master not in sizes:
            raise ValueError(f"no LEF size for {master}")
        area += sizes[master][0] * sizes[master][1]
        count += 1
    if count == 0:
        raise ValueError("no instance in the DEF")

    utilization = area / (width * height)
    aspect = height / width
    print(f"check_outline: core {width:.3f} x {height:.3f} um, {count} instances, {area:.1f} um2")
    print(f"check_outline: utilization {100 * utilization:.2f}%, height {aspect:.4f} times the width")
    faults = []
    if abs(utilization - UTILIZATION) > UTILIZATION_TOLERANCE:
        faults.append(f"starting utilization {100 * utilization:.2f}%, target {100 * UTILIZATION:.0f}%")
    if abs(aspect - ASPECT) > ASPECT_TOLERANCE * ASPECT:
        faults.append(f"height {aspect:.4f} times the width, target {ASPECT}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="floorplan DEF")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    try:
        faults = check(args)
    except (OSError, ValueError, AttributeError) as error:
        faults = [f"can't judge: {error}"]
    for fault in faults:
        print(f"check_outline: FAIL {fault}")
    print(f"check_outline: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
