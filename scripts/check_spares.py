#!/usr/bin/env python3
# ==============================================================================
# check_spares.py: spare cells of a layout against their plan
# ==============================================================================

import argparse
import collections
import json
import re
import sys
from pathlib import Path

import spares

SPARE_SHARE = (0.01, 0.02)
NON_CELLS = ("TAPCELL", "FILLER", "DECAP")


def read_plan(path):
    clusters = {}
    cells = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        words = line.split(" ")
        if words[0] == "cluster":
            clusters[words[1]] = {"kind": words[2], "point": (float(words[3]), float(words[4])), "domain": words[5],
                                  "place": line.split("{", 1)[1].rstrip("}")}
        elif words[0] == "cell":
            cells[words[1]] = {"type": words[2], "master": words[3], "cluster": words[4],
                               "ties": dict(item.split("=") for item in words[5:])}
        else:
            raise ValueError(f"plan line not understood: {line}")
    if not clusters or not cells:
        raise ValueError(f"{path}: no cluster or no cell")
    return clusters, cells


def read_used(path):
    """Spares taken into use: name -> {"term": text, "pins": {pin: net}}."""
    used = {}
    for line in Path(path).read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 7 or not fields[0].startswith(spares.PREFIX):
            raise ValueError(f"{path}: line not understood: {line}")
        pins = dict(item.split("=", 1) for item in fields[4].split())
        used[fields[0]] = {"term": fields[3], "pins": pins}
    if not used:
        raise ValueError(f"{path}: no used spare")
    return used


def read_netlist(path):
    """Spare instances of a Verilog netlist: name -> (master, {pin: net})."""
    text = Path(path).read_text()
    found = {}
    for master, name, body in re.findall(rf"^\s*(\S+)\s+({spares.PREFIX}\S+)\s*\((.*?)\);", text, re.M | re.S):
        found[name] = (master, {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", body)})
    return found


def region_of(point, channel_list, tracker_bottom, east_x, body_x):
    for channel in channel_list:
        x0, y0, x1, y1 = channel["box"]
        if x0 <= point[0] <= x1 and y0 <= point[1] <= y1:
            return "channel " + " to ".join(spares.macro_label(name) for name in channel["between"])
    if point[1] >= tracker_bottom:
        return "tracker rows, open area"
    if point[0] >= east_x:
        return "link side, east strip"
    if point[0] < body_x:
        return "front end and pending table, west"
    return "decision, throttle and issue, centre"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--plan", required=True, help="plan.txt of spare_plan.py")
    parser.add_argument("--channels", required=True, help="plan.json of spare_plan.py")
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--table", help="reach by region, as reStructuredText")
    parser.add_argument("--used", help="spares taken into use by a change, with their connections")
    args = parser.parse_args()

    failures = []

    def fail(message):
        failures.append(message)
        print(f"FAIL {message}")

    try:
        clusters, planned = read_plan(args.plan)
        channel_list = json.loads(Path(args.channels).read_text())["channels"]
        layout = spares.Layout(args.def_path, spares.read_lef_sizes(args.lef))
        netlist = read_netlist(args.netlist)
        chains = json.loads(Path(args.chains).read_text())
        used = read_used(args.used) if args.used else {}
    except (OSError, ValueError, KeyError, AttributeError) as error:
        print(f"FAIL can't judge: {error}")
        sys.exit(1)

    # ------------------------------------------------------------------------
    # Count by type and cluster
    # ------------------------------------------------------------------------

    for name, cluster in clusters.items():
        wanted = spares.type_counts(cluster["kind"])
        in_plan = collections.Counter(cell["type"] for cell in planned.values() if cell["cluster"] == name)
        if in_plan != wanted:
            fail(f"cluster {name}: the plan's mix {dict(in_plan)} is not the {cluster['kind']} mix {wanted}")
        placed = collections.Counter(planned[cell]["type"] for cell in planned
                                     if planned[cell]["cluster"] == name and cell in layout.components)
        if placed != in_plan:
            missing = {key: in_plan[key] - placed[key] for key in in_plan if placed[key] < in_plan[key]}
            fail(f"cluster {name}: {sum(placed.values())} of {sum(in_plan.values())} cells in the layout, missing {missing}")

    in_layout = {name for name in layout.components if name.startswith(spares.PREFIX)}
    for name in sorted(in_layout - set(planned)):
        fail(f"{name} is in the layout but not in the plan")
    for name in sorted(in_layout & set(planned)):
        if layout.components[name]["master"] != planned[name]["master"]:
            fail(f"{name} is a {layout.components[name]['master']}, planned {planned[name]['master']}")
    for name in sorted(set(netlist) ^ in_layout):
        fail(f"{name} is in {'the netlist' if name in netlist else 'the DEF'} only")

    # ------------------------------------------------------------------------
    # Connection: inputs on their cluster's tie nets, outputs free
    # ------------------------------------------------------------------------

    # A used spare is connected as its list says; its other inputs stay on
    # their tie nets and its other outputs stay free.
    def check_used(name, cell, listed):
        _, inputs, _ = spares.CELL_TYPES[cell["type"]]
        for pin, net in listed.items():
            actual = net_of[name].get(pin)
            if actual is None:
                fail(f"{name}/{pin} is unconnected, listed on {net}")
            elif actual != net and is_tie(actual):
                fail(f"{name}/{pin} is on tie net {actual}, listed on {net}")
            elif actual != net:
                fail(f"{name}/{pin} is on net {actual}, listed on {net}")
        for pin, net in net_of[name].items():
            if pin in ("VDD", "VSS") or pin in listed:
                continue
            if pin not in inputs:
                fail(f"{name}/{pin} drives net {net}, not listed")
            elif net != spares.tie_net_name(cell["ties"].get(pin, "")):
                fail(f"{name}/{pin} is on net {net}, not listed and planned on {cell['ties'].get(pin)}")
        for pin in inputs:
            if pin not in net_of[name] and pin not in listed:
                fail(f"{name}/{pin} is unconnected, planned on {cell['ties'].get(pin)}")
        if name in netlist:
            for pin, net in netlist[name][1].items():
                wanted = listed.get(pin, spares.tie_net_name(cell["ties"].get(pin, "")) if pin in inputs else "")
                if net != wanted:
                    fail(f"{name}/{pin} is on {net or 'nothing'} in the netlist, expected {wanted or 'nothing'}")
        print(f"check_spares: used {name}: {' '.join(f'{pin}={net}' for pin, net in listed.items())} ({used[name]['term']})")

    pin_net = layout.pin_nets()
    net_of = collections.defaultdict(dict)
    for (inst, pin), net in pin_net.items():
        if inst.startswith(spares.PREFIX):
            net_of[inst][pin] = net

    for name in sorted(set(used) - (in_layout & set(planned))):
        fail(f"{name} is listed as used but is no planned spare of the layout")

    def is_tie(net):
        return any(other in ("H", "L") for _, other in layout.nets.get(net, {"pins": []})["pins"])

    for name in sorted(in_layout & set(planned)):
        cell = planned[name]
        if name in used:
            check_used(name, cell, used[name]["pins"])
            continue
        if cell["type"] in spares.TIE_MASTERS:
            output = "H" if cell["type"] == "tiehi" else "L"
            net = net_of[name].get(output)
            if net is None:
                fail(f"{name}: tie output unconnected")
                continue
            loads = [(inst, pin) for inst, pin in layout.nets[net]["pins"] if inst != name]
            outsiders = [f"{inst}/{pin}" for inst, pin in loads if planned.get(inst, {}).get("cluster") != cell["cluster"]]
            if outsiders:
                fail(f"{name}: tie net {net} reaches {outsiders[0]}, outside cluster {cell['cluster']}")
            if len(loads) > spares.TIE_FANOUT:
                fail(f"{name}: {len(loads)} loads, over the fanout limit of {spares.TIE_FANOUT}")
            continue

        master, inputs, _ = spares.CELL_TYPES[cell["type"]]
        if args.used and any(
                (pin not in inputs and pin not in ("VDD", "VSS")) or (pin in inputs and not is_tie(net))
                for pin, net in net_of[name].items()):
            fail(f"{name} is connected but not in the list of used spares")
        for pin, net in net_of[name].items():
            if pin in ("VDD", "VSS"):
                continue
            if pin not in inputs:
                fail(f"{name}/{pin} drives net {net}, planned unconnected")
                continue
            drivers = [inst for inst, other in layout.nets[net]["pins"] if other in ("H", "L")]
            if drivers != [cell["ties"].get(pin)]:
                fail(f"{name}/{pin} is on net {net}, driven by {drivers or 'nothing'}, planned {cell['ties'].get(pin)}")
            if layout.nets[net]["clock"]:
                fail(f"{name}/{pin} is on clock net {net}")
        for pin in inputs:
            if pin not in net_of[name]:
                fail(f"{name}/{pin} is unconnected, planned on {cell['ties'].get(pin)}")

        if name in netlist:
            nets = netlist[name][1]
            for pin, net in nets.items():
                if pin not in inputs and net:
                    fail(f"{name}/{pin} drives {net} in the netlist")
                elif pin in inputs and net != spares.tie_net_name(cell["ties"].get(pin, "")):
                    fail(f"{name}/{pin} is on {net} in the netlist, planned {spares.tie_net_name(cell['ties'].get(pin, ''))}")

    chained = {member.replace("\\", "") for chain in chains for member in chain}
    for name in sorted(in_layout & chained):
        fail(f"{name} is in a scan chain")

    # ------------------------------------------------------------------------
    # Count against the layout's cells, clusters in both domains
    # ------------------------------------------------------------------------

    cells = [name for name, item in layout.components.items()
             if not item["master"].startswith(NON_CELLS) and not item["master"].startswith("fake")]
    others = len(cells) - len(in_layout)
    share = len(in_layout) / others if others else 0.0
    print(f"check_spares: {len(in_layout)} spare cells in {len(clusters)} clusters, {others} other placed cells, "
          f"{100 * share:.2f}%")
    if not SPARE_SHARE[0] <= share <= SPARE_SHARE[1]:
        fail(f"{len(in_layout)} spares are {100 * share:.2f}% of the {others} other placed cells, "
             f"outside {100 * SPARE_SHARE[0]:.0f} to {100 * SPARE_SHARE[1]:.0f}%")
    for domain in ("fab_clk", "lclk"):
        if not any(c["domain"] == domain and c["kind"] == "full" for c in clusters.values()):
            fail(f"no full cluster in the {domain} domain")

    # ------------------------------------------------------------------------
    # Reach of every register
    # ------------------------------------------------------------------------

    # Only spares still free count from here: after a change, what is left.
    free = (in_layout & set(planned)) - set(used)
    if args.used:
        print(f"check_spares: {len(used)} spares used, {len(free)} left")
        left_by_type = collections.Counter(planned[name]["type"] for name in free)
        print("check_spares: left by type " + ", ".join(f"{key} {value}" for key, value in sorted(left_by_type.items())))
        for cluster in sorted(clusters):
            members = [name for name in planned if planned[name]["cluster"] == cluster and name in in_layout]
            taken = collections.Counter(planned[name]["type"] for name in members if name in used)
            note = f", used {', '.join(f'{key} {value}' for key, value in sorted(taken.items()))}" if taken else ""
            print(f"check_spares: cluster {cluster} ({clusters[cluster]['kind']}): "
                  f"{sum(1 for name in members if name in free)} of {len(members)} left{note}")

    points = collections.defaultdict(list)
    for name in free:
        points[planned[name]["type"]].append(layout.centre(name))
    full_points = collections.defaultdict(list)
    for name in free:
        full_points[planned[name]["cluster"]].append(layout.centre(name))
    full_centres = [(sum(p[0] for p in ps) / len(ps), sum(p[1] for p in ps) / len(ps))
                    for cluster, ps in full_points.items() if clusters[cluster]["kind"] == "full"]

    registers = layout.registers()
    if not registers:
        fail("no register in the layout")
    macros = layout.macros()
    tracker_bottom = min((box[1] for name, box in macros.items() if "u_tracker" in name), default=float("inf"))
    east_x = min((box[0] for name, box in macros.items() if "fifo" in name), default=float("inf"))
    body_x = min((box[0] for name, box in macros.items() if "u_pending" in name), default=float("-inf"))

    by_region = collections.defaultdict(lambda: {"registers": 0, "core": 0.0, "full": 0.0, "full_sum": 0.0})
    worst = {cell_type: (0.0, "") for cell_type in spares.CORE_TYPES}
    for name in registers:
        point = layout.centre(name)
        region = by_region[region_of(point, channel_list, tracker_bottom, east_x, body_x)]
        region["registers"] += 1
        reach = 0.0
        for cell_type in spares.CORE_TYPES:
            nearest = min((spares.distance(point, p) for p in points[cell_type]), default=float("inf"))
            reach = max(reach, nearest)
            if nearest > worst[cell_type][0]:
                worst[cell_type] = (nearest, name)
        region["core"] = max(region["core"], reach)
        full = min((spares.distance(point, p) for p in full_centres), default=float("inf"))
        region["full"] = max(region["full"], full)
        region["full_sum"] += full

    for cell_type, (value, name) in worst.items():
        print(f"check_spares: reach of {cell_type:6s} {value:6.2f} um at worst ({name})")
        # The reach limit is the plan's; after a change the reach of the
        # spares that are left is reported.
        if args.used:
            continue
        if value > spares.REACH_UM:
            fail(f"register {name} is {value:.2f} um from the nearest {cell_type} spare, over {spares.REACH_UM:.0f}")

    rows = [(region, item["registers"], f"{item['core']:.1f}", f"{item['full']:.1f}",
             f"{item['full_sum'] / item['registers']:.1f}") for region, item in sorted(by_region.items())]
    header = ("Region", "Registers", "Core set, worst (um)", "Full cluster, worst (um)", "Full cluster, mean (um)")
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(value).ljust(width) for value, width in zip(header, widths)), rule]
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)) for row in rows]
    lines.append(rule)
    print("\n".join(lines))
    if args.table:
        Path(args.table).write_text("\n".join(lines) + "\n")

    if failures:
        print(f"check_spares: FAIL, {len(failures)} findings")
        sys.exit(1)
    print("check_spares: PASS")


if __name__ == "__main__":
    main()
