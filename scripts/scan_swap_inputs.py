#!/usr/bin/env python3
# ==============================================================================
# scan_swap_inputs.py: netlist copy with two scan inputs exchanged
# ==============================================================================

import argparse
import json
import re
import sys
from pathlib import Path


def scan_input(text, name):
    start = text.find("\\" + name + " ")
    if start < 0:
        sys.exit(f"scan_swap_inputs: no instance {name}")
    end = text.index(";", start)
    found = re.compile(r"\.SI\(([^()]*)\)").search(text, start, end)
    if not found:
        sys.exit(f"scan_swap_inputs: {name} has no SI connection")
    return found.span(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--position", type=int, required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    text = Path(args.netlist).read_text()
    names = json.loads(Path(args.chains).read_text())[args.chain]
    first, second = names[args.position], names[args.position + 1]

    # The later flip-flop then takes the bit from two places back, and the
    # earlier one its own output, so the chain loses a stage.
    (start_a, end_a), (start_b, end_b) = sorted([scan_input(text, first), scan_input(text, second)])
    net_a, net_b = text[start_a:end_a], text[start_b:end_b]
    text = text[:start_a] + net_b + text[end_a:start_b] + net_a + text[end_b:]
    Path(args.out).write_text(text)
    print(f"scan_swap_inputs: SI of {first} ({net_a}) and {second} ({net_b}) exchanged")


if __name__ == "__main__":
    main()
