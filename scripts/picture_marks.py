#!/usr/bin/env python3
# ==============================================================================
# picture_marks.py: marks on a layout picture, as ImageMagick draw commands
# ==============================================================================

import argparse
import re
import subprocess
import sys
from pathlib import Path

# The layout tool draws at 0.06 um a pixel, with the die centred in the image.
RESOLUTION_UM = 0.06
MARK_UM = 1.6


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--image", required=True)
    parser.add_argument("--marks", required=True, help="table with the columns cell, x_um and y_um")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.def_path).read_text(errors="replace")[:200000]
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    size = subprocess.run(["/usr/bin/identify", "-format", "%w %h", args.image], capture_output=True, text=True, check=True)
    width, height = (int(v) for v in size.stdout.split())
    left = (width - (die[2] - die[0]) / RESOLUTION_UM) / 2
    bottom = (height - (die[3] - die[1]) / RESOLUTION_UM) / 2

    lines = ["fill '#ff00ff'", "stroke none"]
    count = 0
    for line in Path(args.marks).read_text().splitlines():
        fields = line.split("\t")
        if line.startswith("#") or len(fields) < 6:
            continue
        x, y = float(fields[4]), float(fields[5])
        px = left + (x - die[0]) / RESOLUTION_UM
        py = height - bottom - (y - die[1]) / RESOLUTION_UM
        half = MARK_UM / RESOLUTION_UM / 2
        lines.append(f"rectangle {px - half:.0f},{py - half:.0f} {px + half:.0f},{py + half:.0f}")
        count += 1
    if count == 0:
        sys.exit(f"picture_marks: no mark in {args.marks}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"picture_marks: {count} marks")


if __name__ == "__main__":
    main()
