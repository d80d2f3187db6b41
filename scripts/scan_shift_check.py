#!/usr/bin/env python3
"""Scan shift trace against the traced chains: length and data of every chain."""

import argparse
import json
import sys

from layout import fail


def delay_of(bits_in, bits_out, longest):
    """The shift delay and polarity under which every known output bit
    repeats an input bit, or None."""
    found = []
    for delay in range(1, longest + 1):
        window = range(delay, len(bits_out))
        if len(window) < longest:
            break
        if any(bits_out[cycle] not in "01" for cycle in window):
            continue
        for polarity in (0, 1):
            if all(int(bits_out[cycle]) == int(bits_in[cycle - delay]) ^ polarity for cycle in window):
                found.append((delay, polarity))
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--chains", required=True, help="chains traced by scan_chains.py")
    parser.add_argument("--trace", required=True, help="trace written by the scan shift testbench")
    parser.add_argument("--limit", type=int, required=True, help="most flops a chain")
    arguments = parser.parse_args()

    try:
        chains = json.load(open(arguments.chains))["chains"]
        lines = [line.split() for line in open(arguments.trace) if not line.startswith("#")]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read the inputs: {error}")
    if not lines:
        fail(f"{arguments.trace} holds no cycles")
    for number, words in enumerate(lines):
        if len(words) != len(chains) + 1 or words[0] != str(number) or any(len(word) != 2 for word in words[1:]):
            fail(f"{arguments.trace}: cannot read cycle line {number}")

    failures = []
    for index, chain in enumerate(chains):
        port = int(chain["in"].split("[")[1].rstrip("]"))
        bits_in = "".join(words[1 + port][0] for words in lines)
        bits_out = "".join(words[1 + port][1] for words in lines)
        expected = (chain["length"], 1 if chain["inverting"] else 0)
        found = delay_of(bits_in, bits_out, arguments.limit + 1)
        verdict = "PASS" if found == [expected] else "FAIL"
        if verdict == "FAIL":
            failures.append(chain["in"])
        seen = ", ".join(f"{delay} {'inverted' if polarity else 'straight'}" for delay, polarity in found) or "no delay matches"
        print(f"{verdict} shift {chain['in']} -> {chain['out']}: traced {expected[0]} "
              f"{'inverted' if expected[1] else 'straight'}, simulated {seen}")

    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} scan shift: {len(chains) - len(failures)} of {len(chains)} chains shift their traced length "
          f"over {len(lines)} cycles{' (failing: ' + ' '.join(failures[:10]) + ')' if failures else ''}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
