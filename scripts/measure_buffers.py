import argparse
import collections
import json
import os
import re
import sys

BUFFER = re.compile(r"^sg13g2_buf_\d+$")
DELAY = re.compile(r"^sg13g2_dlygate")
INVERTER = re.compile(r"^sg13g2_inv_\d+$")
DIODE = re.compile(r"^sg13g2_antenna")
CLOCK_GATE = re.compile(r"^sg13g2_\w*lgcp_\d+$")
INSTANCE = re.compile(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\\S+|\S+)\s*\(", re.M)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)?\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?(\\\S+|\S+)\s*$")

# Names that the repair commands give the cells they insert. A name that the table misses is reported
# under "unknown", never counted under a cause.
NAMED_CAUSES = [
    (re.compile(r"^(input|output|port_buffer)\d*$"), "port"),
    (re.compile(r"^fanout\d+$"), "fanout"),
    (re.compile(r"^scan_en_buffer_\d+$"), "fanout"),
    (re.compile(r"^load_slew\d+$"), "slew"),
    (re.compile(r"^(wire|max_length)\d+$"), "long wire"),
    (re.compile(r"^max_cap\d+$"), "capacitance"),
    (re.compile(r"^hold\d+$"), "hold"),
    (re.compile(r"^(rebuffer|split|remap|gain)\d+$"), "by command"),
    (re.compile(r"^ANTENNA"), "antenna"),
]

# Messages of the repair commands, by their OpenROAD message numbers
MESSAGES = {
    "RSZ-0026": ("removed", re.compile(r"Removed (\d+) buffers")),
    "RSZ-0027": ("port inputs", re.compile(r"Inserted (\d+) .*input buffers")),
    "RSZ-0028": ("port outputs", re.compile(r"Inserted (\d+) .*output buffers")),
    "RSZ-0034": ("slew violations", re.compile(r"Found (\d+) slew violations")),
    "RSZ-0035": ("fanout violations", re.compile(r"Found (\d+) fanout violations")),
    "RSZ-0036": ("capacitance violations", re.compile(r"Found (\d+) capacitance violations")),
    "RSZ-0037": ("long wires", re.compile(r"Found (\d+) long wires")),
    "RSZ-0038": ("inserted", re.compile(r"Inserted (\d+) buffers in \d+ nets")),
    "RSZ-0040": ("inserted", re.compile(r"Inserted (\d+) buffers")),
    "RSZ-0059": ("removed", re.compile(r"Removed (\d+) buffers")),
    "RSZ-0032": ("hold buffers", re.compile(r"Inserted (\d+) hold buffers")),
    "RSZ-0046": ("hold endpoints", re.compile(r"Found (\d+) endpoints with hold violations")),
    "RSZ-0094": ("setup endpoints", re.compile(r"Found (\d+) endpoints with setup violations")),
    "CTS-0018": ("clock buffers", re.compile(r"Created (\d+) clock buffers")),
    "GRT-0015": ("diodes", re.compile(r"Inserted (\d+) diodes")),
    "GPL-0107": ("placement repair", re.compile(r"repair_design delta area:\s+(-?[\d.]+)")),
}
INSERTING = {"port inputs", "port outputs", "inserted", "hold buffers", "clock buffers", "diodes", "placement repair"}
COMMANDS = re.compile(r"^(repair_design|repair_timing|global_placement|clock_tree_synthesis|detailed_route|"
                      r"repair_antennas|remove_buffers|buffer_ports|Perform port buffering)\b")
OTHER_FINDING = re.compile(r"\[INFO (RSZ-\d+)\] Found (\d+) (.*)$")

STAGE_TITLES = {
    "1_synth": "synthesis",
    "2_1_floorplan": "floorplan",
    "3_1_place_gp_skip_io": "scan stitch",
    "3_3_place_gp": "global placement",
    "3_4_place_resized": "placement",
    "4_1_cts": "clock tree stage",
    "5_1_grt": "global route",
    "5_2_route": "detailed route",
}


def fail(message):
    print(f"measure buffers: FAIL: {message}")
    sys.exit(1)


def plain(name):
    return name.strip().lstrip("\\")


def family(cell):
    if BUFFER.match(cell):
        return "buffer"
    if DELAY.match(cell):
        return "delay"
    if INVERTER.match(cell):
        return "inverter"
    if DIODE.match(cell):
        return "diode"
    return "other"


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def cells_of(path):
    cells = {plain(name): cell for cell, name in INSTANCE.findall(read_text(path))}
    if not cells:
        fail(f"no instances parsed in {path}")
    return cells


def directions_of(lef_paths):
    directions = {}
    for path in lef_paths:
        macro = pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
                directions[macro] = {}
            elif len(words) >= 2 and words[0] == "PIN" and macro:
                pin = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1].rstrip(";")
    if not directions:
        fail("no cells in the LEF files")
    return directions


class Netlist:
    def __init__(self, path, directions):
        text = read_text(path)
        self.cells = {}
        self.pins = {}
        self.driver = {}
        self.loads = collections.defaultdict(list)
        self.inputs = set()
        for statement in text.split(";"):
            match = PORT.match(statement.replace("\n", " "))
            if match:
                name = plain(match.group(2))
                if match.group(1) == "input":
                    self.inputs.add(name)
                continue
            match = INSTANCE.match(statement)
            if not match:
                continue
            cell, name = match.group(1), plain(match.group(2))
            pins = {pin: plain(net) for pin, net in PIN.findall(statement[match.end() - 1:]) if net}
            self.cells[name] = cell
            self.pins[name] = pins
            cell_pins = directions.get(cell)
            if cell_pins is None:
                fail(f"{path}: no LEF cell {cell} for {name}")
            for pin, net in pins.items():
                if cell_pins.get(pin) == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        if not self.cells:
            fail(f"no instances parsed in {path}")

    def input_net(self, name):
        return self.pins[name].get("A")

    def output_net(self, name):
        pins = self.pins[name]
        return pins.get("X", pins.get("Y"))


# CLOCK TREES
# Every buffer, delay cell and inverter reached from a clock port through such cells and clock gates. Delay
# cells are walked through because the register clock enters its tree through one (register_clock_delay).
def clock_cells(netlist, clocks):
    found = {}
    for clock in clocks:
        queue = [clock]
        seen = set()
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, _pin in netlist.loads.get(net, []):
                cell = netlist.cells[name]
                if family(cell) in ("buffer", "delay", "inverter") or CLOCK_GATE.match(cell):
                    found.setdefault(name, clock)
                    output = netlist.output_net(name) if not CLOCK_GATE.match(cell) else netlist.pins[name].get("GCLK")
                    if output:
                        queue.append(output)
    return found


def clock_ports(netlist, path):
    clocks = [port for port in ("clk", "reg_clk") if port in netlist.inputs]
    if not clocks:
        fail(f"{path} has no clock port")
    return clocks


# GROUPS
# A buffer, delay cell, inverter or diode of the final netlist is in the clock tree, a diode, made by synthesis
# (its name is in the first stage), a repair inverter, or a buffer. The last two are the repair and port cells.
REPAIR_GROUPS = ("buffer", "repair inverter")


def group_of(cell, in_tree, from_synthesis):
    kind = family(cell)
    if in_tree:
        return "clock tree"
    if kind == "diode":
        return "diode"
    if from_synthesis:
        return "synthesis"
    if kind == "inverter":
        return "repair inverter"
    return "buffer"


# The groups of a final netlist against its synthesis netlist, for scripts that draw or count the layout
def classify(final_path, synthesis_path, lef_paths):
    final = Netlist(final_path, directions_of(lef_paths))
    tree = clock_cells(final, clock_ports(final, final_path))
    synthesis = cells_of(synthesis_path)
    return {name: group_of(cell, name in tree, name in synthesis)
            for name, cell in final.cells.items() if family(cell) != "other"}


# BUFFER TREES
# Cells that repair inserted are walked through, up to the net that the original driver drives.
def root_net(netlist, name, inserted):
    net = netlist.input_net(name)
    for _step in range(1000):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] not in inserted:
            return net
        net = netlist.input_net(driver[0])
    fail(f"buffer tree above {name} does not end")


def leaf_loads(netlist, net, inserted):
    total = 0
    queue = [net]
    while queue:
        for name, _pin in netlist.loads.get(queue.pop(), []):
            if name in inserted:
                queue.append(netlist.output_net(name))
            else:
                total += 1
    return total


# LOGS
def read_log(path, stage):
    calls = []
    command = "(stage script)"
    for line in read_text(path).splitlines():
        match = COMMANDS.match(line)
        if match:
            command = match.group(1)
            if command in ("Perform port buffering", "buffer_ports"):
                command = "buffer_ports"
            calls.append({"stage": stage, "command": command, "counts": {}, "other": []})
            continue
        known = re.search(r"\[(?:INFO|WARNING) ([A-Z]+-\d+)\]", line)
        if not known:
            continue
        if not calls:
            calls.append({"stage": stage, "command": command, "counts": {}, "other": []})
        number = known.group(1)
        if number in MESSAGES:
            key, pattern = MESSAGES[number]
            value = pattern.search(line)
            if not value:
                fail(f"{path}: {number} line not understood: {line.strip()}")
            calls[-1]["counts"][key] = calls[-1]["counts"].get(key, 0) + float(value.group(1))
            continue
        other = OTHER_FINDING.search(line)
        if other:
            calls[-1]["other"].append([other.group(1), int(other.group(2)), other.group(3).strip()])
    return [call for call in calls if call["counts"] or call["other"]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--stage", action="append", required=True, help="NAME=NETLIST in flow order")
    parser.add_argument("--final", required=True, help="NAME=NETLIST of the layout measured")
    parser.add_argument("--logs", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--max-fanout", type=int, default=8)
    parser.add_argument("--top-nets", type=int, default=15)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    stages = [entry.split("=", 1) for entry in args.stage + [args.final]]
    if any(len(entry) != 2 for entry in stages):
        fail("stages are given as NAME=NETLIST")
    stage_names = [name for name, _path in stages]
    final_name, final_path = stages[-1]
    directions = directions_of(args.lef)

    final = Netlist(final_path, directions)
    tree = clock_cells(final, clock_ports(final, final_path))
    watched = {name for name, cell in final.cells.items() if family(cell) != "other"}

    # FIRST APPEARANCE AND CELL HISTORY
    first = {}
    history = collections.defaultdict(list)
    new_by_stage = collections.OrderedDict()
    previous = None
    for index, (stage, path) in enumerate(stages):
        cells = final.cells if index == len(stages) - 1 else cells_of(path)
        for name in watched:
            cell = cells.get(name)
            if cell is None:
                continue
            first.setdefault(name, index)
            if not history[name] or family(history[name][-1][1]) != family(cell):
                history[name].append((index, cell))
        if previous is not None:
            counts = collections.Counter()
            for name, cell in cells.items():
                if name not in previous and family(cell) in ("buffer", "delay"):
                    counts[prefix_of(name)] += 1
            new_by_stage[stage] = counts
        previous = cells
        del cells

    # LOGS OF EACH STAGE
    # A stage that inserted no buffer may have no log of its own (6_final, say).
    calls = []
    logged = set()
    for stage in stage_names[:-1]:
        path = f"{args.logs}/{stage}.log"
        if not sum(new_by_stage.get(stage, {}).values()) and not os.path.exists(path):
            continue
        stage_calls = read_log(path, stage)
        calls.extend(stage_calls)
        if any(key in INSERTING for call in stage_calls for key in call["counts"]):
            logged.add(stage)
    for stage, counts in new_by_stage.items():
        total = sum(counts.values())
        if total and stage != final_name and stage not in logged:
            fail(f"{stage}: the netlist has {total} new buffers, but {args.logs}/{stage}.log names no insertion")
    setup_stages = {call["stage"] for call in calls if call["command"] == "repair_timing"
                    and call["counts"].get("inserted", 0) > 0}
    placement_stages = {call["stage"] for call in calls if "placement repair" in call["counts"]}

    # STRUCTURAL CAUSE OF PLACEMENT REPAIR
    # Timing-driven placement repairs the design without naming the cause: a buffer whose tree serves more
    # loads than the fanout limit counts as fanout, any other as slew, capacitance or wire.
    structural = {}
    for stage in sorted(placement_stages, key=stage_names.index):
        index = stage_names.index(stage)
        names = [name for name in watched if first.get(name) == index
                 and named_cause(name) == "by command" and family(history[name][0][1]) == "buffer"]
        if not names:
            continue
        netlist = Netlist(stages[index][1], directions)
        inserted = {name for name, cell in netlist.cells.items()
                    if family(cell) in ("buffer", "delay", "inverter") and named_cause(name) is not None}
        loads = {}
        for name in names:
            root = root_net(netlist, name, inserted)
            if root not in loads:
                loads[root] = leaf_loads(netlist, root, inserted)
            structural[name] = "fanout" if loads[root] > args.max_fanout else "slew, capacitance or wire"
        del netlist

    # CLASSIFICATION
    rows = []
    for name in sorted(watched):
        cell = final.cells[name]
        kind = family(cell)
        index = first[name]
        stage = stage_names[index]
        born = history[name][0][1]
        cause = named_cause(name)
        group = group_of(cell, name in tree, index == 0)
        if group == "clock tree":
            cause = tree[name]
        if group == "buffer":
            if cause == "by command":
                if stage in setup_stages:
                    cause = "setup"
                elif name in structural:
                    cause = structural[name]
                else:
                    cause = "unknown"
            elif cause is None or cause == "antenna":
                cause = "unknown"
        resized = ""
        if group == "buffer" and kind == "delay" and family(born) == "buffer":
            resized = stage_names[next(i for i, c in history[name] if family(c) == "delay")]
        rows.append({"name": name, "cell": cell, "family": kind, "group": group, "stage": stage,
                     "born": born, "cause": cause, "prefix": prefix_of(name), "resized": resized})

    buffers = [row for row in rows if row["group"] == "buffer"]
    if not buffers:
        fail(f"no repair buffers in {final_path}")

    # NETS THAT CARRY THE MOST
    inserted = {row["name"] for row in rows if row["group"] in ("buffer", "repair inverter")}
    carried = collections.defaultdict(lambda: collections.Counter())
    for row in buffers:
        carried[root_net(final, row["name"], inserted)][row["cause"]] += 1
    top = sorted(carried.items(), key=lambda item: -sum(item[1].values()))[:args.top_nets]
    nets = []
    for net, causes in top:
        driver = final.driver.get(net)
        nets.append({"net": net, "buffers": sum(causes.values()), "causes": dict(causes),
                     "driver": "port" if driver is None else final.cells[driver[0]],
                     "loads": leaf_loads(final, net, inserted)})

    # HOLD CELLS FOR THE TIMING SESSIONS
    hold = [row for row in buffers if row["cause"] == "hold" or row["family"] == "delay"]
    with open(f"{args.out}/hold_cells.txt", "w") as handle:
        for row in hold:
            handle.write(f"{row['name']}\t{row['cell']}\t{row['stage']}\t{row['cause']}\n")

    # TABLES
    steps = collections.OrderedDict()
    for row in buffers:
        command = {"port": "port buffering", "hold": "hold repair", "setup": "setup repair"}.get(
            row["cause"], "design repair")
        if row["stage"] in placement_stages and command == "design repair" and row["prefix"] != "fanout":
            command = "timing-driven placement"
        if row["stage"] == final_name:
            command = "after the last stage"
        key = f"{STAGE_TITLES.get(row['stage'], row['stage'])} ({row['stage']}): {command}"
        steps.setdefault(key, collections.Counter())[row["cause"]] += 1
    clock = collections.Counter((row["cause"], row["cell"]) for row in rows if row["group"] == "clock tree")
    clock_named = collections.Counter((row["cause"], row["prefix"], row["stage"]) for row in rows
                                      if row["group"] == "clock tree")
    resized = collections.Counter((row["cause"], row["resized"]) for row in buffers if row["resized"])
    summary = {
        "final": final_path,
        "stages": stage_names,
        "buffers": len(buffers),
        "by_cause": dict(collections.Counter(row["cause"] for row in buffers)),
        "by_family": dict(collections.Counter(row["family"] for row in buffers)),
        "by_step": {key: dict(value) for key, value in steps.items()},
        "clock_cells": [[clock_port, cell, count] for (clock_port, cell), count in sorted(clock.items())],
        "clock_names": [[clock_port, prefix, stage, count] for (clock_port, prefix, stage), count
                        in sorted(clock_named.items())],
        "diodes": dict(collections.Counter(row["stage"] for row in rows if row["group"] == "diode")),
        "repair_inverters": dict(collections.Counter(row["stage"] for row in rows if row["group"] == "repair inverter")),
        "synthesis_cells": dict(collections.Counter(row["family"] for row in rows if row["group"] == "synthesis")),
        "resized_to_delay": [[cause, stage, count] for (cause, stage), count in sorted(resized.items())],
        "unknown": sorted({row["prefix"] for row in buffers if row["cause"] == "unknown"}),
        "new_by_stage": {stage: dict(counts) for stage, counts in new_by_stage.items()},
        "calls": calls,
        "top_nets": nets,
        "hold_cells": len(hold),
    }
    with open(f"{args.out}/buffers.json", "w") as handle:
        json.dump(summary, handle, indent=1)
    with open(f"{args.out}/buffers.tsv", "w") as handle:
        handle.write("instance\tcell\tgroup\tstage\tcause\tinserted as\tresized to delay at\n")
        for row in rows:
            handle.write(f"{row['name']}\t{row['cell']}\t{row['group']}\t{row['stage']}\t{row['cause'] or ''}\t"
                         f"{row['born']}\t{row['resized']}\n")
    for key, value in steps.items():
        print(f"buffers by step: {key}: {sum(value.values())} {dict(value)}")
    print(f"buffers by cause: {summary['by_cause']}")
    print(f"measure buffers: {len(buffers)} buffers and delay cells outside the clock trees, "
          f"{sum(count for _p, _c, count in summary['clock_cells'])} clock tree cells, {len(hold)} hold cells")


def prefix_of(name):
    match = re.match(r"[A-Za-z_]*[A-Za-z]", name)
    if "." in name or not match:
        return "(synthesis name)"
    return match.group(0)


def named_cause(name):
    for pattern, cause in NAMED_CAUSES:
        if pattern.match(name):
            return cause
    return None


if __name__ == "__main__":
    main()
