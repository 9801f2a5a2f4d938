#!/usr/bin/env python3
# ==============================================================================
# spare_bad_copy.py: layout copy with spares removed, used or tied back
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--remove", help="cluster whose cells are taken out, such as c10")
    parser.add_argument("--connect", required=True, help="INSTANCE/PIN of a spare output to put on --net")
    parser.add_argument("--net", required=True, help="functional net that the spare output joins")
    parser.add_argument("--tie", help="INSTANCE/PIN of a used spare input to put back on --tie-net")
    parser.add_argument("--tie-net", help="tie net that the input goes back to")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    inst, pin = args.connect.split("/")
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    def_text = Path(args.def_path).read_text()
    netlist = Path(args.netlist).read_text()

    # cluster taken out
    if args.remove:
        prefix = f"spare_{args.remove}_"
        def_text, removed = re.subn(rf"^    - {prefix}\S+ \S+ \+ [^;]*;\n", "", def_text, flags=re.M)
        netlist, removed_cells = re.subn(rf"^ \S+ {prefix}\S+ \(.*?\);\n", "", netlist, flags=re.M | re.S)
        if removed == 0 or removed_cells != removed:
            sys.exit(f"spare_bad_copy: {removed} components and {removed_cells} netlist cells of {args.remove} removed")
        print(f"spare_bad_copy: {removed} cells of {args.remove} removed")

    # spare output on a functional net
    def_text, joined = re.subn(rf"^(    - {re.escape(args.net)} )", rf"\1( {inst} {pin} ) ", def_text, count=1, flags=re.M)
    netlist, used = re.subn(rf"^( \S+ {inst} \((?:.*?))\);", rf"\1,\n    .{pin}({args.net}));", netlist, count=1,
                            flags=re.M | re.S)
    if joined != 1 or used != 1:
        sys.exit(f"spare_bad_copy: net {args.net} joined {joined} times, {used} netlist outputs connected")
    print(f"spare_bad_copy: {args.connect} on {args.net}")

    # used input back on its tie net
    if args.tie:
        tie_inst, tie_pin = args.tie.split("/")
        term = f"( {tie_inst} {tie_pin} ) "
        def_text, left = re.subn(rf"^(    - (?!{re.escape(args.tie_net)} )\S+ [^;]*?){re.escape(term)}", r"\1", def_text,
                                 count=1, flags=re.M)
        def_text, tied = re.subn(rf"^(    - {re.escape(args.tie_net)} )", rf"\1{term}", def_text, count=1, flags=re.M)
        netlist, retied = re.subn(rf"^( \S+ {tie_inst} \((?:(?!\);).)*?\.{tie_pin}\()[^()]*\)", rf"\1{args.tie_net})",
                                  netlist, count=1, flags=re.M | re.S)
        if left != 1 or tied != 1 or retied != 1:
            sys.exit(f"spare_bad_copy: {args.tie} left {left} nets, joined {tied}, {retied} netlist pins tied")
        print(f"spare_bad_copy: {args.tie} back on {args.tie_net}")

    (out / "layout.def").write_text(def_text)
    (out / "layout.v").write_text(netlist)


if __name__ == "__main__":
    main()
