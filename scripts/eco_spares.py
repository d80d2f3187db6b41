#!/usr/bin/env python3
"""Places the ECO's mapped logic on spare cells near its loads.

Reads the new logic as synthesis mapped it onto the spares' masters, what
the map step found (cuts into the base, changed endpoints, new flops), the
routed base netlist and its DEF, and writes the edits for the layout tool:
which spare takes which cell, what its pins connect to, and which endpoint
pins move to new nets. A cell goes to the nearest free spare of its master
from the middle of what it connects to, found by a few rounds of averaging
over its neighbours."""

import argparse
import json
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_logic import read_liberty, read_verilog  # noqa: E402

SPARE = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
# a repeater for every so many microns of a new net
REPEATER_SPACING = 80.0
# On a net with repeaters, only the loads this close stay on the driver. The
# rest hang on the first repeater beside it, since a spare's drive is weak.
DRIVER_REACH = 10.0
# A pin in the base pulls a new cell this much harder than another new cell.
ANCHOR_WEIGHT = 4.0
# loads of a spare inverter or buffer before it gets a twin
MAX_FANOUT = 12
# Cells taken from one cluster. A cluster whose spares are all taken crowds
# the router at their pins: on the release 1.3 base, 17 and 16 cells in two
# clusters had sign-off count 449 nets routed again. At most 12 a cluster
# gave 382; at most 8 gave 370, but spread the selects so far that setup
# slack fell to +16.6 ps.
MAX_PER_CLUSTER = 12


def cluster_of(spare):
    return SPARE.match(spare).group(1)


def read_placement(path):
    """Instance origins from a DEF, in microns, and the die's ports."""
    places = {}
    ports = {}
    text = open(path).read()
    match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    units = float(match.group(1)) if match else 1000.0

    def section(name):
        found = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
        if not found:
            raise SystemExit(f"eco spares: {path} has no {name} section")
        return [statement.split() for statement in found.group(1).split(";")]

    for words in section("COMPONENTS"):
        if len(words) > 2 and words[0] == "-" and "(" in words:
            at = words.index("(")
            places[words[1].replace("\\", "")] = (words[2], float(words[at + 1]) / units,
                                                  float(words[at + 2]) / units)
    for words in section("PINS"):
        if len(words) > 1 and words[0] == "-" and "(" in words:
            at = len(words) - 1 - words[::-1].index("(")
            ports[words[1].replace("\\", "")] = (float(words[at + 1]) / units, float(words[at + 2]) / units)
    return places, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--map", required=True, help="the map step's JSON")
    parser.add_argument("--mapped", required=True, help="the new logic mapped onto spare masters")
    parser.add_argument("--base", required=True, help="routed base netlist")
    parser.add_argument("--def", dest="def_file", required=True, help="routed base DEF")
    parser.add_argument("--edits", required=True, help="Tcl edits for the layout tool")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    found = json.load(open(arguments.map))
    base = read_verilog(arguments.base, cells)
    logic = read_verilog(arguments.mapped, cells)
    places, port_places = read_placement(arguments.def_file)

    # base connectivity: driver and loads of every net
    loads = {}
    drivers = {}
    for instance in base.instances.values():
        cell = cells.get(instance.cell)
        for pin, net in instance.pins.items():
            net = base.aliases.get(net, net)
            is_output = cell is not None and (pin.split("[")[0] in cell.outputs
                                             or cell.buses.get(pin.split("[")[0]) == "output")
            if is_output:
                drivers[net] = (instance.name, pin)
            else:
                loads.setdefault(net, []).append((instance.name, pin))

    def where(instance_name):
        if instance_name in places:
            return places[instance_name][1:]
        raise SystemExit(f"eco spares: {instance_name} is not placed in the base DEF")

    def net_place(net):
        if net in drivers:
            return where(drivers[net][0])
        if net in port_places:
            return port_places[net]
        raise SystemExit(f"eco spares: the base net {net} has no driver")

    # free spares by master
    free = {}
    for name, (master, x, y) in places.items():
        if SPARE.match(name):
            free.setdefault(master, []).append((name, x, y))

    # the mapped cells and how their pins reach the base
    inputs = found["inputs"]
    outputs = found["outputs"]
    mapped = {name: instance for name, instance in logic.instances.items()}
    net_of_port = {}
    for left, right in logic.aliases.items():
        net_of_port[left] = right

    def canonical(net):
        seen = 0
        while net in logic.aliases and seen < 50:
            net = logic.aliases[net]
            seen += 1
        return net

    # An inverter of a cut whose complement the base already has is left out.
    replaced = {}
    for name, instance in list(mapped.items()):
        if not instance.cell.startswith("INV"):
            continue
        source = canonical(instance.pins["A"])
        if source in inputs and inputs[source].get("complement"):
            replaced[canonical(instance.pins["Y"])] = ("base", inputs[source]["complement"])
            del mapped[name]

    def base_choices(net):
        """The base nets that a net of the mapped logic stands for, if any."""
        net = canonical(net)
        if net in replaced:
            return replaced[net][1]
        if net in inputs and "base" in inputs[net]:
            return inputs[net]["base"]
        return None

    # fixed points each mapped cell connects to
    anchors = {name: [] for name in mapped}
    sinks_of = {}
    for name, instance in mapped.items():
        for pin, net in instance.pins.items():
            net = canonical(net)
            sinks_of.setdefault(net, []).append((name, pin))
            choices = base_choices(net)
            if choices:
                anchors[name].append(net_place(choices[0]))
    for port, target in outputs.items():
        net = canonical(port)
        for name, pin in sinks_of.get(net, []):
            if "endpoint" in target:
                instance_name = target["endpoint"].split(":", 1)[1].split("/")[0]
                anchors[name].append(where(instance_name))

    # New flops take part as cells of their own, between their data cone and
    # their loads.
    class Flop:
        def __init__(self, name, pins):
            self.name = name
            self.cell = "DFFHQNx1_ASAP7_75t_R"
            self.pins = pins

    for flop in found["flops"]:
        data_port = next(port for port, target in outputs.items() if target.get("flop") == flop)
        output_port = next(port for port, source in inputs.items() if source.get("flop") == flop)
        mapped[flop] = Flop(flop, {"D": data_port, "QN": output_port})
        anchors[flop] = []
        for pin, net in mapped[flop].pins.items():
            sinks_of.setdefault(canonical(net), []).append((flop, pin))

    # Positions by a few rounds of weighted averaging: a fixed point counts
    # ANCHOR_WEIGHT times. On a net that a new cell drives, the driver and
    # each of its m loads pull each other with 1/m, so that a wide select
    # net neither drags its driver to its loads nor a load on another path
    # (a register read-back beside the select, say) out to the select's
    # loads. The members of a net from the base pull each other with
    # 1/(k-1).
    links = {name: [] for name in mapped}

    def drives(name, pin):
        instance = mapped[name]
        if isinstance(instance, Flop):
            return pin == "QN"
        return pin in cells[instance.cell].outputs

    # A new register sits with its data cone; its output reaches far loads
    # through repeaters.
    for net, members in sinks_of.items():
        names = sorted({name for name, pin in members if not (isinstance(mapped[name], Flop) and pin != "D")})
        if len(names) < 2:
            continue
        driver = next((name for name, pin in members if name in names and drives(name, pin)), None)
        if driver is None:
            weight = 1.0 / (len(names) - 1)
            for name in names:
                links[name].extend((other, weight) for other in names if other != name)
            continue
        loads = [name for name in names if name != driver]
        weight = 1.0 / len(loads)
        for name in loads:
            links[name].append((driver, weight))
            links[driver].append((name, weight))
    position = {}
    everything = [point for points in anchors.values() for point in points]
    for name in mapped:
        points = anchors[name] or everything
        position[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
    for _ in range(50):
        for name in mapped:
            total = ANCHOR_WEIGHT * len(anchors[name])
            sum_x = ANCHOR_WEIGHT * sum(x for x, _ in anchors[name])
            sum_y = ANCHOR_WEIGHT * sum(y for _, y in anchors[name])
            for other, weight in links[name]:
                total += weight
                sum_x += weight * position[other][0]
                sum_y += weight * position[other][1]
            if total:
                position[name] = (sum_x / total, sum_y / total)

    # nearest free spare of the same master, the most constrained cells first
    order = sorted(mapped, key=lambda name: -len(anchors[name]))
    taken = {}
    cluster_use = {}
    for name in order:
        master = mapped[name].cell
        pool = free.get(master, [])
        if not pool:
            raise SystemExit(f"eco spares: no free spare {master} left for {name}")
        x, y = position[name]
        open_pool = [spare for spare in pool if cluster_use.get(cluster_of(spare[0]), 0) < MAX_PER_CLUSTER] or pool
        best = min(open_pool, key=lambda spare: math.hypot(spare[1] - x, spare[2] - y))
        pool.remove(best)
        cluster_use[cluster_of(best[0])] = cluster_use.get(cluster_of(best[0]), 0) + 1
        taken[name] = best
    # nets: a mapped net is a base net, or a new one
    new_nets = {}

    def layout_net(net, near):
        net = canonical(net)
        choices = base_choices(net)
        if choices:
            def distance(choice):
                return math.hypot(net_place(choice)[0] - near[0], net_place(choice)[1] - near[1])

            # A copy that a repair buffer drives keeps the new load off the
            # logic gate that drives the original, which may time other
            # paths through all its loads. On one base the read-back's tap
            # on the register decode's OR2 added 11 fF there and took the
            # changed top to -4.2 ps.
            nearest = min(distance(choice) for choice in choices)
            buffered = [choice for choice in choices if choice in drivers
                        and places.get(drivers[choice][0], ("",))[0].startswith(("BUF", "HB"))
                        and distance(choice) <= nearest + DRIVER_REACH]
            return min(buffered or choices, key=distance)
        if net.startswith("1'b"):
            raise SystemExit(f"eco spares: a constant input ({net}) needs a tie")
        return new_net(net)

    def new_net(net):
        if net not in new_nets:
            new_nets[net] = f"eco_net_{len(new_nets)}"
        return new_nets[net]

    report = ["cell\tspare\tmaster\tx\ty\tdistance_um"]
    rows = {}
    for name in order:
        spare, x, y = taken[name]
        target = position[name]
        rows[name] = len(report)
        report.append(f"{name}\t{spare}\t{mapped[name].cell}\t{x:.2f}\t{y:.2f}\t"
                      f"{math.hypot(x - target[0], y - target[1]):.1f}")

    # connections of every spare taken, and the endpoints' new nets
    uses = {}
    for name in order:
        spare, x, y = taken[name]
        uses[name] = [[pin, layout_net(net, (x, y))] for pin, net in sorted(mapped[name].pins.items())]
    reconnects = []
    for port, target in sorted(outputs.items()):
        if "endpoint" not in target:
            continue
        kind, point = target["endpoint"].split(":", 1)
        if kind != "state":
            raise SystemExit(f"eco spares: endpoints of kind {kind} are not handled ({point})")
        reconnects.append([point, "D", layout_net(port, where(point))])

    masters = {name: instance.cell for name, instance in mapped.items()}

    def is_output(name, pin):
        if masters[name].startswith("DFF"):
            return pin == "QN"
        return pin in cells[masters[name]].outputs

    def net_ends():
        ends = {}
        for name, connections in uses.items():
            for index, (pin, net) in enumerate(connections):
                if not net.startswith("eco_net_"):
                    continue
                entry = ends.setdefault(net, {"driver": None, "loads": []})
                if is_output(name, pin):
                    entry["driver"] = name
                else:
                    entry["loads"].append((uses[name][index], taken[name][1:]))
        for reconnect in reconnects:
            if reconnect[2].startswith("eco_net_"):
                entry = ends.setdefault(reconnect[2], {"driver": None, "loads": []})
                entry["loads"].append((reconnect, where(reconnect[0])))
        return ends

    def far_loads(ends):
        x0, y0 = taken[ends["driver"]][1:]
        return [load for load in ends["loads"] if math.hypot(load[1][0] - x0, load[1][1] - y0) > REPEATER_SPACING]

    def nearest_free(prefix, x, y):
        pool = sorted(spare for master in free if master.startswith(prefix) for spare in free[master])
        if not pool:
            raise SystemExit(f"eco spares: no free spare {prefix} left")
        spare = min(pool, key=lambda spare: (math.hypot(spare[1] - x, spare[2] - y), spare[0]))
        free[places[spare[0]][0]].remove(spare)
        return spare

    def middle(loads):
        return (sum(place[0] for _, place in loads) / len(loads), sum(place[1] for _, place in loads) / len(loads))

    # An inverter or buffer whose loads lie in two places far apart gets a
    # twin on a spare beside the far ones.
    clones = 0
    for net, ends in sorted(net_ends().items()):
        driver = ends["driver"]
        if driver is None or masters[driver][:3] not in ("INV", "BUF"):
            continue
        far = far_loads(ends)
        if not far or len(far) == len(ends["loads"]):
            continue
        x, y = middle(far)
        spare = nearest_free(masters[driver], x, y)
        twin = f"{driver}_twin{clones}"
        clones += 1
        masters[twin] = masters[driver]
        taken[twin] = spare
        order.append(twin)
        input_pin, input_net = next((pin, net_name) for pin, net_name in uses[driver] if not is_output(driver, pin))
        output_pin = next(pin for pin, _ in uses[driver] if is_output(driver, pin))
        uses[twin] = [[input_pin, input_net], [output_pin, f"{net}_t"]]
        for connection, _ in far:
            connection[-1] = f"{net}_t"
        rows[twin] = len(report)
        report.append(f"twin of {driver}\t{spare[0]}\t{masters[twin]}\t{spare[1]:.2f}\t{spare[2]:.2f}\t"
                      f"{math.hypot(spare[1] - x, spare[2] - y):.1f}")

    # An inverter or buffer with more than MAX_FANOUT loads shares them with
    # twins, the loads split by place. The driver itself moves to the spare
    # nearest the loads that it keeps, since averaging over a wide net can
    # leave it tens of microns from all of them.
    for net, ends in sorted(net_ends().items()):
        driver = ends["driver"]
        if driver is None or masters[driver][:3] not in ("INV", "BUF") or len(ends["loads"]) <= MAX_FANOUT:
            continue
        loads = sorted(ends["loads"], key=lambda load: (load[1][0], load[1][1]))
        groups = math.ceil(len(loads) / MAX_FANOUT)
        size = math.ceil(len(loads) / groups)
        x, y = middle(loads[:size])
        free[masters[driver]].append(taken[driver])
        taken[driver] = nearest_free(masters[driver], x, y)
        spare, spare_x, spare_y = taken[driver]
        label = report[rows[driver]].split("\t")[0]
        report[rows[driver]] = (f"{label}\t{spare}\t{masters[driver]}\t{spare_x:.2f}\t{spare_y:.2f}\t"
                                f"{math.hypot(spare_x - x, spare_y - y):.1f}")
        for group in range(1, groups):
            share = loads[group * size:(group + 1) * size]
            x, y = middle(share)
            spare = nearest_free(masters[driver], x, y)
            twin = f"{driver}_twin{clones}"
            clones += 1
            masters[twin] = masters[driver]
            taken[twin] = spare
            order.append(twin)
            input_pin, input_net = next((pin, net_name) for pin, net_name in uses[driver] if not is_output(driver, pin))
            output_pin = next(pin for pin, _ in uses[driver] if is_output(driver, pin))
            uses[twin] = [[input_pin, input_net], [output_pin, f"{net}_s{group}"]]
            for connection, _ in share:
                connection[-1] = f"{net}_s{group}"
            rows[twin] = len(report)
            report.append(f"twin of {driver}\t{spare[0]}\t{masters[twin]}\t{spare[1]:.2f}\t{spare[2]:.2f}\t"
                          f"{math.hypot(spare[1] - x, spare[2] - y):.1f}")

    # New nets whose loads lie far from the driver reach them through
    # repeaters on spare buffers, along the line to the middle of those loads.
    repeaters = []
    for net, ends in sorted(net_ends().items()):
        if ends["driver"] is None:
            continue
        far = far_loads(ends)
        if not far:
            continue
        x0, y0 = taken[ends["driver"]][1:]
        x1, y1 = middle(far)
        stages = max(1, int(math.hypot(x1 - x0, y1 - y0) // REPEATER_SPACING))
        source = net
        # the first beside the driver, since a spare's drive is weak
        for stage in range(1, stages + 1):
            fraction = (stage - 1) / stages
            spare = nearest_free("BUFx4", x0 + fraction * (x1 - x0), y0 + fraction * (y1 - y0))
            target = f"{net}_r{stage}"
            repeaters.append((spare, source, target))
            report.append(f"repeater of {net}\t{spare[0]}\t{places[spare[0]][0]}\t{spare[1]:.2f}\t{spare[2]:.2f}\t"
                          f"{math.hypot(spare[1] - x0 - fraction * (x1 - x0), spare[2] - y0 - fraction * (y1 - y0)):.1f}")
            source = target
        for connection, _ in far:
            connection[-1] = source
        far_ones = {id(connection) for connection, _ in far}
        for connection, (x, y) in ends["loads"]:
            if id(connection) not in far_ones and math.hypot(x - x0, y - y0) > DRIVER_REACH:
                connection[-1] = f"{net}_r1"

    lines = ["# ECO edits, written by scripts/eco_spares.py"]
    for name in order:
        spare, x, y = taken[name]
        connections = " ".join(f"{pin} {{{net}}}" for pin, net in uses[name])
        if masters[name].startswith("DFF"):
            partners = [partner for partner in found["flops"][name]["clock_partners"] if partner in places]
            if not partners:
                raise SystemExit(f"eco spares: no placed register is clocked like {name}")
            partner = min(partners, key=lambda partner: math.hypot(where(partner)[0] - x, where(partner)[1] - y))
            lines.append(f"eco_use_spare_flop {spare} {{{partner}}} {{{connections}}}")
        else:
            lines.append(f"eco_use_spare {spare} {{{connections}}}")
    for spare, source, target in repeaters:
        lines.append(f"eco_use_spare {spare[0]} {{A {{{source}}} Y {{{target}}}}}")
    for point, pin, net in reconnects:
        lines.append(f"eco_reconnect {{{point}}} {pin} {{{net}}}")
    Path(arguments.edits).write_text("\n".join(lines) + "\n")
    Path(arguments.report).write_text("\n".join(report) + "\n")
    print(f"eco spares: {len(taken)} cells, {clones} twins and {len(repeaters)} repeaters on spares, "
          f"{len(replaced)} inverters left out, {len(new_nets)} new nets")


if __name__ == "__main__":
    main()
