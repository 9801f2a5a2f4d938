#!/usr/bin/env python3
# ==============================================================================
# macro_power_views.py: memory Liberty without power, for sign-off
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path


def strip_groups(text, name):
    # remove each "name () { ... }" group, braces counted
    out = []
    position = 0
    pattern = re.compile(rf"^[ \t]*{name}\s*\([^)]*\)\s*\{{", re.M)
    while True:
        found = pattern.search(text, position)
        if not found:
            out.append(text[position:])
            return "".join(out), len(out) - 1
        out.append(text[position:found.start()])
        depth = 1
        index = found.end()
        while depth:
            if index >= len(text):
                raise ValueError(f"unbalanced braces in a {name} group")
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        position = text.find("\n", index) + 1 or len(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("libs", nargs="+")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    Path(args.out).mkdir(parents=True, exist_ok=True)
    for lib in args.libs:
        text = Path(lib).read_text()
        text, groups = strip_groups(text, "internal_power")
        text, leakages = re.subn(r"^(\s*)cell_leakage_power\s*:\s*[\d.eE+-]+\s*;", r"\1cell_leakage_power : 0;", text, flags=re.M)
        if groups == 0 or leakages != 1:
            sys.exit(f"macro_power_views: {lib}: {groups} power groups and {leakages} leakage values, expected some and one")
        Path(args.out, Path(lib).name).write_text(text)
        print(f"macro_power_views: {Path(lib).name}: {groups} power groups removed, leakage set to 0")


if __name__ == "__main__":
    main()
