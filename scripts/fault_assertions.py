#!/usr/bin/env python3
"""Damaged copies of the RTL for the fault tests of the bench's assertions, and the verdict on their runs."""

import argparse
import json
import os
import re
import shutil
import sys

RDATA_CLEAR = """  always_ff @(posedge rclk) begin
    if (hold) begin
      rdata <= 33'd0;
    end else if (decide) begin
      rdata <= take ? entry[take_index] : 33'd0;
    end
  end
"""

STROBE_SLIP = """  logic [7:0] strobe_count;
  logic       strobe_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      strobe_count <= 8'd0;
      strobe_delayed <= 1'b0;
    end else begin
      strobe_delayed <= txh_stage_valid[STAGES-1];
      if (strobe_delayed && strobe_count != 8'd255) begin
        strobe_count <= strobe_count + 8'd1;
      end
    end
  end

  assign txh_valid = strobe_count >= 8'd200 ? strobe_delayed : txh_stage_valid[STAGES-1];
"""

RESIDUAL_MISMATCH = r"run resetpop time \S+ ns chain [0-3] record \d+ expected [0-9a-f]{8} seen [0-9a-f]{8}$"

# copy, damaged file, pattern that must match once, replacement, runs, and
# what the first failure of each run must say (none for the intact copy,
# whose runs must pass)
COPIES = [
    ("intact", None, None, None, ["scan", "resetpop"], None),
    # The published read position, and so the Gray read pointer, jumps to its
    # new value at a discard in one edge. Of the released cases only scan has
    # a discard that changes more than one bit of it. Each of the two
    # discards of drift changes one bit, and drift passes on this copy.
    ("gray_jump", "rtl/common/brx_afifo.sv", r"^  assign publish_next = .*;\n",
     "  assign publish_next = decide ? read_bin_next : publish_bin;\n", ["scan"],
     r"brx_afifo: read pointer changes by \d+ bits in one edge"),
    # The history strobe of every chain slips one core cycle late from the
    # 200th on, for good, so only the first slipped strobe is off the grid.
    ("strobe_slip", "rtl/top/brx_link.sv", r"^  assign txh_valid = txh_stage_valid\[STAGES-1\];\n", STROBE_SLIP,
     ["resetpop"], r"brx_chain: history strobe off the frame grid"),
    # rdata cleared at every edge with the read side held, so a pop at the
    # first or second edge after a lane or TX reset falls loses its sample.
    ("rdata_clear", "rtl/common/brx_afifo.sv",
     r"^  always_ff @\(posedge read_clk\) begin\n    if \(load_rdata\) begin\n      rdata <= .*\n    end\n  end\n",
     RDATA_CLEAR, ["resetpop"], RESIDUAL_MISMATCH),
]


def fail(message):
    print(f"fault_assertions.py: {message}")
    print("fault-assertions: FAIL")
    sys.exit(1)


def prepare(args):
    design = json.load(open(args.design))
    sources = list(design["files"])
    models = [f"rtl/macros/{name}.sv" for name in design["macros"] if os.path.isfile(f"rtl/macros/{name}.sv")]
    period_ns = design["clocks"][0]["period_ns"]
    if os.path.exists(args.out):
        shutil.rmtree(args.out)
    runs = []
    for name, path, pattern, replacement, cases, _ in COPIES:
        copy = os.path.join(args.out, name)
        for source in models + sources:
            os.makedirs(os.path.dirname(os.path.join(copy, source)), exist_ok=True)
            shutil.copyfile(source, os.path.join(copy, source))
        if path is not None:
            target = os.path.join(copy, path)
            text = open(target).read()
            text, count = re.subn(pattern, lambda _: replacement, text, flags=re.M)
            if count != 1:
                fail(f"{name}: {count} places in {path} match the damage, expected one")
            open(target, "w").write(text)
        with open(os.path.join(copy, "files.f"), "w") as handle:
            for source in models + sources:
                handle.write(os.path.join(copy, source) + "\n")
            for source in design["bench"]["files"]:
                handle.write(source + "\n")
        runs += [f"{name} {case} +test={case} +period_ns={period_ns}" for case in cases]
    with open(os.path.join(args.out, "runs.txt"), "w") as handle:
        handle.write("\n".join(runs) + "\n")
    print(f"{len(COPIES)} copies in {args.out}, {len(runs)} runs")


def judge(args):
    error_line = re.compile(args.error_line)
    bench_line = re.compile(r"^(ERROR run |BENCH FAIL )")
    failed = False
    for name, path, _, _, cases, expected in COPIES:
        for case in cases:
            base = os.path.join(args.out, name, case)
            try:
                status = int(open(base + ".status").read().strip())
                lines = [line.rstrip("\n") for line in open(base + ".log")]
            except (OSError, ValueError) as problem:
                print(f"FAIL {name} {case}: no run ({problem})")
                failed = True
                continue
            failures = [line for line in lines if error_line.search(line) or bench_line.search(line)]
            last = next((line for line in reversed(lines) if line.strip()), "")
            if status == args.timeout_status:
                verdict, reason = False, "cut at the time limit"
            elif expected is None:
                verdict = status == 0 and last == "BENCH PASS" and not failures
                reason = "passes" if verdict else f"exit {status}, " + (failures[0] if failures else f"last line {last!r}")
            elif status != args.failed_status:
                verdict, reason = False, f"exit {status}, expected {args.failed_status}"
            elif not failures:
                verdict, reason = False, "no failure reported"
            else:
                verdict = re.search(expected, failures[0]) is not None
                reason = ("fails as expected: " if verdict else "fails for another reason: ") + failures[0]
            print(f"{'PASS' if verdict else 'FAIL'} {name} {case}: {reason}")
            failed |= not verdict
    print(f"fault-assertions: {'FAIL' if failed else 'PASS, every damaged copy failed for its reason and the intact one passed'}")
    sys.exit(1 if failed else 0)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=["prepare", "judge"])
    parser.add_argument("--out", required=True, help="folder of the copies")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--error-line", help="pattern of the simulator's report of an $error or failed assertion")
    parser.add_argument("--failed-status", type=int, help="the simulator's exit status after an error")
    parser.add_argument("--timeout-status", type=int, help="the exit status of a run cut at its time limit")
    args = parser.parse_args()
    if args.step == "prepare":
        prepare(args)
    elif None in (args.error_line, args.failed_status, args.timeout_status):
        fail("judge needs --error-line, --failed-status and --timeout-status")
    else:
        judge(args)


if __name__ == "__main__":
    main()
