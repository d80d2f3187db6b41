#!/usr/bin/env python3
"""Routed partition utilization and the channels between partitions in the top."""

import argparse
import sys

from layout import InputError, fail, masters_of, read_def, read_lef, spare, standard_cell


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--partition", required=True, help="DEF of the routed partition")
    parser.add_argument("--top", required=True, help="DEF of the top")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cells' and the partition's sizes")
    parser.add_argument("--master", required=True, help="the partition's cell name in the top")
    parser.add_argument("--copies", type=int, required=True, help="partition instances in the top")
    parser.add_argument("--target", type=float, required=True, help="utilization target in percent")
    parser.add_argument("--tolerance", type=float, required=True, help="allowed distance from the target in points")
    parser.add_argument("--channel", type=float, required=True, help="widest channel in um")
    arguments = parser.parse_args()

    failures = []
    try:
        masters = read_lef(arguments.lef)

        # utilization: standard cells with taps, no fill, decap or spares, over the core
        partition = read_def(arguments.partition)
        cells = [(component, master) for component, master in masters_of(partition, masters) if standard_cell(master)]
        area = sum(master.area for component, master in cells if not spare(component.name, partition.design))
        spare_area = sum(master.area for component, master in cells if spare(component.name, partition.design))
        utilization = 100.0 * area / partition.core_area
        x0, y0, x1, y1 = partition.core
        low, high = arguments.target - arguments.tolerance, arguments.target + arguments.tolerance
        verdict = "PASS" if low <= utilization <= high else "FAIL"
        if verdict == "FAIL":
            failures.append("utilization")
        print(f"{verdict} utilization {partition.design}: {area:.1f} um2 of cells and taps over a "
              f"{x1 - x0:.3f} x {y1 - y0:.3f} um core ({partition.core_area:.1f} um2), {utilization:.2f}% "
              f"(target {arguments.target:g}%, accepted {low:g} to {high:g}%) from {arguments.partition}")
        print(f"spares {partition.design}: {sum(1 for component, _ in cells if spare(component.name, partition.design))} cells, "
              f"{spare_area:.1f} um2 ({100.0 * spare_area / partition.core_area:.2f}% of the core), apart from the above")

        # channels: gaps between partitions that stand side by side
        top = read_def(arguments.top)
        if arguments.master not in masters:
            raise InputError(f"no LEF gives {arguments.master}")
        block = masters[arguments.master]
        placed = sorted((component for component in top.components if component.master == arguments.master),
                        key=lambda component: component.x)
        if len(placed) != arguments.copies:
            raise InputError(f"{arguments.top}: {len(placed)} instances of {arguments.master}, {arguments.copies} planned")
        for component in placed:
            if component.status == "UNPLACED" or component.orient not in ("N", "S", "FN", "FS"):
                raise InputError(f"{component.name} is {component.status} {component.orient}")
        for left, right in zip(placed, placed[1:]):
            overlap = min(left.y, right.y) + block.height - max(left.y, right.y)
            if overlap <= 0:
                raise InputError(f"{left.name} and {right.name} do not stand side by side")
            width = right.x - (left.x + block.width)
            verdict = "PASS" if 0.0 <= width <= arguments.channel else "FAIL"
            if verdict == "FAIL":
                failures.append(f"channel {left.name} to {right.name}")
            print(f"{verdict} channel {left.name} to {right.name}: {width:.3f} um (at most {arguments.channel:g} um)")
    except InputError as error:
        fail(error)

    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} utilization and channels {', '.join(failures)}".rstrip())
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
