#!/usr/bin/env python3
# ==============================================================================
# check_slvt.py: share of SLVT cells in the final netlist
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

SLVT_SHARE_MAX = 0.25
PHYSICAL = ("TAPCELL", "FILLER", "DECAP", "FILLCELL")
MACROS = ("fakeram", "fakeregfile")
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$.\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg", "supply0", "supply1"}


def count(path):
    flavours = {}
    modules = 0
    for master, _ in INSTANCE.findall(Path(path).read_text()):
        if master in KEYWORDS:
            modules += master == "module"
            continue
        if master.startswith(PHYSICAL) or master.startswith(MACROS):
            continue
        found = re.fullmatch(r"\w+_ASAP7_75t_(R|L|SL|SRAM)", master)
        if not found:
            raise ValueError(f"{master} is neither a kit cell nor a memory")
        flavours[found.group(1)] = flavours.get(found.group(1), 0) + 1
    if modules != 1:
        raise ValueError(f"{modules} modules, a flat netlist has one")
    return flavours


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    args = parser.parse_args()
    faults = []
    try:
        flavours = count(args.netlist)
        total = sum(flavours.values())
        if total == 0:
            raise ValueError("no cell found")
        share = flavours.get("SL", 0) / total
        names = {"R": "RVT", "L": "LVT", "SL": "SLVT", "SRAM": "SRAM"}
        print("check_slvt: " + ", ".join(f"{names[f]} {n}" for f, n in sorted(flavours.items())) + f" of {total} cells")
        print(f"check_slvt: SLVT share {100 * share:.1f}%")
        if share > SLVT_SHARE_MAX:
            faults.append(f"SLVT share {100 * share:.1f}%, over {100 * SLVT_SHARE_MAX:.0f}%")
    except (OSError, ValueError) as error:
        faults.append(f"can't judge: {error}")
    for fault in faults:
        print(f"check_slvt: FAIL {fault}")
    print(f"check_slvt: {len(faults)} faults")
    sys.exit(1 if faults else 0)


if __name__ == "__main__":
    main()
