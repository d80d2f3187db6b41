#!/usr/bin/env python3
"""Compare the clock-independent streams of the speed grade's cases with the released cases."""

import argparse
import itertools
import os
import re
import sys

MAGIC = 0xB5C00001
PARAM_WORDS = 24
CHAINS = 4


class CaseError(Exception):
    pass


def read_hex(path, digits):
    """Records of a case file, skipping comment lines; every other line must be a record of this width."""
    if not os.path.isfile(path):
        raise CaseError(f"{path}: missing")
    values = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if text.startswith("//"):
                continue
            if not re.fullmatch(f"[0-9a-f]{{{digits}}}", text):
                raise CaseError(f"{path} line {number}: cannot read {text[:40]!r}")
            values.append(int(text, 16))
    return values


def load(folder):
    """The streams of one run folder that do not depend on the clocks, and the periods it runs at."""
    params = read_hex(os.path.join(folder, "params.hex"), 8)
    if len(params) != PARAM_WORDS or params[0] != MAGIC:
        raise CaseError(f"{folder}/params.hex: not {PARAM_WORDS} words starting with the magic word")
    records = params[22]
    apb_count = params[20]

    tx = read_hex(os.path.join(folder, "tx.hex"), 9)
    rx_valid = []
    for c in range(CHAINS):
        lane = read_hex(os.path.join(folder, f"rx{c}.hex"), 9)
        if len(lane) != records:
            raise CaseError(f"{folder}/rx{c}.hex: {len(lane)} records, params.hex says {records}")
        rx_valid.append([value >> 32 for value in lane])
    if len(tx) != records:
        raise CaseError(f"{folder}/tx.hex: {len(tx)} records, params.hex says {records}")

    # operation 1 is a write, 2 to 4 are reads that differ only in how the result is checked
    apb = []
    for index, record in enumerate(read_hex(os.path.join(folder, "apb.hex"), 32)):
        operation = (record >> 92) & 0xF
        if operation not in (1, 2, 3, 4):
            raise CaseError(f"{folder}/apb.hex record {index}: operation {operation}")
        write = operation == 1
        address = (record >> 76) & 0xFFF
        strobe = (record >> 72) & 0xF
        data = (record >> 32) & 0xFFFFFFFF if write else None
        apb.append(("write" if write else "read", address, strobe, data))
    if len(apb) != apb_count:
        raise CaseError(f"{folder}/apb.hex: {len(apb)} records, params.hex says {apb_count}")

    periods = {"core_clk ps": params[1], "rx_clk fs": tuple(params[3:7]), "tx_clk fs": params[11],
               "pclk ps": params[13]}
    return {"tx": tx, "rx_valid": rx_valid, "apb": apb, "periods": periods}


def first_difference(grade, released):
    for index, (a, b) in enumerate(zip(grade, released)):
        if a != b:
            return index
    return None if len(grade) == len(released) else min(len(grade), len(released))


def describe_apb(access):
    kind, address, strobe, data = access
    text = f"{kind} 0x{address:03x} strobe {strobe:x}"
    return text if data is None else f"{text} data {data:08x}"


def bursts(valid):
    """The valid bits of a lane as its stretches of equal bits, each as (bit, length)."""
    return [(bit, len(list(group))) for bit, group in itertools.groupby(valid)]


def compare_run(name, grade, released, timed_lanes):
    problems = []
    notes = []

    index = first_difference(grade["tx"], released["tx"])
    if index is not None:
        problems.append(f"TX record {index} differs ({len(grade['tx'])} against {len(released['tx'])} records)")
    notes.append(f"{len(grade['tx'])} TX records")

    for c in range(CHAINS):
        if timed_lanes:
            grade_bits = [bit for bit, _ in bursts(grade["rx_valid"][c])]
            released_bits = [bit for bit, _ in bursts(released["rx_valid"][c])]
            index = first_difference(grade_bits, released_bits)
            if index is not None:
                problems.append(f"RX lane {c} has {len(grade_bits)} stretches of valid and idle edges against "
                                f"{len(released_bits)}, differing first at stretch {index}")
            continue
        index = first_difference(grade["rx_valid"][c], released["rx_valid"][c])
        if index is not None:
            seen = grade["rx_valid"][c][index] if index < len(grade["rx_valid"][c]) else "none"
            expected = released["rx_valid"][c][index] if index < len(released["rx_valid"][c]) else "none"
            problems.append(f"RX lane {c} valid differs first at edge {index} (grade {seen}, released {expected})")
    if timed_lanes:
        notes.append("RX valid of lanes 0 to 3 as stretches only (" + ", ".join(
            str(len(bursts(lane))) for lane in grade["rx_valid"]) + "), since the run places lane traffic in time")
    else:
        notes.append("RX valid of lanes 0 to 3 by edge (" + ", ".join(str(sum(lane)) for lane in grade["rx_valid"])
                     + " valid)")

    index = first_difference(grade["apb"], released["apb"])
    if index is not None:
        seen = describe_apb(grade["apb"][index]) if index < len(grade["apb"]) else "none"
        expected = describe_apb(released["apb"][index]) if index < len(released["apb"]) else "none"
        problems.append(f"APB access {index} differs (grade {seen}, released {expected})")
    writes = sum(1 for access in grade["apb"] if access[0] == "write")
    notes.append(f"{len(grade['apb'])} APB accesses ({writes} writes)")

    if grade["periods"]["core_clk ps"] == released["periods"]["core_clk ps"]:
        problems.append(f"core_clk period is {grade['periods']['core_clk ps']} ps in both, "
                        f"so the grade's case was not written at the grade's clocks")
    return notes, problems


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--grade", required=True, help="folder of the grade's run folders")
    parser.add_argument("--released", required=True, help="folder of the released run folders")
    parser.add_argument("--runs", nargs="+", required=True, help="runs that both folders must hold")
    parser.add_argument("--timed-lanes", nargs="*", default=[],
                        help="runs whose lane traffic starts and stops at set times, so that only the order of "
                        "valid and idle stretches can match")
    args = parser.parse_args()

    failed = False
    print(f"grade cases {args.grade}, released cases {args.released}")
    print("compared: TX records, RX valid by edge per lane, APB operation, address, strobes, write data "
          "and order")
    timed = [name for name in args.runs if name in args.timed_lanes]
    if timed:
        print("RX valid compared as the order of valid and idle stretches only, in " + ", ".join(timed))
    print("not compared: RX data, residuals, APB times and read results, resets and clock changes, "
          "which follow the clocks")
    for name in args.runs:
        try:
            grade = load(os.path.join(args.grade, name))
            released = load(os.path.join(args.released, name))
        except CaseError as error:
            print(f"{name}: FAIL {error}")
            failed = True
            continue
        notes, problems = compare_run(name, grade, released, name in args.timed_lanes)
        periods = f"core_clk {grade['periods']['core_clk ps']} ps against {released['periods']['core_clk ps']} ps"
        if problems:
            failed = True
            print(f"{name}: FAIL, {periods}")
            for problem in problems:
                print(f"  {problem}")
        else:
            print(f"{name}: equal, {periods}: " + ", ".join(notes))

    extra = sorted(entry for entry in os.listdir(args.grade)
                   if os.path.isdir(os.path.join(args.grade, entry)) and entry not in args.runs) \
        if os.path.isdir(args.grade) else []
    if extra:
        print(f"grade folder holds runs that were not compared: {', '.join(extra)}")
        failed = True
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
