#!/usr/bin/env python3
"""Where the ECO's spares lie against their loads.

For every spare that the changed layout uses, the Manhattan distance from the
spare to the farthest cell or port that its output drives."""

import argparse
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_logic import read_liberty, read_verilog  # noqa: E402
from eco_spares import read_placement  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", required=True, help="netlist of the changed layout")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the changed layout")
    parser.add_argument("--used", required=True, help="the spares that the ECO used, one a line")
    parser.add_argument("--tied", help="the cells that the ECO tied off, as the patch step lists them")
    parser.add_argument("--hold-pattern", help="regular expression for the names of hold buffers, counted among them")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    netlist = read_verilog(arguments.netlist, cells)
    places, ports = read_placement(arguments.def_file)
    lines = [line.strip() for line in open(arguments.used) if line.strip()]
    if not lines or not lines[0].startswith("level "):
        raise SystemExit(f"eco report: {arguments.used} does not start with its level")
    used = lines[1:]
    if not used:
        raise SystemExit("eco report: no used spare listed")

    members = {}
    for instance in netlist.instances.values():
        for pin, net in instance.pins.items():
            net = netlist.aliases.get(net, net)
            members.setdefault(net, []).append(instance.name)

    def place(name):
        if name in places:
            return places[name][1:]
        if name in ports:
            return ports[name]
        raise SystemExit(f"eco report: {name} is not in the DEF")

    rows = []
    for name in used:
        if name not in netlist.instances:
            raise SystemExit(f"eco report: {name} is not in the netlist")
        instance = netlist.instances[name]
        x, y = place(name)
        farthest = 0.0
        other = name
        outputs = cells[instance.cell].outputs
        for pin, net in instance.pins.items():
            if pin not in outputs or net.startswith("1'b"):
                continue
            net = netlist.aliases.get(net, net)
            for member in members.get(net, []):
                if member == name:
                    continue
                mx, my = place(member)
                distance = abs(mx - x) + abs(my - y)
                if distance > farthest:
                    farthest, other = distance, member
            if net in ports:
                mx, my = ports[net]
                distance = abs(mx - x) + abs(my - y)
                if distance > farthest:
                    farthest, other = distance, net
        rows.append((name, instance.cell, x, y, farthest, other))

    print("spare\tmaster\tx_um\ty_um\tfarthest_load_um\tfarthest_load")
    for row in rows:
        print(f"{row[0]}\t{row[1]}\t{row[2]:.2f}\t{row[3]:.2f}\t{row[4]:.1f}\t{row[5]}")
    distances = sorted(row[4] for row in rows)
    median = distances[len(distances) // 2]
    clusters = sorted({row[0].split("_")[1] for row in rows}, key=lambda name: int(name[1:]))
    print(f"# {len(rows)} spares in {len(clusters)} clusters ({', '.join(clusters)}); "
          f"farthest load: median {median:.1f} um, largest {distances[-1]:.1f} um (Manhattan)")
    if arguments.tied:
        report_tied(arguments.tied, netlist, cells, re.compile(arguments.hold_pattern or "$^"))


def report_tied(path, netlist, cells, hold_pattern):
    """The cells left without a load, each checked in the changed netlist: every
    input on its tie net and every output open."""
    lines = [line.rstrip("\n").split("\t") for line in open(path) if line.strip()]
    if not lines or lines[0] != ["cell", "master", "tie_net", "distance_um"]:
        raise SystemExit(f"eco report: {path} lacks its header")
    rows = lines[1:]
    print("# tied off\tmaster\ttie_net\tdistance_um")
    tied = []
    for name, master, tie, distance in rows:
        print(f"# {name}\t{master}\t{tie}\t{distance}")
        if tie == "none":
            continue
        instance = netlist.instances.get(name)
        if instance is None:
            raise SystemExit(f"eco report: {name} is not in the netlist")
        cell = cells[instance.cell]
        nets = {pin: netlist.aliases.get(net, net) for pin, net in instance.pins.items()}
        inputs = [pin for pin in cell.inputs if nets.get(pin) != tie]
        outputs = [pin for pin in cell.outputs if pin in nets]
        if inputs or outputs:
            raise SystemExit(f"eco report: {name} is not tied off: inputs off {tie}: {' '.join(inputs) or 'none'}, "
                             f"outputs connected: {' '.join(outputs) or 'none'}")
        tied.append((name, tie, float(distance)))
    left = [row[0] for row in rows if row[2] == "none"]
    holds = sum(1 for name, *_ in tied if hold_pattern.search(name))
    ties = sorted({tie for _, tie, _ in tied})
    farthest = max((distance for *_, distance in tied), default=0.0)
    print(f"# {len(tied)} cells tied off ({holds} hold buffers) on {', '.join(ties) or 'no tie net'}, "
          f"farthest {farthest:.1f} um from its tie cell; {len(left)} left connected, out of reach of a tie net"
          + (f": {' '.join(left)}" if left else ""))


if __name__ == "__main__":
    main()
