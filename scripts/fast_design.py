#!/usr/bin/env python3
"""Design description of the speed grade, written beside its patched copy.

Written by the grade's build (flow/fast.mk): the RTL, bench and model are the
copy's, the clocks are the grade's, and the bench reads the grade's cases."""

import argparse
import json

GRADE_PERIODS_NS = {
    "core_clk": 0.813802,
    "rx_clk": 6.510417,
    "tx_clk": 6.510417,
    "pclk": 10.0,
    "scan_clk": 10.0,
}


def grade_period(port):
    for name, period in GRADE_PERIODS_NS.items():
        if port == name or (name == "rx_clk" and port.startswith("rx_clk")):
            return period
    raise SystemExit(f"fast_design.py: no grade period for clock port {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design description of the patched copy")
    parser.add_argument("root", help="the patched copy")
    parser.add_argument("output")
    parser.add_argument("--runs-from", help="take the bench runs from this description")
    args = parser.parse_args()
    root = args.root.rstrip("/")
    design = json.load(open(args.source))
    if args.runs_from:
        design["bench"]["plusargs"] = json.load(open(args.runs_from))["bench"]["plusargs"]

    def moved(name):
        return f"{root}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    for clock in design["clocks"]:
        clock["period_ns"] = grade_period(clock["port"])
        clock["target_ns"] = clock["period_ns"]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [f"{root}/tests/cases/fast"]
    bench["plusargs"] = [f"{args} +cases={root}/tests/cases/fast" for args in bench["plusargs"]]
    design["model"] = moved(design["model"])
    design["flow"]["sdc"] = [name.replace(".sdc", "_fast.sdc") for name in design["flow"]["sdc"]]
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
