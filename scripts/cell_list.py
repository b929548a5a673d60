#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import defaultdict

DEFAULT_CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"]
LIBRARY = "sg13g2_stdcell"

TOKEN = re.compile(r'''
    (?P<space>\s+|\\\n|/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.|\\\n)*")
  | (?P<symbol>[{}():;,])
  | (?P<word>[^\s{}():;,"]+)
''', re.S | re.X)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    position = 0
    for match in TOKEN.finditer(text):
        if match.start() != position:
            raise ValueError(f"unreadable Liberty text at offset {position}")
        position = match.end()
        if match.lastgroup != "space":
            yield match.group()
    if position != len(text):
        raise ValueError(f"unreadable Liberty text at offset {position}")


def unquote(word):
    return word[1:-1] if word.startswith('"') and word.endswith('"') else word


def parse_liberty(path):
    stream = list(tokens(open(path, encoding="utf-8", errors="replace").read())) + ["}"]
    index = 0

    def expect(symbol):
        nonlocal index
        if stream[index] != symbol:
            raise ValueError(f"{path}: expected '{symbol}' near token {index}, found '{stream[index]}'")
        index += 1

    def body(group):
        nonlocal index
        while stream[index] != "}":
            name = stream[index]
            index += 1
            if stream[index] == ":":
                index += 1
                value = []
                while stream[index] != ";":
                    value.append(unquote(stream[index]))
                    index += 1
                index += 1
                group.attrs[name] = " ".join(value)
            elif stream[index] == "(":
                index += 1
                args = []
                while stream[index] != ")":
                    if stream[index] != ",":
                        args.append(unquote(stream[index]))
                    index += 1
                index += 1
                if stream[index] == "{":
                    index += 1
                    child = Group(name, args)
                    body(child)
                    expect("}")
                    group.groups.append(child)
                else:
                    if stream[index] == ";":
                        index += 1
                    group.attrs.setdefault(name, " ".join(args))
            else:
                raise ValueError(f"{path}: unexpected '{stream[index]}' after '{name}'")

    top = Group("file", [])
    body(top)
    if index != len(stream) - 1:
        raise ValueError(f"{path}: text after the library group")
    libraries = top.children("library")
    if len(libraries) != 1:
        raise ValueError(f"{path}: expected one library group")
    return libraries[0]


def pins_of(cell):
    pins = {}
    for pin in cell.children("pin"):
        for name in pin.args:
            pins[name] = pin
    for bus in cell.children("bus") + cell.children("bundle"):
        for pin in bus.children("pin"):
            for name in pin.args:
                pins[name] = pin
        if bus.args and "direction" in bus.attrs:
            pins[bus.args[0]] = bus
    return pins


def classify(cell):
    """Return (kind, input count) of one Liberty cell."""
    attrs = cell.attrs
    pins = pins_of(cell)
    inputs = [name for name, pin in pins.items() if pin.attrs.get("direction") == "input"]
    outputs = [name for name, pin in pins.items() if pin.attrs.get("direction") in ("output", "inout")]
    functions = [pins[name].attrs.get("function", "") for name in outputs]

    if attrs.get("is_filler_cell") == "true":
        return "fill", len(inputs)
    if attrs.get("is_decap_cell") == "true":
        return "decap", len(inputs)
    if any(pins[name].attrs.get("driver_type") == "bus_hold" for name in outputs):
        return "bus keeper", len(inputs)
    if "clock_gating_integrated_cell" in attrs:
        return "clock gate", len(inputs)
    if cell.children("ff") or cell.children("ff_bank"):
        return ("scan flop" if cell.children("test_cell") else "flop"), len(inputs)
    if cell.children("latch") or cell.children("latch_bank"):
        return "latch", len(inputs)
    if cell.children("statetable"):
        raise ValueError(f"{cell.args[0]}: state table outside a clock gate")
    if not outputs and len(inputs) == 1:
        return "antenna", len(inputs)
    if outputs and not inputs and all(function in ("0", "1") for function in functions):
        return "tie", len(inputs)
    if outputs and all(functions):
        return "combinational", len(inputs)
    raise ValueError(f"{cell.args[0]}: cannot classify")


def family_of(name):
    match = re.fullmatch(r"(.+)_(\d+)", name)
    return (match.group(1), int(match.group(2))) if match else (name, None)


def decide(cells):
    """Return {name: (approved, reason)} for {name: (kind, inputs)}."""
    drives = defaultdict(list)
    for name in cells:
        family, drive = family_of(name)
        if drive is not None:
            drives[family].append(drive)

    decisions = {}
    for name, (kind, inputs) in sorted(cells.items()):
        family, drive = family_of(name)
        smallest = drive is not None and len(drives[family]) > 1 and drive == min(drives[family])
        if kind in ("fill", "decap", "tie", "antenna"):
            decisions[name] = (True, f"{kind} cell, always kept")
        elif kind == "bus keeper":
            decisions[name] = (False, "bus keeper")
        elif kind == "latch":
            decisions[name] = (False, "latch")
        elif kind == "flop":
            decisions[name] = (False, "non-scan flop")
        elif kind == "combinational" and inputs >= 4:
            decisions[name] = (False, f"combinational, {inputs} inputs")
        elif smallest:
            decisions[name] = (False, f"smallest drive of {family}")
        else:
            decisions[name] = (True, kind)
    return decisions


def write_if_changed(path, text):
    # Unchanged lists keep their date, so later stages are not rebuilt for nothing.
    try:
        if open(path).read() == text:
            return
    except OSError:
        pass
    with open(path, "w") as out:
        out.write(text)


def write_list(path, names):
    write_if_changed(path, "".join(name + "\n" for name in names))


def main():
    parser = argparse.ArgumentParser(
        description="Derive the approved standard-cell list from the kit's Liberty.")
    parser.add_argument("--lib-dir", default=os.path.join(
        os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.ref/sg13g2_stdcell/lib"))
    parser.add_argument("--corner", action="append", dest="corners",
                        help="Liberty corner to read (repeat); slow, typ and fast by default")
    parser.add_argument("--out", default="build/cells")
    args = parser.parse_args()
    corners = args.corners or DEFAULT_CORNERS

    # READ EVERY CORNER
    views = {}
    for corner in corners:
        path = os.path.join(args.lib_dir, f"{LIBRARY}_{corner}.lib")
        library = parse_liberty(path)
        views[corner] = {cell.args[0]: classify(cell) for cell in library.children("cell")}
        print(f"read {path}: {len(views[corner])} cells")

    # CORNERS MUST AGREE
    reference = views[corners[0]]
    for corner in corners[1:]:
        if views[corner] != reference:
            names = set(views[corner]) ^ set(reference)
            changed = {name for name in set(views[corner]) & set(reference)
                       if views[corner][name] != reference[name]}
            print(f"error: {corner} differs from {corners[0]}: "
                  f"cells {sorted(names)}, classes {sorted(changed)}", file=sys.stderr)
            return 1
    if not reference:
        print("error: no cells read", file=sys.stderr)
        return 1

    decisions = decide(reference)
    approved = [name for name, (keep, _) in decisions.items() if keep]
    dropped = [name for name, (keep, _) in decisions.items() if not keep]

    # OUTPUTS
    os.makedirs(args.out, exist_ok=True)
    write_list(os.path.join(args.out, "approved.txt"), approved)
    write_list(os.path.join(args.out, "dont_use.txt"), dropped)
    header = f"# Generated by scripts/cell_list.py from {args.lib_dir}\n"
    write_if_changed(os.path.join(args.out, "cells.mk"), header
                     + "export DONT_USE_CELLS += " + " ".join(dropped) + "\n"
                     + "APPROVED_CELLS = " + " ".join(approved) + "\n")
    write_if_changed(os.path.join(args.out, "cells.tcl"), header
                     + "set approved_cells {" + " ".join(approved) + "}\n"
                     + "set dont_use_cells {" + " ".join(dropped) + "}\n")

    # SUMMARY
    lines = [f"{'cell':<24} {'class':<14} {'inputs':>6}  {'list':<8} reason"]
    for name, (keep, reason) in decisions.items():
        kind, inputs = reference[name]
        lines.append(f"{name:<24} {kind:<14} {inputs:>6}  {'kept' if keep else 'dropped':<8} {reason}")
    tally = defaultdict(int)
    for keep, reason in decisions.values():
        if keep:
            tally["kept"] += 1
        elif reason.startswith("combinational"):
            tally["dropped: four or more inputs"] += 1
        else:
            tally["dropped: " + reason.split(" of ")[0]] += 1
    lines.append("")
    lines.append(f"corners read: {', '.join(corners)} (identical cells and classes)")
    lines.append(f"kit cells {len(decisions)}, approved {len(approved)}, dropped {len(dropped)}")
    for reason, count in sorted(tally.items()):
        lines.append(f"  {reason:<32} {count:>3}")
    summary = "\n".join(lines) + "\n"
    write_if_changed(os.path.join(args.out, "summary.txt"), summary)
    print(summary, end="")
    return 0


if __name__ == "__main__":
    sys.exit(main())
