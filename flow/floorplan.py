#!/usr/bin/env python3
# ==============================================================================
# floorplan.py: outline, macro, pin and blockage plan of mse
# ==============================================================================

import argparse
import json
import math
import re
from pathlib import Path

# ------------------------------------------------------------------------------
# Plan figures
# ------------------------------------------------------------------------------

UTILIZATION = 0.54
ASPECT = 1.6                   # height over width
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270
TRACK = 0.048                  # M4 and M5 pitch, on which macros are placed
M4_OFFSET = 0.012              # first M4 track above the die's edge
CORE_MARGIN = 2.160            # on the site, row and track grids

CHANNEL_MAX = 16.0             # tracker channels
CHANNEL_MIN = 12.0
LINK_STRIP = 20.0              # lclk logic between the FIFO macros and the east pins
MACRO_GAP = 6.0                # vertical gap between stacked macros
BACK_GAP = 0.192               # between macros back to back, for M4 spacing
PIN_LENGTH = 0.192             # fab_clk pin shape along M4
ROW_GAP = 0.960                # between the tracker rows, for pin access
HOLD_STRIP = 3.0               # soft keep-out along each pin edge, kept for hold buffers

TAG = "fakeram_256x64"
CTR = "fakeram7_256x32"
HIST = "fakeram7_256x34"
REGFILE = "fakeregfile_64x64"


def snap(value, grid):
    return round(round(value / grid) * grid, 4)


def snap_down(value, grid):
    return round(math.floor(value / grid + 1e-9) * grid, 4)


# ------------------------------------------------------------------------------
# Cell area at the floorplan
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


def read_instances(netlist):
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
    for line in Path(netlist).read_text().splitlines():
        found = pattern.match(line)
        if found and found.group(1) not in ("module", "input", "output", "wire", "inout"):
            yield found.group(1), found.group(2).replace("\\", "")


# The floorplan stage swaps these flip-flops for their SDFH twins (scan_swap.tcl),
# so each one is counted at its twin's size. Synchronizer stages stay plain.
SCAN_PLAIN = re.compile(r"^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$")
SCAN_KEPT = re.compile(r"_sync/stage_q")


def scan_twin(master, name):
    found = SCAN_PLAIN.match(master)
    if not found or SCAN_KEPT.search(name):
        return None
    return f"SDFHx{found.group(1)}_ASAP7_75t_{found.group(2)}"


def netlist_area(netlist, sizes):
    cells = macros = 0.0
    cell_count = macro_count = scan_count = 0
    unknown = set()
    for master, name in read_instances(netlist):
        twin = scan_twin(master, name)
        if twin:
            master = twin
            scan_count += 1
        if master not in sizes:
            unknown.add(master)
            continue
        width, height = sizes[master]
        if master in (TAG, CTR, HIST, REGFILE):
            macros += width * height
            macro_count += 1
        else:
            cells += width * height
            cell_count += 1
    if unknown:
        raise SystemExit(f"floorplan: masters without a LEF size: {sorted(unknown)}")
    if scan_count == 0:
        raise SystemExit("floorplan: no flip-flop to be swapped for scan")
    return cells, macros, cell_count, macro_count, scan_count


# ------------------------------------------------------------------------------
# Plan
# ------------------------------------------------------------------------------

def plan(cell_area, macro_area, sizes):
    # widths rounded up to whole tracks, so that abutting macros stay apart
    def footprint(master):
        width, height = sizes[master]
        return math.ceil(width / TRACK - 1e-9) * TRACK, height

    tag_w, macro_h = footprint(TAG)
    ctr_w, _ = footprint(CTR)
    hist_w, _ = footprint(HIST)
    rf_w, rf_h = footprint(REGFILE)

    core_area = (cell_area + macro_area) / UTILIZATION
    width = snap(math.sqrt(core_area / ASPECT), 0.432)
    height = snap(width * ASPECT, ROW_HEIGHT)

    # Upper row: tags of ways 0 to 3 in two mirrored pairs. Lower row:
    # counters under their tags and the history pair at the east end, so
    # the row spans 3 tags, 1 counter, 2 histories and three channels. A core
    # too narrow for channels of 12 um is widened at the same aspect.
    row_macros = 3 * tag_w + ctr_w + 2 * hist_w + 2 * BACK_GAP
    if width < row_macros + 3 * CHANNEL_MIN:
        width = snap(row_macros + 3 * CHANNEL_MIN + 0.216, 0.432)
        height = snap(width * ASPECT, ROW_HEIGHT)
    channel = snap_down(min(CHANNEL_MAX, (width - row_macros) / 3), TRACK)

    macros = []

    def add(master, path, orient, x, y, w, h, region):
        pin_edge = "east" if orient in ("MY", "R180") else "west"
        macros.append({"master": master, "path": path, "orient": orient, "region": region,
                       "x": snap(x, TRACK), "y": snap_down(y, TRACK), "w": w, "h": h, "pins": pin_edge})

    upper = height - macro_h
    lower = height - 2 * macro_h - ROW_GAP

    # tracker, upper row
    x_a = tag_w                          # west edge of channel A
    x_b = x_a + channel + 2 * tag_w + BACK_GAP  # west edge of channel B
    add(TAG, "u_tracker tag_sram 0", "MY", 0.0, upper, tag_w, macro_h, "tracker")
    add(TAG, "u_tracker tag_sram 1", "R0", x_a + channel, upper, tag_w, macro_h, "tracker")
    add(TAG, "u_tracker tag_sram 2", "MY", x_b - tag_w, upper, tag_w, macro_h, "tracker")
    add(TAG, "u_tracker tag_sram 3", "R0", x_b + channel, upper, tag_w, macro_h, "tracker")

    # Tracker, lower row. ctr_w0 stands flush with the west edge, so no
    # pocket is left under tag_w0. The others face the same channels as
    # their tags.
    add(CTR, "u_tracker ctr_sram 0", "MY", 0.0, lower, ctr_w, macro_h, "tracker")
    add(CTR, "u_tracker ctr_sram 1", "R0", x_a + channel, lower, ctr_w, macro_h, "tracker")
    add(CTR, "u_tracker ctr_sram 2", "MY", x_b - ctr_w, lower, ctr_w, macro_h, "tracker")
    x_ctr3 = x_b + channel
    add(CTR, "u_tracker ctr_sram 3", "R0", x_ctr3, lower, ctr_w, macro_h, "tracker")
    x_hist1 = width - hist_w
    x_hist0 = x_hist1 - channel - hist_w
    if x_hist0 < x_ctr3 + ctr_w + BACK_GAP:
        raise SystemExit("floorplan: the history pair overlaps the counter of way 3")
    add(HIST, "u_tracker hist_sram 0", "MY", x_hist0, lower, hist_w, macro_h, "tracker")
    add(HIST, "u_tracker hist_sram 1", "R0", x_hist1, lower, hist_w, macro_h, "tracker")

    # pending bodies on the east side of the pending region
    middle_top = snap_down(lower - MACRO_GAP, ROW_HEIGHT)
    x_body = 0.40 * width
    add(REGFILE, "u_pending body_rf 0", "R0", x_body, middle_top - rf_h, rf_w, rf_h, "pending")
    add(REGFILE, "u_pending body_rf 1", "R0", x_body, middle_top - 2 * rf_h - MACRO_GAP, rf_w, rf_h, "pending")

    # link strip: FIFO macros with their pins to the east
    x_fifo = width - LINK_STRIP - rf_w
    stack = 3 * rf_h + 2 * MACRO_GAP
    y_fifo = snap((lower - stack) / 2, ROW_HEIGHT)
    for index, path in enumerate(["u_out_fifo word_rf 0", "u_out_fifo word_rf 1", "u_back_fifo word_rf 0"]):
        y = y_fifo + (2 - index) * (rf_h + MACRO_GAP)
        add(REGFILE, path, "MY", x_fifo, y, rf_w, rf_h, "link")

    blockages = []

    # soft strips along each pin edge, left for hold buffers
    for macro in macros:
        if macro["pins"] == "west":
            box = [macro["x"] - HOLD_STRIP, macro["y"], macro["x"], macro["y"] + macro["h"]]
        else:
            box = [macro["x"] + macro["w"], macro["y"], macro["x"] + macro["w"] + HOLD_STRIP, macro["y"] + macro["h"]]
        box[0] = max(0.0, box[0])
        box[2] = min(width, box[2])
        box = [round(value, 4) for value in box]
        blockages.append({"kind": "soft", "box": box, "reason": f"hold buffers of {macro['path']}"})

    # pin regions, in um along each edge of the die
    die_w = width + 2 * CORE_MARGIN
    die_h = height + 2 * CORE_MARGIN
    fab_y = round(M4_OFFSET + round((die_h / 2 - M4_OFFSET) / TRACK) * TRACK, 4)
    pins = {
        "fab_clk": {"edge": "west", "at": fab_y},
        "regions": [
            {"edge": "west", "from": fab_y + 2.0, "to": die_h * 0.62, "groups": ["req"]},
            {"edge": "west", "from": die_h * 0.22, "to": fab_y - 2.0, "groups": ["prb", "rel", "fab_rst"]},
            {"edge": "east", "from": CORE_MARGIN + y_fifo, "to": CORE_MARGIN + y_fifo + stack, "groups": ["lnk"]},
            {"edge": "south", "from": die_w * 0.15, "to": die_w * 0.85, "groups": ["reg", "scan"]},
        ],
    }

    return {
        "utilization": UTILIZATION, "aspect": ASPECT, "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "start_utilization": round((cell_area + macro_area) / (width * height), 4), "core": [CORE_MARGIN, CORE_MARGIN, CORE_MARGIN + width, CORE_MARGIN + height],
        "die": [0.0, 0.0, round(die_w, 4), round(die_h, 4)], "core_width": width, "core_height": height,
        "channel": channel, "hold_strip": HOLD_STRIP, "macros": macros, "blockages": blockages, "pins": pins,
    }


# ------------------------------------------------------------------------------
# Tcl writers
# ------------------------------------------------------------------------------

BANNER = "# " + "=" * 78


def banner(name, text):
    return f"{BANNER}\n# {name}: {text}\n{BANNER}\n"


def write_macros(result, path):
    margin = result["core"][0]
    lines = [banner(path.name, "macro placement and keep-outs, by query") + """
# A macro is found by its master, its unit's instance and its role and
# index within the unit, written as u_tag_sram_w0, u_word_rf_1 or
# g_tag[0].u_tag_sram. Levels may be joined by a slash or a dot.
proc find_macro {master unit role index} {
  set pattern [format {^%s\\.([^.]+\\.)?(u_%s_w?%s|[a-z_]+\\[%s\\]\\.u_%s)\\.} $unit $role $index $index $role]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\\\ {} / .} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: $master $unit $role $index matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc place_at {master unit role index orient x y} {
  set inst [find_macro $master $unit $role $index]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
}

proc keep_out {kind x1 y1 x2 y2} {
  set block [ord::get_db_block]
  set box [odb::dbBlockage_create $block [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \\
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $y2]]
  if {$kind eq "soft"} {
    $box setSoft
  }
}
"""]
    regions = {"tracker": "tracker, two rows on the north edge", "pending": "pending bodies",
               "link": "link strip, pins to the east"}
    for region, title in regions.items():
        lines.append(f"# {title}")
        for m in (m for m in result["macros"] if m["region"] == region):
            lines.append(f"place_at {m['master']:<18} {m['path']:<24} {m['orient']:<2} "
                         f"{m['x'] + margin:8.3f} {m['y'] + margin:8.3f}")
        lines.append("")
    lines.append("# keep-outs")
    for b in result["blockages"]:
        x1, y1, x2, y2 = (value + margin for value in b["box"])
        lines.append(f"keep_out {b['kind']} {x1:8.3f} {y1:8.3f} {x2:8.3f} {y2:8.3f}")
    path.write_text("\n".join(lines) + "\n")


def write_pins(result, path):
    pins = result["pins"]
    groups = {
        "req": "req_valid req_data[*] req_ready",
        "prb": "prb_valid prb_hit prb_txn_id[*]",
        "rel": "rel_valid rel_issued rel_txn_id[*]",
        "fab_rst": "fab_rst_n",
        "lnk": "lnk_clk_f lnk_clk_h lnk_rst_n lnk_rate_half lnk_retrain lnk_rate_ack "
               "lnk_credit_valid lnk_credit_count[*] lnk_hdr_valid lnk_hdr[*] lnk_flit_valid lnk_flit[*]",
        "reg": "reg_clk reg_rst_n reg_req reg_write reg_addr[*] reg_wdata[*] reg_ack reg_rdata[*]",
        "scan": "scan_clk scan_mode scan_en scan_in[*] scan_out[*]",
    }
    lines = [banner(path.name, "pin sides and order, by query") + """
proc port_names {patterns} {
  lmap port [get_ports $patterns] { get_name $port }
}
""", "# fab_clk at the middle of the west edge",
             "# The location is the shape's centre, so it sits half the pin length",
             "# inside the edge to keep the shape within the die.",
             f"place_pin -pin_name fab_clk -layer M4 -location {{{PIN_LENGTH / 2:.3f} {pins['fab_clk']['at']:.3f}}} -pin_size {{{PIN_LENGTH} 0.024}}",
             ""]
    for region in pins["regions"]:
        names = " ".join(groups[g] for g in region["groups"])
        lines.append(f"# {region['edge']}: {', '.join(region['groups'])}")
        lines.append(f"set names [port_names {{{names}}}]")
        edge = {"west": "left", "east": "right", "south": "bottom", "north": "top"}[region["edge"]]
        lines.append(f"set_io_pin_constraint -region {edge}:{region['from']:.3f}-{region['to']:.3f} -pin_names $names")
        lines.append("set_io_pin_constraint -group -order -pin_names $names")
        lines.append("")
    lines.append("place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks")
    path.write_text("\n".join(lines) + "\n")


def write_settings(result, path):
    die = " ".join(f"{v:.3f}" for v in result["die"])
    core = " ".join(f"{v:.3f}" for v in result["core"])
    path.write_text(f"# {path.name}: outline from the cell area with scan flip-flops\n"
                    f"export DIE_AREA  = {die}\nexport CORE_AREA = {core}\n")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    cell_area, macro_area, cell_count, macro_count, scan_count = netlist_area(args.netlist, sizes)
    if macro_count != 15:
        raise SystemExit(f"floorplan: {macro_count} macros in the netlist, 15 planned")
    result = plan(cell_area, macro_area, sizes)
    result["cells"] = cell_count
    result["scan_flops"] = scan_count

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    write_macros(result, out / "macros.tcl")
    write_pins(result, out / "pins.tcl")
    write_settings(result, out / "outline.mk")
    (out / "floorplan.json").write_text(json.dumps(result, indent=1) + "\n")
    print(f"floorplan: {cell_count} cells ({scan_count} as scan flip-flops), {cell_area:.0f} um2 of cells, "
          f"{macro_area:.0f} um2 of macros, "
          f"core {result['core_width']} x {result['core_height']} um, channels {result['channel']} um")


if __name__ == "__main__":
    main()
