#!/usr/bin/env python3
"""Power of a signed-off level by class, by unit and by cell class, as an .rst report.

Reads, for each level, sign-off's figures (report.json), its per-instance power
(power/instances.tsv) and the final DEF that the power was computed on. The
sign-off figures by class (clock, sequential, combinational, macro; internal,
switching, leakage) are copied as they stand; the per-instance table is
grouped here:

- by cell class, from the instance's name and master: spares, macros, clock
  tree buffers (buffers and inverters whose fan-out, through buffers and
  inverters, ends only on clock pins), ICGs, flops and latches, hold buffers,
  repair and port buffers, logic made by timing repair, tie cells, and the
  synthesized logic that is left;
- by unit, from the first level of the instance's hierarchical name with copy
  indexes folded (u_wport0..3 count as u_wport*). Cells that the layout added
  without a hierarchical name count with the unit of the nearest named cells
  that they drive.

A figure that cannot be read, an instance of the table that the DEF lacks, or a
table whose sum lies more than 0.5% from sign-off's own-cell figure fails the
run.
"""

import argparse
import csv
import json
import re
import sys
from collections import Counter, defaultdict, deque

from hold_buffer_area import read_nets, read_pin_directions, table
from layout import InputError, fail, read_def, read_lef

CLOCK_PIN = re.compile(r"(?i)^(clk|.*_clk|[rw]clk|gclk)$")
BUFFER_MASTER = re.compile(r"^(BUF|INV|HB\d|CKINV)")
FLOP_MASTER = re.compile(r"^(DFF|SDF|DLL|DHL|ASYNC|SDFL|SDFH)")
REPAIR_BUFFER = re.compile(r"^(rebuffer|split|input|output|load_slew|wire|max_cap|max_length|scan_.*buffer|"
                           r"scan_delay|.*_input_buffer)\d*")
REPAIR_LOGIC = re.compile(r"^remap\d+$")
COPY_INDEX = re.compile(r"\d+$|\[\d+\]$")

CLASSES = [
    "clock tree buffers",
    "ICGs",
    "flops and latches",
    "hold buffers",
    "repair and port buffers",
    "logic made by repair",
    "synthesized logic",
    "tie cells",
    "spares",
    "macros",
]
FIGURES = ["power_mw", "macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
           "internal_power_mw", "switching_power_mw", "leakage_power_mw", "workload_ns"]


def read_instances(path):
    """{instance: (master, internal, switching, leakage, total)} in watts."""
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        raise InputError(f"cannot read {path}: {error.strerror}")
    with handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, row in enumerate(reader, start=2):
            if len(row) != 6:
                raise InputError(f"{path}:{number}: {len(row)} columns")
            try:
                rows[row[0]] = (row[1], *(float(value) for value in row[2:]))
            except ValueError:
                raise InputError(f"{path}:{number}: cannot read '{chr(9).join(row)}'")
    if not rows:
        raise InputError(f"{path}: no instances")
    return rows


def read_figures(path):
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {' '.join(missing)}")
    power = report.get("checks", {}).get("power", {})
    total = [item["text"] for item in power.get("items", []) if item.get("name") == "total"]
    if not total:
        raise InputError(f"{path}: the power check has no 'total' item")
    return {name: float(figures[name]) for name in FIGURES}, total[0], report.get("verdict", "?")


def unit_of(name):
    """The first level of a hierarchical name, copy indexes folded; None at the level's own scope."""
    parts = name.split(".")
    if len(parts) == 1:
        return None
    head = COPY_INDEX.sub("*", parts[0])
    if head.startswith("g_slice") and len(parts) > 2:
        head = f"{head}.{parts[1]}"
    return head


class Netlist:
    """Drivers and loads of the final DEF, enough to trace fan-out."""

    def __init__(self, layout, directions, ports, nets):
        self.masters = {component.name.replace("\\", ""): component.master for component in layout.components}
        self.outputs = defaultdict(list)
        self.loads = defaultdict(list)
        for name, pairs in nets:
            for owner, pin in pairs:
                if owner == "PIN":
                    if ports.get(pin) == "INPUT":
                        continue
                    self.loads[name].append((owner, pin))
                    continue
                master = self.masters.get(owner)
                if master is None:
                    raise InputError(f"{layout.design}: net {name} names {owner}, which COMPONENTS lacks")
                direction = directions.get(master, {}).get(pin)
                if direction is None:
                    raise InputError(f"{layout.design}: no LEF direction for pin {pin} of {master}")
                if direction == "OUTPUT":
                    self.outputs[owner].append(name)
                else:
                    self.loads[name].append((owner, pin))

    def is_buffer(self, owner):
        return BUFFER_MASTER.match(self.masters.get(owner, "")) is not None

    def clock_only(self, name):
        """True when every path from the cell's outputs, through buffers and
        inverters, ends on a clock pin."""
        seen = {name}
        frontier = deque([name])
        ends = 0
        while frontier:
            owner = frontier.popleft()
            for net in self.outputs.get(owner, []):
                for load, pin in self.loads.get(net, []):
                    if load == "PIN":
                        return False
                    if self.is_buffer(load):
                        if load not in seen:
                            seen.add(load)
                            frontier.append(load)
                        continue
                    if not CLOCK_PIN.match(pin):
                        return False
                    ends += 1
        return ends > 0

    def nearest_unit(self, name):
        """Majority unit of the nearest named cells in the fan-out."""
        seen = {name}
        frontier = [name]
        while frontier:
            found = Counter()
            following = []
            for owner in frontier:
                for net in self.outputs.get(owner, []):
                    for load, _ in self.loads.get(net, []):
                        if load == "PIN" or load in seen:
                            continue
                        seen.add(load)
                        unit = unit_of(load)
                        if unit:
                            found[unit] += 1
                        else:
                            following.append(load)
            if found:
                return sorted(found.items(), key=lambda item: (-item[1], item[0]))[0][0]
            frontier = following
        return None


def cell_class(name, master, kind, netlist, hold):
    leaf = name.split(".")[-1]
    if leaf.startswith("spare_"):
        return "spares"
    if kind.startswith("BLOCK"):
        return "macros"
    if master.startswith("ICG"):
        return "ICGs"
    if FLOP_MASTER.match(master):
        return "flops and latches"
    if master.startswith("TIE"):
        return "tie cells"
    if hold.search(name):
        return "hold buffers"
    if BUFFER_MASTER.match(master) and "." not in name and netlist.clock_only(name):
        return "clock tree buffers"
    if "." not in name and REPAIR_BUFFER.match(name):
        return "repair and port buffers"
    if REPAIR_LOGIC.match(name):
        return "logic made by repair"
    return "synthesized logic"


def breakdown(level, instances, layout, masters, netlist, hold):
    """Power in mW and counts by class and by unit, and the unresolved names."""
    in_def = set(netlist.masters)
    missing = sorted(name for name, row in instances.items() if row[4] > 0.0 and name not in in_def)
    if missing:
        raise InputError(f"{level}: instances with power that the DEF lacks: {' '.join(missing[:5])}")
    by_class = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    by_unit = defaultdict(lambda: defaultdict(float))
    unit_totals = Counter()
    for name, (master, internal, switching, leakage, total) in instances.items():
        lef = masters.get(master)
        if lef is None:
            raise InputError(f"{level}: master {master} of {name} is in no LEF")
        if not lef.kind.startswith("CORE") and not lef.kind.startswith("BLOCK"):
            continue
        if lef.kind in ("CORE SPACER", "CORE WELLTAP") or master.startswith(("DECAP", "FILLER", "TAPCELL")):
            if total > 0.0:
                raise InputError(f"{level}: physical cell {name} ({master}) has power {total} W")
            continue
        group = cell_class(name, master, lef.kind, netlist, hold)
        entry = by_class[group]
        entry[0] += 1
        entry[1] += internal * 1e3
        entry[2] += switching * 1e3
        entry[3] += leakage * 1e3
        entry[4] += total * 1e3
        unit = unit_of(name)
        if unit is None:
            unit = netlist.nearest_unit(name) if group not in ("flops and latches", "macros", "spares") else None
        unit = unit or "(level scope)"
        by_unit[unit][group] += total * 1e3
        unit_totals[unit] += total * 1e3
    return by_class, by_unit, unit_totals


def level_sections(level, figures, total_text, verdict, by_class, by_unit, unit_totals, before=None):
    """The level's tables; with the figures of an earlier run (before), each gets its column."""
    before = before or {}
    own = figures["power_mw"] - figures["macro_power_mw"]

    def then(kind, name):
        value = before.get((kind, name))
        return "-" if value is None else f"{value:.3f}"
    counted = sum(entry[4] for group, entry in by_class.items() if group != "macros")
    lines = [
        "",
        level,
        "-" * len(level),
        "",
        f"Sign-off verdict {verdict}; power check: {total_text}; workload window {figures['workload_ns']:.0f} ns.",
        "",
    ]
    keys = (("total", "power_mw"), ("macros", "macro_power_mw"), ("own cells (total - macros)", "own_power_mw"),
            ("clock", "clock_power_mw"), ("sequential", "sequential_power_mw"),
            ("combinational", "combinational_power_mw"), ("internal", "internal_power_mw"),
            ("switching", "switching_power_mw"), ("leakage", "leakage_power_mw"))
    values = dict(figures, own_power_mw=own)
    rows = [(name, f"{values[key]:.3f}") + ((then("figure", key),) if before else ()) for name, key in keys]
    lines += ["Sign-off's figures (mW):", ""]
    lines += table(("Class", "mW") + (("Before",) if before else ()), rows)
    lines += ["", f"Per-instance power by cell class (own cells sum to {counted:.3f} mW):", ""]
    class_rows = []
    for group in CLASSES:
        if group not in by_class:
            continue
        count, internal, switching, leakage, total = by_class[group]
        share = f"{100.0 * total / own:.1f}%" if group != "macros" else "-"
        row = (group, str(count), f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.4f}", f"{total:.3f}", share)
        if before:
            cells_then = before.get(("count", group))
            row += ("-" if cells_then is None else f"{cells_then:.0f}", then("class", group))
        class_rows.append(row)
    lines += table(("Cell class", "Cells", "Internal", "Switching", "Leakage", "Total mW", "Of own")
                   + (("Cells before", "mW before") if before else ()), class_rows)
    groups = [group for group in CLASSES if group not in ("macros",) and group in by_class]
    unit_rows = []
    for unit, total in sorted(unit_totals.items(), key=lambda item: -item[1]):
        if set(by_unit[unit]) <= {"macros"}:
            continue
        own_total = total - by_unit[unit].get("macros", 0.0)
        unit_rows.append((unit, f"{own_total:.3f}", *((then("unit", unit),) if before else ()),
                          *(f"{by_unit[unit].get(group, 0.0):.3f}" for group in groups)))
    short = {"clock tree buffers": "clock tree", "flops and latches": "flops", "hold buffers": "hold",
             "repair and port buffers": "repair buf", "logic made by repair": "repair logic",
             "synthesized logic": "logic", "tie cells": "ties"}
    lines += ["", "Per-instance power by unit and cell class (mW, own cells):", ""]
    lines += table(("Unit", "Own", *(("Before",) if before else ()), *(short.get(group, group) for group in groups)),
                   unit_rows)
    return lines, own, counted


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=SIGNOFF_DIR,DEF: sign-off's folder of the level (report.json, power/instances.tsv) "
                             "and the DEF that it judged")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' classes and pins")
    parser.add_argument("--hold-pattern", required=True, help="regular expression for hold-buffer instance names")
    parser.add_argument("--title", required=True)
    parser.add_argument("--report", required=True, help="the .rst report to write")
    parser.add_argument("--csv", help="the class and unit figures as CSV, for comparing runs")
    parser.add_argument("--source", help="a sentence that names the run whose folders are read")
    parser.add_argument("--before", help="CSV of an earlier run (--csv), whose figures stand beside these")
    arguments = parser.parse_args()

    lines = [arguments.title, "=" * len(arguments.title), "",
             "Generated by scripts/power_breakdown.py from sign-off's power check of each level: its figures by",
             "class and its per-instance table, grouped by cell class and by unit. Power is at the typical corner",
             "on the workload's simulated activity, as sign-off computes it; own cells are all but the macros."]
    if arguments.source:
        lines += ["", arguments.source]
    records = []
    earlier = {}
    if arguments.before:
        try:
            with open(arguments.before) as handle:
                rows = list(csv.reader(handle))
        except OSError as error:
            fail(f"cannot read {arguments.before}: {error.strerror}")
        if not rows or rows[0] != ["level", "kind", "name", "value"]:
            fail(f"{arguments.before}: not a CSV of this script")
        for number, row in enumerate(rows[1:], start=2):
            if len(row) != 4:
                fail(f"{arguments.before}:{number}: {len(row)} columns")
            try:
                earlier.setdefault(row[0], {})[(row[1], row[2])] = float(row[3])
            except ValueError:
                fail(f"{arguments.before}:{number}: cannot read '{row[3]}'")
    try:
        hold = re.compile(arguments.hold_pattern)
        masters = read_lef(arguments.lef)
        directions = read_pin_directions(arguments.lef)
        for value in arguments.level:
            name, separator, paths = value.partition("=")
            folder, comma, def_path = paths.partition(",")
            if not separator or not comma:
                raise InputError(f"'{value}' is not NAME=SIGNOFF_DIR,DEF")
            figures, total_text, verdict = read_figures(f"{folder}/report.json")
            instances = read_instances(f"{folder}/power/instances.tsv")
            layout = read_def(def_path)
            ports, nets = read_nets(def_path)
            netlist = Netlist(layout, directions, ports, nets)
            by_class, by_unit, unit_totals = breakdown(name, instances, layout, masters, netlist, hold)
            section, own, counted = level_sections(name, figures, total_text, verdict, by_class, by_unit, unit_totals,
                                                   earlier.get(name))
            if abs(counted - own) > 0.005 * own:
                raise InputError(f"{name}: the instances' own cells sum to {counted:.3f} mW, sign-off's own-cell "
                                 f"figure is {own:.3f} mW")
            lines += section
            for key in FIGURES:
                records.append((name, "figure", key, f"{figures[key]:.6f}"))
            records.append((name, "figure", "own_power_mw", f"{own:.6f}"))
            for group, entry in by_class.items():
                records.append((name, "class", group, f"{entry[4]:.6f}"))
                records.append((name, "count", group, str(entry[0])))
            for unit, total in unit_totals.items():
                records.append((name, "unit", unit, f"{total - by_unit[unit].get('macros', 0.0):.6f}"))
    except (InputError, re.error) as error:
        fail(error)
    lines += ["", "Inputs read:", ""] + [f"- ``{value}``" for value in arguments.level]
    with open(arguments.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    if arguments.csv:
        with open(arguments.csv, "w", newline="") as handle:
            writer = csv.writer(handle)
            writer.writerow(("level", "kind", "name", "value"))
            writer.writerows(records)
    print(f"power breakdown written to {arguments.report}")
    print("PASS")


if __name__ == "__main__":
    sys.exit(main())
