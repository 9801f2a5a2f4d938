#!/usr/bin/env python3
# ==============================================================================
# check_floorplan.py: placed layout against the floorplan and scan plan
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path

TARGET_UTILIZATION = 0.54
TARGET_ASPECT = 1.6
PLACED_UTILIZATION_MAX = 0.70
CHANNEL_MIN = 12.0
SCAN_CHAINS = 8

SIDES = [
    ("fab_clk", "west"), ("fab_rst_n", "west"), ("req_", "west"), ("prb_", "west"), ("rel_", "west"),
    ("lnk_", "east"),
    ("reg_", "south"), ("scan_", "south"),
]
MACRO_MASTERS = {"fakeram_256x64", "fakeram7_256x32", "fakeram7_256x34", "fakeregfile_64x64"}
NON_CELLS = ("TAPCELL", "FILLER", "DECAP")


# ------------------------------------------------------------------------------
# DEF reading
# ------------------------------------------------------------------------------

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


def section(text, name):
    start = re.search(rf"^{name}\b.*;", text, re.M)
    if not start:
        return ""
    end = text.index(f"END {name}", start.end())
    return text[start.end():end]


def read_def(path):
    text = Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

    components = []
    for entry in section(text, "COMPONENTS").split(";"):
        found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)", entry, re.S)
        if found:
            name, master, status, x, y, orient = found.groups()
            components.append({"name": name.replace("\\", ""), "master": master, "status": status,
                               "x": float(x) / units, "y": float(y) / units, "orient": orient})
        elif re.search(r"-\s+\S+\s+\S+", entry):
            name, master = re.search(r"-\s+(\S+)\s+(\S+)", entry).groups()
            components.append({"name": name, "master": master, "status": "UNPLACED"})

    pins = []
    for entry in section(text, "PINS").split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(PLACED|FIXED|FIRM)\s+\(\s*(\S+)\s+(\S+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and place:
            pins.append({"name": name.group(1), "x": float(place.group(2)) / units, "y": float(place.group(3)) / units,
                         "layer": layer.group(1) if layer else None, "special": "+ SPECIAL" in entry})
        elif name:
            pins.append({"name": name.group(1), "x": None, "y": None, "layer": None, "special": "+ SPECIAL" in entry})

    blockages = []
    for entry in section(text, "BLOCKAGES").split(";"):
        if "PLACEMENT" in entry:
            box = [float(v) / units for v in re.findall(r"-?\d+", " ".join(re.findall(r"\(\s*\S+\s+\S+\s*\)", entry)))]
            blockages.append({"soft": "SOFT" in entry, "box": box[:4]})
    return die, components, pins, blockages


def footprint(component, sizes):
    width, height = sizes[component["master"]]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def pin_edge(orient):
    # The memories' pins are on their west edge, which mirroring in y turns east.
    return {"N": "west", "FS": "west", "FN": "east", "S": "east"}.get(orient, "rotated")


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

def check(args):
    faults = []
    notes = []
    plan = json.loads(Path(args.plan).read_text())
    config = Path(args.config).read_text()
    sizes = read_lef_sizes(args.lef)
    die, components, pins, blockages = read_def(args.def_file)
    core = plan["core"]
    core_w, core_h = core[2] - core[0], core[3] - core[1]

    # outline and utilization
    if abs(core_h / core_w - TARGET_ASPECT) > 0.02:
        faults.append(f"outline: height over width {core_h / core_w:.3f}, planned {TARGET_ASPECT}")
    # An outline kept from a release is not sized from this netlist, so its
    # starting utilization is reported beside the target and not judged.
    start = plan["start_utilization"]
    if args.fixed_outline:
        notes.append(f"utilization {start:.3f} at the start on a fixed outline, target {TARGET_UTILIZATION} not judged")
    elif start > TARGET_UTILIZATION + 0.005 or start < TARGET_UTILIZATION - 0.04:
        faults.append(f"utilization: {start:.3f} at the start, planned {TARGET_UTILIZATION}")

    unplaced = [c["name"] for c in components if c["status"] == "UNPLACED"]
    if unplaced:
        faults.append(f"placement: {len(unplaced)} instances unplaced, such as {unplaced[0]}")
    missing = sorted({c["master"] for c in components if c.get("x") is not None} - set(sizes))
    if missing:
        faults.append(f"placement: no LEF size for {missing[:5]}")
        return faults, notes

    placed = [c for c in components if c.get("x") is not None]
    macros = [c for c in placed if c["master"] in MACRO_MASTERS]
    cells = [c for c in placed if c["master"] not in MACRO_MASTERS]
    cell_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in cells if not c["master"].startswith(NON_CELLS))
    macro_area = sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in macros)
    utilization = (cell_area + macro_area) / (core_w * core_h)
    if utilization > PLACED_UTILIZATION_MAX:
        faults.append(f"utilization: {utilization:.3f} placed, over {PLACED_UTILIZATION_MAX}")
    notes.append(f"utilization {utilization:.3f} placed, {start:.3f} at the start; core {core_w:.1f} x {core_h:.1f} um")

    # macros: count, fixed, orientation, place and channels
    if len(macros) != 15:
        faults.append(f"macros: {len(macros)} placed, 15 planned")
    boxes = {m["name"]: footprint(m, sizes) for m in macros}
    for macro in macros:
        box = boxes[macro["name"]]
        if macro["status"] not in ("FIXED", "FIRM"):
            faults.append(f"macro {macro['name']}: {macro['status']}, not fixed")
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            faults.append(f"macro {macro['name']}: outside the core")
        edge = pin_edge(macro["orient"])
        planned = [p for p in plan["macros"] if p["master"] == macro["master"]
                   and abs(p["x"] + core[0] - box[0]) < 0.05 and abs(p["y"] + core[1] - box[1]) < 0.05]
        if not planned:
            faults.append(f"macro {macro['name']}: at ({box[0]:.3f}, {box[1]:.3f}), not on a planned place")
            continue
        if planned[0]["pins"] != edge:
            faults.append(f"macro {macro['name']}: pins face {edge}, planned {planned[0]['pins']}")
        if planned[0]["region"] == "tracker" and planned[0]["y"] + planned[0]["h"] > core_h - 0.1:
            if core[3] - box[3] > 0.05:
                faults.append(f"macro {macro['name']}: {core[3] - box[3]:.3f} um below the north edge")
        # the channel in front of the pin edge holds no other macro
        front = [box[0] - CHANNEL_MIN, box[1], box[0], box[3]] if edge == "west" else [box[2], box[1], box[2] + CHANNEL_MIN, box[3]]
        for other, other_box in boxes.items():
            if other != macro["name"] and overlap(front, other_box):
                faults.append(f"macro {macro['name']}: {other} lies in its pin channel")
        if edge == "west" and box[0] - core[0] < CHANNEL_MIN and box[0] - core[0] > 1e-3:
            faults.append(f"macro {macro['name']}: pins face the west edge at {box[0] - core[0]:.2f} um")
    for first in macros:
        for second in macros:
            if first["name"] < second["name"] and overlap(boxes[first["name"]], boxes[second["name"]]):
                faults.append(f"macros {first['name']} and {second['name']} overlap")

    # keep-outs: a soft strip on each pin edge, no cell inside hard ones or macros
    soft = [b["box"] for b in blockages if b["soft"]]
    hard = [b["box"] for b in blockages if not b["soft"]]
    for macro in macros:
        box = boxes[macro["name"]]
        edge = pin_edge(macro["orient"])
        probe = [box[0] - 0.5, box[1] + 1, box[0] - 0.1, box[3] - 1] if edge == "west" else [box[2] + 0.1, box[1] + 1, box[2] + 0.5, box[3] - 1]
        if probe[0] > core[0] and probe[2] < core[2] and not any(overlap(probe, s) for s in soft):
            faults.append(f"keep-out: no strip for hold buffers on the pin edge of {macro['name']}")
    if not args.legalized:
        notes.append("keep-out: cells not judged against keep-outs, since global placement is not legal")
    for cell in cells if args.legalized else []:
        if cell["master"].startswith(NON_CELLS):
            continue
        width, height = sizes[cell["master"]]
        centre = (cell["x"] + width / 2, cell["y"] + height / 2)
        point = [centre[0] - 1e-3, centre[1] - 1e-3, centre[0] + 1e-3, centre[1] + 1e-3]
        for box in hard + list(boxes.values()):
            if overlap(point, box):
                faults.append(f"keep-out: cell {cell['name']} lies in a macro or hard keep-out")
                break

    # pins: sides, fab_clk in the middle of the west edge, layers
    for pin in pins:
        if pin["special"]:
            if pin["layer"] != "M9":
                faults.append(f"pin {pin['name']}: supply pin on {pin['layer']}, planned M9")
            continue
        if pin["x"] is None:
            faults.append(f"pin {pin['name']}: unplaced")
            continue
        side = {abs(pin["x"] - die[0]): "west", abs(pin["x"] - die[2]): "east",
                abs(pin["y"] - die[1]): "south", abs(pin["y"] - die[3]): "north"}[min(
                    abs(pin["x"] - die[0]), abs(pin["x"] - die[2]), abs(pin["y"] - die[1]), abs(pin["y"] - die[3]))]
        wanted = next((s for prefix, s in SIDES if pin["name"].startswith(prefix)), None)
        if wanted is None:
            faults.append(f"pin {pin['name']}: no planned side")
        elif side != wanted:
            faults.append(f"pin {pin['name']}: on the {side} edge, planned {wanted}")
        if pin["layer"] not in ("M4", "M5"):
            faults.append(f"pin {pin['name']}: on {pin['layer']}, not M4 or M5")
        if pin["name"] == "fab_clk" and abs(pin["y"] - (die[1] + die[3]) / 2) > 2.0:
            faults.append(f"pin fab_clk: {pin['y']:.2f} um up the west edge, not in its middle")

    # routing layers of the flow
    for name, wanted in (("MIN_ROUTING_LAYER", "M2"), ("MAX_ROUTING_LAYER", "M7")):
        found = re.search(rf"^export {name}\s*=\s*(\S+)", config, re.M)
        if not found or found.group(1) != wanted:
            faults.append(f"settings: {name} is {found.group(1) if found else 'unset'}, planned {wanted}")

    # scan chains
    scan = [c for c in cells if c["master"].startswith("SDF")]
    if scan:
        if not args.chains:
            faults.append(f"scan: {len(scan)} scan flip-flops but no chain list given")
        else:
            chains = json.loads(Path(args.chains).read_text())
            if len(chains) != SCAN_CHAINS:
                faults.append(f"scan: {len(chains)} chains, planned {SCAN_CHAINS}")
            lengths = [len(chain) for chain in chains]
            if lengths and max(lengths) - min(lengths) > 1:
                faults.append(f"scan: chain lengths {min(lengths)} to {max(lengths)}")
    else:
        notes.append("scan: no scan flip-flops yet, chains not checked")
    return faults, notes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--chains")
    parser.add_argument("--legalized", action="store_true")
    parser.add_argument("--fixed-outline", action="store_true", help="outline kept from a release")
    args = parser.parse_args()
    faults, notes = check(args)
    for note in notes:
        print(f"check_floorplan: {note}")
    for fault in faults:
        print(f"check_floorplan: FAIL {fault}")
    print(f"check_floorplan: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
