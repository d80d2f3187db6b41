#!/usr/bin/env python3
"""Scan chains of a final netlist, traced from every scan input to a scan output."""

import argparse
import json
import re
import sys

from layout import InputError, fail, spare
from netlist import flatten, parse, port_bits

PASS_THROUGH = re.compile(r"^(BUF|HB)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
INVERTER = re.compile(r"^(INV|CKINV)[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDFH[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")
LOCKUP = re.compile(r"^DLL[A-Za-z0-9]*_ASAP7_75t_(R|L|SL)$")


def level_of(path, partitions, top):
    head = path.split("/")[0]
    return head if head in partitions else top


def next_cells(net, outputs, loads, pin_nets, inversions=0):
    """The chain elements that a net reaches through buffers and inverters:
    (path, master, output pin, inversions), or (None, None, port, inversions)
    for a scan output."""
    if net in outputs:
        return [(None, None, net, inversions)]
    found = []
    for path, master, pin in loads.get(net, []):
        if SCAN_FLOP.match(master) and pin == "SI":
            found.append((path, master, "QN", inversions + 1))
        elif LOCKUP.match(master) and pin == "D":
            found.append((path, master, "Q", inversions))
        elif (PASS_THROUGH.match(master) or INVERTER.match(master)) and pin == "A" and "Y" in pin_nets[path]:
            inverts = 1 if INVERTER.match(master) else 0
            found += next_cells(pin_nets[path]["Y"], outputs, loads, pin_nets, inversions + inverts)
    return found


def trace(start, outputs, loads, pin_nets):
    """Follow one chain. Returns its flops, lockup latches, inversions, end
    port and any fault."""
    net = start
    flops = []
    lockups = 0
    inversions = 0
    seen = set()
    while True:
        if net in seen:
            return flops, lockups, inversions, None, f"loops back at {net}"
        seen.add(net)
        hops = next_cells(net, outputs, loads, pin_nets)
        if len(hops) != 1:
            return flops, lockups, inversions, None, f"{len(hops)} scan loads on {net}"
        path, master, output, inverts = hops[0]
        inversions += inverts
        if path is None:
            return flops, lockups, inversions, output, None
        if SCAN_FLOP.match(master):
            flops.append(path)
        else:
            lockups += 1
        net = pin_nets[path].get(output)
        if net is None:
            return flops, lockups, inversions, None, f"{path} has no {output}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top module")
    parser.add_argument("--netlist", action="append", required=True, help="netlist file, partitions included")
    parser.add_argument("--partition", default="", help="module name of a hardened partition")
    parser.add_argument("--limit", type=int, required=True, help="most flops a chain")
    parser.add_argument("--json", required=True, help="chains written for the shift simulation")
    arguments = parser.parse_args()

    try:
        modules = parse(arguments.netlist)
        leaves, loads = flatten(modules, arguments.top)
        top = modules[arguments.top]
        inputs = port_bits(top, "scan_in")
        outputs = set(port_bits(top, "scan_out"))
        if "scan_in" not in top.ports or "scan_out" not in top.ports:
            raise InputError(f"{arguments.top} has no scan_in or scan_out port")
    except InputError as error:
        fail(error)
    partitions = {name for master, name, _ in top.instances if master == arguments.partition}
    pin_nets = {path: connections for path, _, connections in leaves}

    failures = []
    chains = []
    used_outputs = {}
    on_chain = {}
    for start in reversed(inputs):
        flops, lockups, inversions, end, fault = trace(start, outputs, loads, pin_nets)
        levels = sorted({level_of(flop, partitions, arguments.top) for flop in flops})
        if fault:
            failures.append(f"{start}: {fault}")
        if not flops:
            failures.append(f"{start}: no flops")
        if len(flops) > arguments.limit:
            failures.append(f"{start}: {len(flops)} flops")
        if len(levels) > 1:
            failures.append(f"{start}: crosses {', '.join(levels)}")
        if end:
            if end in used_outputs:
                failures.append(f"{start} and {used_outputs[end]} both end at {end}")
            used_outputs[end] = start
        for flop in flops:
            if flop in on_chain:
                failures.append(f"{flop} on {on_chain[flop]} and {start}")
            on_chain[flop] = start
        chains.append({"in": start, "out": end, "length": len(flops), "lockups": lockups,
                       "inverting": inversions % 2 == 1, "level": "/".join(levels)})
        print(f"chain {start} -> {end} level {'/'.join(levels) or '-'} flops {len(flops)} lockups {lockups} "
              f"{'inverting' if inversions % 2 else 'straight'}{'  ' + fault if fault else ''}")

    scan_flops = [path for path, master, _ in leaves if SCAN_FLOP.match(master)]
    # Spare flops are plain flops with their pins tied, never stitched.
    spare_flops = [path for path, master, _ in leaves if spare(path, arguments.top) and not SCAN_FLOP.match(master)
                   and master.startswith("DFF")]
    spare_scan = [path for path in scan_flops if spare(path, arguments.top)]
    if spare_scan:
        failures.append(f"{len(spare_scan)} spares are scan flops, such as {spare_scan[0]}")
    # A spare flop that an ECO has put to use is a design register on no
    # chain; it is named here, since scan can't test it.
    eco_flops = [path for path, master, _ in leaves if master.startswith("DFFHQN") and path.split("/")[-1].startswith("spare_")
                 and not spare(path, arguments.top)]
    for path in eco_flops:
        print(f"note: {path} is an ECO's register on a spare flop, on no chain")
    off_chain = [path for path in scan_flops if path not in on_chain]
    if off_chain:
        failures.append(f"{len(off_chain)} scan flops on no chain, such as {off_chain[0]}")
    lengths = [chain["length"] for chain in chains]
    with open(arguments.json, "w") as output:
        json.dump({"top": arguments.top, "netlists": arguments.netlist, "chains": chains}, output, indent=1)

    verdict = "FAIL" if failures else "PASS"
    for failure in failures[:20]:
        print(f"fault: {failure}")
    print(f"{verdict} scan chains {arguments.top}: {len(chains)} chains, {len(on_chain)} of {len(scan_flops)} scan flops, "
          f"longest {max(lengths, default=0)} (limit {arguments.limit}), shortest {min(lengths, default=0)}; "
          f"{len(spare_flops)} spare flops apart and {len(eco_flops)} ECO registers, on no chain")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
