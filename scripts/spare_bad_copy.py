#!/usr/bin/env python3
# ==============================================================================
# spare_bad_copy.py: layout copy with a cluster removed and a spare used
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--remove", required=True, help="cluster whose cells are taken out, such as c10")
    parser.add_argument("--connect", required=True, help="INSTANCE/PIN of a spare output to put on --net")
    parser.add_argument("--net", required=True, help="functional net that the spare output joins")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    prefix = f"spare_{args.remove}_"
    inst, pin = args.connect.split("/")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)

    text = Path(args.def_path).read_text()
    text, removed = re.subn(rf"^    - {prefix}\S+ \S+ \+ [^;]*;\n", "", text, flags=re.M)
    text, joined = re.subn(rf"^(    - {re.escape(args.net)} )", rf"\1( {inst} {pin} ) ", text, count=1, flags=re.M)
    if removed == 0 or joined != 1:
        sys.exit(f"spare_bad_copy: {removed} components removed, net {args.net} joined {joined} times")
    (out / "layout.def").write_text(text)

    text = Path(args.netlist).read_text()
    text, removed_cells = re.subn(rf"^ \S+ {prefix}\S+ \(.*?\);\n", "", text, flags=re.M | re.S)
    text, used = re.subn(rf"^( \S+ {inst} \((?:.*?))\);", rf"\1,\n    .{pin}({args.net}));", text, count=1,
                         flags=re.M | re.S)
    if removed_cells != removed or used != 1:
        sys.exit(f"spare_bad_copy: {removed_cells} netlist cells removed, {used} outputs connected")
    (out / "layout.v").write_text(text)
    print(f"spare_bad_copy: {removed} cells of {args.remove} removed, {args.connect} on {args.net}")


if __name__ == "__main__":
    main()
