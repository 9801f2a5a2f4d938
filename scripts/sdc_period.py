#!/usr/bin/env python3
# ==============================================================================
# sdc_period.py: constraint copies at another fab_clk period
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

UNCERTAINTY_SHARE = 0.03
WEST_BUDGET_SHARE = 0.65
ROUNDING = 0.1
NUMBER = r"([0-9]+(?:\.[0-9]+)?)"


def figure(value):
    return f"{round(value / ROUNDING) * ROUNDING:.1f}".removesuffix(".0")


# ------------------------------------------------------------------------------
# Rules: file, pattern with one number, count, new value from the old period
# ------------------------------------------------------------------------------

def rules(period, link_period):
    # The crossing bound is one period of the fastest clock that a crossing
    # joins, which is fab_clk once it runs faster than lnk_clk_f.
    return [
        ("common.sdc", r"^create_clock -name fab_clk +-period " + NUMBER + r" ", 1,
         lambda old: old, figure(period)),
        ("common.sdc", r"^set_clock_uncertainty -setup " + NUMBER + r" +\[get_clocks fab_clk\]", 1,
         lambda old: UNCERTAINTY_SHARE * old, figure(UNCERTAINTY_SHARE * period)),
        ("common.sdc", r"^set crossing_bound " + NUMBER + r"$", 1,
         lambda old: min(old, link_period), figure(min(period, link_period))),
        ("func_ports.sdc", r"^set_input_delay +\{\*\}\$fab_edge -max " + NUMBER + r" +\[get_ports prb_\*\]", 1,
         lambda old: WEST_BUDGET_SHARE * old, figure(WEST_BUDGET_SHARE * period)),
        ("func_ports.sdc", r"^set_output_delay +\{\*\}\$fab_edge -max " + NUMBER + r" +\[get_ports rel_\*\]", 1,
         lambda old: WEST_BUDGET_SHARE * old, figure(WEST_BUDGET_SHARE * period)),
    ]


def read_period(text, clock):
    found = re.search(r"^create_clock -name " + clock + r" +-period " + NUMBER + r" ", text, re.M)
    if not found:
        sys.exit(f"sdc_period: no create_clock of {clock} in common.sdc")
    return float(found.group(1))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--period", type=float, required=True, help="fab_clk period in ps")
    parser.add_argument("--source", default="constraints")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    source = Path(args.source)
    out = Path(args.out)
    files = sorted(source.glob("*.sdc"))
    texts = {path.name: path.read_text() for path in files}
    if "common.sdc" not in texts or "func_ports.sdc" not in texts:
        sys.exit(f"sdc_period: {source} lacks common.sdc or func_ports.sdc")
    old_period = read_period(texts["common.sdc"], "fab_clk")
    link_period = read_period(texts["common.sdc"], "lnk_clk_f")

    # Each value must stand where it is expected and agree with the old
    # period, so a constraint edited by hand is not carried over unseen. At
    # the old period every figure stays as written.
    for name, pattern, count, expected, new in rules(args.period, link_period):
        regex = re.compile(pattern, re.M)
        matches = list(regex.finditer(texts[name]))
        if len(matches) != count:
            sys.exit(f"sdc_period: {name}: {len(matches)} lines match {pattern!r}, {count} expected")
        for match in matches:
            old = float(match.group(1))
            if abs(old - expected(old_period)) > ROUNDING:
                sys.exit(f"sdc_period: {name}: {old} is not derived from fab_clk {old_period:g} ps")
        if args.period == old_period:
            new = matches[0].group(1)
        texts[name] = regex.sub(lambda match: match.group(0)[:match.start(1) - match.start(0)] + new
                                + match.group(0)[match.end(1) - match.start(0):], texts[name])
        print(f"sdc_period: {name}: {matches[0].group(1)} -> {new}")

    # sourced constraint files come from the copies
    out.mkdir(parents=True, exist_ok=True)
    for name, text in texts.items():
        text, sourced = re.subn(r"^(\s*source )" + re.escape(str(source)) + r"/", r"\g<1>" + str(out) + "/", text,
                                flags=re.M)
        banner_end = text.find("\n", text.find("\n", text.find("\n") + 1) + 1) + 1
        note = (f"\n# Written by scripts/sdc_period.py from {source}/{name} with fab_clk at {figure(args.period)} ps\n")
        # An unchanged file is left as it is, because sign-off runs may be
        # reading it while another target writes the copies again.
        written = text[:banner_end] + note + text[banner_end:]
        if not (out / name).is_file() or (out / name).read_text() != written:
            (out / name).write_text(written)
        print(f"sdc_period: {out / name}, {sourced} sourced files redirected")


if __name__ == "__main__":
    main()
