#!/usr/bin/env python3
"""Verdict over the result files of several sessions of one check."""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--name", required=True, help="the check's name in the verdict")
    parser.add_argument("results", nargs="+", help="result files, one a session")
    arguments = parser.parse_args()

    failures = []
    for path in arguments.results:
        try:
            lines = [line.rstrip("\n") for line in open(path) if line.strip()]
        except OSError:
            print(f"FAIL {path} is missing: its session did not finish")
            failures.append(path)
            continue
        if not lines:
            print(f"FAIL {path} is empty")
            failures.append(path)
        for line in lines:
            print(line)
            if not (line.startswith("PASS ") or line.startswith("FAIL ")):
                print(f"FAIL unread line in {path}")
                failures.append(path)
            elif line.startswith("FAIL "):
                failures.append(path)

    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} {arguments.name}: {len(arguments.results)} sessions, {len(set(failures))} failing")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
