import argparse
import collections
import json
import math
import os
import re
import statistics
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from measure_buffers import Netlist, directions_of, family, read_text  # noqa: E402

TIE = re.compile(r"^sg13g2_tie")
MACRO = re.compile(r"^RM_")
CLOCK_GATE = re.compile(r"^sg13g2_\w*lgcp_\d+$")
FLOP = re.compile(r"^sg13g2_s?df")
CELL_FAMILY = re.compile(r"^sg13g2_|_\d+$")
OUTPUT_PORT = re.compile(r"^\s*output\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\S+)\s*;", re.M)

# Units by instance name, as the region rules give them
UNIT_PREFIXES = [
    ("ingress", ("u_ingress.",)),
    ("tag_pipe_0", ("g_bank[0].",)),
    ("tag_pipe_1", ("g_bank[1].",)),
    ("merge_buffer", ("u_merge_buf.",)),
    ("scheduler", ("u_sched.", "u_regs.")),
    ("core_port_0", ("g_core[0].", "g_lock[0].")),
    ("core_port_1", ("g_core[1].", "g_lock[1].")),
    ("core_port_2", ("g_core[2].", "g_lock[2].")),
    ("core_port_3", ("g_core[3].", "g_lock[3].")),
    ("register_interface", ("u_reg_if.",)),
]


def fail(message):
    print(f"net classes: FAIL: {message}")
    sys.exit(1)


def unit_by_name(name):
    for unit, prefixes in UNIT_PREFIXES:
        if name.startswith(prefixes):
            return unit
    return None


# LAYOUT
def read_def(path):
    places = {}
    ports = {}
    section = None
    current = None
    scale = 1000.0
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS" and len(words) >= 4:
                scale = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "PINS"):
                section = None
            elif section and words[0] == "-":
                current = words[1].replace("\\", "")
                if section == "COMPONENTS":
                    cell = words[2]
                    match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", line)
                    if match:
                        places[current] = (cell, int(match.group(1)) / scale, int(match.group(2)) / scale,
                                           match.group(3))
            elif section == "PINS" and current:
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", line)
                if match:
                    ports[current] = (int(match.group(1)) / scale, int(match.group(2)) / scale)
    if not places:
        fail(f"no placed components in {path}")
    return places, ports


def read_lef_geometry(paths):
    sizes = {}
    pin_centers = collections.defaultdict(dict)
    for path in paths:
        macro = pin = None
        in_port = False
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro, pin = words[1], None
            elif words[0] == "SIZE" and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and macro:
                pin, in_port = words[1], False
            elif words[0] == "PORT" and pin:
                in_port = True
            elif words[0] == "RECT" and in_port and pin not in pin_centers[macro]:
                x0, y0, x1, y1 = map(float, words[1:5])
                pin_centers[macro][pin] = ((x0 + x1) / 2, (y0 + y1) / 2)
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin, in_port = None, False
    return sizes, pin_centers


class Layout:
    def __init__(self, def_path, lef_paths):
        self.places, self.ports = read_def(def_path)
        self.sizes, self.pin_centers = read_lef_geometry(lef_paths)

    # Cell pins sit at the cell centre, macro pins at their own LEF shape turned by the orientation.
    def position(self, instance, pin=None):
        if instance is None:
            return self.ports.get(pin)
        place = self.places.get(instance)
        if place is None:
            return None
        cell, x, y, orient = place
        width, height = self.sizes.get(cell, (0.0, 0.0))
        if MACRO.match(cell) and pin is not None:
            base = re.sub(r"\[\d+\]$", "", pin)
            center = self.pin_centers[cell].get(pin) or self.pin_centers[cell].get(base)
            if center:
                px, py = center
                if orient in ("S", "FN"):
                    px = width - px
                if orient in ("S", "FS"):
                    py = height - py
                return (x + px, y + py)
        return (x + width / 2, y + height / 2)


def read_regions(path):
    boxes = []
    for line in read_text(path).splitlines():
        words = line.split("\t")
        if len(words) == 5 and words[0] != "core":
            boxes.append((words[0], *map(float, words[1:])))
    if not boxes:
        fail(f"no region boxes in {path}")
    absent = [unit for unit, _prefixes in UNIT_PREFIXES if unit not in {box[0] for box in boxes}]
    if absent:
        fail(f"{path} has no box for {', '.join(absent)}")
    return boxes


def region_at(boxes, point):
    if point is None:
        return "unplaced"
    x, y = point
    for name, x0, y0, x1, y1 in boxes:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    return "outside the regions"


def pin_caps(path):
    caps = collections.defaultdict(dict)
    cell = pin = None
    for line in read_text(path).splitlines():
        match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
        if match and cell:
            pin = match.group(1)
            continue
        match = re.match(r"\s*capacitance\s*:\s*([\d.eE+-]+)", line)
        if match and cell and pin and pin not in caps[cell]:
            caps[cell][pin] = float(match.group(1))
    if not caps:
        fail(f"no pin capacitance in {path}")
    return caps


# MACRO BUS PINS
# The netlist joins a macro's bus pins as {msb, ..., lsb}, which the cell parser leaves out.
MACRO_INSTANCE = re.compile(r"^\s*(RM_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.M | re.S)
BUS_PIN = re.compile(r"\.(\w+)\(\{([^}]*)\}\)")


def add_macro_buses(netlist, text, directions):
    added = 0
    for match in MACRO_INSTANCE.finditer(text):
        cell, name = match.group(1), match.group(2).strip().lstrip("\\")
        for pin, members in BUS_PIN.findall(match.group(3)):
            nets = [member.strip().lstrip("\\").strip() for member in members.split(",")]
            for index, net in enumerate(nets):
                bit = f"{pin}[{len(nets) - 1 - index}]"
                direction = directions.get(cell, {}).get(bit)
                if direction is None:
                    fail(f"{cell} has no pin {bit}")
                netlist.pins[name][bit] = net
                if direction == "OUTPUT":
                    netlist.driver[net] = (name, bit)
                else:
                    netlist.loads[net].append((name, bit))
                added += 1
    if not added:
        fail("no macro bus pins found in the netlist")
    return added


# TREES
# A buffer tree is walked from the net that the original driver drives, through every cell that repair
# inserted, to the pins of other cells and to output ports.
class Trees:
    def __init__(self, netlist, inserted, outputs):
        self.netlist = netlist
        self.inserted = inserted
        self.outputs = outputs
        self.cache = {}

    def root(self, name):
        net = self.netlist.input_net(name)
        for _step in range(2000):
            driver = self.netlist.driver.get(net)
            if driver is None or driver[0] not in self.inserted:
                return net
            net = self.netlist.input_net(driver[0])
        fail(f"tree above {name} does not end")

    def tree(self, root):
        if root in self.cache:
            return self.cache[root]
        leaves = []
        cells = []
        nets = [root]
        queue = [root]
        while queue:
            net = queue.pop()
            if net in self.outputs:
                leaves.append((None, net))
            for name, pin in self.netlist.loads.get(net, []):
                if name in self.inserted and pin == "A":
                    cells.append(name)
                    output = self.netlist.output_net(name)
                    if output:
                        queue.append(output)
                        nets.append(output)
                else:
                    leaves.append((name, pin))
        self.cache[root] = (leaves, cells, nets)
        return self.cache[root]


def source_of(netlist, net, tree_cells):
    # Past repair, synthesis buffers and inverters are walked through too, to name the signal.
    for _step in range(50):
        driver = netlist.driver.get(net)
        if driver is None:
            return net, None
        name = driver[0]
        kind = family(netlist.cells[name])
        if kind not in ("buffer", "inverter") or name in tree_cells:
            return net, name
        net = netlist.input_net(name)
    return net, None


def ceil_div(a, b):
    return -(-a // b)


def minimum_buffers(sinks, fanout):
    # A tree of b buffers has b + 1 drivers of at most FANOUT pins each, and b + sinks pins to drive.
    return max(0, ceil_div(sinks - fanout, fanout - 1))


def hpwl(points):
    points = [p for p in points if p is not None]
    if len(points) < 2:
        return 0.0
    xs = [p[0] for p in points]
    ys = [p[1] for p in points]
    return (max(xs) - min(xs)) + (max(ys) - min(ys))


def quantiles(values):
    if not values:
        return "", "", "", ""
    values = sorted(values)
    pick = lambda q: values[min(len(values) - 1, int(q * len(values)))]
    return f"{pick(0.1):.0f}", f"{statistics.median(values):.0f}", f"{pick(0.9):.0f}", f"{values[-1]:.0f}"


def table(rows, header):
    lines = ["| " + " | ".join(header) + " |", "|" + "|".join(" --- " for _ in header) + "|"]
    for row in rows:
        lines.append("| " + " | ".join(f"{value:,}" if isinstance(value, int) else str(value)
                                       for value in row) + " |")
    return "\n".join(lines) + "\n"


# FANOUT CLASSES
# The first rule that matches names the class of an original net.
FANOUT_CLASSES = ["scan_en", "test_mode", "resets", "clock-gate enables", "ingress staging data",
                  "entry line query (match compare)", "entry selects and read lines", "ties", "rest: multiplexer selects", "rest: other"]


def fanout_class(info):
    source, driver, cell = info["source"], info["driver"], info["driver cell"]
    pins = info["pins"]
    sinks = max(1, info["sinks"])
    if cell and TIE.match(cell):
        return "ties"
    if source == "scan_en":
        return "scan_en"
    if source == "test_mode":
        return "test_mode"
    if source in ("rst_n", "reg_rst_n") or (driver and "reset_sync" in driver) or pins["RESET_B"] * 2 >= sinks:
        return "resets"
    if info["gate pins"] * 2 >= sinks:
        return "clock-gate enables"
    units = info["units"]
    driver_unit = unit_by_name(driver or "")
    entry_sinks = info["entry sinks"]
    if driver_unit == "ingress" and any(unit != "ingress" for unit in units):
        return "ingress staging data"
    if info["entry data"] * 2 >= sinks:
        return "ingress staging data"
    if entry_sinks * 2 >= sinks and info["compare pins"] * 2 >= entry_sinks:
        return "entry line query (match compare)"
    if driver_unit in ("merge_buffer", "scheduler") and entry_sinks * 2 >= sinks:
        return "entry selects and read lines"
    if (driver or "").startswith("u_merge_buf.g_entry") and entry_sinks * 2 < sinks:
        return "entry selects and read lines"
    if driver_unit == "merge_buffer" and info["read tree"] * 2 >= sinks:
        return "entry selects and read lines"
    if info["select pins"] * 2 >= sinks:
        return "rest: multiplexer selects"
    return "rest: other"


def describe_root(netlist, trees, root, cells_by_name):
    leaves, tree_cells, nets = trees.tree(root)
    source, source_driver = source_of(netlist, root, set(tree_cells))
    driver = netlist.driver.get(root)
    driver_name = driver[0] if driver else None
    pins = collections.Counter(pin for name, pin in leaves if name)
    kinds = collections.Counter(f"{CELL_FAMILY.sub('', cells_by_name[name])}.{pin}" if name else "port"
                                for name, pin in leaves)
    compare_pins = sum(1 for name, _pin in leaves if name and name.startswith("u_merge_buf.g_entry")
                       and re.match(r"^sg13g2_x", cells_by_name[name]))
    select_pins = sum(1 for name, pin in leaves if name and pin == "S" and "mux" in cells_by_name[name])
    gate_pins = sum(1 for name, pin in leaves if name and pin == "GATE" and CLOCK_GATE.match(cells_by_name[name]))
    units = collections.Counter(unit_by_name(name) or "top" if name else "port" for name, _pin in leaves)
    entry_sinks = sum(1 for name, _pin in leaves if name and name.startswith("u_merge_buf.g_entry"))
    entry_data = sum(1 for name, pin in leaves if name and name.startswith("u_merge_buf.g_entry")
                     and FLOP.match(cells_by_name[name]) and pin == "D")
    read_tree = sum(1 for name, _pin in leaves if name and name.startswith("u_merge_buf.")
                    and not name.startswith("u_merge_buf.g_entry"))
    return {"root": root, "source": source, "driver": driver_name,
            "driver cell": cells_by_name.get(driver_name) if driver_name else "port",
            "sinks": len(leaves), "pins": pins, "kinds": kinds, "select pins": select_pins,
            "compare pins": compare_pins, "gate pins": gate_pins, "units": units,
            "entry sinks": entry_sinks, "entry data": entry_data, "read tree": read_tree,
            "tree cells": tree_cells, "nets": nets, "leaves": leaves}


# SLEW CLASSES
SLEW_CLASSES = ["SRAM pins", "scan_en port", "other port nets", "between units", "one unit, over fanout 8", "one unit, fanout 8 or less"]


def slew_class(info, driver_region, leaf_regions, inputs, fanout):
    if (info["driver cell"] and MACRO.match(info["driver cell"])) or info["macro sinks"]:
        return "SRAM pins", ""
    if info["root"] == "scan_en":
        return "scan_en port", ""
    if (info["driver"] is None and info["root"] in inputs) or info["port sinks"]:
        return "other port nets", ""
    others = collections.Counter(region for region in leaf_regions if region != driver_region)
    if others:
        return "between units", f"{driver_region} to {others.most_common(1)[0][0]}"
    if info["sinks"] > fanout:
        return "one unit, over fanout 8", ""
    return "one unit, fanout 8 or less", ""


# HOLD CLASSES
HOLD_CLASSES = ["ports", "SRAM inputs", "scan (SCD pins)", "register interface (reg_clk)",
                "flop to flop inside a unit", "flop to flop between units", "no timed path"]


def instance_of(pin_name):
    return pin_name.rsplit("/", 1)[0] if "/" in pin_name else None


def hold_class(path, cells_by_name, region_of):
    if path is None:
        return "no timed path", ""
    start, end, start_clock, end_clock = path["start"], path["end"], path["start clock"], path["end clock"]
    start_instance, end_instance = instance_of(start), instance_of(end)
    if start_instance is None or end_instance is None:
        port = start if start_instance is None else end
        return "ports", re.sub(r"\[\d+\]$", "", port) + (" (input)" if start_instance is None else " (output)")
    end_pin = end.rsplit("/", 1)[1]
    if MACRO.match(cells_by_name.get(end_instance, "")):
        return "SRAM inputs", re.sub(r"\[\d+\]$", "", end_pin)
    start_unit, end_unit = region_of(start_instance), region_of(end_instance)
    if end_pin == "SCD":
        return "scan (SCD pins)", "inside a unit" if start_unit == end_unit else "between units"
    if "reg_clk" in (start_clock, end_clock):
        return "register interface (reg_clk)", f"{start_clock} to {end_clock}"
    if start_unit == end_unit:
        return "flop to flop inside a unit", start_unit
    return "flop to flop between units", f"{start_unit} to {end_unit}"


def read_paths(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    paths = {}
    delays = {}
    done = False
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("\t")
        if words[0] == "cell" and len(words) == 4:
            delays[words[1]] = float(words[3])
        elif words[0] == "path" and len(words) == 3 and words[2] == "none":
            paths[words[1]] = None
        elif words[0] == "path" and len(words) == 9:
            paths[words[1]] = {"slack": float(words[2]), "padding": float(words[3]), "without": float(words[4]),
                               "start": words[5], "end": words[6], "start clock": words[7],
                               "end clock": words[8]}
        elif words[0] == "done" and len(words) == 2:
            done = True
        else:
            fail(f"{path}:{number}: unparsed line")
    if not done or not paths:
        fail(f"{path} is not a finished timing record")
    return paths, delays


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--buffers", required=True, help="buffer table of the layout measurement")
    parser.add_argument("--regions", required=True)
    parser.add_argument("--liberty", required=True, help="slow corner cell Liberty, for pin capacitance")
    parser.add_argument("--macro-liberty", required=True)
    parser.add_argument("--wire-cap", type=float, default=0.19788, help="fF/um, slow corner signal wire")
    parser.add_argument("--hold", action="append", default=[], help="MODE=TIMING_RECORD")
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--hold-margin", type=float, default=0.1, help="the flow's hold slack margin (ns)")
    parser.add_argument("--rest-nets", type=int, default=15)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    directions = directions_of(args.lef)
    netlist = Netlist(args.netlist, directions)
    cells_by_name = netlist.cells
    text = read_text(args.netlist)
    print(f"macro bus pins: {add_macro_buses(netlist, text, directions)}")
    outputs = set()
    for match in OUTPUT_PORT.finditer(text):
        port = match.group(3).lstrip("\\")
        if match.group(1) is None:
            outputs.add(port)
        else:
            low, high = sorted((int(match.group(1)), int(match.group(2))))
            outputs.update(f"{port}[{bit}]" for bit in range(low, high + 1))
    print(f"output ports: {len(outputs)}")
    del text
    rows = {}
    for number, line in enumerate(read_text(args.buffers).splitlines()[1:], 2):
        words = line.split("\t")
        if len(words) < 5:
            fail(f"{args.buffers}:{number}: unparsed line")
        rows[words[0]] = {"cell": words[1], "group": words[2], "stage": words[3], "cause": words[4]}
    if not rows:
        fail(f"{args.buffers}: empty table")
    missing = [name for name in rows if name not in cells_by_name]
    if missing:
        fail(f"{len(missing)} cells of {args.buffers} are not in {args.netlist}, {missing[0]} first")
    # Trees are walked through every buffer, delay cell and inverter outside the clock trees, those of
    # synthesis too, so that a net and the copies that synthesis buffered count as one original net.
    inserted = {name for name, row in rows.items() if row["group"] in ("buffer", "repair inverter")
                or (row["group"] == "synthesis" and family(row["cell"]) in ("buffer", "delay", "inverter"))}
    trees = Trees(netlist, inserted, outputs)
    layout = Layout(args.def_path, args.lef)
    boxes = read_regions(args.regions)
    caps = pin_caps(args.liberty)
    caps.update(pin_caps(args.macro_liberty))
    unplaced = [name for name in cells_by_name if name not in layout.places]
    if unplaced:
        fail(f"{len(unplaced)} cells of {args.netlist} are not placed in {args.def_path}, {unplaced[0]} first")

    def region_of(instance, pin=None):
        return region_at(boxes, layout.position(instance, pin))

    summary = {"netlist": args.netlist, "def": args.def_path}
    report = []

    # FANOUT
    fanout_buffers = [name for name, row in rows.items() if row["group"] == "buffer" and row["cause"] == "fanout"]
    by_root = collections.defaultdict(list)
    for name in fanout_buffers:
        by_root[trees.root(name)].append(name)
    infos = {}
    for root in by_root:
        infos[root] = describe_root(netlist, trees, root, cells_by_name)
    per_class = collections.OrderedDict((name, collections.Counter()) for name in FANOUT_CLASSES)
    net_rows = []
    for root, names in by_root.items():
        info = infos[root]
        name = fanout_class(info)
        kinds = collections.Counter(rows[cell]["cause"] if rows[cell]["group"] == "buffer" else
                                    "inverter" if rows[cell]["group"] == "repair inverter" else "synthesis"
                                    for cell in info["tree cells"])
        minimum = minimum_buffers(info["sinks"], args.max_fanout)
        counter = per_class[name]
        counter["nets"] += 1
        counter["sinks"] += info["sinks"]
        counter["fanout buffers"] += len(names)
        counter["minimum"] += minimum
        counter["inverters"] += kinds["inverter"]
        counter["other buffers"] += sum(kinds.values()) - kinds["inverter"] - kinds["fanout"] - kinds["synthesis"]
        counter["synthesis cells"] += kinds["synthesis"]
        net_rows.append((name, root, info["source"], info["driver"] or "port", info["driver cell"], info["sinks"],
                         len(names), minimum, kinds["inverter"],
                         sum(kinds.values()) - kinds["inverter"] - kinds["synthesis"],
                         ",".join(f"{unit}:{count}" for unit, count in info["units"].most_common(4)),
                         ",".join(f"{kind}:{count}" for kind, count in info["kinds"].most_common(3))))
    with open(f"{args.out}/fanout_nets.tsv", "w") as handle:
        handle.write("class\troot net\tsource\tdriver\tdriver cell\tsinks\tfanout buffers\tminimum\t"
                     "repair inverters in tree\tall repair buffers in tree\tsink units\tsink pins\n")
        for row in sorted(net_rows, key=lambda row: (FANOUT_CLASSES.index(row[0]), -row[6])):
            handle.write("\t".join(str(value) for value in row) + "\n")
    total = collections.Counter()
    table_rows = []
    def fanout_row(name, counter):
        cells = counter["fanout buffers"] + counter["other buffers"] + counter["inverters"]
        return [name, counter["nets"], counter["sinks"], counter["fanout buffers"], counter["other buffers"],
                counter["inverters"], counter["synthesis cells"], counter["minimum"],
                cells - counter["minimum"]]
    for name, counter in per_class.items():
        total.update(counter)
        table_rows.append(fanout_row(name, counter))
    table_rows.append(fanout_row("**all**", total))
    report.append("### Fanout buffers by net class\n\n" + table(table_rows, [
        "class", "original nets", "sinks", "fanout buffers", "other repair buffers in the trees",
        "repair inverters in the trees", "synthesis buffers and inverters in the trees", "minimum for fanout 8",
        "repair cells over the minimum"]))
    rest = sorted((row for row in net_rows if row[0].startswith("rest")), key=lambda row: -row[6])[:args.rest_nets]
    report.append("### Largest remaining nets\n\n" + table(
        [[f"`{row[1]}`", f"`{row[3]}`", row[4], row[0][6:], row[5], row[6], row[7], row[8] + row[9], row[10],
          row[11]] for row in rest],
        ["root net", "driver", "cell", "class", "sinks", "fanout buffers", "minimum", "all tree cells",
         "sink units", "sink pins"]))
    ties = collections.Counter()
    tie_sinks = []
    for name, cell in cells_by_name.items():
        if TIE.match(cell):
            for pin, net in netlist.pins[name].items():
                if netlist.driver.get(net, (None,))[0] == name:
                    tie_sinks.append(len(trees.tree(net)[0]))
                    ties[cell] += 1
    report.append(f"Tie cells: {sum(ties.values()):,} ({', '.join(f'{cell} {count:,}' for cell, count in ties.items())}) "
                  f"drive {sum(tie_sinks):,} pins, at most {max(tie_sinks) if tie_sinks else 0} each, "
                  f"and {sum(1 for value in tie_sinks if value > args.max_fanout)} of them drive more than "
                  f"{args.max_fanout}.\n")
    summary["fanout"] = {name: dict(counter) for name, counter in per_class.items()}
    print(f"fanout: {len(fanout_buffers)} buffers on {len(by_root)} original nets")

    # SLEW
    slew_buffers = [name for name, row in rows.items() if row["group"] == "buffer" and row["cause"] == "slew"]
    by_root = collections.defaultdict(list)
    for name in slew_buffers:
        by_root[trees.root(name)].append(name)
    slew_rows = []
    for root, names in by_root.items():
        info = describe_root(netlist, trees, root, cells_by_name)
        leaves = info["leaves"]
        info["macro sinks"] = sum(1 for name, _pin in leaves if name and MACRO.match(cells_by_name[name]))
        info["port sinks"] = sum(1 for name, _pin in leaves if name is None)
        driver = netlist.driver.get(root)
        driver_point = layout.position(driver[0], driver[1]) if driver else layout.position(None, root)
        leaf_points = [layout.position(name, pin) for name, pin in leaves]
        driver_region = region_at(boxes, driver_point)
        leaf_regions = [region_at(boxes, point) for point in leaf_points]
        name, pair = slew_class(info, driver_region, leaf_regions, netlist.inputs, args.max_fanout)
        length = hpwl([driver_point] + leaf_points)
        pin_cap = sum(caps.get(cells_by_name[cell], {}).get(pin, 0.0) for cell, pin in leaves if cell)
        pin_cap += 0.020 * info["port sinks"]
        wire_cap = length * args.wire_cap / 1000.0
        cause = "placement" if wire_cap > pin_cap else "load"
        slew_rows.append({"class": name, "pair": pair, "root": root, "driver": info["driver"] or "port",
                          "driver cell": info["driver cell"], "sinks": info["sinks"], "buffers": len(names),
                          "hpwl": length, "wire pF": wire_cap, "pin pF": pin_cap, "cause": cause,
                          "driver region": driver_region})
    with open(f"{args.out}/slew_nets.tsv", "w") as handle:
        keys = list(slew_rows[0].keys())
        handle.write("\t".join(keys) + "\n")
        for row in sorted(slew_rows, key=lambda row: (SLEW_CLASSES.index(row["class"]), -row["buffers"])):
            handle.write("\t".join(f"{row[key]:.4f}" if isinstance(row[key], float) else str(row[key])
                                   for key in keys) + "\n")
    table_rows = []
    for name in SLEW_CLASSES:
        members = [row for row in slew_rows if row["class"] == name]
        lengths = [row["hpwl"] for row in members]
        table_rows.append([name, len(members), sum(row["buffers"] for row in members),
                           *quantiles(lengths),
                           f"{statistics.median([row['sinks'] for row in members]) if members else 0:.0f}",
                           sum(row["buffers"] for row in members if row["cause"] == "placement"),
                           sum(row["buffers"] for row in members if row["cause"] == "load")])
    table_rows.append(["**all**", len(slew_rows), sum(row["buffers"] for row in slew_rows),
                       *quantiles([row["hpwl"] for row in slew_rows]),
                       f"{statistics.median([row['sinks'] for row in slew_rows]):.0f}",
                       sum(row["buffers"] for row in slew_rows if row["cause"] == "placement"),
                       sum(row["buffers"] for row in slew_rows if row["cause"] == "load")])
    report.append("### Slew buffers by the net they repair\n\n" + table(table_rows, [
        "class", "original nets", "slew buffers", "HPWL p10 (um)", "median", "p90", "max", "median sinks",
        "buffers, wire-dominated (placement)", "buffers, pin-dominated (load)"]))
    pairs = collections.Counter()
    pair_nets = collections.Counter()
    for row in slew_rows:
        if row["class"] == "between units":
            pairs[row["pair"]] += row["buffers"]
            pair_nets[row["pair"]] += 1
    report.append("### Slew buffers between units, by unit pair (driver region to most loads' region)\n\n" + table(
        [[pair, pair_nets[pair], count] for pair, count in pairs.most_common(20)],
        ["driver region to load region", "nets", "slew buffers"]))
    bins = [0, 50, 100, 200, 400, 800, 1600, 1e9]
    histogram = collections.Counter()
    for row in slew_rows:
        for low, high in zip(bins, bins[1:]):
            if low <= row["hpwl"] < high:
                histogram[(low, high)] += row["buffers"]
    report.append("### Slew buffers by HPWL of the original net\n\n" + table(
        [[f"{low:.0f} to {high:.0f}" if high < 1e9 else f"{low:.0f} and over", histogram[(low, high)]]
         for low, high in zip(bins, bins[1:])], ["HPWL (um)", "slew buffers"]))
    top = sorted(slew_rows, key=lambda row: -row["buffers"])[:15]
    report.append("### Nets with the most slew buffers\n\n" + table(
        [[f"`{row['root']}`", f"`{row['driver']}`", row["driver cell"], row["class"], row["pair"], row["sinks"],
          f"{row['hpwl']:.0f}", f"{row['wire pF'] * 1000:.0f}", f"{row['pin pF'] * 1000:.0f}", row["buffers"]]
         for row in top],
        ["root net", "driver", "cell", "class", "units", "sinks", "HPWL (um)", "wire (fF)", "pins (fF)",
         "slew buffers"]))
    summary["slew"] = slew_rows and {name: sum(row["buffers"] for row in slew_rows if row["class"] == name)
                                     for name in SLEW_CLASSES}
    print(f"slew: {len(slew_buffers)} buffers on {len(by_root)} original nets")

    # HOLD
    hold_cells = {name for name, row in rows.items() if row["group"] == "buffer"
                  and (row["cause"] == "hold" or family(row["cell"]) == "delay")}
    chain_of = {}
    for name in hold_cells:
        start = name
        for _step in range(100):
            driver = netlist.driver.get(netlist.input_net(start))
            if driver is None or driver[0] not in hold_cells:
                break
            start = driver[0]
        chain_of[name] = start
    modes = {}
    delays = {}
    for entry in args.hold:
        mode, path = entry.split("=", 1)
        modes[mode], mode_delays = read_paths(path)
        delays.update(mode_delays)
    if not modes:
        fail("no hold timing record given")
    chains = sorted(set(chain_of.values()))
    for mode, paths in modes.items():
        absent = [chain for chain in chains if chain not in paths]
        if absent:
            fail(f"{len(absent)} chains have no record in mode {mode}, {absent[0]} first")
    chain_rows = {}
    for chain in chains:
        worst_mode, worst = None, None
        for mode, paths in modes.items():
            path = paths[chain]
            if path is not None and (worst is None or path["without"] < worst["without"]):
                worst_mode, worst = mode, path
        name, detail = hold_class(worst, cells_by_name, region_of)
        chain_rows[chain] = {"class": name, "detail": detail, "mode": worst_mode, "path": worst,
                             "by mode": {mode: paths[chain] for mode, paths in modes.items()}}
    with open(f"{args.out}/hold_chains.tsv", "w") as handle:
        handle.write("chain\tclass\tdetail\tworst mode\tcells\thold-cause cells\tcell delay (ns)\t"
                     + "\t".join(f"{mode} slack\t{mode} padding\t{mode} without" for mode in modes)
                     + "\tstart\tend\n")
        members = collections.defaultdict(list)
        for name in hold_cells:
            members[chain_of[name]].append(name)
        for chain in chains:
            row = chain_rows[chain]
            cells = members[chain]
            fields = [chain, row["class"], row["detail"], row["mode"] or "", len(cells),
                      sum(1 for cell in cells if rows[cell]["cause"] == "hold"),
                      f"{sum(delays.get(cell, 0.0) for cell in cells):.4f}"]
            for mode in modes:
                path = row["by mode"][mode]
                fields += ["", "", ""] if path is None else [f"{path['slack']:.4f}", f"{path['padding']:.4f}",
                                                               f"{path['without']:.4f}"]
            fields += [row["path"]["start"], row["path"]["end"]] if row["path"] else ["", ""]
            handle.write("\t".join(str(value) for value in fields) + "\n")
    table_rows = []
    detail_rows = collections.Counter()
    stage_rows = collections.Counter()
    total = collections.Counter()
    padded = {chain for chain in chains if any(rows[cell]["cause"] == "hold" for cell in members[chain])}
    for name in HOLD_CLASSES:
        chosen = [chain for chain in chains if chain_rows[chain]["class"] == name and chain in padded]
        cause_cells = [cell for cell in hold_cells if chain_of[cell] in chosen and rows[cell]["cause"] == "hold"]
        other_cells = [cell for cell in hold_cells if chain_of[cell] in chosen and rows[cell]["cause"] != "hold"]
        added = sum(delays.get(cell, 0.0) for cell in cause_cells)
        withouts = [chain_rows[chain]["path"]["without"] for chain in chosen if chain_rows[chain]["path"]]
        needed = {mode: sum(1 for chain in chosen if modes[mode][chain] is not None
                            and modes[mode][chain]["without"] < 0) for mode in modes}
        margin = sum(1 for chain in chosen if "flow" in modes and modes["flow"][chain] is not None
                     and modes["flow"][chain]["without"] < args.hold_margin)
        for cell in cause_cells:
            stage_rows[(name, rows[cell]["stage"])] += 1
        table_rows.append([name, len(chosen), len(cause_cells), len(other_cells), f"{added:.1f}",
                           f"{added / len(cause_cells):.3f}" if cause_cells else "",
                           f"{statistics.median(withouts):+.3f}" if withouts else "",
                           f"{min(withouts):+.3f}" if withouts else "",
                           *[needed[mode] for mode in modes], margin,
                           sum(1 for value in withouts if value >= 0)])
        for chain in chosen:
            detail_rows[(name, chain_rows[chain]["detail"])] += sum(
                1 for cell in members[chain] if rows[cell]["cause"] == "hold")
        total.update({"chains": len(chosen), "cells": len(cause_cells), "others": len(other_cells)})
        total["added"] += added
    table_rows.append(["**all**", total["chains"], total["cells"], total["others"], f"{total['added']:.1f}",
                       f"{total['added'] / max(1, total['cells']):.3f}", "", "",
                       *["" for _mode in modes], "", ""])
    report.append("### Hold buffers and delay cells by class\n\n" + table(table_rows, [
        "class", "chains", "hold cells", "other delay cells in the chains", "cell delay added, fast (ns)",
        "per hold cell (ns)", "median slack without padding (ns)", "least",
        *[f"chains short without padding, {mode}" for mode in modes],
        f"chains under the flow margin ({args.hold_margin} ns) without padding, flow",
        "chains met without padding in every mode"]))
    stages = sorted({stage for _name, stage in stage_rows})
    report.append("### Hold cells by class and the stage that inserted them\n\n" + table(
        [[name, *[stage_rows[(name, stage)] for stage in stages]] for name in HOLD_CLASSES],
        ["class", *stages]))
    report.append("### Hold cells by class and detail\n\n" + table(
        [[name, detail, count] for (name, detail), count in sorted(detail_rows.items(), key=lambda item: -item[1])
         if count][:30], ["class", "detail", "hold cells"]))
    summary["hold"] = {name: row[2] for name, row in zip(HOLD_CLASSES, table_rows)}
    print(f"hold: {len(hold_cells)} cells in {len(chains)} chains")

    with open(f"{args.out}/tables.md", "w") as handle:
        handle.write("\n".join(report))
    with open(f"{args.out}/summary.json", "w") as handle:
        json.dump(summary, handle, indent=1, default=str)


if __name__ == "__main__":
    main()
