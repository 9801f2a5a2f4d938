#!/usr/bin/env python3
# ==============================================================================
# floorplan_outline.py: floorplan plan on a fixed core outline
# ==============================================================================

import argparse
import importlib.util
import json
from pathlib import Path

FLOORPLAN = Path(__file__).resolve().parent.parent / "flow" / "floorplan.py"


def load_floorplan():
    spec = importlib.util.spec_from_file_location("floorplan", FLOORPLAN)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    return module


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--core", nargs=2, type=float, required=True, metavar=("WIDTH", "HEIGHT"))
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    floorplan = load_floorplan()
    width, height = args.core
    sizes = floorplan.read_lef_sizes(args.lef)
    cell_area, macro_area, cell_count, macro_count, scan_count = floorplan.netlist_area(args.netlist, sizes)
    if macro_count != 15:
        raise SystemExit(f"floorplan_outline: {macro_count} macros in the netlist, 15 planned")

    # The plan sizes its core from the area at the planned utilization. It is
    # given the area that yields the fixed width, so macros, channels, pins and
    # keep-outs follow from that outline exactly as in the release it came from.
    sizing_area = floorplan.UTILIZATION * floorplan.ASPECT * width * width - macro_area
    result = floorplan.plan(sizing_area, macro_area, sizes)
    if abs(result["core_width"] - width) > 1e-6 or abs(result["core_height"] - height) > 1e-6:
        raise SystemExit(f"floorplan_outline: plan gives core {result['core_width']} x {result['core_height']} um, "
                         f"not {width:g} x {height:g} um")

    result["cell_area"] = round(cell_area, 1)
    result["start_utilization"] = round((cell_area + macro_area) / (width * height), 4)
    result["cells"] = cell_count
    result["scan_flops"] = scan_count
    result["fixed_outline"] = True

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    floorplan.write_macros(result, out / "macros.tcl")
    floorplan.write_pins(result, out / "pins.tcl")
    floorplan.write_settings(result, out / "outline.mk")
    (out / "floorplan.json").write_text(json.dumps(result, indent=1) + "\n")
    print(f"floorplan_outline: {cell_count} cells ({scan_count} as scan flip-flops), {cell_area:.0f} um2 of cells, "
          f"{macro_area:.0f} um2 of macros, fixed core {width:g} x {height:g} um, "
          f"utilization {100 * result['start_utilization']:.1f}%, channels {result['channel']} um")


if __name__ == "__main__":
    main()
