#!/usr/bin/env python3
"""SLVT share of the logic cells of each level."""

import argparse
import re
import sys

from layout import InputError, fail, level_arguments, logic_cell, masters_of, read_def, read_lef, spare

# ASAP7 names a cell's threshold flavour in its last suffix: _R, _L or _SL.
FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", action="append", required=True, help="NAME=DEF of a level")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' classes")
    parser.add_argument("--limit", type=float, required=True, help="largest SLVT share in percent")
    arguments = parser.parse_args()

    verdicts = []
    try:
        masters = read_lef(arguments.lef)
        for name, path in level_arguments(arguments.level):
            layout = read_def(path)
            counts = {"R": 0, "L": 0, "SL": 0}
            spares = 0
            for component, master in masters_of(layout, masters):
                if not logic_cell(master):
                    continue
                if spare(component.name, layout.design):
                    spares += 1
                    continue
                match = FLAVOUR.search(master.name)
                if not match:
                    raise InputError(f"{path}: {component.name} is a {master.name}, of no known flavour")
                counts[match.group(1)] += 1
            total = sum(counts.values())
            if total == 0:
                raise InputError(f"{path}: no logic cells")
            share = 100.0 * counts["SL"] / total
            verdict = "PASS" if share <= arguments.limit else "FAIL"
            verdicts.append(verdict)
            print(f"{verdict} SLVT {name}: {counts['SL']} of {total} cells, {share:.2f}% "
                  f"(RVT {counts['R']}, LVT {counts['L']}; limit {arguments.limit:g}%; {spares} spares apart) from {path}")
    except InputError as error:
        fail(error)

    verdict = "PASS" if all(verdict == "PASS" for verdict in verdicts) else "FAIL"
    print(f"{verdict} SLVT share")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
