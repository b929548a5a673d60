#!/usr/bin/env python3
"""Input wires of the timing model, written by make views (flow/views.tcl calls it).

The timer carries an ideal ramp from an input port through the port's wire by adding about 1.39 Elmore
delays of the wire to the slew, while the same wire behind a driving cell, as the block is timed at sign-off
and as the top times the model's pin, grows the slew by a few ps only. A timing model written from the port
therefore reads a slower edge at the first cell than the block does (scan_in[2] of release 1.2: 585 ohm and
0.093 pF, 0.303 ns at the port, 0.339 ns at the delay cell against 0.309 ns in the block).

So the model's input arcs are written from the first cell: the session times the model with the input
ports' wires made free of resistance (capacitance kept, so the model's pin capacitance is unchanged),
and this script then adds each port's wire delay, as the timer computed it on the extracted wire with
its derates, back into the port's check arcs: the latest delay to a timed load into the setup arcs, the
earliest out of the hold arcs.

  spef: copy a SPEF with the resistance of the named input ports' nets set to 1 mohm
  lib:  add the wire delays of a table (port max_rise max_fall min_rise min_fall, ns) to a Liberty model
"""
import argparse
import re
import sys

FREE_OHM = "0.001"


def fail(message):
    sys.exit(f"port_wires: {message}")


def spef_free(args):
    ports = set(open(args.ports).read().split())
    if not ports:
        fail(f"{args.ports} names no port")
    names = {}
    seen = set()
    changed = 0
    out = []
    section = None
    net_is_port = False
    with open(args.input) as handle:
        for line in handle:
            text = line.rstrip("\n")
            word = text.split(" ", 1)[0]
            if word == "*NAME_MAP":
                section = "map"
            elif word == "*D_NET":
                section = "conn"
                net_is_port = False
            elif word in ("*CONN", "*CAP"):
                section = word[1:].lower()
            elif word == "*RES":
                section = "res"
            elif word == "*END":
                section = None
            elif section == "map" and word.startswith("*") and " " in text:
                key, value = text.split(" ", 1)
                names[key] = value.strip()
            elif section == "conn" and word == "*P":
                fields = text.split()
                if len(fields) < 3:
                    fail(f"unparsed line in {args.input}: {text}")
                name = names.get(fields[1], fields[1])
                if name in ports and fields[2] == "I":
                    net_is_port = True
                    seen.add(name)
            elif section == "res" and net_is_port and text.strip():
                fields = text.split()
                if len(fields) != 4:
                    fail(f"unparsed resistor in {args.input}: {text}")
                fields[3] = FREE_OHM
                text = " ".join(fields)
                changed += 1
            out.append(text)
    missing = sorted(ports - seen)
    if missing:
        fail(f"{len(missing)} ports have no input net in {args.input}, first {missing[0]}")
    with open(args.output, "w") as handle:
        handle.write("\n".join(out) + "\n")
    print(f"port_wires: {len(seen)} input wires, {changed} resistors set to {FREE_OHM} ohm in {args.output}")


def read_wires(path):
    wires = {}
    for number, line in enumerate(open(path), 1):
        fields = line.split()
        if not fields:
            continue
        if len(fields) != 6 or fields[0] != "port":
            fail(f"unparsed line {number} of {path}: {line.strip()}")
        try:
            values = [float(value) for value in fields[2:]]
        except ValueError:
            fail(f"unparsed line {number} of {path}: {line.strip()}")
        if any(value < 0 or value > 1.0 for value in values):
            fail(f"wire delay out of range on line {number} of {path}: {line.strip()}")
        wires[fields[1]] = dict(zip(("max_rise", "max_fall", "min_rise", "min_fall"), values))
    if not wires:
        fail(f"{path} holds no wire")
    return wires


def number_text(value):
    text = f"{value:.5f}".rstrip("0").rstrip(".")
    return "0" if text in ("-0", "") else text


def shift_values(text, delta):
    def shift(match):
        return number_text(float(match.group(0)) + delta)
    return re.sub(r"-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?", shift, text)


def lib_add(args):
    wires = read_wires(args.wires)
    lines = open(args.input).read().split("\n")
    out = []
    pin = None
    pin_depth = 0
    depth = 0
    timing_type = None
    table = None
    in_values = False
    shifted = {}
    done = set()
    unmoved = set()
    group = 0
    for line in lines:
        stripped = line.strip()
        match = re.match(r'pin\("?([^")]+)"?\)\s*\{', stripped)
        if match and pin is None:
            pin = match.group(1)
            pin_depth = depth
        if pin is not None and pin not in wires and re.match(r"timing_type\s*:\s*(setup|hold)_", stripped):
            unmoved.add(pin)
        if pin in wires:
            if stripped.startswith("timing()"):
                timing_type = None
                group += 1
            kind = re.match(r"timing_type\s*:\s*(\w+)\s*;", stripped)
            if kind:
                timing_type = kind.group(1)
                if timing_type not in ("setup_rising", "setup_falling", "hold_rising", "hold_falling"):
                    fail(f"{pin}: arc type {timing_type} on an input with a wire, which this script does not move")
            constraint = re.match(r"(rise|fall)_constraint\s*\(", stripped)
            if constraint:
                if timing_type is None:
                    fail(f"{pin}: a constraint table ahead of its timing_type")
                table = constraint.group(1)
            if stripped.startswith(("cell_rise", "cell_fall", "rise_transition", "fall_transition")):
                fail(f"{pin}: a delay table on an input with a wire, which this script does not move")
            if table and (stripped.startswith("values(") or in_values):
                side = "max" if timing_type.startswith("setup") else "min"
                delta = wires[pin][f"{side}_{table}"]
                # A setup margin grows by the data's late wire delay, a hold margin falls by its early one.
                delta = delta if side == "max" else -delta
                head, sep, rest = line.partition("values(") if not in_values else ("", "", line)
                line = head + sep + shift_values(rest, delta)
                in_values = not stripped.endswith(");")
                if not in_values:
                    key = (pin, group, table)
                    if key in shifted:
                        fail(f"{pin}: two {table} tables under one {timing_type} arc")
                    shifted[key] = delta
                    done.add(pin)
                    table = None
        out.append(line)
        depth += line.count("{") - line.count("}")
        if pin is not None and depth <= pin_depth:
            pin = None
            timing_type = None
            table = None
    if depth != 0:
        fail(f"unbalanced braces in {args.input}")
    if unmoved:
        fail(f"{len(unmoved)} inputs have check arcs but no measured wire, first {sorted(unmoved)[0]}")
    out_lines = "\n".join(out)
    with open(args.output, "w") as handle:
        handle.write(out_lines)
    moved = [wires[name] for name in done]
    largest = max((value["max_rise"] for value in moved), default=0.0)
    print(f"port_wires: {len(shifted)} check tables of {len(done)} inputs moved by their wire delay, "
          f"largest {largest * 1000:.1f} ps, {len(wires) - len(done)} inputs without a check arc, in {args.output}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    sub = parser.add_subparsers(dest="step", required=True)
    spef = sub.add_parser("spef")
    spef.add_argument("--input", required=True)
    spef.add_argument("--ports", required=True, help="file of input port names, one or more a line")
    spef.add_argument("--output", required=True)
    lib = sub.add_parser("lib")
    lib.add_argument("--input", required=True)
    lib.add_argument("--wires", required=True)
    lib.add_argument("--output", required=True)
    args = parser.parse_args()
    spef_free(args) if args.step == "spef" else lib_add(args)


if __name__ == "__main__":
    main()
