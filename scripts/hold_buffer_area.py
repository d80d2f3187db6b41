#!/usr/bin/env python3
"""Hold-buffer area against standard-cell area, per level, as an .rst report."""

import argparse
import re
import sys
import textwrap
from collections import Counter, defaultdict, deque

from layout import InputError, fail, level_arguments, masters_of, open_text, read_def, read_lef, spare, standard_cell

# A path ends at a cell with a clock pin, at a block or at an output port.
CLOCK_PIN = re.compile(r"(?i)^(clk|.*_clk|[rw]clk)$")
INDEX = re.compile(r"\[\d+\]")
# An ECO ties the inputs of the cells that it leaves without a load to the
# spare clusters' tie nets.
TIE_NET = re.compile(r"^spare_tie_c\d+$")
UNREACHED = "(no endpoint, not tied off)"


def read_pin_directions(paths):
    """{macro: {pin: direction}} from the LEF files."""
    directions = defaultdict(dict)
    for path in paths:
        macro = pin = None
        with open_text(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    macro, pin = words[1], None
                elif macro and words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and len(words) >= 2:
                    directions[macro][pin] = words[1]
                elif macro and words[0] == "END" and len(words) >= 2 and words[1] == pin:
                    pin = None
                elif macro and words[0] == "END" and len(words) >= 2 and words[1] == macro:
                    macro = None
    return directions


CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")


def read_nets(path):
    """Port directions and, for each net, its (instance or PIN, pin) pairs."""
    ports = {}
    nets = []
    section = None
    pending = ""
    with open_text(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("PINS "):
                    section = "pins"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END PINS") or stripped.startswith("END NETS"):
                section = None
                pending = ""
                continue
            if section == "pins":
                pending = f"{pending} {stripped}".strip()
                if pending.endswith(";"):
                    match = re.match(r"-\s+(\S+)\s.*\+\s+DIRECTION\s+(\S+)", pending)
                    if match:
                        ports[match.group(1).replace("\\", "")] = match.group(2)
                    pending = ""
                continue
            # A net's connections may run over several lines, up to its first
            # '+' or its ';'; the routing that follows is skipped.
            if not pending and stripped.startswith("- "):
                pending = "head"
                head = stripped[2:]
            elif pending == "head":
                head = f"{head} {stripped}"
            if pending == "head" and ("+" in stripped or stripped.endswith(";")):
                head = head.split("+", 1)[0].rstrip(";")
                name = head.split()[0].replace("\\", "")
                pairs = [(owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in CONNECTION.findall(head)]
                nets.append((name, pairs))
                pending = "route"
            if pending and stripped.endswith(";"):
                pending = ""
    if not nets:
        raise InputError(f"{path}: no NETS section")
    return ports, nets


def group_of(owner, pin):
    """An endpoint's group: its instance name without bit indexes or cell suffix, and its pin."""
    if owner == "PIN":
        return f"port {INDEX.sub('', pin)}"
    stem = INDEX.sub("", owner.split("$", 1)[0])
    return f"{stem} ({INDEX.sub('', pin)})"


def connectivity(layout, directions, ports, nets):
    """Masters by instance, the nets that each instance drives and reads, and the loads of each net."""
    components = {component.name.replace("\\", ""): component.master for component in layout.components}
    outputs = defaultdict(list)
    inputs = defaultdict(list)
    loads = defaultdict(list)
    for name, pairs in nets:
        for owner, pin in pairs:
            if owner == "PIN":
                direction = ports.get(pin)
                if direction is None:
                    raise InputError(f"{layout.design}: net {name} names port {pin}, which PINS lacks")
                is_output = direction == "INPUT"
            else:
                master = components.get(owner)
                if master is None:
                    raise InputError(f"{layout.design}: net {name} names {owner}, which COMPONENTS lacks")
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    raise InputError(f"{layout.design}: no LEF direction for pin {pin} of {master}")
                is_output = direction == "OUTPUT"
            if is_output:
                outputs[owner].append(name)
            else:
                loads[name].append((owner, pin))
                inputs[owner].append((pin, name))
    return components, outputs, inputs, loads


def tied_off(names, components, directions, outputs, inputs, loads):
    """Hold buffers with every input on a spare cluster's tie net and no load, and those
    on a tie net that still drive something."""
    tied = []
    loaded = []
    for name in names:
        input_pins = {pin for pin, direction in directions.get(components[name], {}).items() if direction == "INPUT"}
        on_tie = {pin for pin, net in inputs.get(name, []) if TIE_NET.match(net)}
        if not input_pins or on_tie != input_pins:
            continue
        if any(loads.get(net) for net in outputs.get(name, [])):
            loaded.append(name)
        else:
            tied.append(name)
    return tied, loaded


def trace_hold_buffers(names, components, masters, directions, outputs, loads):
    """For each hold buffer, the endpoint group nearest its output and that endpoint."""

    def endpoint(owner, pin):
        if owner == "PIN":
            return True
        master = components[owner]
        if masters[master].kind.startswith("BLOCK"):
            return True
        return any(CLOCK_PIN.match(other) for other in directions.get(master, {}))

    found = {}
    for name in names:
        seen = {name}
        frontier = deque(outputs.get(name, []))
        nearest = []
        while frontier and not nearest:
            next_frontier = deque()
            for net in frontier:
                for owner, pin in loads.get(net, []):
                    if endpoint(owner, pin):
                        nearest.append((owner, pin))
                    elif owner not in seen:
                        seen.add(owner)
                        next_frontier.extend(outputs.get(owner, []))
            frontier = next_frontier
        if not nearest:
            found[name] = (UNREACHED, [])
            continue
        counts = Counter(group_of(owner, pin) for owner, pin in nearest)
        group = sorted(counts.items(), key=lambda item: (-item[1], item[0]))[0][0]
        found[name] = (group, [pair for pair in nearest if group_of(*pair) == group])
    return found


HEADER = re.compile(r"^# (\S+): (\d+) hold buffers$")


def read_names(path):
    """The database that a list was taken from, and its instance names."""
    with open_text(path) as text:
        lines = text.read().splitlines()
    match = HEADER.match(lines[0]) if lines else None
    if not match:
        raise InputError(f"{path}: no '# DATABASE: N hold buffers' header")
    names = {line.strip() for line in lines[1:] if line.strip()}
    if len(names) != int(match.group(2)):
        raise InputError(f"{path}: the header counts {match.group(2)} names, the file holds {len(names)}")
    return match.group(1), names


def stage_arguments(values):
    """NAME:STAGE=PATH triples from the command line, in their order."""
    stages = defaultdict(list)
    for value in values or []:
        key, separator, path = value.partition("=")
        name, colon, stage = key.partition(":")
        if not separator or not colon or not name or not stage or not path:
            raise InputError(f"'{value}' is not NAME:STAGE=PATH")
        stages[name].append((stage, path))
    return stages


def table(header, rows):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, help="NAME=DEF of a routed level")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' sizes and pins")
    parser.add_argument("--pattern", required=True, help="regular expression for hold-buffer instance names")
    parser.add_argument("--limit", type=float, required=True, help="percent of standard-cell area")
    parser.add_argument("--report", required=True, help="the .rst report to write")
    parser.add_argument("--stage", action="append", help="NAME:STAGE=FILE, the hold buffers of one stage database, "
                        "in flow order; the last is the final database that the DEF was written from")
    parser.add_argument("--groups", type=int, default=8, help="largest endpoint groups listed per level")
    arguments = parser.parse_args()

    try:
        pattern = re.compile(arguments.pattern)
        masters = read_lef(arguments.lef)
        stages = stage_arguments(arguments.stage)
        directions = read_pin_directions(arguments.lef)
        rows = []
        details = {}
        databases = {}
        for name, path in level_arguments(arguments.level):
            layout = read_def(path)
            cell_area = 0.0
            matched = {}
            for component, master in masters_of(layout, masters):
                if not standard_cell(master) or spare(component.name, layout.design):
                    continue
                cell_area += master.area
                if pattern.search(component.name):
                    matched[component.name] = master.area
            if cell_area == 0.0:
                raise InputError(f"{path}: no standard cells")

            # Tied-off buffers pad nothing, so they leave the count, but as
            # placed cells of the design they stay in the cell area.
            ports, nets = read_nets(path)
            components, outputs, inputs, loads = connectivity(layout, directions, ports, nets)
            tied, tied_loaded = tied_off(sorted(matched), components, directions, outputs, inputs, loads)
            hold = {instance: area for instance, area in matched.items() if instance not in tied}
            traced = trace_hold_buffers(sorted(hold), components, masters, directions, outputs, loads)
            unreached = sorted(instance for instance, (group, _) in traced.items() if group == UNREACHED)
            faults = [f"reaching no endpoint, not tied off: {len(unreached)} ({' '.join(unreached[:8])})"] if unreached else []
            if tied_loaded:
                faults.append(f"inputs on a tie net, output still loaded: {len(tied_loaded)} ({' '.join(tied_loaded[:8])})")
            hold_area = sum(hold.values())
            tied_area = sum(matched[instance] for instance in tied)
            rows.append((name, path, len(hold), hold_area, cell_area, 100.0 * hold_area / cell_area,
                         tied, tied_area, faults))
            if name in stages:
                details[name], databases[name] = level_details(name, path, hold, tied, traced, cell_area,
                                                               stages[name], arguments.groups)
        unknown = sorted(set(stages) - {row[0] for row in rows})
        if unknown:
            raise InputError(f"stages given for levels not read: {' '.join(unknown)}")
    except (InputError, re.error) as error:
        fail(error)

    verdicts = ["PASS" if share < arguments.limit and not faults else "FAIL"
                for *_, share, _, _, faults in rows]
    summary = [
        (name, str(count), f"{hold:.2f}", f"{cells:.2f}", f"{share:.2f}%", f"under {arguments.limit:g}%", verdict)
        for (name, _, count, hold, cells, share, *_), verdict in zip(rows, verdicts)
    ]
    lines = [
        "Hold-buffer area",
        "================",
        "",
        "Generated by scripts/hold_buffer_area.py from the layouts listed below. Standard-cell",
        "area counts every placed standard cell with the taps, and no fill, decap or spare cells.",
        f"Hold buffers are the instances whose names match ``{arguments.pattern}``, less those that an",
        "ECO has tied off.",
        "",
    ]
    lines += table(("Level", "Hold buffers", "Hold-buffer area (um2)", "Standard-cell area (um2)", "Share", "Budget",
                    "Result"), summary)
    for name, _, _, _, _, _, tied, tied_area, faults in rows:
        if tied:
            lines += [""] + textwrap.wrap(
                f"In {name}, {len(tied)} hold buffers ({tied_area:.2f} um2) that an ECO left without a load have every "
                "input on a spare cluster's tie net and their outputs open, so they pad nothing. They are counted "
                "apart from the hold buffers and stay in the standard-cell area: "
                f"{', '.join(f'``{instance}``' for instance in tied)}.", 96)
        for fault in faults:
            lines += ["", f"FAIL: hold buffers of {name} {fault}."]
    for name, *_ in rows:
        if name in details:
            lines += details[name]
    lines += ["", "Layouts read:", ""]
    lines += [f"- {name}: ``{path}``" for name, path, *_ in rows]
    for name in details:
        lines += [f"- {name} stage databases: " + ", ".join(f"``{database}``" for database in databases[name])]
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")

    for (name, _, count, hold, cells, share, tied, tied_area, faults), verdict in zip(rows, verdicts):
        if count == 0:
            print(f"note: no instance of {name} matches {arguments.pattern}, so either no hold repair ran or its buffers are named otherwise")
        if tied:
            print(f"note: {name}: {len(tied)} hold buffers tied off by an ECO ({tied_area:.2f} um2), counted apart: {' '.join(tied)}")
        for fault in faults:
            print(f"FAIL hold buffers {name}: {fault}")
        print(f"{verdict} hold buffers {name}: {count} cells, {hold:.2f} of {cells:.2f} um2, {share:.2f}% (budget under {arguments.limit:g}%)")
    verdict = "PASS" if all(verdict == "PASS" for verdict in verdicts) else "FAIL"
    print(f"{verdict} hold-buffer area, report {arguments.report}")
    return 0 if verdict == "PASS" else 1


def level_details(name, path, hold, tied, traced, cell_area, stages, group_count):
    """The stage and endpoint tables of one level."""
    final_stage, final_path = stages[-1]
    final_database, final_names = read_names(final_path)
    if final_names != set(hold) | set(tied):
        missing = sorted(final_names ^ (set(hold) | set(tied)))[:5]
        raise InputError(f"{name}: the hold buffers of {final_database} and {path} differ, for example {' '.join(missing)}")

    first_stage = {}
    databases = []
    for stage, stage_path in stages[:-1]:
        database, names = read_names(stage_path)
        databases.append(database)
        for instance in names:
            first_stage.setdefault(instance, stage)
    databases.append(final_database)
    unplaced = sorted(set(hold) - set(first_stage))
    if unplaced:
        raise InputError(f"{name}: {len(unplaced)} hold buffers of the final database are in no stage database, "
                         f"for example {' '.join(unplaced[:5])}; the stage databases are not those of this layout")

    by_stage = defaultdict(lambda: [0, 0.0])
    for instance, area in hold.items():
        by_stage[first_stage[instance]][0] += 1
        by_stage[first_stage[instance]][1] += area
    stage_rows = [(stage, str(by_stage[stage][0]), f"{by_stage[stage][1]:.2f}",
                   f"{100.0 * by_stage[stage][1] / cell_area:.2f}%")
                  for stage, _ in stages[:-1] if stage in by_stage]

    groups = defaultdict(lambda: [0, 0.0, set(), Counter()])
    for instance, (group, endpoints) in traced.items():
        groups[group][0] += 1
        groups[group][1] += hold[instance]
        groups[group][2].update(endpoints)
        groups[group][3][first_stage[instance]] += 1
    ranked = sorted(groups.items(), key=lambda item: (-item[1][1], item[0]))
    group_rows = []
    for group, (count, area, endpoints, stage_counts) in ranked[:group_count]:
        main_stage = sorted(stage_counts.items(), key=lambda item: (-item[1], item[0]))[0][0]
        group_rows.append((f"``{group}``", str(len(endpoints)), str(count), f"{area:.2f}", main_stage))
    rest = ranked[group_count:]
    if rest:
        group_rows.append((f"{len(rest)} other groups", str(sum(len(value[2]) for _, value in rest)),
                           str(sum(value[0] for _, value in rest)), f"{sum(value[1] for _, value in rest):.2f}", ""))

    title = f"{name}: by stage and by endpoint"
    tied_note = f", and the {len(tied)} tied off beside them" if tied else ""
    lines = ["", title, "-" * len(title), ""]
    lines += textwrap.wrap(f"The {final_stage} database holds the same {len(hold)} hold buffers as the DEF{tied_note}. "
                           "Each buffer counts at the first stage database that holds it.", 96)
    lines += [""]
    lines += table(("Stage", "Hold buffers", "Area (um2)", "Share of cell area"), stage_rows)
    lines += ["", "Each buffer counts in the group of the endpoints nearest its output, found through buffers",
              "and logic. A group is the endpoint's instance name without bit indexes or cell suffix, with",
              f"its pin. The {group_count} largest groups by area are listed.", ""]
    lines += table(("Endpoint group", "Endpoints", "Hold buffers", "Area (um2)", "Mostly from"), group_rows)
    return lines, databases


if __name__ == "__main__":
    sys.exit(main())
