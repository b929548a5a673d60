import argparse
import collections
import fnmatch
import json
import os
import re
import sys

CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
CAUSES = ["fanout", "slew", "capacitance", "long wire", "slew, capacitance or wire", "setup", "hold", "port",
          "unknown"]
CHAIN_LEAST = 1.0


def fail(message):
    print(f"measure report: FAIL: {message}")
    sys.exit(1)


def load_json(path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")


def load_session(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    records = [line.split("\t") for line in lines if line]
    if not records or records[0][0] != "session" or records[-1][0] != "done":
        fail(f"{path} is not a finished session")
    table = collections.defaultdict(list)
    for record in records:
        table[record[0]].append(record[1:])
    return table


# TABLES
def table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(("   * - " if index == 0 else "     - ") + str(cell))
    return "\n".join(lines) + "\n"


def literal(name):
    return f"``{name}``"


def number(value, digits=0):
    return f"{value:,.{digits}f}"


# CONSTRAINT LINES
# Statements of an SDC file with their first line number, continued over open brackets and braces
def statements(path):
    result = []
    text = ""
    first = 0
    for number_of_line, line in enumerate(open(path).read().splitlines(), 1):
        if not text:
            first = number_of_line
        text += " " + line.strip()
        if text.count("[") == text.count("]") and text.count("{") == text.count("}"):
            if text.strip() and not text.strip().startswith("#"):
                result.append((first, text.strip()))
            text = ""
    return result


def port_patterns(expression, variables):
    found = []
    for variable in re.findall(r"\$(\w+)", expression):
        found.extend(variables.get(variable, []))
    for group in re.findall(r"\[get_ports\s+(\{[^}]*\}|\S+?)\]", expression):
        found.extend(group.strip("{}").split())
    return found


def constraint_lines(path, start, start_clock, end_clock):
    name = os.path.basename(path)
    variables = {}
    timed = []
    exempt = []
    is_port = "/" not in start
    for line_number, text in statements(path):
        match = re.match(r"set\s+(\w+)\s+(\[get_ports.*\])$", text)
        if match:
            variables[match.group(1)] = port_patterns(match.group(2), {})
            continue
        cite = f"{name} line {line_number}"
        if is_port and text.startswith("set_input_delay") and "-min" in text:
            if any(fnmatch.fnmatchcase(start, pattern.replace("[", "[[]")) for pattern in port_patterns(text, variables)):
                timed.append(cite)
        if text.startswith("create_clock") and (f"-name {start_clock} " in text or f"-name {end_clock} " in text):
            if not is_port or f"-name {end_clock} " in text:
                timed.append(cite)
        if text.startswith("set_false_path") and "-setup" not in text:
            ports = port_patterns(text, variables)
            clocks = re.findall(r"-(from|to) \[get_clocks (\w+)\]", text)
            if is_port and any(fnmatch.fnmatchcase(start, pattern) for pattern in ports):
                exempt.append(cite)
            elif ("from", start_clock) in clocks and ("to", end_clock) in clocks:
                exempt.append(cite)
    return timed, exempt


def bits(name):
    return re.sub(r"\[\d+\]", "[*]", name)


def span(values):
    low, high = min(values), max(values)
    return f"{low:.2f}" if high - low < 0.005 else f"{low:.2f} to {high:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True)
    parser.add_argument("--sdc-dir", required=True)
    parser.add_argument("--sdc-commit", default="")
    parser.add_argument("--signoff", required=True)
    parser.add_argument("--sessions", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    buffers = load_json(f"{args.dir}/buffers.json")
    layout = load_json(f"{args.dir}/layout.json")
    signoff = load_json(args.signoff).get("figures")
    if not signoff:
        fail(f"{args.signoff} has no figures")
    sessions = {name: load_session(f"{args.dir}/sessions/{name}.tsv") for name in args.sessions.split()}
    for corner in CORNERS:
        if f"func_{corner}" not in sessions:
            fail(f"no functional session at {corner}")
    typical = sessions["func_typ_1p20V_25C"]
    out = []

    # INPUTS
    first = sessions["func_slow_1p08V_125C"]["session"][0]
    out.append("Layout measurement\n==================\n")
    out.append(f"Measured by ``make measure`` from the netlist {literal(buffers['final'])}, the SPEF files beside "
               f"{literal(os.path.dirname(first[3]))}, the DEF {literal(layout['def'])}, the stage databases and "
               f"logs of the flow that built it, and the sign-off record {literal(args.signoff)}. Timing sessions "
               f"read the kit's Liberty of each corner and load one corner each, with the constraints "
               f"{'of commit ' + args.sdc_commit if args.sdc_commit else 'of the checkout'}.\n")

    # BUFFERS
    total = buffers["buffers"]
    families = buffers["by_family"]
    clock_total = sum(count for _clock, _cell, count in buffers["clock_cells"])
    out.append("Buffers and delay cells\n-----------------------\n")
    out.append(f"The layout holds {number(total)} buffers and delay cells outside the clock trees "
               f"({number(families.get('buffer', 0))} buffers, {number(families.get('delay', 0))} delay cells), "
               f"{number(clock_total)} clock-tree cells and {sum(buffers['diodes'].values())} antenna diodes. "
               f"The step is the first stage netlist in which a cell's name appears. The cause comes from the name "
               f"that the repair gave it and, for timing-driven placement, whose log gives no cause, from the "
               f"number of loads that its tree serves (over the fanout limit of 8, fanout). Inverters that repair "
               f"inserted are not counted: {number(sum(buffers['repair_inverters'].values()))}.\n")
    other_nets = sum(count for call in buffers["calls"] for number_of_message, count, _text in call["other"]
                     if number_of_message != "RSZ-0094")
    out.append(f"Besides the limits, the design repair calls name {other_nets} nets that they treat for other "
               f"reasons (the repair calls table gives their words). Their buffers are not told apart by name "
               f"and are counted under fanout and slew.\n")
    causes = [cause for cause in CAUSES if buffers["by_cause"].get(cause)]
    order = buffers["stages"]
    steps = sorted(buffers["by_step"].items(),
                   key=lambda item: order.index(re.search(r"\((\w+)\)", item[0]).group(1))
                   if re.search(r"\((\w+)\)", item[0]) else len(order))
    rows = [[step] + [number(counts.get(cause, 0)) for cause in causes] + [number(sum(counts.values()))]
            for step, counts in steps]
    rows.append(["**all steps**"] + [f"**{number(buffers['by_cause'].get(cause, 0))}**" for cause in causes]
                + [f"**{number(total)}**"])
    out.append(table("Buffers and delay cells by step and cause", ["step"] + causes + ["all"], rows))
    if buffers["resized_to_delay"]:
        rows = [[cause, stage, number(count)] for cause, stage, count in buffers["resized_to_delay"]]
        out.append("Hold repair also turned buffers into delay cells. They are counted under the cause of the "
                   "step that inserted them.\n")
        out.append(table("Buffers turned into delay cells", ["inserted for", "turned at", "cells"], rows))
    if buffers["unknown"]:
        out.append(f"Names that no cause matched: {', '.join(literal(name) for name in buffers['unknown'])}.\n")

    rows = [[stage, ", ".join(f"{literal(prefix)} {number(count)}" for prefix, count in
                              sorted(counts.items(), key=lambda item: -item[1]))]
            for stage, counts in buffers["new_by_stage"].items() if counts]
    out.append("Buffers and delay cells by the stage netlist in which they first appear and the name that the "
               "step gave them, with those that later steps removed.\n")
    out.append(table("Names of new buffers and delay cells", ["stage", "names"], rows))
    rows = []
    for call in buffers["calls"]:
        counts = call["counts"]
        found = ", ".join(f"{key} {int(counts[key])}" for key in
                          ("slew violations", "fanout violations", "capacitance violations", "long wires",
                           "setup endpoints", "hold endpoints") if key in counts)
        other = "; ".join(f"{count} {text}" for number_of_message, count, text in call["other"]
                          if number_of_message != "RSZ-0094")
        made = ", ".join(f"{key} {number(counts[key])}" for key in
                         ("port inputs", "port outputs", "inserted", "hold buffers", "clock buffers", "diodes",
                          "removed") if key in counts)
        if "placement repair" in counts:
            made = (made + ", " if made else "") + f"cell area {number(counts['placement repair'])} um2"
        rows.append([call["stage"], literal(call["command"]), found, other, made])
    out.append("The repair calls, as their logs count them. The last column but one gives other reasons that "
               "the repair names for nets it treats, in its own words; buffers for them carry no name of their "
               "own and sit in the counts above.\n")
    out.append(table("Repair calls in the stage logs", ["stage", "command", "found", "other reasons (nets)",
                                                         "cells"], rows))
    rows = [[literal(net["net"]), net["driver"], number(net["loads"]), number(net["buffers"]),
             ", ".join(f"{cause} {count}" for cause, count in sorted(net["causes"].items(), key=lambda x: -x[1]))]
            for net in buffers["top_nets"]]
    out.append(table("Nets that carry the most buffers", ["net", "driver", "loads", "buffers", "causes"], rows))

    # HOLD CHAINS
    out.append("Hold chains\n-----------\n")
    chains = {}
    for corner in CORNERS:
        for record in sessions[f"func_{corner}"]["chain"]:
            top, start, cells, ends, delay, end, stages = record
            chains.setdefault(top, {"start": start, "cells": int(cells), "ends": int(ends), "end": end,
                                    "stages": stages, "delay": {}})["delay"][corner] = float(delay)
    long_chains = sorted((top for top, chain in chains.items()
                          if chain["delay"].get("slow_1p08V_125C", 0) > CHAIN_LEAST),
                         key=lambda top: -chains[top]["delay"]["slow_1p08V_125C"])
    checks = collections.defaultdict(dict)
    for name, session in sessions.items():
        for record in session["check"]:
            checks[record[0]][name] = record[1:]

    # Chains alike up to bit indices, and asked for by the same check, share a row.
    groups = collections.OrderedDict()
    for top in long_chains:
        chain = chains[top]
        worst = None
        signoff_view = {}
        mode_worst = {}
        for name in sorted(sessions):
            mode = name.split("_", 1)[0]
            record = checks[top].get(name)
            if record is None:
                signoff_view.setdefault(mode, []).append("not searched")
                continue
            if record[0] == "none":
                signoff_view.setdefault(mode, []).append("not timed")
                continue
            without = float(record[4])
            signoff_view.setdefault(mode, []).append(without)
            if worst is None or without < float(worst[1][4]):
                worst = (name, record)
            if without < 0 and (mode not in mode_worst or without < float(mode_worst[mode][4])):
                mode_worst[mode] = record
        summary = {}
        for mode, values in signoff_view.items():
            numbers = [value for value in values if not isinstance(value, str)]
            summary[mode] = (f"{min(numbers):+.2f}" if numbers else values[0])
        if worst is not None and float(worst[1][4]) < 0:
            name, record = worst
            mode, corner = name.split("_", 1)
            role, slack, in_chain, on_path, without, start, end, start_clock, end_clock, _paths = record
            timed, exempt = constraint_lines(f"{args.sdc_dir}/sla_{mode}.sdc", start, start_clock, end_clock)
            asked = (f"{role}, {start_clock} to {end_clock}, {mode} at {corner}: {literal(bits(start))} to "
                     f"{literal(bits(end))}, {float(on_path):.2f} ns of hold cells on the path, "
                     f"{float(without):+.2f} ns without them")
            parts = []
            for other, other_record in sorted(mode_worst.items()):
                other_start, other_clocks = other_record[5], other_record[7:9]
                timed, exempt = constraint_lines(f"{args.sdc_dir}/sla_{other}.sdc", other_start, *other_clocks)
                part = ", ".join(timed) or "no line found"
                if other_clocks[0] != other_clocks[1] and not exempt:
                    part += f" (no set_false_path -hold from {other_clocks[0]} to {other_clocks[1]})"
                parts.append(part)
            cited = "; ".join(parts)
            for other in ("func", "shift"):
                if summary.get(other) == "not timed":
                    _timed, exempt = constraint_lines(f"{args.sdc_dir}/sla_{other}.sdc", start, start_clock,
                                                      end_clock)
                    if exempt:
                        summary[other] = f"not timed ({', '.join(exempt)})"
            signature = (role, start_clock, end_clock, mode, bits(start), bits(end))
        else:
            asked = "no check (met without hold cells in every mode)"
            cited = ""
            signature = ("none",)
        needed = [mode for mode in ("func", "shift") if summary.get(mode, "").startswith("-")]
        key = (bits(chain["end"]), signature)
        group = groups.setdefault(key, {"chains": [], "asked": asked, "cited": cited, "summary": summary,
                                        "needed": needed})
        group["chains"].append(top)
        group["needed"] = sorted(set(group["needed"]) | set(needed))
        for mode, text in summary.items():
            if text.startswith(("-", "+")) and group["summary"].get(mode, "").startswith(("-", "+")):
                group["summary"][mode] = f"{min(float(text), float(group['summary'][mode])):+.2f}"
    out.append(f"A hold chain is a run of hold cells in series, from the net of the original driver to the "
               f"first pin that is not a hold cell. Hold cells are those that hold repair inserted or turned "
               f"into delay cells ({buffers['hold_cells']}). Of {len(chains)} chains, {len(long_chains)} insert "
               f"more than {CHAIN_LEAST} ns at the slow corner. Delays are the cells' and wires' minimum "
               f"delays on the slowest branch, without derates. Chains alike up to bit indices share a row.\n")
    rows = []
    for (end, _signature), group in groups.items():
        tops = group["chains"]
        start = chains[tops[0]]["start"]
        delays = [[chains[top]["delay"].get(corner, 0) for top in tops] for corner in CORNERS]
        rows.append([", ".join(literal(top) for top in tops[:3]) + (f" and {len(tops) - 3} more" if len(tops) > 3
                                                                    else ""),
                     literal(start), literal(end), "/".join(sorted({str(chains[top]["cells"]) for top in tops})),
                     ", ".join(sorted({chains[top]["stages"] for top in tops}))]
                    + [span(values) for values in delays])
    out.append(table(f"Hold chains over {CHAIN_LEAST} ns", ["chains", "start", "end", "cells", "inserted at",
                                                            "slow (ns)", "typ (ns)", "fast (ns)"], rows))
    out.append("Each chain was searched for its worst minimum-delay paths in every mode and corner: func and "
               "shift are the sign-off constraints, flow those that placement and routing repaired against. The "
               "check that asked for a chain is the one with the least slack once the delay of all hold cells "
               "on its path is taken out, with the constraints' derates. The func and shift columns give that "
               "slack in the sign-off modes (negative: sign-off needs the delay). A shared row shows the path of its "
               "first chain and the least slack of all its chains.\n")
    rows = []
    for group in groups.values():
        first = group["chains"][0]
        rows.append([literal(first) + (f" ({len(group['chains'])})" if len(group["chains"]) > 1 else ""),
                     group["asked"], group["cited"], group["summary"].get("func", ""),
                     group["summary"].get("shift", ""), ", ".join(group["needed"]) or "no"])
    out.append(table("What asked for each chain", ["chains", "asked for by", "timed by", "func (ns)",
                                                   "shift (ns)", "needed at sign-off"], rows))

    # POWER
    out.append("Power\n-----\n")
    activity = typical["activity"][0]
    groups = {record[0]: [float(value) for value in record[1:]] for record in typical["power_group"]}
    measured = groups["total"][3]
    out.append(f"Power at typ_1p20V_25C in mode func, with the activity of {literal(activity[0])} on "
               f"{number(int(activity[1]))} of {number(int(activity[2]))} pins. The total is {measured:.1f} mW "
               f"against sign-off's {signoff['power_mw']:.1f} mW ({measured - signoff['power_mw']:+.1f} mW). "
               f"Sign-off reads its own extraction; this session the SPEF beside the netlist.\n")
    signoff_groups = {"sequential": "sequential_power_mw", "combinational": "combinational_power_mw",
                      "clock": "clock_power_mw", "macro": "macro_power_mw", "total": "power_mw"}
    names = {"clock": "clock network", "sequential": "registers", "combinational": "combinational",
             "macro": "macros (SRAM)", "pad": "pads", "total": "total"}
    rows = []
    for group in ["clock", "sequential", "combinational", "macro", "total"]:
        internal, switching, leakage, whole = groups[group]
        rows.append([names[group], f"{internal:.2f}", f"{switching:.2f}", f"{leakage:.3f}", f"{whole:.2f}",
                     f"{signoff[signoff_groups[group]]:.2f}"])
    out.append(table("Power by group (mW)", ["group", "internal", "switching", "leakage", "total",
                                             "sign-off total"], rows))
    rows = [[record[0], number(int(record[1]))] + [f"{float(value):.2f}" for value in record[2:]]
            for record in typical["power_part"]]
    out.append(table("Parts of the groups (mW)", ["part", "cells", "internal", "switching", "leakage", "total"],
                     rows))

    # REGISTERS THAT HOLD BY AN ENABLE
    estimates = typical.get("gating_estimate", [])
    if not estimates or estimates[-1][0] != "all":
        fail("the power session gave no estimate for registers that hold by an enable")
    share = typical.get("clock_share", [])
    if len(share) != 1:
        fail("the power session gave no clock share of a register's power")
    out.append("Registers on ``clk`` that no clock gate serves but that hold their value by a multiplexer on their "
               "own output: their clock pins switch in every cycle. Behind a gate on the same enable they would "
               "switch only in the cycles that load, which the select's duty in the workload gives. The timer "
               "takes a clock pin's activity from its clock, so the clock's share of a register's power is the "
               f"median internal power of the {number(int(share[0][0]))} registers whose data and output stand "
               f"still in the workload: {float(share[0][1]):.2f} uW. The estimate takes that share off each "
               "register for the cycles in which it holds, and adds one gate for every eight registers at the "
               "mean power of the layout's clock gates; the multiplexers that gates would make needless are left "
               "in. It is an estimate for a change of the RTL, not a layout.\n")
    rows = []
    for unit, count, gates, now, gated in sorted(estimates[:-1], key=lambda row: -float(row[3])):
        rows.append([literal(unit), number(int(count)), number(int(gates)), f"{float(now):.2f}",
                     f"{float(gated):.2f}", f"{float(now) - float(gated):.2f}"])
    unit, count, gates, now, gated = estimates[-1]
    rows.append(["**all**", f"**{number(int(count))}**", f"**{number(int(gates))}**", f"**{float(now):.2f}**",
                 f"**{float(gated):.2f}**", f"**{float(now) - float(gated):.2f}**"])
    out.append(table("Registers that hold by an enable without a clock gate (mW)",
                     ["unit", "registers", "gates", "now", "behind gates", "saving"], rows))

    # CLOCK
    out.append("Clock tree\n----------\n")
    out.append("Arrivals are taken from the clock edge at the port, with the derates at 1 and midway between "
               "early and late. Insertion is the latest arrival at a register clock pin, skew the spread over "
               "all of them. SRAM clock pins are counted apart.\n")
    rows = []
    for corner in CORNERS:
        session = sessions[f"func_{corner}"]
        sinks = {(record[0], record[1]): record[2:] for record in session["clock_sinks"]}
        flop = sinks.get(("clk", "flop"))
        sram = sinks.get(("clk", "sram"))
        if flop is None or sram is None:
            fail(f"no clk sinks measured at {corner}")
        lead = session["clock_lead"][0][1] if session["clock_lead"] else ""
        rows.append([corner, flop[0], flop[1], flop[2], flop[3], flop[4], sram[1], sram[3], lead])
    out.append(table("Clock clk at the register clock pins (ns)", ["corner", "registers", "min", "mean",
                                                                    "insertion", "skew", "SRAM min", "SRAM max",
                                                                    "SRAM lead"], rows))
    rows = []
    for corner in CORNERS:
        parts = {record[1]: record[2:] for record in sessions[f"func_{corner}"]["clock_part"]
                 if record[0] == "clk"}
        for part in ["trunk", "gate", "behind_gate", "leaf", "whole"]:
            if part in parts:
                count, low, high, minimum, mean, maximum, per_level = parts[part]
                rows.append([corner, part.replace("_", " "), count, f"{low} to {high}", minimum, mean, maximum,
                             per_level])
    out.append("The trunk runs from the port to a clock gate, or to the input of the cell that drives the "
               "register. Behind a gate come its own levels, and an ungated register has one leaf level.\n")
    out.append(table("Make-up of the clk tree (ns)", ["corner", "part", "registers", "levels", "min", "mean",
                                                      "max", "per level"], rows))
    counts = collections.Counter()
    for record in sessions["func_slow_1p08V_125C"]["clock_cells"]:
        counts[(record[0], record[1], record[2])] = int(record[3])
    rows = [[clock, kind, cell, number(count)] for (clock, kind, cell), count in sorted(counts.items())]
    tree_cells = {clock: sum(count for (name, kind, _cell), count in counts.items() if name == clock and kind == "tree")
                  for clock in ("clk", "reg_clk")}
    rows.append(["**both**", "tree", "", f"**{number(sum(tree_cells.values()))}**"])
    out.append(table("Clock tree cells by type", ["clock", "kind", "cell", "cells"], rows))
    named = collections.Counter()
    for clock, prefix, stage, count in buffers["clock_names"]:
        named[f"{prefix} ({clock})"] += count
    out.append("By name, the tree cells are " + ", ".join(f"{literal(name)} {number(count)}" for name, count
                                                           in sorted(named.items())) + ".\n")
    rows = [[literal(record[0]), record[1], record[2], record[3], record[4]]
            for record in sessions["func_slow_1p08V_125C"]["sram_lead"]]
    out.append(table("SRAM clock lead at slow_1p08V_125C (ns)", ["SRAM", "clock pin", "capture flops",
                                                                 "their mean clock", "lead"], rows))
    derated = sessions["func_slow_1p08V_125C"]["clock_derated"][0]
    slow_flop = [record for record in sessions["func_slow_1p08V_125C"]["clock_sinks"]
                 if record[0] == "clk" and record[1] == "flop"][0]
    out.append(f"Sign-off gives clk {signoff['clock_latency_ns']:.3f} ns of latency and "
               f"{signoff['clock_skew_ns']:.3f} ns of skew. Its latency matches the mean late arrival over the "
               f"clk registers with the constraints' 5% derate ({derated[4]} ns here), not the latest arrival, "
               f"and its skew the spread of those late arrivals ({derated[6]} ns here), which the derate widens. "
               f"Without derates the mean is {slow_flop[4]} ns, the insertion {slow_flop[5]} ns and the skew "
               f"{slow_flop[6]} ns.\n")
    rows = []
    for corner in CORNERS:
        key = f"clock_arrival_clk_func_{corner}_ns"
        flop = [record for record in sessions[f"func_{corner}"]["clock_sinks"]
                if record[0] == "clk" and record[1] == "flop"][0]
        rows.append([corner, f"{signoff[key]:.3f}" if key in signoff else "not given", flop[4], flop[5]])
    out.append(table("Clock arrival against sign-off (ns)", ["corner", "sign-off clock arrival", "mean here",
                                                             "insertion here"], rows))

    # LAYOUT
    out.append("Utilization and wire length\n----------------------------\n")
    rows = [["core area (um2)", number(layout["core_area_um2"]), ""],
            ["standard cells, without fill and decap (um2)", number(layout["cell_area_um2"]), ""],
            ["macros (um2)", number(layout["macro_area_um2"]), ""],
            ["utilization (%)", f"{layout['utilization_pct']:.2f}", f"{signoff.get('utilisation_pct', 0):.2f}"],
            ["standard cells in the rows (%)", f"{layout['row_utilization_pct']:.2f}", ""],
            ["wire length (um)", number(layout["wire_um"]), number(signoff.get("wire_length_um", 0))]]
    for layer, length in layout["wire_by_layer_um"].items():
        key = f"wire_length_{layer}_um"
        rows.append([f"wire on {layer} (um)", number(length), number(signoff[key]) if key in signoff else ""])
    out.append(table("Utilization and wire length from the DEF", ["figure", "measured", "sign-off"], rows))

    with open(args.out, "w") as handle:
        handle.write("\n".join(out))
    print(f"measure report: {args.out}")


if __name__ == "__main__":
    main()
