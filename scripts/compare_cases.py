#!/usr/bin/env python3
"""Compare the speed grade's or the derivative's cases with the released cases of the delivered function."""

import argparse
import itertools
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "model"))

from timing import GRADES, Clock, load_pipeline  # noqa: E402

MAGIC = 0xB5C00001
PARAM_WORDS = 24
CHAINS = 4
ID_DELIVERED = 0x42525832
ID_DERIVATIVE = 0x42525833
REG_ID, REG_GAIN, REG_WADDR = 0x000, 0x004, 0x010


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


# the derivative with 16 PA gain states

FILES = [("params.hex", 8), ("tx.hex", 9), ("apb.hex", 32), ("resets.hex", 16), ("clocks.hex", 24)] \
    + [(f"rx{c}.hex", 9) for c in range(CHAINS)] + [(f"res{c}.hex", 8) for c in range(CHAINS)]


def load_files(folder):
    case = {name: read_hex(os.path.join(folder, name), digits) for name, digits in FILES}
    if len(case["params.hex"]) != PARAM_WORDS or case["params.hex"][0] != MAGIC:
        raise CaseError(f"{folder}/params.hex: not {PARAM_WORDS} words starting with the magic word")
    return case


def apb_fields(record):
    return {"start": record >> 96, "operation": (record >> 92) & 0xF, "error": (record >> 88) & 0xF,
            "address": (record >> 76) & 0xFFF, "strobe": (record >> 72) & 0xF,
            "first": (record >> 32) & 0xFFFFFFFF, "second": record & 0xFFFFFFFF}


class Contract:
    """What the comparison needs of one bench timing contract."""

    def __init__(self, specification, grade):
        table = load_pipeline(specification, GRADES[grade][0])
        self.grade = grade
        self.bank_clear = table["bank_clear"][0]
        self.reset_leave = table["reset_leave"][0]

    def clear_ends(self, params, resets):
        """(release, end of the bank clear) in ps for every core release of a case."""
        core = Clock("core_clk", params[1] * 1000, params[2])
        ends = []
        for record in resets:
            if record >> 56 == 0 and (record >> 48) & 0xFF == 1:
                release = record & 0xFFFFFFFFFFFF
                ends.append((release, core.edge(core.nth_after(release, self.reset_leave) + self.bank_clear)))
        return ends


def compare_derivative_run(name, derivative, released, contracts, extended):
    """The released part of a derivative case against the delivered function's case.

    Returns the notes and problems. The released part is every record that the
    delivered case holds, and an extension may only follow it.
    """
    problems = []
    notes = []
    params, base = derivative["params.hex"], released["params.hex"]
    for index in list(range(0, 15)) + [23]:
        if params[index] != base[index]:
            problems.append(f"params.hex word {index} is {params[index]:#x} against {base[index]:#x}")
    counts = {15: "end time", 16: "residuals of chain 0", 17: "residuals of chain 1", 18: "residuals of chain 2",
              19: "residuals of chain 3", 20: "APB records", 21: "reset records", 22: "lane records"}
    for index, what in counts.items():
        if params[index] < base[index] or (params[index] != base[index] and not extended):
            problems.append(f"{what}: {params[index]} against {base[index]}")
    if extended and params[20] <= base[20]:
        problems.append(f"no extension after the released part ({params[20]} APB records against {base[20]})")

    # A setting write that the derivative's longer clear holds is taken up
    # later, and its chain's lane data, residuals and weights may differ from
    # its start until the next core reset.
    clears = {grade: contract.clear_ends(params, derivative["resets.hex"]) for grade, contract in contracts.items()}
    falls = sorted(record & 0xFFFFFFFFFFFF for record in derivative["resets.hex"]
                   if record >> 56 == 0 and (record >> 48) & 0xFF == 0)
    windows = held_settings(released["apb.hex"], clears["gain16"], falls)

    # stimulus and expected outputs, record by record over the released part
    for file, _ in FILES:
        if file in ("params.hex", "apb.hex"):
            continue
        ours, theirs = derivative[file], released[file]
        if len(ours) < len(theirs) or (len(ours) != len(theirs) and not extended):
            problems.append(f"{file}: {len(ours)} records against {len(theirs)}")
        for index, (a, b) in enumerate(zip(ours, theirs)):
            if a != b and not follows(file, index, a, b, windows, derivative):
                problems.append(f"{file} record {index} is {a:x} against {b:x}")
                break
    end_ps = base[15] * 1000
    for record in derivative["resets.hex"][len(released["resets.hex"]):]:
        if record & 0xFFFFFFFFFFFF <= end_ps:
            problems.append(f"reset record {record:x} of the extension lies inside the released part")

    # APB, with the differences that the specification names
    apb, base_apb = derivative["apb.hex"], released["apb.hex"]
    # GAIN states with bit 3 written, and whether WADDR[6] was, since the last core reset
    upper_states = set()
    waddr6 = False
    falls = sorted(record & 0xFFFFFFFFFFFF for record in derivative["resets.hex"]
                   if record >> 56 == 0 and (record >> 48) & 0xFF == 0)
    named = {"ID": 0, "completion in the bank clear": 0, "GAIN[3]": 0, "WADDR[6]": 0,
             "weight read after a held setting": 0}
    waddr = 0
    for index, (ours, theirs) in enumerate(zip(apb, base_apb)):
        a, b = apb_fields(ours), apb_fields(theirs)
        where = f"APB record {index} ({describe_record(b)})"
        start_ps = a["start"] * 1000
        while falls and falls[0] <= start_ps:
            falls.pop(0)
            upper_states, waddr6 = set(), False
        if any(a[key] != b[key] for key in ("start", "operation", "error", "address", "strobe")):
            problems.append(f"{where}: {describe_record(a)} in the derivative")
            continue
        write = a["operation"] == 1
        if a["address"] == REG_ID and not write and a["error"] == 0 and a["first"] != ID_DERIVATIVE:
            problems.append(f"{where}: ID {a['first']:08x}, the derivative's is {ID_DERIVATIVE:08x}")
        elif a["first"] != b["first"]:
            if a["address"] == REG_ID and not write and b["first"] == ID_DELIVERED and a["first"] == ID_DERIVATIVE:
                named["ID"] += 1
            elif a["address"] == REG_GAIN and not write and upper_states and a["first"] == b["first"] | 0x8:
                named["GAIN[3]"] += 1
            elif a["address"] == REG_WADDR and not write and waddr6 and a["first"] == b["first"] | 0x40:
                named["WADDR[6]"] += 1
            elif a["address"] == REG_WADDR and write and a["first"] == b["first"] | 0x40 \
                    and ((b["first"] >> 3) & 7) | 8 in upper_states:
                named["GAIN[3]"] += 1
            elif a["address"] in (0x014, 0x018) and not write \
                    and any(chain in (None, (waddr >> 12) & 3) and low <= start_ps < high
                            for chain, low, high in windows):
                named["weight read after a held setting"] += 1
            else:
                problems.append(f"{where}: {'data' if write else 'expected value'} {a['first']:08x} "
                                f"against {b['first']:08x}")
        if a["second"] != b["second"]:
            # Only the length of an access that starts while the derivative's
            # longer bank clear runs may change, and it may grow by no more
            # than the clears differ, rounded up to pclk cycles, and one more.
            longer = [ours_end - theirs_end for (release, ours_end), (_, theirs_end)
                      in zip(clears["gain16"], clears["released"]) if release < start_ps < ours_end]
            grown = a["second"] - b["second"]
            if a["operation"] <= 2 and b["second"] > 0 and longer \
                    and 0 < grown <= -(-longer[0] // params[13]) + 1:
                named["completion in the bank clear"] += 1
            else:
                problems.append(f"{where}: second word {a['second']:08x} against {b['second']:08x}")
        if write and a["strobe"] == 0xF and a["error"] == 0:
            if a["address"] == REG_WADDR:
                waddr = a["first"]
            if a["address"] == REG_GAIN and a["first"] & 0x8:
                upper_states.add(a["first"] & 0xF)
            if a["address"] == REG_WADDR and a["first"] & 0x40:
                waddr6 = True
    extension = apb[len(base_apb):]
    if extension and apb_fields(extension[0])["start"] * 1000 <= end_ps:
        problems.append(f"the extension's first APB access starts at {apb_fields(extension[0])['start']} ns, "
                        f"inside the released part (end {base[15]} ns)")
    notes.append(f"{len(base_apb)} APB records, {len(released['tx.hex'])} lane records and "
                 f"{', '.join(str(len(released[f'res{c}.hex'])) for c in range(CHAINS))} residuals compared")
    if extension:
        notes.append(f"extension of {len(extension)} APB records from {apb_fields(extension[0])['start']} ns")
    found = [f"{what} {count}" for what, count in named.items() if count]
    if found:
        notes.append("named differences: " + ", ".join(found))
    return notes, problems


def held_settings(apb, clear_ends, falls):
    """(chain or None for all, start, next core reset fall) of every setting write of the delivered case
    that starts while the derivative's clear runs."""
    windows = []
    for record in apb:
        fields = apb_fields(record)
        start = fields["start"] * 1000
        address = fields["address"]
        if fields["operation"] != 1 or fields["error"] or not any(r < start < end for r, end in clear_ends):
            continue
        if address == REG_GAIN or 0x100 <= address < 0x200:
            chain = None if address == REG_GAIN else (address - 0x100) // 0x40
            windows.append((chain, start, next((fall for fall in falls if fall > start), 1 << 62)))
    return windows


def follows(file, index, ours, theirs, windows, case):
    """Whether a difference in a lane or residual record lies where a held setting write may act.

    Lane records are placed by their edge time. Residual i comes from the
    i-th valid lane record or a later one, so it may differ once the window
    has opened at that record."""
    match = re.fullmatch(r"(rx|res)(\d)\.hex", file)
    if not match or not windows:
        return False
    chain = int(match.group(2))
    params = case["params.hex"]
    period_fs, first_ps = params[3 + chain], params[7 + chain]
    record = index
    if match.group(1) == "res":
        valid = [k for k, value in enumerate(case[f"rx{chain}.hex"]) if value >> 32]
        if index >= len(valid):
            return False
        record = valid[index]
    time = first_ps + record * period_fs // 1000
    if match.group(1) == "rx" and (ours >> 32) != (theirs >> 32):
        return False
    return any(c in (None, chain) and low <= time and (match.group(1) == "res" or time < high)
               for c, low, high in windows)


def describe_record(fields):
    kind = {1: "write", 2: "read", 3: "read either", 4: "read masked"}.get(fields["operation"], "operation")
    return f"{kind} 0x{fields['address']:03x} at {fields['start']} ns"


def compare_derivative(args):
    specification = args.specification or os.path.join(
        os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "doc", "specification.rst")
    contracts = {grade: Contract(specification, grade) for grade in ("released", "gain16")}
    failed = False
    print(f"derivative cases {args.derivative}, delivered cases {args.released}")
    print("bank_clear " + ", ".join(f"{contract.bank_clear} edges in the {grade} contract"
                                    for grade, contract in contracts.items()))
    print("compared over the released part: params.hex, TX and RX records, residuals, resets, clock changes, "
          "every APB record; named differences: ID, the length of an access in the derivative's bank clear, "
          "GAIN[3] and WADDR[6] after a write that sets them")
    for name in args.runs:
        try:
            derivative = load_files(os.path.join(args.derivative, name))
            released = load_files(os.path.join(args.released, name))
        except CaseError as error:
            print(f"{name}: FAIL {error}")
            failed = True
            continue
        notes, problems = compare_derivative_run(name, derivative, released, contracts, name in args.extended)
        if problems:
            failed = True
            print(f"{name}: FAIL")
            for problem in problems[:10]:
                print(f"  {problem}")
        else:
            print(f"{name}: equal over the released part: " + "; ".join(notes))
    if uncompared_runs(args.derivative, args.runs, "derivative"):
        failed = True
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


def uncompared_runs(folder, runs, kind):
    """Prints and returns the run folders under folder that runs does not name."""
    extra = sorted(entry for entry in os.listdir(folder)
                   if os.path.isdir(os.path.join(folder, entry)) and entry not in runs) \
        if os.path.isdir(folder) else []
    if extra:
        print(f"{kind} folder holds runs that were not compared: {', '.join(extra)}")
    return extra


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    cases = parser.add_mutually_exclusive_group(required=True)
    cases.add_argument("--grade", help="folder of the speed grade's run folders")
    cases.add_argument("--derivative", help="folder of the run folders of the derivative with 16 PA gain states")
    parser.add_argument("--released", required=True, help="folder of the released run folders")
    parser.add_argument("--runs", nargs="+", required=True, help="runs that both folders must hold")
    parser.add_argument("--timed-lanes", nargs="*", default=[],
                        help="runs whose lane traffic starts and stops at set times, so that only the order of "
                        "valid and idle stretches can match")
    parser.add_argument("--extended", nargs="*", default=[],
                        help="derivative runs that go on after their released part")
    parser.add_argument("--specification", help="specification with both bench timing contracts "
                        "(default: doc/specification.rst)")
    args = parser.parse_args()
    if args.derivative:
        compare_derivative(args)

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

    if uncompared_runs(args.grade, args.runs, "grade"):
        failed = True
    print("FAIL" if failed else "PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
