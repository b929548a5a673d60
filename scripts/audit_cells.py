#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

# Metal stack of SG13G2 in GDS layer numbers: Metal1 to TopMetal2 and the cuts between them
ROUTING_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}

DECLARATIONS = {
    "input", "output", "inout", "wire", "reg", "logic", "tri", "tri0", "tri1", "wand", "wor",
    "supply0", "supply1", "assign", "parameter", "localparam", "defparam", "integer", "genvar",
    "timeunit", "timeprecision", "`timescale", "`default_nettype",
}
BEHAVIOUR = {
    "always", "always_ff", "always_comb", "always_latch", "initial", "function", "task",
    "generate", "specify", "primitive",
}
PRIMITIVES = {
    "and", "nand", "or", "nor", "xor", "xnor", "buf", "not", "bufif0", "bufif1", "notif0",
    "notif1", "pullup", "pulldown", "nmos", "pmos", "cmos", "tran",
}

VERILOG_TOKEN = re.compile(r'''
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<string>"(?:[^"\\]|\\.)*")
  | (?P<directive>`\w+[^\n]*)
  | (?P<word>[A-Za-z_$][\w$]*)
  | (?P<number>[0-9][\w']*|'[sS]?[bBoOdDhH]\w+)
  | (?P<symbol>.)
''', re.S | re.X)


class Finding:
    def __init__(self):
        self.counts = Counter()      # cell -> instances
        self.examples = defaultdict(list)

    def add(self, cell, where, count=1):
        self.counts[cell] += count
        if len(self.examples[cell]) < 3:
            self.examples[cell].append(where)


def read_netlist(path):
    """Return {module: [(kind, name, instance)]}, kind being 'cell' or 'behaviour'."""
    text = open(path, encoding="utf-8", errors="replace").read()
    modules = {}
    current = None
    statement = []
    for match in VERILOG_TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "directive"):
            continue
        token = match.group()
        if current is None:
            if token in ("module", "macromodule"):
                statement = ["module"]
                current = ""
            continue
        if current == "":
            if kind in ("word", "escaped"):
                current = token
                modules[current] = []
            else:
                raise ValueError(f"{path}: module without a name")
            continue
        if token in ("endmodule", "endprimitive"):
            current = None
            statement = []
            continue
        if statement == ["module"]:
            if token == ";":
                statement = []
            continue
        if statement == ["behaviour"]:
            continue
        if token == ";":
            entry = instance_of(statement)
            if entry:
                modules[current].append(entry)
            statement = []
        elif not statement and token in BEHAVIOUR:
            # The rest of the module is not a netlist: report it once and skip to endmodule.
            modules[current].append(("behaviour", token, token))
            statement = ["behaviour"]
        else:
            statement.append(token)
    if current is not None:
        raise ValueError(f"{path}: module {current or '?'} has no endmodule")
    return modules


def instance_of(statement):
    if not statement or statement[0] in DECLARATIONS or statement[0] in BEHAVIOUR:
        return None
    head = statement[0]
    rest = statement[1:]
    if rest[:1] == ["#"]:
        depth = 0
        for index, token in enumerate(rest[1:], 1):
            depth += token == "("
            depth -= token == ")"
            if depth == 0:
                rest = rest[index + 1:]
                break
    if head in PRIMITIVES:
        return ("cell", "primitive " + head, rest[0] if rest and rest[0] != "(" else head)
    if len(rest) >= 2 and re.match(r"[A-Za-z_\\]", rest[0]) and rest[1] in ("(", "["):
        return ("cell", head, rest[0])
    raise ValueError(f"unreadable statement: {' '.join(statement[:8])} ...")


def audit_netlist(path, top, approved, macros, finding, allowed):
    modules = read_netlist(path)
    if not modules:
        raise ValueError(f"{path}: no module")
    used = {entry[1] for entries in modules.values() for entry in entries if entry[0] == "cell"}
    tops = [top] if top else [name for name in modules if name not in used]
    for name in tops:
        if name not in modules:
            raise ValueError(f"{path}: no module {name}")

    def walk(module, path_name, depth):
        if depth > 64:
            raise ValueError(f"{path}: hierarchy deeper than 64 at {path_name}")
        for kind, cell, instance in modules[module]:
            where = f"{path_name}/{instance}"
            if kind == "behaviour":
                finding.add(f"behavioural '{cell}'", path_name)
            elif cell in modules:
                walk(cell, where, depth + 1)
            elif cell in approved or cell in macros:
                allowed[cell] += 1
            else:
                finding.add(cell, where)

    for name in tops:
        walk(name, name, 0)
    return tops


def audit_gds(path, top, approved, macros, finding, allowed):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    if top:
        if not layout.has_cell(top):
            raise ValueError(f"{path}: no cell {top}")
        cell = layout.cell(top)
    else:
        tops = list(layout.top_cells())
        if len(tops) != 1:
            raise ValueError(f"{path}: {len(tops)} top cells, name one with --top")
        cell = tops[0]

    layers = {index: layout.get_info(index).layer for index in layout.layer_indexes()}
    kinds = {}

    def kind_of(child):
        name = child.name
        if name in approved or name in macros:
            return "allowed"
        if name.startswith("sg13g2_"):
            return "off-list"
        if child.child_cells() == 0 and all(
                layers[index] in ROUTING_LAYERS or child.shapes(index).is_empty()
                for index in layers):
            return "via"
        return "off-list"

    vias = 0
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        count = instance.na * instance.nb if instance.is_regular_array() else 1
        if child.cell_index() not in kinds:
            kinds[child.cell_index()] = kind_of(child)
        kind = kinds[child.cell_index()]
        if kind == "allowed":
            allowed[child.name] += count
        elif kind == "via":
            vias += count
        else:
            finding.add(child.name, f"{cell.name} at ({instance.dcplx_trans.disp.x:.2f}, {instance.dcplx_trans.disp.y:.2f}) um", count)
    return cell.name, vias


def main():
    parser = argparse.ArgumentParser(
        description="Report instances of cells that are not on the approved list.")
    parser.add_argument("--approved", default="build/cells/approved.txt")
    parser.add_argument("--macro", action="append", default=[],
                        help="macro allowed as a macro (repeat)")
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--top", help="top module or cell; by default the one nothing instantiates")
    args = parser.parse_args()
    if not args.netlist and not args.gds:
        parser.error("give at least one --netlist or --gds")

    approved = {line.strip() for line in open(args.approved) if line.strip()}
    if not approved:
        print(f"error: {args.approved} is empty", file=sys.stderr)
        return 2
    macros = set(args.macro)
    overlap = approved & macros
    if overlap:
        print(f"error: macros named as standard cells: {sorted(overlap)}", file=sys.stderr)
        return 2

    failed = 0
    for kind, paths in (("netlist", args.netlist), ("gds", args.gds)):
        for path in paths:
            finding = Finding()
            allowed = Counter()
            try:
                if kind == "netlist":
                    scope = "module " + ", ".join(audit_netlist(path, args.top, approved, macros, finding, allowed))
                else:
                    name, vias = audit_gds(path, args.top, approved, macros, finding, allowed)
                    scope = f"cell {name}, {vias} via instances set aside"
            except (OSError, ValueError, RuntimeError) as error:
                print(f"error: {kind} {path}: {error}", file=sys.stderr)
                return 2
            total = sum(allowed.values())
            if total == 0 and not finding.counts:
                print(f"error: {kind} {path}: no cell instances found", file=sys.stderr)
                return 2
            offlist = sum(finding.counts.values())
            print(f"{kind} {path} ({scope})")
            print(f"  approved cells {sum(count for cell, count in allowed.items() if cell in approved)}, "
                  f"macros {sum(count for cell, count in allowed.items() if cell in macros)}, "
                  f"off-list {offlist}")
            for cell, count in sorted(finding.counts.items()):
                print(f"  OFF-LIST {cell:<28} {count:>7}  e.g. {'; '.join(finding.examples[cell])}")
            failed += offlist

    print(f"AUDIT {'FAIL' if failed else 'PASS'}: {failed} off-list instances")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
