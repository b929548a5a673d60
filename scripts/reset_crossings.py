#!/usr/bin/env python3
import argparse
import json
import subprocess
import sys
from pathlib import Path

FLOPS = {"$dff", "$dffe", "$adff", "$adffe", "$aldff", "$aldffe", "$sdff", "$sdffe", "$sdffce", "$dffsr", "$dffsre"}
STORAGE = {"$dlatch", "$adlatch", "$dlatchsr", "$sr", "$mem", "$mem_v2", "$memwr", "$memwr_v2", "$memrd", "$memrd_v2"}
ASYNC_PINS = {"ARST", "ALOAD", "AD", "SET", "CLR"}
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$buf", "$mux", "$bwmux", "$_AND_", "$_OR_", "$_XOR_",
           "$_NOT_", "$_BUF_", "$_MUX_"}


class CheckError(Exception):
    pass


def run_yosys(files, defines, top, liberty, json_path, log_path):
    reads = "".join(f"read_liberty -lib {lib}; " for lib in liberty)
    options = " ".join(f"-D {define}" for define in defines)
    script = (f"{reads}read_slang {options} {' '.join(files)} --top {top}; hierarchy -top {top}; proc; flatten; "
              f"opt_clean; write_json {json_path}")
    with open(log_path, "w") as log:
        try:
            status = subprocess.run(["yosys", "-q", "-p", script], stdout=log, stderr=subprocess.STDOUT).returncode
        except FileNotFoundError:
            raise CheckError("yosys is not installed")
    if status != 0:
        raise CheckError(f"yosys exit {status}, see {log_path}")


class Netlist:
    def __init__(self, design, top):
        if top not in design.get("modules", {}):
            raise CheckError(f"module {top} not in the netlist")
        module = design["modules"][top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.port_of_bit = {}
        for name, port in self.ports.items():
            if port["direction"] != "input":
                continue
            for index, bit in enumerate(port["bits"]):
                if isinstance(bit, int):
                    self.port_of_bit[bit] = (name, index, len(port["bits"]))
        self.name_of_bit = {}
        for name, net in sorted(module["netnames"].items(), key=lambda item: item[1].get("hide_name", 0)):
            for bit in net["bits"]:
                if isinstance(bit, int):
                    self.name_of_bit.setdefault(bit, name)
        self.driver = {}
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind in STORAGE:
                raise CheckError(f"{name}: {kind} is not handled")
            directions = cell.get("port_directions")
            if directions is None:
                raise CheckError(f"{name}: cell {kind} has no port directions")
            for pin, bits in cell["connections"].items():
                if directions.get(pin) == "output":
                    for index, bit in enumerate(bits):
                        if isinstance(bit, int):
                            self.driver[bit] = (name, pin, index)
        self.flops = {name for name, cell in self.cells.items() if cell["type"] in FLOPS}

    def register_name(self, cell_name):
        cell = self.cells[cell_name]
        if not cell_name.startswith("$"):
            return cell_name
        if cell_name.startswith("$driver$"):
            return cell_name[len("$driver$"):]
        bits = [bit for bit in cell["connections"]["Q"] if isinstance(bit, int)]
        return self.name_of_bit.get(bits[0], cell_name) if bits else cell_name

    def inputs_for(self, cell_name, pin, index, constant_low):
        """Input bits that output bit (pin, index) of a combinational cell depends on."""
        cell = self.cells[cell_name]
        kind = cell["type"]
        connections = cell["connections"]
        directions = cell["port_directions"]
        if kind in ("$mux", "$_MUX_"):
            select = connections["S"][0]
            if select in constant_low:
                return [connections["A"][index]]
            return [connections["A"][index], connections["B"][index], select]
        if kind in BITWISE:
            bits = []
            for input_pin in ("A", "B", "S"):
                if input_pin in connections:
                    wires = connections[input_pin]
                    bits.append(wires[index] if len(wires) > index else wires[-1])
            return bits
        return [bit for input_pin, wires in connections.items() if directions.get(input_pin) == "input" for bit in wires]

    def cone(self, bits, constant_low, through_async=False):
        """Registers, blackbox outputs and ports found backwards from bits through combinational logic.

        With through_async, the walk also passes a register's asynchronous controls (the reset tree)."""
        registers = set()
        ports = set()
        seen = set()
        stack = [bit for bit in bits if isinstance(bit, int)]
        while stack:
            bit = stack.pop()
            if bit in seen:
                continue
            seen.add(bit)
            if bit in self.port_of_bit:
                ports.add(self.port_of_bit[bit][0])
                continue
            if bit not in self.driver:
                continue
            cell_name, pin, index = self.driver[bit]
            cell = self.cells[cell_name]
            if cell_name in self.flops:
                registers.add(cell_name)
                if through_async:
                    for async_pin in ASYNC_PINS & set(cell["connections"]) - {"AD"}:
                        stack.extend(b for b in cell["connections"][async_pin] if isinstance(b, int))
                continue
            if not cell["type"].startswith("$"):
                registers.add(cell_name)
                continue
            stack.extend(b for b in self.inputs_for(cell_name, pin, index, constant_low) if isinstance(b, int))
        return registers, ports

    def reach(self, bits, targets, constant_low, memo):
        """Registers of targets found backwards from bits through combinational logic."""
        found = set()
        for start in bits:
            if not isinstance(start, int):
                continue
            stack = [(start, False)]
            while stack:
                bit, expanded = stack.pop()
                if bit in memo and not expanded:
                    continue
                inputs = self.comb_inputs(bit, constant_low)
                if inputs is None:
                    driver = self.driver.get(bit)
                    hit = driver is not None and driver[0] in targets
                    memo[bit] = frozenset([driver[0]]) if hit else frozenset()
                elif expanded:
                    memo[bit] = frozenset().union(*(memo.get(b, frozenset()) for b in inputs))
                else:
                    memo[bit] = frozenset()
                    stack.append((bit, True))
                    stack.extend((b, False) for b in inputs if b not in memo)
            found |= memo[start]
        return found

    def comb_inputs(self, bit, constant_low):
        """Input bits of the combinational cell that drives bit, or None where the walk stops."""
        if bit in self.port_of_bit or bit not in self.driver:
            return None
        cell_name, pin, index = self.driver[bit]
        if cell_name in self.flops or not self.cells[cell_name]["type"].startswith("$"):
            return None
        return [b for b in self.inputs_for(cell_name, pin, index, constant_low) if isinstance(b, int)]

    def clock_port(self, cell_name, clocks):
        bits = [self.cells[cell_name]["connections"]["CLK"][0]]
        for _ in range(64):
            bit = bits[0]
            if bit in self.port_of_bit:
                name = self.port_of_bit[bit][0]
                if name in clocks:
                    return name
                break
            if bit not in self.driver:
                break
            driver, _, _ = self.driver[bit]
            connections = self.cells[driver]["connections"]
            if "CLK" in connections:
                bits = connections["CLK"]
            elif "A" in connections and self.cells[driver]["type"] in ("$buf", "$pos", "$_BUF_"):
                bits = connections["A"]
            else:
                break
        raise CheckError(f"{self.register_name(cell_name)}: clock not traced to {', '.join(sorted(clocks))}")


def main():
    parser = argparse.ArgumentParser(
        description="registers that take data from a register cleared asynchronously by another domain's reset")
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", nargs="+", required=True)
    parser.add_argument("--define", action="append", default=[])
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--reset", action="append", required=True, metavar="PORT=CLOCK",
                        help="a reset port and the clock port of its domain")
    parser.add_argument("--low", action="append", default=[], help="an input held at 0 (mode case analysis)")
    parser.add_argument("--allow", action="append", default=[], help="first stage of a synchronizer")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    try:
        for source in arguments.files + arguments.liberty:
            if not Path(source).is_file():
                raise CheckError(f"missing {source}")
        resets = dict(item.split("=", 1) for item in arguments.reset)
        clocks = set(resets.values())
        run_yosys(arguments.files, arguments.define, arguments.top, arguments.liberty, out / "design.json",
                  out / "yosys.log")
        netlist = Netlist(json.loads((out / "design.json").read_text()), arguments.top)
        for port in list(resets) + list(clocks) + arguments.low:
            if port not in netlist.ports:
                raise CheckError(f"port {port} not in {arguments.top}")
        constant_low = {bit for port in arguments.low for bit in netlist.ports[port]["bits"]}

        # DOMAIN AND ASYNCHRONOUS RESETS OF EACH REGISTER
        domain = {}
        cleared_by = {}
        for flop in sorted(netlist.flops):
            domain[flop] = netlist.clock_port(flop, clocks)
            connections = netlist.cells[flop]["connections"]
            async_bits = [bit for pin in ASYNC_PINS - {"AD"} if pin in connections for bit in connections[pin]]
            _, ports = netlist.cone(async_bits, constant_low, through_async=True)
            cleared_by[flop] = {port for port in ports if port in resets}

        # REGISTERS AND OUTPUTS FED BY A REGISTER THAT ANOTHER DOMAIN'S RESET CLEARS
        # Each reset is followed only into the registers and outputs of the other domains.
        crossings = []
        for reset, reset_domain in sorted(resets.items()):
            cleared = {flop for flop in netlist.flops if reset in cleared_by[flop]}
            memo = {}
            for flop in sorted(netlist.flops):
                if domain[flop] == reset_domain or reset in cleared_by[flop]:
                    continue
                connections = netlist.cells[flop]["connections"]
                data_bits = [bit for pin, bits in connections.items() if pin not in ASYNC_PINS | {"CLK", "Q"}
                             for bit in bits]
                for source in sorted(netlist.reach(data_bits, cleared, constant_low, memo)):
                    crossings.append((netlist.register_name(flop), netlist.register_name(source), reset))
            for name, port in sorted(netlist.ports.items()):
                if port["direction"] != "output":
                    continue
                for source in sorted(netlist.reach(port["bits"], cleared, constant_low, memo)):
                    if domain[source] != reset_domain:
                        crossings.append((f"port {name}", netlist.register_name(source), reset))

        # ALLOWED SYNCHRONIZER INPUTS
        # An allowed register must exist, sample one register and feed exactly one register's data pin.
        by_name = {netlist.register_name(flop): flop for flop in netlist.flops}
        readers = {}
        for cell_name, cell in netlist.cells.items():
            for pin, bits in cell["connections"].items():
                if cell["port_directions"].get(pin) == "input":
                    for bit in bits:
                        readers.setdefault(bit, set()).add((cell_name, pin))
        for name, port in netlist.ports.items():
            if port["direction"] == "output":
                for bit in port["bits"]:
                    readers.setdefault(bit, set()).add((f"port {name}", "port"))
        for name in arguments.allow:
            if name not in by_name:
                raise CheckError(f"allowed register {name} not in the design")
            flop = by_name[name]
            sources, ports = netlist.cone(netlist.cells[flop]["connections"]["D"], constant_low)
            loads = {reader for bit in netlist.cells[flop]["connections"]["Q"] for reader in readers.get(bit, ())}
            if len(sources) != 1 or ports or len(loads) != 1 or next(iter(loads))[1] != "D":
                raise CheckError(f"allowed register {name} is not the first stage of a two-flop synchronizer")
    except CheckError as error:
        print(f"reset crossings: ERROR {error}")
        print("reset crossings: FAIL (the check could not run)")
        return 2

    failures = 0
    lines = []
    for sink, source, reset in sorted(set(crossings)):
        allowed = sink in arguments.allow
        failures += not allowed
        verdict = "synchronizer input" if allowed else "FAIL"
        lines.append(f"{sink:40s} <- {source:40s} cleared by {reset:10s} {verdict}")
    report = "\n".join(lines)
    (out / "reset_crossings.txt").write_text(report + "\n")
    for line in lines:
        print(f"RESET CROSSING {line}")
    print(f"reset crossings: {len(lines)} listed, {len(lines) - failures} synchronizer inputs, {failures} not allowed")
    print(f"reset crossings: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
