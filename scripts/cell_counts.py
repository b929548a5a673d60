#!/usr/bin/env python3
import argparse
import os
import re
import sys
from collections import Counter, defaultdict

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from audit_cells import read_netlist  # noqa: E402
from cell_list import classify, parse_liberty, pins_of  # noqa: E402


def cell_kinds(liberty_files):
    """{cell: kind} with kind buffer, tie, register, clock gate or logic."""
    kinds = {}
    for path in liberty_files:
        for cell in parse_liberty(path).children("cell"):
            name = cell.args[0]
            if name in kinds:
                continue
            kind, inputs = classify(cell)
            pins = pins_of(cell)
            functions = [pin.attrs.get("function") for pin in pins.values() if pin.attrs.get("direction") == "output"]
            names = [name for name, pin in pins.items() if pin.attrs.get("direction") == "input"]
            if kind == "tie":
                kinds[name] = "tie"
            elif kind == "combinational" and inputs == 1 and functions == [names[0]]:
                kinds[name] = "buffer"
            elif kind in ("flop", "scan flop", "latch"):
                kinds[name] = "register"
            elif kind == "clock gate":
                kinds[name] = "clock gate"
            else:
                kinds[name] = "logic"
    return kinds


def unit_name(module):
    return re.sub(r"(\$\w*|__\w+)$", "", module)


def main():
    parser = argparse.ArgumentParser(description="Count cells of a netlist by module, as logic cells and in all.")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--lib", action="append", required=True, help="standard-cell Liberty")
    parser.add_argument("--macro", action="append", default=[])
    parser.add_argument("--out")
    args = parser.parse_args()

    kinds = cell_kinds(args.lib)
    kinds.update({name: "macro" for name in args.macro})
    modules = read_netlist(args.netlist)
    if args.top not in modules:
        print(f"error: no module {args.top} in {args.netlist}", file=sys.stderr)
        return 2

    # Own cells of each module by kind, then totals with submodules.
    own = {}
    for module, entries in modules.items():
        tally = Counter()
        for kind, cell, _ in entries:
            if kind != "cell" or cell in modules:
                continue
            if cell not in kinds:
                print(f"error: {module} uses {cell}, which no library defines", file=sys.stderr)
                return 2
            tally[kinds[cell]] += 1
        own[module] = tally

    totals = {}

    def total(module):
        if module not in totals:
            tally = Counter(own[module])
            for kind, cell, _ in modules[module]:
                if kind == "cell" and cell in modules:
                    tally.update(total(cell))
            totals[module] = tally
        return totals[module]

    places = Counter()

    def count_places(module):
        places[module] += 1
        for kind, cell, _ in modules[module]:
            if kind == "cell" and cell in modules:
                count_places(cell)

    count_places(args.top)

    def logic(tally):
        return sum(count for kind, count in tally.items() if kind not in ("buffer", "tie"))

    units = defaultdict(lambda: [0, Counter()])
    for module, count in places.items():
        units[unit_name(module)][0] += count
        for _ in range(count):
            units[unit_name(module)][1].update(total(module))

    top = total(args.top)
    lines = [f"{'module':<28} {'instances':>9} {'logic each':>11} {'logic':>9} {'all cells':>10} "
             f"{'registers':>9} {'buffers':>8} {'ties':>6}"]
    for name, (count, tally) in sorted(units.items(), key=lambda item: -logic(item[1][1])):
        lines.append(f"{name:<28} {count:>9} {logic(tally) // count:>11} {logic(tally):>9} "
                     f"{sum(tally.values()):>10} {tally['register']:>9} {tally['buffer']:>8} {tally['tie']:>6}")
    lines.append("")
    lines.append("Counts include submodules, so a module's cells also appear in every module above it.")
    lines.append(f"{args.top}: logic_cells {logic(top)}, all cells {sum(top.values())}, registers {top['register']}, "
                 f"buffers {top['buffer']}, ties {top['tie']}, clock gates {top['clock gate']}, macros {top['macro']}")
    report = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as out:
            out.write(report)
    print(report, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
