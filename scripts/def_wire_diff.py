#!/usr/bin/env python3
# ==============================================================================
# def_wire_diff.py: wiring of two routed DEFs compared by net and layer
# ==============================================================================

import argparse
import collections
import re
import sys

VIA_NAME = re.compile(r"^(?:VIA|via)(\d)_?(\d)")


def fail(message):
    print(f"def_wire_diff: FAIL can't judge: {message}")
    sys.exit(1)


def tech_layers(lef_path):
    layers = []
    kind = {}
    name = None
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                name = words[1]
            elif name and len(words) >= 2 and words[0] == "TYPE":
                if words[1] in ("ROUTING", "CUT"):
                    layers.append(name)
                    kind[name] = words[1].lower()
                name = None
    if not layers:
        fail(f"no routing or cut layer in {lef_path}")
    return layers, kind


# A via draws on its cut layer and on both metals that it joins.
def via_layers(via):
    match = VIA_NAME.match(via)
    if not match:
        fail(f"via {via} names no cut layer")
    return [f"M{match.group(1)}", f"V{match.group(1)}", f"M{match.group(2)}"]


# Wiring of each regular net as a multiset of (layer, shape) items
def net_wiring(def_path):
    nets = {}
    with open(def_path) as handle:
        text = handle.read()
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {def_path}")
    for block in text[start:end].split(";")[1:]:
        block = block.strip()
        if not block.startswith("- "):
            continue
        name = block[2:].split(None, 1)[0]
        items = collections.Counter()
        routed = re.search(r"\+ (?:ROUTED|FIXED|COVER|NOSHIELD) ", block)
        if routed:
            wiring = block[routed.start():]
            wiring = re.sub(r"\+ (?:USE|WEIGHT|SOURCE|PROPERTY|NONDEFAULTRULE)\b[^+]*", "", wiring)
            for statement in re.split(r"\bNEW\b|\+ (?:ROUTED|FIXED|COVER|NOSHIELD)\b", wiring):
                words = statement.replace("(", " ( ").replace(")", " ) ").split()
                if not words:
                    continue
                layer = words[0]
                if layer == "TAPER" or layer == "TAPERRULE":
                    fail(f"net {name}: statement starts with {layer}")
                rest = " ".join(words[1:])
                points = re.findall(r"\( ([^)]*) \)", rest)
                tail = re.sub(r"\( [^)]* \)", "", rest).split()
                vias = [word for word in tail if word not in ("RECT", "TAPER", "MASK", "STYLE") and not word.lstrip("-").isdigit()]
                if "RECT" in tail:
                    items[(layer, "rect " + " ".join(points))] += 1
                elif len(points) >= 2:
                    items[(layer, "wire " + " ".join(points))] += 1
                for via in vias:
                    for layer in via_layers(via):
                        items[(layer, f"via {via} " + " ".join(points[-1:]))] += 1
        nets[name] = items
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--table", help="reStructuredText table of rerouted nets by layer")
    args = parser.parse_args()

    layers, kind = tech_layers(args.tech_lef)
    old = net_wiring(args.old)
    new = net_wiring(args.new)

    changed = []
    added_by_layer = collections.Counter()
    removed_by_layer = collections.Counter()
    for name in sorted(set(old) | set(new)):
        before = old.get(name, collections.Counter())
        after = new.get(name, collections.Counter())
        if before == after:
            continue
        added = after - before
        removed = before - after
        net_layers = sorted({layer for layer, _ in added} | {layer for layer, _ in removed}, key=layers.index)
        for layer, _ in added.elements():
            added_by_layer[layer] += 1
        for layer, _ in removed.elements():
            removed_by_layer[layer] += 1
        state = "new" if name not in old else ("removed" if name not in new else "rerouted")
        changed.append((name, state, sum(removed.values()), sum(added.values()), net_layers))
        print(f"net {name}: {state}, {sum(removed.values())} shapes removed, {sum(added.values())} added, on {' '.join(net_layers)}")

    altered = [layer for layer in layers if added_by_layer[layer] or removed_by_layer[layer]]
    untouched = [layer for layer in layers if layer not in altered]
    for layer in altered:
        print(f"layer {layer}: {removed_by_layer[layer]} shapes removed, {added_by_layer[layer]} added")
    print(f"def_wire_diff: {len(changed)} nets with changed wiring, {len(old)} nets before, {len(new)} after")
    print(f"def_wire_diff: altered layers {' '.join(altered) or 'none'}")
    print(f"def_wire_diff: untouched layers {' '.join(untouched)}")

    if args.table:
        width = max([len(name) for name, *_ in changed] + [3])
        rule = f"{'=' * width}  ========  =======  =====  {'=' * 24}"
        with open(args.table, "w") as handle:
            handle.write(f".. Generated by scripts/def_wire_diff.py from {args.old} and {args.new}.\n\n")
            handle.write(rule + "\n")
            handle.write(f"{'Net':<{width}}  State     Removed  Added  Layers\n")
            handle.write(rule + "\n")
            for name, state, removed, added, net_layers in changed:
                handle.write(f"{name:<{width}}  {state:<8}  {removed:>7}  {added:>5}  {' '.join(net_layers)}\n")
            handle.write(rule + "\n")


if __name__ == "__main__":
    main()
