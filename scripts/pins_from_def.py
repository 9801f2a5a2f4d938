#!/usr/bin/env python3
# ==============================================================================
# pins_from_def.py: pin placement copied from a routed DEF
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

PIN = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET\s+\S+(.*?)(?=^\s*-\s|\Z)", re.M | re.S)
SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def read_pins(path):
    text = Path(path).read_text()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S)
    if not section:
        raise ValueError(f"{path}: no PINS section")
    pins = {}
    for name, body in PIN.findall(section.group(1)):
        if "USE POWER" in body or "USE GROUND" in body:
            continue
        shapes = SHAPE.findall(body)
        point = POINT.search(body)
        if len(shapes) != 1 or not point or point.group(3) != "N":
            raise ValueError(f"{path}: pin {name} has {len(shapes)} shapes or no placement in orientation N")
        layer, x0, y0, x1, y1 = shapes[0]
        x, y = int(point.group(1)), int(point.group(2))
        x0, y0, x1, y1 = (int(v) for v in (x0, y0, x1, y1))
        pins[name] = {
            "layer": layer,
            "centre": ((x + (x0 + x1) / 2) / units, (y + (y0 + y1) / 2) / units),
            "size": ((x1 - x0) / units, (y1 - y0) / units),
        }
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    try:
        pins = read_pins(args.def_file)
    except ValueError as error:
        sys.exit(f"pins_from_def: {error}")

    lines = [
        "# " + "=" * 78,
        "# pins.tcl: signal pins where the reference layout has them",
        "# " + "=" * 78,
        "",
        f"# Written by scripts/pins_from_def.py from {args.def_file}.",
        "",
    ]
    for name in sorted(pins):
        pin = pins[name]
        lines.append(f"place_pin -pin_name {{{name}}} -layer {pin['layer']} "
                     f"-location {{{pin['centre'][0]:.3f} {pin['centre'][1]:.3f}}} "
                     f"-pin_size {{{pin['size'][0]:.3f} {pin['size'][1]:.3f}}}")
    Path(args.out).write_text("\n".join(lines) + "\n")
    print(f"pins_from_def: {len(pins)} signal pins from {args.def_file}")


if __name__ == "__main__":
    main()
