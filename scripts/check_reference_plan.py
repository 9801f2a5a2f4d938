#!/usr/bin/env python3
# ==============================================================================
# check_reference_plan.py: outline, pins and macros against a reference DEF
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

SHAPE = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
POINT = re.compile(r"\+\s+(?:PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", re.M)


def section(text, name):
    found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    if not found:
        raise ValueError(f"no {name} section")
    return found.group(1)


def side(die, layer_box):
    x0, y0, x1, y1 = layer_box
    left, bottom, right, top = die
    sides = [name for name, hit in (("west", x0 <= left), ("east", x1 >= right),
                                    ("south", y0 <= bottom), ("north", y1 >= top)) if hit]
    return "/".join(sides) or "inside"


def read_plan(path, macro_masters):
    text = Path(path).read_text()
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M)
    if not die:
        raise ValueError(f"{path}: no DIEAREA")
    die = tuple(int(v) for v in die.groups())
    rows = sorted(re.findall(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M))
    if not rows:
        raise ValueError(f"{path}: no ROW")

    # every shape of every pin, supplies included, in die coordinates
    pins = {}
    for entry in section(text, "PINS").split(";\n"):
        name = re.search(r"^\s*-\s+(\S+)\s+\+\s+NET", entry, re.M)
        if not name:
            continue
        shapes = []
        for port in re.split(r"\+\s+PORT", entry)[1:] or [entry]:
            point = POINT.search(port)
            if not point:
                raise ValueError(f"{path}: pin {name.group(1)} is not placed")
            x, y, orient = int(point.group(1)), int(point.group(2)), point.group(3)
            if orient != "N":
                raise ValueError(f"{path}: pin {name.group(1)} in orientation {orient}")
            for layer, x0, y0, x1, y1 in SHAPE.findall(port):
                shapes.append((layer, x + int(x0), y + int(y0), x + int(x1), y + int(y1)))
        if not shapes:
            raise ValueError(f"{path}: pin {name.group(1)} has no shape")
        pins[name.group(1)] = sorted(shapes)

    macros = {}
    for name, master, x, y, orient in COMPONENT.findall(section(text, "COMPONENTS")):
        if master in macro_masters:
            macros[name.replace("\\", "")] = (master, int(x), int(y), orient)
    return die, rows, pins, macros


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--macros", nargs="+", required=True, help="macro masters")
    parser.add_argument("--moved", nargs="*", default=[], help="macros allowed to move")
    args = parser.parse_args()

    try:
        die, rows, pins, macros = read_plan(args.def_file, set(args.macros))
        ref_die, ref_rows, ref_pins, ref_macros = read_plan(args.reference, set(args.macros))
    except (ValueError, OSError) as error:
        print(f"check_reference_plan: FAIL can't judge: {error}")
        return 1

    faults = []
    if die != ref_die:
        faults.append(f"die {die}, reference {ref_die}")
    if rows != ref_rows:
        faults.append(f"{len(rows)} rows differ from the reference's {len(ref_rows)}")

    for name in sorted(set(ref_pins) | set(pins)):
        if name not in pins:
            faults.append(f"pin {name}: missing")
        elif name not in ref_pins:
            faults.append(f"pin {name}: not in the reference")
        elif pins[name] != ref_pins[name]:
            shape, ref_shape = pins[name][0], ref_pins[name][0]
            faults.append(f"pin {name}: {shape[0]} {shape[1:]} on the {side(die, shape[1:])} side, "
                          f"reference {ref_shape[0]} {ref_shape[1:]} on the {side(ref_die, ref_shape[1:])} side")

    moved = []
    for name in sorted(set(ref_macros) | set(macros)):
        if name not in macros or name not in ref_macros:
            faults.append(f"macro {name}: in one layout only")
        elif macros[name] != ref_macros[name]:
            moved.append(name)
            line = f"macro {name}: {macros[name][1:]}, reference {ref_macros[name][1:]}"
            if name in args.moved:
                print(f"check_reference_plan: moved as allowed, {line}")
            else:
                faults.append(line)

    sides = {}
    for name, shapes in ref_pins.items():
        sides.setdefault(side(ref_die, shapes[0][1:]), []).append(name)
    print(f"check_reference_plan: die {die[2] - die[0]} x {die[3] - die[1]} dbu, {len(rows)} rows")
    print(f"check_reference_plan: {len(pins)} pins, {sum(len(s) for s in pins.values())} shapes; reference sides "
          + ", ".join(f"{name} {len(names)}" for name, names in sorted(sides.items())))
    print(f"check_reference_plan: {len(macros)} macros, {len(moved)} moved")
    for fault in faults:
        print(f"check_reference_plan: FAIL {fault}")
    print("check_reference_plan: " + ("FAIL" if faults else "PASS"))
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
