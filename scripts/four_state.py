#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

# One clk period after the resets are asserted at time 0 the asynchronous resets have cleared
# every control flop, and four periods also cover a reset that a flop takes through a synchronizer.
SETTLE_NS = 4 * 7.8125
SHOWN = 10


def judge(path, settle_ns):
    """Problems found in one simulation log, and notes on it."""
    problems = []
    notes = []
    if not Path(path).is_file():
        return [f"{path}: missing"], notes
    names = []
    samples = []
    release = None
    end_clocks = None
    exit_status = None
    for number, line in enumerate(Path(path).read_text(errors="replace").splitlines(), 1):
        if line.startswith("FOUR STATE SIGNALS "):
            names = [(name, int(width)) for name, width in
                     (field.rsplit(":", 1) for field in line.split()[3:])]
        elif line.startswith("FOUR STATE RELEASE "):
            release = float(line.split()[3])
        elif line.startswith("FOUR STATE END "):
            end_clocks = int(line.split()[3])
        elif line.startswith("SIMULATOR EXIT "):
            exit_status = int(line.split()[2])
        elif line.startswith("S "):
            match = re.fullmatch(r"S (\d+(?:\.\d+)?) ([01xXzZ]+)", line)
            if not match:
                problems.append(f"{path}:{number}: unparsed sample line")
                continue
            samples.append((float(match.group(1)), match.group(2)))

    if exit_status != 0:
        problems.append(f"{path}: simulator exit status {exit_status if exit_status is not None else 'not recorded'}")
    if not names:
        problems.append(f"{path}: no SIGNALS line")
        return problems, notes
    if release is None or end_clocks is None:
        problems.append(f"{path}: the bench did not reach the end of its run")
    width = sum(width for _, width in names)
    checked = [(time, bits) for time, bits in samples if time >= settle_ns]
    if release is not None and len([time for time, _ in checked if time > release]) < (end_clocks or 1):
        problems.append(f"{path}: {len(checked)} samples, fewer than the run's {end_clocks} clocks")

    # UNKNOWN CONTROL OUTPUTS
    unknown = {}
    for time, bits in checked:
        if len(bits) != width:
            problems.append(f"{path}: sample at {time} ns has {len(bits)} bits, not {width}")
            break
        offset = 0
        for name, size in names:
            value = bits[offset:offset + size]
            offset += size
            if re.search(r"[xXzZ]", value):
                first, last, count, shown = unknown.get(name, (time, time, 0, value))
                unknown[name] = (first, time, count + 1, shown)
    for name, (first, last, count, value) in sorted(unknown.items(), key=lambda item: item[1][0]):
        problems.append(f"{path}: {name} unknown in {count} samples from {first} to {last} ns (first {value})")

    # START-UP NOTES
    for watched in ("bus_req_ready", "core0_lk_ready", "reg_ack"):
        offset = 0
        for name, size in names:
            if name == watched:
                break
            offset += size
        rise = next((time for time, bits in checked if bits[offset] == "1"), None)
        notes.append(f"{watched} first 1 at {rise} ns" if rise is not None else f"{watched} never 1")
    notes.insert(0, f"{len(checked)} samples from {settle_ns} ns, resets released at {release} ns, "
                    f"{end_clocks} clocks after release")
    return problems, notes


def main():
    parser = argparse.ArgumentParser(
        description="Fail where a control output of a four-state reset run is unknown after reset has acted.")
    parser.add_argument("logs", nargs="+", help="simulation logs of tb/sla_four_state_tb.sv")
    parser.add_argument("--settle-ns", type=float, default=SETTLE_NS,
                        help="time after the reset assertion from which outputs must be known")
    args = parser.parse_args()

    failed = False
    for path in args.logs:
        problems, notes = judge(path, args.settle_ns)
        for note in notes:
            print(f"four_state: {path}: {note}")
        for problem in problems[:SHOWN]:
            print(f"four_state: {problem}")
        if len(problems) > SHOWN:
            print(f"four_state: {path}: {len(problems) - SHOWN} more problems")
        print(f"FOUR STATE {'FAIL' if problems else 'PASS'} {path}")
        failed |= bool(problems)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
