#!/usr/bin/env python3
"""Clock gates of a netlist, the flops behind each and the gated share."""

import argparse
import re
import sys
from collections import deque

from layout import InputError, fail, spare
from netlist import flatten, parse

GATE = re.compile(r"^ICG")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
LATCH = re.compile(r"^(DHL|DLL)")

# repeaters of a gated subtree
REPEATER = re.compile(r"^(BUF|INV|CKINV|HB)")

# driver pins, listed with a net's loads
OUTPUTS = {"Y", "Q", "QN", "GCLK", "CON", "SN"}


def behind(net, loads, leaves_by_path):
    """The flops and latches that a gated clock net reaches through repeaters."""
    flops = []
    latches = []
    others = []
    seen = {net}
    queue = deque([net])
    while queue:
        for path, master, pin in loads.get(queue.popleft(), []):
            if pin in OUTPUTS:
                continue
            if FLOP.match(master) and pin == "CLK":
                flops.append(path)
            elif LATCH.match(master) and pin == "CLK":
                latches.append(path)
            elif REPEATER.match(master) and pin == "A":
                output = leaves_by_path[path][1].get("Y")
                if output is None:
                    raise InputError(f"{path} ({master}) has no output Y")
                if output not in seen:
                    seen.add(output)
                    queue.append(output)
            else:
                others.append(f"{path}/{pin} ({master})")
    return flops, latches, others


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top module of the netlist")
    parser.add_argument("--netlist", action="append", required=True, help="structural Verilog netlist")
    arguments = parser.parse_args()

    try:
        modules = parse(arguments.netlist)
        leaves, loads = flatten(modules, arguments.top)
    except InputError as error:
        fail(error)

    # Spare flops and gates have their clock pins tied and wait for an ECO, so
    # they are counted apart.
    leaves_by_path = {path: (master, pins) for path, master, pins in leaves}
    spares = [(path, master) for path, master, _ in leaves if spare(path, arguments.top)]
    total_flops = sum(1 for path, master, _ in leaves if FLOP.match(master) and not spare(path, arguments.top))
    gates = [(path, pins) for path, master, pins in leaves if GATE.match(master) and not spare(path, arguments.top)]
    if total_flops == 0:
        fail(f"no flops in {arguments.top}")

    failures = []
    gated = 0
    print(f"{'gate':<60} {'flops':>6}")
    try:
        for path, pins in sorted(gates):
            clock = pins.get("GCLK")
            if clock is None:
                failures.append(f"{path}: GCLK is not connected")
                continue
            flops, latches, others = behind(clock, loads, leaves_by_path)
            gated += len(flops)
            print(f"{path:<60} {len(flops):>6}")
            if not flops:
                failures.append(f"{path}: drives no flop")
            # A scan lockup latch takes the clock of the flop ahead of it,
            # and the gate is open whenever scan_en is high.
            for latch in latches:
                if latch.split("/")[-1].startswith("scan_lockup_"):
                    print(f"{path}: clocks the lockup latch {latch}")
                else:
                    failures.append(f"{path}: gates the latch {latch}")
            for other in others:
                failures.append(f"{path}: drives {other}")
    except InputError as error:
        fail(error)

    share = 100.0 * gated / total_flops
    print(f"{arguments.top}: {len(gates)} clock gates, {gated} of {total_flops} flops gated ({share:.1f}%)")
    print(f"{arguments.top}: spares apart, {sum(1 for _, master in spares if GATE.match(master))} clock gates "
          f"and {sum(1 for _, master in spares if FLOP.match(master))} flops")
    for failure in failures:
        print(f"FAIL: {failure}")
    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} clock gating {arguments.top}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
