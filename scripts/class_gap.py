import argparse
import collections
import csv
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import measure_buffers  # noqa: E402

PHYSICAL = re.compile(r"^sg13g2_(fill|decap|tie)")
LOCKUP = re.compile(r"^scan_lockup")

# Classes whose worst paths are written stage by stage in the report
TOP_CLASSES = 6


def fail(message):
    print(f"class gap: FAIL: {message}")
    sys.exit(1)


def read_tsv(path):
    if not os.path.isfile(path):
        fail(f"cannot read {path}")
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        fail(f"{path}: empty table")
    for number, row in enumerate(rows, 2):
        if None in row or None in row.values():
            fail(f"{path}:{number}: unparsed line")
    return rows


# REPAIR CELLS
# Rebuilt gates: logic cells, not buffers, inverters or delay cells, whose names the setup repair gives
# (rebuffer, split, remap, gain), as the placement picture counts them. Repair inverters: inverters of the
# final netlist that are neither in the synthesized netlist nor in a clock tree, as make measure counts them.
# Any other logic cell that synthesis did not write must be a tie, a filler or the scan lockup flop, so that
# a renamed repair cell fails here and is never dropped from the count.
def cells(arguments):
    groups = measure_buffers.classify(arguments.netlist, arguments.synthesis, arguments.lef)
    final = measure_buffers.Netlist(arguments.netlist, measure_buffers.directions_of(arguments.lef))
    synthesized = measure_buffers.cells_of(arguments.synthesis)
    rows = []
    unknown = []
    for name, cell in sorted(final.cells.items()):
        if groups.get(name) == "repair inverter":
            rows.append((name, "repair inverter"))
        elif measure_buffers.family(cell) != "other" or cell.startswith("RM_") or name in synthesized:
            continue
        elif measure_buffers.named_cause(name) == "by command":
            rows.append((name, "rebuilt gate"))
        elif not (PHYSICAL.match(cell) or LOCKUP.match(name)):
            unknown.append(name)
    if unknown:
        fail(f"{len(unknown)} logic cells of {arguments.netlist} are neither synthesized nor named by a flow step, "
             f"{unknown[0]} first")
    inverters = {name for name, group in rows if group == "repair inverter"}

    # An inverter pair is a repair inverter that a repair inverter drives directly
    pairs = 0
    with open(arguments.out, "w") as handle:
        for name, group in rows:
            driven_by = ""
            if group == "repair inverter":
                driver = final.driver.get(final.input_net(name))
                if driver and driver[0] in inverters:
                    driven_by = driver[0]
                    pairs += 1
            handle.write(f"{name}\t{group}\t{driven_by}\n")
    counts = collections.Counter(group for _name, group in rows)
    by_prefix = collections.Counter((group, measure_buffers.prefix_of(name)) for name, group in rows)
    print(f"class gap: {counts['rebuilt gate']} rebuilt gates, {counts['repair inverter']} repair inverters, "
          f"{pairs} inverters driven by a repair inverter; by name: "
          + ", ".join(f"{group} {prefix} {number}" for (group, prefix), number in sorted(by_prefix.items())))


# TABLES
def first_class_rows(rows, name):
    return sorted((row for row in rows if row["first_class"] == name), key=lambda row: float(row["slack"]))


def class_names(rows):
    names = []
    for row in rows:
        if row["class"] not in names:
            names.append(row["class"])
    return names


# Worst slack of a class: the worst of its own searches among the paths that match it first. A class
# whose searched paths all match an earlier class gets the worst of the search, marked with a star.
def class_worst(rows, name):
    own = [row for row in rows if row["class"] == name]
    if not own:
        return None, ""
    matching = [row for row in own if row["first_class"] == name]
    if matching:
        return min(matching, key=lambda row: float(row["slack"])), ""
    return min(own, key=lambda row: float(row["slack"])), "*"


def synth_stages(table, row):
    key = (row["class"], row["search"], row["rank"])
    if key not in table:
        fail(f"synthesis path {row['rank']} of {row['class']} has no stages")
    return table[key]


def number(value, digits=3):
    return f"{value:+.{digits}f}" if value is not None else "n/a"


def report(arguments):
    base = arguments.dir
    synth = read_tsv(os.path.join(base, "synthesis", "endpoints.tsv"))
    synth_stage_table = collections.defaultdict(list)
    for stage in read_tsv(os.path.join(base, "synthesis", "stages.tsv")):
        synth_stage_table[(stage["class"], stage["search"], stage["rank"])].append(
            (stage["instance"], stage["cell"], float(stage["delay"]), int(stage["fanout"]), float(stage["load"])))
    layouts = {}
    for name in ("placed", "placed_nowire", "resized", "resized_nowire", "final"):
        layouts[name] = read_tsv(os.path.join(base, name, "endpoints.tsv"))
    retimed = {}
    for name in ("placed", "resized"):
        table = read_tsv(os.path.join(base, f"{name}_nowire", "retimed.tsv"))
        retimed[name] = {(row["class"], row["search"], row["rank"]): float(row["slack"]) for row in table}
    repair = read_tsv(os.path.join(base, "final", "repair.tsv"))
    pairs_of = {}
    with open(os.path.join(base, "repair", "cells.txt")) as handle:
        for line in handle:
            name, group, driven_by = line.rstrip("\n").split("\t")
            pairs_of[name] = driven_by

    names = class_names(layouts["placed"])
    repair_class = collections.defaultdict(collections.Counter)
    for row in repair:
        key = row["group"]
        repair_class[row["class"]][key] += 1
        if key == "repair inverter" and pairs_of.get(row["instance"]):
            repair_class[row["class"]]["pair"] += 1

    text = []
    out_rows = []

    # The wire share of a path: its slack without wires less its slack with them, on the same pins
    def wire_loss(row, nowire):
        if row is None or nowire is None:
            return None
        return nowire - float(row["slack"])

    header = ["class", "synthesis", "placed 3_3", "placed 3_4", "final", "gap 3_3", "wire 3_3", "logic 3_3",
              "gap 3_4", "wire 3_4", "logic 3_4", "rebuilt gates", "repair inverters", "inverter pairs"]
    for name in names:
        synth_row, synth_mark = class_worst(synth, name)
        placed_row, placed_mark = class_worst(layouts["placed"], name)
        resized_row, resized_mark = class_worst(layouts["resized"], name)
        final_row, final_mark = class_worst(layouts["final"], name)
        synth_slack = float(synth_row["slack"]) if synth_row else None
        synth_wire = wire_loss(synth_row, float(synth_row["slack_nowire"]) if synth_row and synth_row["slack_nowire"]
                               else None)
        cells = [name]
        for row, mark in ((synth_row, synth_mark), (placed_row, placed_mark), (resized_row, resized_mark),
                          (final_row, final_mark)):
            cells.append(number(float(row["slack"])) + mark if row else "n/a")
        for layout, row in (("placed", placed_row), ("resized", resized_row)):
            if synth_row is None or row is None:
                cells += ["n/a"] * 3
                continue
            gap = synth_slack - float(row["slack"])
            key = (row["class"], row["search"], row["rank"])
            layout_wire = wire_loss(row, retimed[layout].get(key))
            if layout_wire is None or synth_wire is None:
                cells += [number(gap), "n/a", "n/a"]
                continue
            wire = layout_wire - synth_wire
            cells += [number(gap), number(wire), number(gap - wire)]
        counts = repair_class.get(name, collections.Counter())
        cells += [str(counts["rebuilt gate"]), str(counts["repair inverter"]), str(counts["pair"])]
        out_rows.append(cells)
    for extra in sorted(set(repair_class) - set(names)):
        counts = repair_class[extra]
        out_rows.append([extra] + ["n/a"] * 10 + [str(counts["rebuilt gate"]), str(counts["repair inverter"]),
                                                  str(counts["pair"])])
    totals = collections.Counter()
    for counts in repair_class.values():
        totals.update(counts)
    out_rows.append(["all"] + [""] * 10 + [str(totals["rebuilt gate"]), str(totals["repair inverter"]),
                                           str(totals["pair"])])
    text.append("| " + " | ".join(header) + " |")
    text.append("|" + "---|" * len(header))
    for cells in out_rows:
        text.append("| " + " | ".join(cells) + " |")
    text.append("")

    # TWENTY WORST ENDPOINTS PER CLASS
    worst = []
    for name in names:
        rows = first_class_rows(layouts["placed"], name)[:arguments.endpoints]
        if rows:
            worst.append(f"{name}: " + ", ".join(f"{float(row['slack']):+.2f}" for row in rows))
    with open(os.path.join(base, "placed_worst_endpoints.txt"), "w") as handle:
        for name in names:
            for row in first_class_rows(layouts["placed"], name)[:arguments.endpoints]:
                handle.write("\t".join([name, row["slack"], row["start"], row["end"], row["cells"], row["cell_time"],
                                        row["wire_time"], row["length"], row["distance"]]) + "\n")

    # WORST PATHS STAGE BY STAGE
    stage_rows = read_tsv(os.path.join(base, "placed", "stages.tsv"))
    resized_stage_rows = read_tsv(os.path.join(base, "resized", "stages.tsv"))
    ranked = [name for name in names if class_worst(synth, name)[0] is not None
              and class_worst(layouts["placed"], name)[0] is not None]
    ranked.sort(key=lambda name: float(class_worst(layouts["placed"], name)[0]["slack"]))
    detail = []
    for name in ranked[:arguments.top]:
        detail.append(f"### {name}\n")
        for label, rows_all, stages_all in (("placed 3_3", layouts["placed"], stage_rows),
                                             ("placed 3_4", layouts["resized"], resized_stage_rows)):
            rows = first_class_rows(rows_all, name)
            rows = [row for row in rows if int(row["rank"]) <= 5][:arguments.count]
            for row in rows:
                stages = [stage for stage in stages_all if stage["class"] == name and stage["search"] == row["search"]
                          and stage["rank"] == row["rank"]]
                detail.append(f"{label}, slack {float(row['slack']):+.3f} ns, {row['start']} to {row['end']}: "
                              f"{row['cells']} cells {float(row['cell_time']):.2f} ns, wire delay "
                              f"{float(row['wire_time']):.2f} ns, net length {float(row['length']):.0f} um, "
                              f"start to end {float(row['distance']):.0f} um\n")
                detail.append("| cell | type | wire in (ns) | cell (ns) | fanout | net length (um) |")
                detail.append("|---|---|---|---|---|---|")
                for stage in stages:
                    detail.append(f"| {stage['instance']} | {stage['cell']} | {float(stage['wire_in']):.3f} | "
                                  f"{float(stage['cell_delay']):.3f} | {stage['fanout']} | "
                                  f"{float(stage['net_length']):.0f} |")
                detail.append("")
        rows = [row for row in synth if row["class"] == name and row["first_class"] == name][:arguments.count]
        for row in rows:
            stages = synth_stages(synth_stage_table, row)
            total = sum(stage[2] for stage in stages)
            detail.append(f"synthesis, slack {float(row['slack']):+.3f} ns (without wires "
                          f"{row['slack_nowire'] or 'n/a'}), {row['start']} to {row['end_pin']}: "
                          f"{len(stages)} cells {total:.2f} ns\n")
            detail.append("| cell | type | delay with wire (ns) | fanout | load (pF) |")
            detail.append("|---|---|---|---|---|")
            for stage in stages:
                detail.append(f"| {stage[0]} | {stage[1]} | {stage[2]:.3f} | {stage[3]} | {stage[4]:.4f} |")
            detail.append("")

    # MAKE-UP OF EACH CLASS'S WORST PATH
    makeup = ["| class | timing | slack | without wires | wire loss | cells | cell delay | net delay | "
              "largest stage | largest fanout | net length (um) | start to end (um) |",
              "|" + "---|" * 12]
    for name in ranked[:arguments.top]:
        row, _mark = class_worst(synth, name)
        stages = synth_stages(synth_stage_table, row)
        nowire = float(row["slack_nowire"]) if row["slack_nowire"] else None
        largest = max(stages, key=lambda stage: stage[2])
        makeup.append(f"| {name} | synthesis | {float(row['slack']):+.2f} | {number(nowire, 2)} | "
                      f"{number(wire_loss(row, nowire), 2)} | {len(stages)} | "
                      f"{sum(stage[2] for stage in stages):.2f} | (in cells) | {largest[1][7:]} {largest[2]:.2f} | "
                      f"{max(stage[3] for stage in stages)} | n/a | n/a |")
        for label, layout, stages_all in (("placed 3_3", "placed", stage_rows), ("placed 3_4", "resized", resized_stage_rows)):
            row, _mark = class_worst(layouts[layout], name)
            key = (row["class"], row["search"], row["rank"])
            nowire = retimed[layout].get(key)
            stages = [stage for stage in stages_all if stage["class"] == name and stage["search"] == row["search"]
                      and stage["rank"] == row["rank"]]
            largest = max(stages, key=lambda stage: float(stage["cell_delay"]))
            makeup.append(f"| {name} | {label} | {float(row['slack']):+.2f} | {number(nowire, 2)} | "
                          f"{number(wire_loss(row, nowire), 2)} | {row['cells']} | {float(row['cell_time']):.2f} | "
                          f"{float(row['wire_time']):.2f} | {largest['cell'][7:]} {float(largest['cell_delay']):.2f} | "
                          f"{max(int(stage['fanout']) for stage in stages)} | {float(row['length']):.0f} | "
                          f"{float(row['distance']):.0f} |")
    text += makeup + [""]

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(text) + "\n")
        handle.write("\n".join(worst) + "\n\n")
        handle.write("\n".join(detail) + "\n")
    print(f"class gap: tables in {arguments.out}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    listing = commands.add_parser("cells")
    listing.add_argument("--netlist", required=True)
    listing.add_argument("--synthesis", required=True)
    listing.add_argument("--lef", action="append", required=True)
    listing.add_argument("--out", required=True)
    tables = commands.add_parser("report")
    tables.add_argument("--dir", required=True)
    tables.add_argument("--count", type=int, default=3)
    tables.add_argument("--top", type=int, default=TOP_CLASSES)
    tables.add_argument("--endpoints", type=int, default=20)
    tables.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "cells":
        cells(arguments)
    else:
        report(arguments)


if __name__ == "__main__":
    main()
