#!/usr/bin/env python3
"""Where the ECO's spares lie against their loads.

For every spare that the changed layout uses, the Manhattan distance from the
spare to the farthest cell or port that its output drives."""

import argparse
import math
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


if __name__ == "__main__":
    main()
