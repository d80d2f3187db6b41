#!/usr/bin/env python3
"""Design description of a derivative, written beside its patched copy.

Written by the derivative's build (flow/fast.mk for the speed grade,
flow/gain16.mk for the 16 gain states): the RTL, bench and model are the
copy's, the clocks are the derivative's, and the bench reads its own cases."""

import argparse
import json

GRADE_PERIODS_NS = {
    "core_clk": 0.813802,
    "rx_clk": 6.510417,
    "tx_clk": 6.510417,
    "pclk": 10.0,
    "scan_clk": 10.0,
}

# clock periods of each derivative, None where they are the released ones
VARIANT_PERIODS_NS = {
    "fast": GRADE_PERIODS_NS,
    "gain16": None,
}


def grade_period(periods, port):
    for name, period in periods.items():
        if port == name or (name == "rx_clk" and port.startswith("rx_clk")):
            return period
    raise SystemExit(f"fast_design.py: no grade period for clock port {port}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design description of the patched copy")
    parser.add_argument("root", help="the patched copy")
    parser.add_argument("output")
    parser.add_argument("--runs-from", help="take the bench runs from this description")
    parser.add_argument("--variant", choices=sorted(VARIANT_PERIODS_NS), default="fast",
                        help="names the cases folder and the constraints' suffix")
    args = parser.parse_args()
    root = args.root.rstrip("/")
    variant = args.variant
    periods = VARIANT_PERIODS_NS[variant]
    design = json.load(open(args.source))
    if args.runs_from:
        design["bench"]["plusargs"] = json.load(open(args.runs_from))["bench"]["plusargs"]

    def moved(name):
        return f"{root}/{name}"

    design["files"] = [moved(name) for name in design["files"]]
    design["inc"] = [moved(name) for name in design["inc"]]
    if periods is not None:
        for clock in design["clocks"]:
            clock["period_ns"] = grade_period(periods, clock["port"])
            clock["target_ns"] = clock["period_ns"]
    bench = design["bench"]
    bench["files"] = [moved(name) for name in bench["files"]]
    bench["inc"] = [moved(name) for name in bench["inc"]]
    bench["data"] = [f"{root}/tests/cases/{variant}"]
    bench["plusargs"] = [f"{args} +cases={root}/tests/cases/{variant}" for args in bench["plusargs"]]
    design["model"] = moved(design["model"])
    design["flow"]["sdc"] = [name.replace(".sdc", f"_{variant}.sdc") for name in design["flow"]["sdc"]]
    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
