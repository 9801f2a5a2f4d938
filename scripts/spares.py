# ==============================================================================
# spares.py: spare cell mix and layout reading for the spare scripts
# ==============================================================================

import re
from pathlib import Path

PREFIX = "spare_"

# Every spare input is tied off; no fanout limit is set by the constraints or
# the kit's Liberty, so each tie cell drives at most this many spare inputs.
TIE_FANOUT = 16

TIE_MASTERS = {"tiehi": "TIEHIx1_ASAP7_75t_L", "tielo": "TIELOx1_ASAP7_75t_L"}

# type, master, inputs, tie level of the inputs
CELL_TYPES = {
    "nand2":   ("NAND2x1_ASAP7_75t_R",  ["A", "B"], "tielo"),
    "nor2":    ("NOR2x1_ASAP7_75t_R",   ["A", "B"], "tiehi"),
    "inv1":    ("INVx1_ASAP7_75t_R",    ["A"], "tielo"),
    "inv4":    ("INVx4_ASAP7_75t_R",    ["A"], "tielo"),
    "buf2":    ("BUFx2_ASAP7_75t_R",    ["A"], "tielo"),
    "buf4":    ("BUFx4_ASAP7_75t_R",    ["A"], "tielo"),
    "aoi21":   ("AOI21x1_ASAP7_75t_R",  ["A1", "A2", "B"], "tielo"),
    "oai21":   ("OAI21x1_ASAP7_75t_R",  ["A1", "A2", "B"], "tiehi"),
    "aoi22":   ("AOI22x1_ASAP7_75t_R",  ["A1", "A2", "B1", "B2"], "tielo"),
    "oai22":   ("OAI22x1_ASAP7_75t_R",  ["A1", "A2", "B1", "B2"], "tiehi"),
    "and2":    ("AND2x2_ASAP7_75t_R",   ["A", "B"], "tielo"),
    "or2":     ("OR2x2_ASAP7_75t_R",    ["A", "B"], "tiehi"),
    "xor2":    ("XOR2x2_ASAP7_75t_R",   ["A", "B"], "tielo"),
    "xnor2":   ("XNOR2x2_ASAP7_75t_R",  ["A", "B"], "tiehi"),
    "sdfh":    ("SDFHx1_ASAP7_75t_R",   ["CLK", "D", "SE", "SI"], "tielo"),
    "dffhqn":  ("DFFHQNx1_ASAP7_75t_R", ["CLK", "D"], "tielo"),
    "dfflqn":  ("DFFLQNx1_ASAP7_75t_R", ["CLK", "D"], "tielo"),
}

# spare cells of a cluster by kind, tie cells not counted
MIX = {
    "full": {"nand2": 2, "nor2": 2, "inv1": 2, "inv4": 1, "buf2": 1, "buf4": 1, "aoi21": 1, "oai21": 1, "aoi22": 1,
             "oai22": 1, "and2": 1, "or2": 1, "xor2": 1, "xnor2": 1, "sdfh": 2, "dffhqn": 1, "dfflqn": 1},
    "core": {"nand2": 1, "nor2": 1, "inv1": 1, "buf2": 1, "aoi21": 1, "oai21": 1, "xor2": 1, "sdfh": 1},
}

# types whose reach to every register is held to REACH_UM
CORE_TYPES = ["nand2", "nor2", "inv1", "buf2", "aoi21", "oai21", "xor2", "sdfh", "tiehi", "tielo"]
REACH_UM = 30.0

REGISTER_MASTERS = re.compile(r"^(SDFH|DFFHQN|DFFLQN)x")
OUTPUT_PINS = {"Y", "GCLK", "QN", "Q", "H", "L", "CON", "SN"}
MUX_DOMAINS = {"u_core_clk_mux/": "fab_clk", "u_link_clk_mux/": "lclk", "u_reg_clk_mux/": "reg_clk"}


def cluster_cells(cluster, kind):
    """Cells of one cluster: (name, type, master, {pin: tie cell name})."""
    cells = []
    loads = {"tiehi": [], "tielo": []}
    for cell_type, count in MIX[kind].items():
        master, inputs, level = CELL_TYPES[cell_type]
        for index in range(count):
            name = f"{PREFIX}{cluster}_{cell_type}_{index}"
            cells.append([name, cell_type, master, {}])
            loads[level].extend((len(cells) - 1, pin) for pin in inputs)

    ties = []
    for level in ("tielo", "tiehi"):
        tie_count = max(1, -(-len(loads[level]) // TIE_FANOUT))
        for index in range(tie_count):
            tie_name = f"{PREFIX}{cluster}_{level}_{index}"
            ties.append([tie_name, level, TIE_MASTERS[level], {}])
            for cell_index, pin in loads[level][index * TIE_FANOUT:(index + 1) * TIE_FANOUT]:
                cells[cell_index][3][pin] = tie_name
    return cells + ties


def tie_net_name(tie_cell):
    """Net of a tie cell: spare_c07_tielo_0 drives spare_c07_low_0."""
    return tie_cell.replace("_tiehi_", "_high_").replace("_tielo_", "_low_")


def type_counts(kind):
    counts = {}
    for _, cell_type, _, _ in cluster_cells("c", kind):
        counts[cell_type] = counts.get(cell_type, 0) + 1
    return counts


# ------------------------------------------------------------------------------
# DEF reading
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


def section(text, name):
    start = re.search(rf"^{name}\b.*;", text, re.M)
    if not start:
        raise ValueError(f"no {name} section")
    end = text.index(f"\nEND {name}", start.end())
    return text[start.end():end]


def plain(name):
    return name.replace("\\", "")


class Layout:
    """Components, nets and regions of a DEF, in micrometres."""

    def __init__(self, def_path, sizes, with_nets=True):
        text = Path(def_path).read_text()
        self.units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        self.die = [float(v) / self.units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]

        self.components = {}
        for entry in section(text, "COMPONENTS").split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)",
                              entry, re.S)
            if not found:
                if re.search(r"-\s+\S+\s+\S+", entry):
                    raise ValueError(f"unplaced component in {def_path}: {entry.strip()[:80]}")
                continue
            name, master, status, x, y, orient = found.groups()
            if master not in sizes:
                raise ValueError(f"no size for {master}")
            width, height = sizes[master]
            x0, y0 = float(x) / self.units, float(y) / self.units
            self.components[plain(name)] = {"master": master, "status": status, "orient": orient,
                                            "box": (x0, y0, x0 + width, y0 + height)}

        self.regions = {}
        if re.search(r"^REGIONS\b", text, re.M):
            for entry in section(text, "REGIONS").split(";"):
                found = re.search(r"-\s+(\S+)((?:\s+\(\s*\S+\s+\S+\s*\))+)", entry)
                if found:
                    values = [float(v) / self.units for v in re.findall(r"-?\d+", found.group(2))]
                    self.regions[found.group(1)] = [tuple(values[i:i + 4]) for i in range(0, len(values), 4)]

        self.nets = {}
        if with_nets:
            for entry in section(text, "NETS").split(";\n"):
                found = re.match(r"\s*-\s+(\S+)", entry)
                if not found:
                    continue
                head = entry.split(" + ")[0].split("\n+")[0]
                pins = [(plain(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
                self.nets[plain(found.group(1))] = {"pins": pins, "clock": "+ USE CLOCK" in entry}

    def centre(self, name):
        x0, y0, x1, y1 = self.components[name]["box"]
        return (x0 + x1) / 2, (y0 + y1) / 2

    def registers(self):
        return sorted(name for name, item in self.components.items()
                      if REGISTER_MASTERS.match(item["master"]) and not name.startswith(PREFIX))

    def macros(self):
        return {name: item["box"] for name, item in self.components.items() if item["master"].startswith("fake")}

    def pin_nets(self):
        """(instance, pin) -> net name"""
        found = {}
        for net, item in self.nets.items():
            for connection in item["pins"]:
                found[connection] = net
        return found

    def domains(self, names):
        """Clock tree of each register, traced from its clock pin to a clock mux."""
        pin_net = self.pin_nets()
        drivers = {}
        for net, item in self.nets.items():
            for inst, pin in item["pins"]:
                if inst != "PIN" and pin in OUTPUT_PINS:
                    drivers[net] = inst
        found = {}
        for name in names:
            net = pin_net.get((name, "CLK"))
            # a clock mux's select flip-flops count to the tree that the mux drives
            domain = next((value for prefix, value in MUX_DOMAINS.items() if name.startswith(prefix)), "none")
            if domain != "none":
                net = None
            for _ in range(64):
                driver = drivers.get(net)
                if driver is None:
                    break
                mux = [value for prefix, value in MUX_DOMAINS.items() if driver.startswith(prefix)]
                if mux:
                    domain = mux[0]
                    break
                net = pin_net.get((driver, "A")) or pin_net.get((driver, "CLK"))
            found[name] = domain
        return found


def macro_label(name):
    """u_tracker/g_ctr[1].u_ctr_sram/u_macro -> ctr 1"""
    found = re.search(r"(tag|ctr|hist|body_rf|word_rf)\S*?(\d)", name)
    return f"{found.group(1)} {found.group(2)}" if found else name


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])
