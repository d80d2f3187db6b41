#!/usr/bin/env python3
"""Finds the logic that a patched netlist adds to the routed base.

Both netlists are simulated on the same values of registers, ports and macro
outputs, with solver patterns for the nets that random values leave constant.
An endpoint (register data, clock gate enable, macro input, output port)
whose value differs, or whose cone reads a register that the base lacks, is
changed. Its cone in the patched netlist is walked back until each net is one
that the base already has (same signature, or its complement), and the gates
passed on the way are the new logic. The result is a JSON file for the
mapping step, which places that logic on spare cells."""

import argparse
import fnmatch
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from eco_logic import Simulation, Solver, read_liberty, read_verilog, verilog_function  # noqa: E402

RANDOM_WIDTH = 2048
RARE = 4
SOLUTIONS = 2
CANDIDATES = 4


def rare_nets(simulation):
    found = []
    for net in list(simulation.driver):
        if net in simulation.sources:
            continue
        ones = bin(simulation.value(net)).count("1")
        if ones < RARE:
            found.append((net, True))
        elif ones > simulation.width - RARE:
            found.append((net, False))
    return found


def support(simulation, net):
    seen = set()
    stack = [simulation.canonical(net)]
    keys = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        if current in simulation.sources:
            key = simulation.source_key.get(current)
            if key:
                keys.add(key)
            continue
        if current not in simulation.driver:
            continue
        instance, _ = simulation.driver[current]
        for pin in simulation.cells[instance.cell].inputs:
            if pin in instance.pins:
                stack.append(simulation.canonical(instance.pins[pin]))
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True, help="routed base netlist")
    parser.add_argument("--patched", required=True, help="synthesized patched netlist")
    parser.add_argument("--skip", default="spare_", help="prefix of base cells that no cut may use")
    parser.add_argument("--inserted", nargs="*", default=["port:scan_out*", "latch:scan_lockup*"],
                        help="endpoints that the layout adds, such as scan outputs")
    parser.add_argument("--output", required=True)
    parser.add_argument("--verilog", required=True, help="the new logic as a module, for mapping onto spares")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = read_verilog(arguments.base, cells)
    patched = read_verilog(arguments.patched, cells)

    # solver patterns for the nets that random values leave constant
    patterns = []
    unsolved = 0
    for netlist in (patched, base):
        simulation = Simulation(netlist, cells, RANDOM_WIDTH, arguments.seed)
        solver = Solver(simulation)
        for net, value in rare_nets(simulation):
            solutions = solver.solve(0, net, value, SOLUTIONS)
            unsolved += not solutions
            patterns.extend(solutions)
    print(f"eco map: {len(patterns)} solver patterns, {unsolved} nets constant")

    base_simulation = Simulation(base, cells, RANDOM_WIDTH, arguments.seed, patterns)
    patched_simulation = Simulation(patched, cells, RANDOM_WIDTH, arguments.seed, patterns)
    width = base_simulation.width
    def layout_only(key):
        return any(fnmatch.fnmatchcase(key, pattern) for pattern in arguments.inserted)

    base_points = {key: net for key, net in base_simulation.endpoints().items() if not layout_only(key)}
    patched_points = {key: net for key, net in patched_simulation.endpoints().items() if not layout_only(key)}
    base_keys = set(base_simulation.key_net)

    # Nets that read a register which the base lacks can't exist in the base.
    new_keys = set(patched_simulation.key_net) - base_keys
    tainted = set()
    stack = [patched_simulation.key_net[key] for key in new_keys]
    while stack:
        net = stack.pop()
        if net in tainted:
            continue
        tainted.add(net)
        for instance, pin in patched_simulation.sinks.get(net, []):
            cell = cells.get(instance.cell)
            if cell is None or cell.kind != "comb":
                continue
            for output_pin in cell.outputs:
                output = instance.pins.get(output_pin)
                if output is not None:
                    stack.append(patched_simulation.canonical(output))

    # Changed endpoints: a differing value or a new register read. Equal
    # signatures are not proved here, since a multiplier's outputs defeat the
    # solver; the equivalence check of the changed layout proves them all.
    solver = Solver(base_simulation, patched_simulation)
    changed = {}
    for key, net in patched_points.items():
        net = patched_simulation.canonical(net) if net else None
        value = patched_simulation.value(net) if net else 0
        if key not in base_points:
            changed[key] = "new"
            continue
        base_net = base_points[key]
        base_value = base_simulation.value(base_net) if base_net else 0
        if value != base_value:
            changed[key] = "differs"
        elif net in tainted:
            changed[key] = "reads a new register"
    removed = sorted(key for key in base_points if key not in patched_points
                     and not key.split(":", 1)[1].startswith(arguments.skip))
    print(f"eco map: {len(changed)} endpoints changed, {len(removed)} gone")

    # base nets by signature, spares and ties left out
    by_value = {}
    for net, (instance, _) in base_simulation.driver.items():
        if instance.name.startswith(arguments.skip):
            continue
        if net in base_simulation.sources and net not in base_simulation.source_key:
            continue
        by_value.setdefault(base_simulation.value(net), []).append(net)
    for port in base.inputs:
        if port in base_simulation.source_key:
            by_value.setdefault(base_simulation.value(port), []).append(port)

    def preference(net):
        return (net in base.outputs or net in base.inputs, net)

    def usable(value):
        ones = bin(value).count("1")
        return RARE <= ones <= width - RARE

    # walk the changed cones
    gates = {}
    cuts = {}
    flops = {}
    stack = [patched_points[key] for key in changed if patched_points[key]]
    seen = set()
    while stack:
        net = patched_simulation.canonical(stack.pop())
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            cuts[net] = {"constant": int(net[-1])}
            continue
        key = patched_simulation.source_key.get(net)
        if key is not None and key not in base_keys and not key.startswith("state:"):
            raise SystemExit(f"eco map: {key} has no counterpart in the base")
        value = patched_simulation.value(net)
        if key is None or key in base_keys:
            # both polarities, so that the mapping can spare an inverter
            polarities = {}
            for invert, candidates in ((False, by_value.get(value, [])),
                                       (True, by_value.get(value ^ patched_simulation.mask, []))):
                if key is not None and not invert:
                    polarities[invert] = [base_simulation.key_net[key]]
                    continue
                if net in tainted or not usable(value):
                    continue
                proved = [candidate for candidate in sorted(candidates, key=preference)[:CANDIDATES]
                          if solver.equal((0, candidate), (1, net), invert) is True]
                if proved:
                    polarities[invert] = proved
            if polarities:
                invert = False not in polarities
                cuts[net] = {"base": polarities[invert], "invert": invert,
                             "complement": polarities.get(not invert, [])}
                continue
        if net not in patched_simulation.driver:
            raise SystemExit(f"eco map: {net} has no driver in the patched netlist")
        instance, pin = patched_simulation.driver[net]
        cell = cells[instance.cell]
        record = {"cell": instance.cell, "kind": cell.kind, "output": {pin: net}, "inputs": {}}
        for input_pin in cell.inputs:
            input_net = instance.pins.get(input_pin)
            if input_net is None:
                continue
            input_net = patched_simulation.canonical(input_net)
            record["inputs"][input_pin] = input_net
            if cell.kind == "flop" and input_pin == "CLK":
                continue
            stack.append(input_net)
        if cell.kind == "flop":
            clock = patched_simulation.canonical(instance.pins["CLK"])
            sharing = [sink.name for sink, sink_pin in patched_simulation.sinks.get(clock, [])
                       if sink_pin == "CLK" and f"state:{sink.name}" in base_keys]
            record["clock_partners"] = sorted(sharing)
            flops[instance.name] = record
        gates[instance.name] = record

    # what each changed endpoint reads now
    endpoints = {}
    for key in changed:
        net = patched_simulation.canonical(patched_points[key]) if patched_points[key] else None
        endpoints[key] = {"net": net, "status": changed[key],
                          "base_net": base_points.get(key)}

    # The new logic as a module of its own: cuts and new flop outputs in,
    # changed endpoints and new flop inputs out. Flops stay outside, since
    # they are taken from the spares as they are.
    names = {}

    def wire(net):
        if net not in names:
            names[net] = f"w{len(names)}"
        return names[net]

    inputs = {}
    lines = []
    for net, cut in sorted(cuts.items()):
        if "constant" in cut:
            lines.append(f"  assign {wire(net)} = 1'b{cut['constant']};")
            continue
        port = f"cut{len(inputs)}"
        base_nets, complement, invert = cut["base"], cut.get("complement", []), cut["invert"]
        # A register's output is read through the base's own inverter where it
        # has one, since the flops give QN alone and the logic mostly wants Q.
        if complement and patched_simulation.source_key.get(net, "").startswith("state:"):
            base_nets, complement, invert = complement, base_nets, not invert
        inputs[port] = {"base": base_nets, "complement": complement, "net": net}
        lines.append(f"  assign {wire(net)} = {'~' if invert else ''}{port};")
    outputs = {}
    for name, record in sorted(flops.items()):
        (pin, net), = record["output"].items()
        port = f"flop{len(inputs)}"
        inputs[port] = {"flop": name, "pin": pin, "net": net}
        lines.append(f"  assign {wire(net)} = {port};")
        port = f"data{len(outputs)}"
        outputs[port] = {"flop": name, "pin": "D", "net": record["inputs"]["D"]}
        lines.append(f"  assign {port} = {wire(record['inputs']['D'])};")
    for key, endpoint in sorted(endpoints.items()):
        if endpoint["status"] == "new" or endpoint["net"] is None:
            continue
        port = f"end{len(outputs)}"
        outputs[port] = {"endpoint": key, "base_net": endpoint["base_net"], "net": endpoint["net"]}
        lines.append(f"  assign {port} = {wire(endpoint['net'])};")
    for name, record in sorted(gates.items()):
        if record["kind"] != "comb":
            continue
        operands = {pin: wire(net) for pin, net in record["inputs"].items()}
        for pin, net in record["output"].items():
            text = cells[record["cell"]].outputs[pin]
            lines.append(f"  assign {wire(net)} = {verilog_function(text, operands)};")
    with open(arguments.verilog, "w") as handle:
        handle.write("// New logic of the ECO, written by scripts/eco_map.py\n")
        handle.write(f"module eco_logic ({', '.join(list(inputs) + list(outputs))});\n")
        for port in inputs:
            handle.write(f"  input {port};\n")
        for port in outputs:
            handle.write(f"  output {port};\n")
        for net in sorted(names.values(), key=lambda name: int(name[1:])):
            handle.write(f"  wire {net};\n")
        handle.write("\n".join(lines) + "\nendmodule\n")

    result = {"changed": endpoints, "gates": gates, "cuts": cuts, "removed": removed,
              "inputs": inputs, "outputs": outputs, "flops": flops,
              "patterns": len(patterns), "width": width}
    Path(arguments.output).write_text(json.dumps(result, indent=1, sort_keys=True) + "\n")
    kinds = {}
    for record in gates.values():
        kinds[record["cell"]] = kinds.get(record["cell"], 0) + 1
    print(f"eco map: {len(gates)} new gates, {len(cuts)} cuts into the base")
    for name, count in sorted(kinds.items()):
        print(f"  {count:4d} {name}")


if __name__ == "__main__":
    main()
