#!/usr/bin/env python3
"""Functional patch between the routed netlist of a release and the netlist synthesized from its changed RTL."""

import argparse
import fnmatch
import hashlib
import json
import re
from collections import defaultdict

# PATTERN SET
# Five blocks of random words: uniform, then biased towards 0 and 1 at two strengths, so that
# wide AND and OR terms also toggle.
BLOCK_BITS = 1024
BLOCKS = 5
WIDTH = BLOCK_BITS * BLOCKS
MASK = (1 << WIDTH) - 1
BUS_BITS = 64                   # widest macro bus
RELIABLE_COUNT = 24             # ones and zeros a signature needs before it may stand for a net

REGISTER_CELLS = ("sg13g2_sdfrbp_",)
CLOCK_GATE_CELLS = ("sg13g2_slgcp_",)
PHYSICAL_CELLS = ("sg13g2_antenna", "sg13g2_fill", "sg13g2_decap", "sg13g2_tap")


def stable_word(name):
    words = []
    for block in range(BLOCKS + 4):
        digest = hashlib.shake_256(f"{block}:{name}".encode()).digest(BLOCK_BITS // 8)
        words.append(int.from_bytes(digest, "little"))
    uniform, second, third, fourth, fifth = words[0], words[1], words[2], words[3], words[4]
    sparse = words[5] & words[6]
    sparser = sparse & words[7] & words[8]
    blocks = [uniform, second & third, fourth | fifth, sparser, ~sparser & ((1 << BLOCK_BITS) - 1)]
    value = 0
    for index, block in enumerate(blocks):
        value |= block << (index * BLOCK_BITS)
    return value


def popcount(value):
    return bin(value).count("1")


def reliable(value):
    ones = popcount(value)
    return RELIABLE_COUNT <= ones <= WIDTH - RELIABLE_COUNT


# LIBERTY FUNCTIONS
def read_liberty(paths):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?(\w+)"?\s*\)\s*\{', text):
            name = match.group(1)
            end = text.find("\n  cell (", match.end())
            end = len(text) if end < 0 else end
            block = text[match.end():end]
            pins = {}
            for pin in re.finditer(r'\bpin\s*\(\s*"?(\w+)"?\s*\)\s*\{', block):
                body = block[pin.end():pin.end() + 4000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', body)
                function = re.search(r'function\s*:\s*"([^"]*)"', body[:body.find("timing") if "timing" in body else 4000])
                if pin.group(1) in pins:
                    continue
                pins[pin.group(1)] = (direction.group(1) if direction else "input", function.group(1) if function else None)
            for bus in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', block):
                body = block[bus.end():bus.end() + 2000]
                direction = re.search(r'direction\s*:\s*"?(\w+)"?', body)
                for bit in range(BUS_BITS):
                    pins[f"{bus.group(1)}[{bit}]"] = (direction.group(1) if direction else "input", None)
            cells[name] = pins
    return cells


def compile_function(expression, inputs):
    python = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    python = re.sub(r"\b1\b", "-1", python)
    arguments = ", ".join(inputs)
    return eval(f"lambda {arguments}: ({python})")


# NETLIST
def net_name(token):
    token = token.strip()
    if token.startswith("\\"):
        token = token[1:].strip()
    return token


def split_connection(text):
    """A pin's connection: one net, or a concatenation listed from its most significant bit."""
    text = text.strip()
    if text.startswith("{"):
        items = re.findall(r"\\\S+\s|[^\s,{}]+", text[1:-1])
        return [net_name(item) for item in items]
    return [net_name(text)] if text else []


def read_netlist(path):
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    header_end = text.index(";", text.index("module")) + 1
    inputs, outputs = [], []
    instances = {}
    statements = {}
    for statement in text[header_end:].split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("wire", "endmodule")):
            continue
        declaration = re.match(r"(input|output|inout)\s*(\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
        if declaration:
            kind, _, high, low, names = declaration.groups()
            for name in names.split(","):
                name = net_name(name)
                bits = [f"{name}[{bit}]" for bit in range(int(low), int(high) + 1)] if high else [name]
                (inputs if kind == "input" else outputs).extend(bits)
            continue
        if statement.startswith("assign"):
            raise SystemExit(f"patch_logic: assign statements are not read: {statement[:80]}")
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"patch_logic: unread statement in {path}: {statement[:80]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", connections):
            nets = split_connection(pin.group(2))
            if len(nets) == 1 and not pin.group(2).strip().startswith("{"):
                pins[pin.group(1)] = nets[0]
            else:
                for index, net in enumerate(nets):
                    pins[f"{pin.group(1)}[{len(nets) - 1 - index}]"] = net
        instances[net_name(name)] = (cell, pins)
        statements[net_name(name)] = statement
    return inputs, outputs, instances, statements


class Netlist:
    def __init__(self, path, liberty, held):
        self.inputs, self.outputs, self.instances, self.statements = read_netlist(path)
        self.liberty = liberty
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, pins) in self.instances.items():
            if cell not in liberty:
                raise SystemExit(f"patch_logic: no Liberty view of {cell} ({name})")
            for pin, net in pins.items():
                direction = liberty[cell].get(pin, ("input", None))[0]
                if direction == "output":
                    if net in self.driver:
                        raise SystemExit(f"patch_logic: {net} has several drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        self.held = held
        self.values = {}
        self.functions = {}

    def kind(self, name):
        cell = self.instances[name][0]
        if cell.startswith(REGISTER_CELLS):
            return "register"
        if cell.startswith(CLOCK_GATE_CELLS):
            return "clock_gate"
        if cell.startswith(PHYSICAL_CELLS):
            return "physical"
        pins = self.liberty[cell]
        if any(direction == "output" and function is None for direction, function in pins.values()):
            return "macro"
        return "gate"

    def source_value(self, net):
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.held:
            return MASK if self.held[net] else 0
        if net not in self.driver:
            if net in self.inputs:
                return stable_word("port:" + net)
            return 0            # undriven nets read 0
        instance, pin = self.driver[net]
        kind = self.kind(instance)
        if kind == "register":
            value = stable_word("register:" + instance)
            return value if pin == "Q" else ~value & MASK
        if kind in ("macro", "clock_gate"):
            return stable_word(f"{kind}:{instance}/{pin}")
        return None

    def value(self, net):
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            source = self.source_value(current)
            if source is not None:
                self.values[current] = source
                stack.pop()
                continue
            instance, pin = self.driver[current]
            cell, pins = self.instances[instance]
            waiting = [pins[input_pin] for input_pin in self.gate_inputs(cell, pin) if pins.get(input_pin) not in self.values]
            waiting = [other for other in waiting if other is not None]
            if waiting:
                stack.extend(waiting)
                if len(stack) > 200000:
                    raise SystemExit(f"patch_logic: loop through {current}")
                continue
            arguments = [self.values[pins[input_pin]] if input_pin in pins else 0 for input_pin in self.gate_inputs(cell, pin)]
            self.values[current] = self.gate_function(cell, pin)(*arguments) & MASK
            stack.pop()
        return self.values[net]

    def gate_inputs(self, cell, pin):
        return [name for name, (direction, _) in self.liberty[cell].items() if direction == "input"]

    def gate_function(self, cell, pin):
        key = (cell, pin)
        if key not in self.functions:
            expression = self.liberty[cell][pin][1]
            self.functions[key] = compile_function(expression, self.gate_inputs(cell, pin))
        return self.functions[key]

    def endpoint_nets(self):
        """Each endpoint (register next state, clock-gate enable, macro input, output port) and the net that feeds it."""
        endpoints = {}
        for name, (cell, pins) in self.instances.items():
            kind = self.kind(name)
            if kind == "register":
                endpoints[f"{name}/D"] = pins.get("D")
                endpoints[f"{name}/RESET_B"] = pins.get("RESET_B")
            elif kind == "clock_gate":
                endpoints[f"{name}/GATE"] = pins.get("GATE")
            elif kind == "macro":
                for pin, (direction, _) in self.liberty[cell].items():
                    if direction == "input" and pin in pins:
                        endpoints[f"{name}/{pin}"] = pins[pin]
        for port in self.outputs:
            endpoints[f"port:{port}"] = port
        return endpoints

    def next_state(self, endpoint, net):
        """A scan register's next state in functional mode: SCE held, so D when it reads 0."""
        if net is None:
            return 0
        name, _, pin = endpoint.rpartition("/")
        if pin == "D" and name in self.instances:
            pins = self.instances[name][1]
            enable = self.value(pins["SCE"]) if "SCE" in pins else 0
            if enable != 0:
                raise SystemExit(f"patch_logic: scan enable of {name} is not held low in functional mode")
        return self.value(net)


SUPPORT_LIMIT = 12


def supports(netlist):
    """Registers, ports and macro pins that each net depends on, or None past SUPPORT_LIMIT."""
    result = {}
    for net in list(netlist.driver):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in result:
                stack.pop()
                continue
            if current in netlist.held or current not in netlist.driver:
                result[current] = frozenset() if current in netlist.held or current.startswith("1'") else frozenset([current])
                stack.pop()
                continue
            instance, pin = netlist.driver[current]
            kind = netlist.kind(instance)
            if kind != "gate":
                result[current] = frozenset([instance if kind == "register" else f"{instance}/{pin}"])
                stack.pop()
                continue
            cell, pins = netlist.instances[instance]
            inputs = [pins[name] for name in netlist.gate_inputs(cell, pin) if name in pins]
            waiting = [other for other in inputs if other not in result]
            if waiting:
                stack.extend(waiting)
                continue
            union = set()
            for other in inputs:
                if result[other] is None:
                    union = None
                    break
                union |= result[other]
            result[current] = None if union is None or len(union) > SUPPORT_LIMIT else frozenset(union)
            stack.pop()
    return result


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


def write_netlist(path, out, old, cells, dead):
    text = re.sub(r"/\*.*?\*/", "", re.sub(r"//[^\n]*", "", open(path).read()), flags=re.S)
    for instance in dead:
        statement = old.statements[instance]
        if text.count(statement + ";") != 1:
            raise SystemExit(f"patch_logic: the statement of {instance} is not unique in {path}")
        text = text.replace(statement + ";", "", 1)
    nets = sorted({connection["new"] for cell in cells for connection in cell["pins"].values() if "new" in connection})
    added = [f"  wire {verilog_name(net)};" for net in nets]
    for cell in cells:
        pins = ", ".join(f".{pin}({verilog_name(connection.get('new') or connection.get('old'))})"
                         for pin, connection in cell["pins"].items())
        added.append(f"  {cell['cell']} {verilog_name(cell['name'])} ({pins});")
    end = text.rindex("endmodule")
    open(out, "w").write(text[:end] + "\n".join(added) + "\n" + text[end:])


def write_tcl(out, cells, dead):
    lines = ["# Generated by eco/patch_logic.py from the two netlists; do not edit.", "set eco_cells {"]
    for cell in cells:
        pins = " ".join(f"{{{pin}}} {{{kind} {{{net}}}}}" for pin, connection in cell["pins"].items()
                        for kind, net in connection.items())
        lines.append(f"  {{{{{cell['name']}}} {cell['cell']} {{{pins}}}}}")
    lines.append("}")
    lines.append("set eco_removed {")
    lines.extend(f"  {{{instance}}}" for instance in dead)
    lines.append("}")
    open(out, "w").write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old", required=True, help="routed netlist of the released layout")
    parser.add_argument("--new", required=True, help="netlist synthesized from the changed RTL")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], help="PORT=VALUE held in functional mode")
    parser.add_argument("--ignore", action="append", default=[], help="output port pattern that scan rewired")
    parser.add_argument("--differing", help="endpoints that differ, one name a line")
    parser.add_argument("--suspects", help="cells of the old netlist named as the likely cause, one a line")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("--out", required=True, help="patch description (JSON)")
    parser.add_argument("--report", required=True)
    parser.add_argument("--netlist", help="the old netlist with the patch applied, for the equivalence check")
    parser.add_argument("--tcl", help="the patch as Tcl lists for the layout step")
    args = parser.parse_args()

    liberty = read_liberty(args.liberty)
    held = {}
    for item in args.hold:
        port, value = item.split("=")
        held[port] = int(value)
    old = Netlist(args.old, liberty, held)
    new = Netlist(args.new, liberty, held)
    lines = [f"old netlist: {args.old}, {len(old.instances)} instances",
             f"new netlist: {args.new}, {len(new.instances)} instances",
             f"patterns: {WIDTH} in {BLOCKS} blocks; held in functional mode: {held}"]

    # ENDPOINTS
    # The endpoints that differ come from the equivalence check of the old netlist against the changed RTL,
    # since random patterns rarely reach a tag hit; without that list, from simulation.
    old_endpoints = old.endpoint_nets()
    new_endpoints = new.endpoint_nets()
    missing = sorted(set(new_endpoints) - set(old_endpoints))
    if missing:
        raise SystemExit(f"patch_logic: endpoints of the new netlist missing from the old one: {missing[:10]}")
    if args.differing:
        changed = []
        for line in open(args.differing):
            name = line.strip()
            if not name:
                continue
            if name in new.instances:
                changed.append(f"{name}/D")
            else:
                instance, _, pin = name.rpartition(".")
                changed.append(f"{instance}/{pin}")
        unknown = [endpoint for endpoint in changed if endpoint not in new_endpoints]
        if unknown:
            raise SystemExit(f"patch_logic: differing endpoints not found: {unknown[:5]}")
    else:
        changed = []
        for endpoint, net in sorted(new_endpoints.items()):
            if endpoint.startswith("port:") and any(fnmatch.fnmatchcase(endpoint[5:], pattern) for pattern in args.ignore):
                continue
            if new.next_state(endpoint, net) != old.next_state(endpoint, old_endpoints[endpoint]):
                changed.append(endpoint)
    lines.append(f"endpoints: {len(new_endpoints)}, differing: {len(changed)} ({'equivalence report' if args.differing else 'simulation'})")
    if not changed:
        raise SystemExit("patch_logic: no endpoint differs")

    # SMALL-SUPPORT FUNCTIONS
    # A changed condition shows first in nets that depend on a few registers only. The points to rectify are
    # such nets of the old netlist that feed every differing endpoint and have no equal in the new netlist.
    old_support = supports(old)
    new_support = supports(new)
    new_values = {new.value(net) for net in new.driver if new_support.get(net) is not None}
    old_values = {old.value(net) for net in old.driver if old_support.get(net) is not None}

    def without_equal(value, others):
        return value not in others and (~value & MASK) not in others

    def common_cone(netlist, endpoints, endpoint_nets):
        common = None
        for endpoint in endpoints:
            cone = set()
            stack = [endpoint_nets[endpoint]]
            while stack:
                net = stack.pop()
                if net in cone or net not in netlist.driver:
                    continue
                instance, _ = netlist.driver[net]
                if netlist.kind(instance) != "gate":
                    continue
                cone.add(net)
                cell, pins = netlist.instances[instance]
                stack.extend(pins[pin] for pin in pins if liberty[cell][pin][0] == "input")
            common = cone if common is None else common & cone
        return common

    def candidates(netlist, support, endpoint_nets, others):
        cone = common_cone(netlist, changed, endpoint_nets)
        return {net for net in cone if support.get(net) and without_equal(netlist.value(net), others)}

    def roots(netlist, nets):
        """Nets of the set that feed logic outside it, each taken back through buffers and inverters."""
        found = set()
        for net in nets:
            leaves = False
            for instance, _ in netlist.loads.get(net, []):
                cell, pins = netlist.instances[instance]
                outputs = [pins[pin] for pin in pins if liberty[cell][pin][0] == "output"]
                if netlist.kind(instance) != "gate" or any(output not in nets for output in outputs):
                    leaves = True
            if not leaves:
                continue
            while True:
                instance, _ = netlist.driver[net]
                cell, pins = netlist.instances[instance]
                inputs = [pins[pin] for pin in pins if liberty[cell][pin][0] == "input"]
                if len(inputs) == 1 and inputs[0] in nets:
                    net = inputs[0]
                    continue
                break
            found.add(net)
        return sorted(found)

    old_changed = candidates(old, old_support, old_endpoints, new_values)
    if args.suspects:
        suspects = {line.strip() for line in open(args.suspects) if line.strip()}
        unknown = sorted(suspects - set(old.instances))
        if unknown:
            raise SystemExit(f"patch_logic: suspect cells not in the old netlist: {unknown[:5]}")
        outputs = {net for net, (instance, _) in old.driver.items() if instance in suspects}
        old_changed = {net for net in outputs if old_support.get(net) and without_equal(old.value(net), new_values)}
    new_changed = candidates(new, new_support, new_endpoints, old_values)
    old_roots = roots(old, old_changed)
    new_roots = roots(new, new_changed)
    lines.append(f"nets feeding every differing endpoint without an equal: old {sorted(old_changed)}, new {sorted(new_changed)}")
    lines.append(f"points to rectify: old {old_roots}, new {new_roots}")

    if not old_roots or not new_roots:
        raise SystemExit("patch_logic: no point to rectify was found")

    # PAIRS
    # Each old point is replaced by the new one that covers its support and agrees with it most.
    pairs = []
    for old_net in old_roots:
        best = None
        for new_net in new_roots:
            if not old_support[old_net] <= new_support[new_net]:
                continue
            for inverted in (False, True):
                value = new.value(new_net) ^ (MASK if inverted else 0)
                agreement = WIDTH - popcount(value ^ old.value(old_net))
                if best is None or agreement > best[0]:
                    best = (agreement, new_net, inverted)
        if best is None:
            raise SystemExit(f"patch_logic: no new net covers the support of {old_net}")
        pairs.append((old_net, best[1], best[2], best[0]))
        lines.append(f"rectify {old_net} (support {sorted(old_support[old_net])}) with {'NOT ' if best[2] else ''}{best[1]} "
                     f"(support {sorted(new_support[best[1]])}), agreeing on {best[0]} of {WIDTH} patterns")

    # EQUAL NETS OF THE OLD NETLIST
    # A net that depends on a few registers is taken only from a net with the same support, since a wider
    # function can agree with it on every random pattern (a write that seldom merges, say).
    old_nets = {}
    old_small = {}
    for net in list(old.driver) + old.inputs:
        name = old.driver.get(net, ("", ""))[0]
        if name and old.kind(name) == "physical":
            continue
        if net in old_changed:
            continue
        value = old.value(net)
        if old_support.get(net) is not None:
            old_small.setdefault((old_support[net], value), net)
        elif reliable(value) and value not in old_nets:
            old_nets[value] = net

    def old_equal(net):
        value = new.value(net)
        if net in new.inputs or net in held:
            return net, False
        instance, pin = new.driver.get(net, (None, None))
        if instance is not None and new.kind(instance) in ("register", "macro", "clock_gate"):
            pins = old.instances[instance][1]
            if pin in pins:
                return pins[pin], False
            other = {"Q": "Q_N", "Q_N": "Q"}.get(pin)
            if other in pins:
                return pins[other], True
            raise SystemExit(f"patch_logic: {instance}/{pin} has no net in the old netlist")
        support = new_support.get(net)
        if support is not None:
            if (support, value) in old_small:
                return old_small[(support, value)], False
            if (support, ~value & MASK) in old_small:
                return old_small[(support, ~value & MASK)], True
            return None, False
        if not reliable(value):
            return None, False
        if value in old_nets:
            return old_nets[value], False
        if (~value & MASK) in old_nets:
            return old_nets[~value & MASK], True
        return None, False

    # CONES TO COPY
    copied = []
    taken = {}
    for _, new_net, _, _ in pairs:
        stack = [new_net]
        while stack:
            net = stack.pop()
            if net in taken:
                continue
            old_net, inverted = (None, False) if net == new_net else old_equal(net)
            if old_net is not None:
                taken[net] = (old_net, inverted)
                continue
            instance, _ = new.driver[net]
            taken[net] = None
            copied.append(instance)
            cell, pins = new.instances[instance]
            for pin, input_net in pins.items():
                if liberty[cell][pin][0] == "input":
                    stack.append(input_net)

    # PATCH
    cells = []
    patch_nets = {}
    inverters = {}

    def inverter(old_net):
        if old_net not in inverters:
            inverters[old_net] = f"{args.prefix}inv_n{len(inverters)}"
            cells.append({"name": f"{args.prefix}inv{len(inverters) - 1}", "cell": "sg13g2_inv_2",
                          "from": f"inverter of {old_net}", "pins": {"A": {"old": old_net}, "Y": {"new": inverters[old_net]}}})
        return {"new": inverters[old_net]}

    def patch_net(net):
        if taken.get(net) is not None:
            old_net, inverted = taken[net]
            return inverter(old_net) if inverted else {"old": old_net}
        return {"new": patch_nets.setdefault(net, f"{args.prefix}n{len(patch_nets)}")}

    for index, instance in enumerate(reversed(copied)):
        cell, pins = new.instances[instance]
        cells.append({"name": f"{args.prefix}g{index}", "cell": cell, "from": instance,
                      "pins": {pin: patch_net(net) for pin, net in pins.items()}})

    # The old edge net keeps its name and loads; its driver becomes the patch (through an inverter if the
    # polarity is opposite).
    redrive = []
    for old_net, new_net, inverted, _ in pairs:
        source = patch_net(new_net)["new"]
        if inverted:
            cells.append({"name": f"{args.prefix}out{len(redrive)}", "cell": "sg13g2_inv_2", "from": f"polarity of {new_net}",
                          "pins": {"A": {"new": source}, "Y": {"old": old_net}}})
        else:
            for cell in cells:
                for pin, connection in cell["pins"].items():
                    if connection.get("new") == source:
                        cell["pins"][pin] = {"old": old_net}
        instance, pin = old.driver[old_net]
        redrive.append({"net": old_net, "old_driver": instance, "old_pin": pin})

    # CHECK BY SIMULATION
    # The old netlist with its edge nets driven by the new functions must match the new one at every endpoint.
    old.values = {net: value for net, value in old.values.items()
                  if net not in old.driver or old.kind(old.driver[net][0]) != "gate"}
    for old_net, new_net, inverted, _ in pairs:
        old.values[old_net] = new.value(new_net) ^ (MASK if inverted else 0)
    differences = []
    for endpoint, net in sorted(new_endpoints.items()):
        if endpoint.startswith("port:") and any(fnmatch.fnmatchcase(endpoint[5:], pattern) for pattern in args.ignore):
            continue
        if new.next_state(endpoint, net) != old.next_state(endpoint, old_endpoints[endpoint]):
            differences.append(endpoint)
    lines.append(f"endpoints that differ after the patch, by simulation: {len(differences)} {differences[:5]}")
    if differences:
        raise SystemExit("patch_logic: the patch leaves endpoints different: " + " ".join(differences[:5]))

    # DEAD LOGIC OF THE OLD NETLIST
    remaining = {net: len(loads) for net, loads in old.loads.items()}
    reused = {connection["old"] for cell in cells for connection in cell["pins"].values() if "old" in connection}
    dead = []
    stack = []
    for item in redrive:
        instance = item["old_driver"]
        dead.append(instance)
        cell, pins = old.instances[instance]
        for pin, input_net in pins.items():
            if liberty[cell][pin][0] == "input":
                remaining[input_net] -= 1
                stack.append(input_net)
    while stack:
        net = stack.pop()
        if remaining.get(net, 0) > 0 or net in reused or net in old.outputs or net not in old.driver:
            continue
        instance, _ = old.driver[net]
        cell, pins = old.instances[instance]
        if instance in dead or old.kind(instance) != "gate" or cell.startswith(("sg13g2_tiehi", "sg13g2_tielo")):
            continue
        outputs = [pins[pin] for pin in pins if liberty[cell][pin][0] == "output"]
        if any(remaining.get(other, 0) > 0 or other in reused or other in old.outputs for other in outputs):
            continue
        dead.append(instance)
        for pin, input_net in pins.items():
            if liberty[cell][pin][0] == "input":
                remaining[input_net] -= 1
                stack.append(input_net)

    lines.append(f"cells added: {len(cells)}, cells removed: {len(dead)}")
    for item in redrive:
        lines.append(f"redrive {item['net']} (was {item['old_driver']}/{item['old_pin']})")
    for cell in cells:
        lines.append(f"add {cell['name']} {cell['cell']} (from {cell['from']}) {json.dumps(cell['pins'])}")
    for instance in dead:
        lines.append(f"remove {instance} {old.instances[instance][0]}")
    json.dump({"cells": cells, "redrive": redrive, "remove": dead}, open(args.out, "w"), indent=1)
    open(args.report, "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))
    if args.netlist:
        write_netlist(args.old, args.netlist, old, cells, dead)
    if args.tcl:
        write_tcl(args.tcl, cells, dead)


if __name__ == "__main__":
    main()
