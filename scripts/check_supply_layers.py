#!/usr/bin/env python3
# ==============================================================================
# check_supply_layers.py: supply mesh on M8 and M9, pins on M9
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

MESH = {"M8": "horizontal", "M9": "vertical"}
PIN_LAYER = "M9"


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        raise ValueError(f"no {name} section")
    return found.group(1)


def straps(net_text):
    # "NEW M8 1600 + SHAPE STRIPE ( x y ) ( x y )": a wire with a width and two points
    found = {}
    pattern = r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)(?:\s+\+\s+SHAPE\s+\w+)?\s+\(\s*(\S+)\s+(\S+)\s*\)\s+\(\s*(\S+)\s+(\S+)\s*\)"
    for layer, width, x0, y0, x1, y1 in re.findall(pattern, net_text):
        if int(width) == 0:
            continue
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        direction = "vertical" if x0 == x1 else "horizontal"
        found.setdefault(layer, []).append(direction)
    return found


def check(path):
    text = Path(path).read_text()
    faults = []
    lines = []
    nets = {}
    for entry in section(text, "SPECIALNETS").split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry, re.M)
        use = re.search(r"\+\s+USE\s+(POWER|GROUND)", entry)
        if name and use:
            nets[name.group(1)] = entry
    if not nets:
        raise ValueError("no power or ground net among the special nets")

    for net, entry in sorted(nets.items()):
        wires = straps(entry)
        for layer, direction in MESH.items():
            along = [d for d in wires.get(layer, []) if d == direction]
            lines.append(f"{net}: {len(along)} {direction} straps on {layer}")
            if not along:
                faults.append(f"{net}: no {direction} strap on {layer}")

    # block supply pins
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"^\s*-\s+(\S+)\s+\+\s+NET\s+(\S+)", entry, re.M)
        if not name or name.group(2) not in nets:
            continue
        layers = sorted(set(re.findall(r"\+\s+LAYER\s+(\w+)", entry)))
        lines.append(f"{name.group(2)}: pin {name.group(1)} on {', '.join(layers) or 'no layer'}")
        if layers != [PIN_LAYER]:
            faults.append(f"{name.group(2)}: pin {name.group(1)} on {', '.join(layers) or 'no layer'}, planned {PIN_LAYER} only")
    for net in nets:
        if not re.search(rf"^\s*-\s+\S+\s+\+\s+NET\s+{re.escape(net)}\b", section(text, "PINS"), re.M):
            faults.append(f"{net}: no block pin")
    return faults, lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    args = parser.parse_args()
    try:
        faults, lines = check(args.def_file)
    except (OSError, ValueError) as error:
        faults, lines = [f"can't judge: {error}"], []
    for line in lines:
        print(f"check_supply_layers: {line}")
    for fault in faults:
        print(f"check_supply_layers: FAIL {fault}")
    print(f"check_supply_layers: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
