#!/usr/bin/env python3
import argparse
import re
import sys

TOKEN = re.compile(r'''
    (?P<space>\s+|\\\n|/\*.*?\*/|//[^\n]*)
  | (?P<string>"(?:[^"\\]|\\.|\\\n)*")
  | (?P<symbol>[{}():;,])
  | (?P<word>[^\s{}():;,"]+)
''', re.S | re.X)


class Span:
    def __init__(self, kind, args, start, parent):
        self.kind = kind
        self.args = args
        self.start = start
        self.end = None
        self.attrs = {}
        self.children = []
        self.parent = parent


def liberty_spans(text):
    """Groups of a Liberty file with their character spans."""
    root = Span("file", [], 0, None)
    current = root
    items = [(match.lastgroup, match.group(), match.start(), match.end())
             for match in TOKEN.finditer(text) if match.lastgroup != "space"]
    index = 0
    while index < len(items):
        kind, word, start, end = items[index]
        if word == "}":
            current.end = end
            current = current.parent
            index += 1
            continue
        if index + 1 < len(items) and items[index + 1][1] == ":":
            value = []
            index += 2
            while items[index][1] != ";":
                value.append(items[index][1].strip('"'))
                index += 1
            current.attrs[word] = " ".join(value)
            index += 1
            continue
        if index + 1 < len(items) and items[index + 1][1] == "(":
            args = []
            index += 2
            while items[index][1] != ")":
                if items[index][1] != ",":
                    args.append(items[index][1].strip('"'))
                index += 1
            index += 1
            if index < len(items) and items[index][1] == "{":
                group = Span(word, args, start, current)
                current.children.append(group)
                current = group
                index += 1
            elif index < len(items) and items[index][1] == ";":
                index += 1
            continue
        raise ValueError(f"unreadable Liberty text at offset {start}")
    if current is not root:
        raise ValueError("unbalanced braces")
    return root


def walk(span):
    yield span
    for child in span.children:
        yield from walk(child)


def scan_pins(cell):
    """(enable pin, scan input pin) from the cell's test_cell group, or None."""
    tests = [child for child in cell.children if child.kind == "test_cell"]
    if not tests:
        return None
    roles = {}
    for pin in tests[0].children:
        if pin.kind == "pin":
            roles[pin.attrs.get("signal_type")] = pin.args[0]
    if "test_scan_enable" not in roles or "test_scan_in" not in roles:
        raise ValueError(f"{cell.args[0]}: test_cell without scan enable and scan input")
    return roles["test_scan_enable"], roles["test_scan_in"]


def whole_lines(text, start, end):
    line_start = text.rfind("\n", 0, start) + 1
    if text[line_start:start].strip():
        line_start = start
    line_end = text.find("\n", end)
    line_end = len(text) if line_end < 0 or text[end:line_end].strip() else line_end + 1
    return line_start, line_end


def make_view(args):
    text = open(args.liberty, encoding="utf-8", errors="replace").read()
    root = liberty_spans(text)
    library = next(child for child in root.children if child.kind == "library")
    approved = {line.strip() for line in open(args.approved) if line.strip()}
    cells = [cell for cell in library.children
             if cell.kind == "cell" and cell.args[0] in approved and scan_pins(cell)]
    if not cells:
        raise ValueError(f"no approved scan flop in {args.liberty}")

    edits = []
    table = []
    for cell in cells:
        pins = scan_pins(cell)
        scan = re.compile(r"\b(" + "|".join(pins) + r")\b")
        table.append(f"{cell.args[0]} {pins[0]} {pins[1]}")
        for group in walk(cell):
            if group is cell:
                continue
            named = " ".join(group.attrs.get(key, "") for key in ("related_pin", "when", "sdf_cond"))
            if (group.kind == "pin" and group.args[0] in pins) or group.kind == "test_cell" or scan.search(named):
                edits.append((*whole_lines(text, group.start, group.end), ""))
            elif group.kind == "ff" and group.parent is cell:
                body = text[group.start:group.end]
                state = re.search(r'next_state\s*:\s*"([^"]*)"', body)
                data = state and re.search(r"!\s*" + pins[0] + r"\s*\*\s*(\w+)", state.group(1).replace(" ", ""))
                if not data:
                    raise ValueError(f"{cell.args[0]}: no functional data pin in its next_state")
                edits.append((group.start + state.start(), group.start + state.end(),
                              f'next_state : "{data.group(1)}"'))

    # Drop nested edits: a group inside a removed one goes with it.
    edits.sort()
    kept = []
    for edit in edits:
        if kept and edit[0] < kept[-1][1]:
            continue
        kept.append(edit)
    for start, end, replacement in reversed(kept):
        text = text[:start] + replacement + text[end:]

    with open(args.out, "w") as out:
        out.write(f"/* Generated by scripts/scan_flops.py from {args.liberty}: scan flops without scan pins */\n")
        out.write(text)
    with open(args.pins, "w") as out:
        out.write("".join(line + "\n" for line in table))
    print(f"wrote {args.out}: {len(cells)} scan flops shown without scan pins; pins in {args.pins}")
    return 0


INSTANCE = re.compile(r"^\s*(?P<cell>[A-Za-z_][\w$]*)\s+(?P<name>\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
PIN = re.compile(r"^(?P<indent>\s*)\.(?P<pin>\w+)\((?P<net>.*)\)(?P<comma>,?)\s*$")
DECLARATION = re.compile(r"^\s*(?P<kind>input|output|inout|wire)\b(?P<range>\s*\[[^]]*\])?\s*(?P<names>.*);\s*$")


def read_instances(lines):
    """Split a flat netlist into plain lines and instance blocks {cell, name, pins: [[pin, net]]}."""
    items = []
    index = 0
    while index < len(lines):
        match = INSTANCE.match(lines[index])
        if not match or match.group("cell") in ("module", "input", "output", "inout", "wire", "assign"):
            items.append(lines[index])
            index += 1
            continue
        pins = []
        index += 1
        while not re.match(r"^\s*\);\s*$", lines[index]):
            pin = PIN.match(lines[index])
            if not pin:
                raise ValueError(f"line {index + 1}: unexpected text in instance {match.group('name')}")
            pins.append([pin.group("pin"), net_items(pin.group("net"))])
            index += 1
        items.append({"cell": match.group("cell"), "name": match.group("name"), "pins": pins})
        index += 1
    return items


def net_items(expression):
    """The bits of a connection: one net, or the parts of a concatenation."""
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        return [part.strip() for part in re.findall(r"\\\S+\s|[^,\s]+", expression[1:-1])]
    return [expression]


def net_text(items):
    # An escaped name ends at white space, so it keeps a blank before the next symbol.
    words = [item + " " if item.startswith("\\") else item for item in items]
    return words[0] if len(words) == 1 else "{ " + ", ".join(words) + " }"


def write_instance(block):
    connections = [f"    .{pin}({net_text(items)})" for pin, items in block["pins"]]
    return [f"  {block['cell']} {block['name']} ("] + [",\n".join(connections)] + ["  );"]


def tie_pins(args):
    pins = {}
    for line in open(args.pins):
        cell, enable, scan_in = line.split()
        pins[cell] = (enable, scan_in)
    ties = {"0": tuple(args.tie_low), "1": tuple(args.tie_high)}
    tie_values = {cell: value for value, (cell, _) in ties.items()}

    lines = open(args.netlist).read().split("\n")
    if sum(1 for line in lines if re.match(r"\s*module\b", line)) != 1:
        raise ValueError(f"{args.netlist}: expected one flat module")
    items = read_instances(lines)

    ports = set()
    for item in items:
        if isinstance(item, str):
            declaration = DECLARATION.match(item)
            if declaration and declaration.group("kind") != "wire":
                ports.update(name.strip() for name in declaration.group("names").split(","))

    # Constant nets: the outputs of tie cells, unless a tie drives an output port of its own.
    constant = {}
    old_ties = set()
    for item in items:
        if isinstance(item, dict) and item["cell"] in tie_values:
            net = item["pins"][0][1][0]
            base = net.split("[")[0]
            if base in ports:
                continue
            constant[net] = tie_values[item["cell"]]
            old_ties.add(item["name"])

    # Scan enable and scan input of every scan flop read 0.
    flops = 0
    for item in items:
        if isinstance(item, dict) and item["cell"] in pins:
            connected = {pin for pin, _ in item["pins"]}
            for pin in pins[item["cell"]]:
                if pin in connected:
                    raise ValueError(f"{item['name']} already has pin {pin} connected")
                item["pins"].append([pin, ["1'b0"]])
            flops += 1
    if flops == 0:
        raise ValueError(f"{args.netlist}: no scan flops found")

    # Every constant load gets a tie cell shared by at most fanout pins.
    counts = {"0": 0, "1": 0}
    for item in items:
        if isinstance(item, str):
            if re.match(r"\s*assign\b", item) and any(re.search(re.escape(net) + r"(?![\w\[])", item) for net in constant):
                raise ValueError(f"a constant net is assigned: {item.strip()}")
            continue
        if item["name"] in old_ties:
            continue
        for pin in item["pins"]:
            for place, net in enumerate(pin[1]):
                value = constant.get(net) or {"1'b0": "0", "1'b1": "1"}.get(net)
                if value is None:
                    continue
                pin[1][place] = f"tie_{'low' if value == '0' else 'high'}_{counts[value] // args.fanout}"
                counts[value] += 1

    new_ties = []
    for value, (cell, pin) in ties.items():
        word = "low" if value == "0" else "high"
        for number in range((counts[value] + args.fanout - 1) // args.fanout):
            new_ties.append((f"tie_{word}_{number}", f"  {cell} tie_{word}_cell_{number} (.{pin}(tie_{word}_{number}));"))

    output = []
    declared = False
    for item in items:
        if isinstance(item, str):
            declaration = DECLARATION.match(item)
            if declaration and declaration.group("kind") == "wire" and declaration.group("names").strip() in constant:
                continue
            if re.match(r"\s*endmodule\b", item):
                output.extend(instance for _, instance in new_ties)
            output.append(item)
            continue
        if not declared:
            output.extend(f"  wire {net};" for net, _ in new_ties)
            declared = True
        if item["name"] not in old_ties:
            output.extend(write_instance(item))

    with open(args.out, "w") as out:
        out.write("\n".join(output))
    cells = sum((count + args.fanout - 1) // args.fanout for count in counts.values())
    print(f"scan pins of {flops} flops tied low; {len(old_ties)} shared tie cells replaced by {cells}, "
          f"{counts['0']} low and {counts['1']} high loads, at most {args.fanout} a cell")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Map registers onto scan flops with their scan pins tied.")
    commands = parser.add_subparsers(dest="command", required=True)

    view = commands.add_parser("view", help="Liberty copy in which scan flops look like plain flops")
    view.add_argument("--liberty", required=True)
    view.add_argument("--approved", required=True, help="approved cells; its scan flops are shown")
    view.add_argument("--out", required=True)
    view.add_argument("--pins", required=True, help="table of cell, scan enable and scan input")

    tie = commands.add_parser("tie", help="tie scan pins low and share tie cells up to a fanout")
    tie.add_argument("--netlist", required=True)
    tie.add_argument("--pins", required=True)
    tie.add_argument("--tie-low", nargs=2, default=["sg13g2_tielo", "L_LO"])
    tie.add_argument("--tie-high", nargs=2, default=["sg13g2_tiehi", "L_HI"])
    tie.add_argument("--fanout", type=int, default=8)
    tie.add_argument("--out", required=True)

    args = parser.parse_args()
    try:
        return make_view(args) if args.command == "view" else tie_pins(args)
    except (OSError, ValueError, StopIteration) as error:
        print(f"error: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
