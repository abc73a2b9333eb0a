#!/usr/bin/env python3
# ============================================================================
# run_bench.py : builds the testbench in Verilator and runs every test
# ============================================================================
"""Usage: python3 scripts/run_bench.py [--design designs/umq.json] [--test NAME] [--threads N]

Runs each plusargs entry of the design description, or only those whose
text contains NAME. A run passes when its last line is BENCH PASS.
"""

import argparse
import json
import os
import subprocess
import sys
import time

SIM_MODELS = [
    "sim/fakeram7_64x256.sv",
    "sim/fakeram_256x64.sv",
    "sim/ICGx1_ASAP7_75t_R.sv",
]


def build(design, out, threads, extra_files):
    bench = design["bench"]
    files = design["files"] + SIM_MODELS + extra_files + bench["files"]
    period = design["clocks"][0]["period_ns"]
    command = [
        "verilator", "--binary", "--timing", "-j", str(threads),
        "-Wno-fatal", "-Wno-lint", "-Wno-style",
        "--timescale", bench.get("timescale", "1ns/1ps"),
        "--top-module", bench["top"],
        "-Mdir", out,
        "-o", "Vbench",
        "-CFLAGS", "-O1",
    ] + files
    log = os.path.join(out, "build.log")
    os.makedirs(out, exist_ok=True)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        print(open(log).read()[-4000:])
        sys.exit(f"build failed, see {log}")
    return period


def run(out, plusargs, period, seconds):
    name = plusargs.replace("+", "").replace(" ", ",")
    command = [os.path.join(out, "Vbench")] + plusargs.split() + [f"+period_ns={period}"]
    start = time.time()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
        text = result.stdout + result.stderr
    except subprocess.TimeoutExpired as expired:
        text = (expired.stdout or b"").decode(errors="replace") + "\nTIMEOUT\n"
    elapsed = time.time() - start
    with open(os.path.join(out, f"{name}.log"), "w") as handle:
        handle.write(text)
    # Verilator's own trailer lines start with "- "
    lines = [line for line in text.splitlines() if line.strip() and not line.startswith("- ")]
    passed = bool(lines) and lines[-1].strip() == "BENCH PASS" and "BENCH FAIL" not in text
    figures = [line for line in lines if line.startswith("FIGURE")]
    return name, passed, elapsed, figures, lines[-5:]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="designs/umq.json")
    parser.add_argument("--test", default="")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", default="build/sim")
    parser.add_argument("--extra", action="append", default=[])
    args = parser.parse_args()

    design = json.load(open(args.design))
    period = build(design, args.out, args.threads, args.extra)
    passed = 0
    failed = 0
    for plusargs in design["bench"]["plusargs"]:
        if args.test and args.test not in plusargs:
            continue
        name, ok, elapsed, figures, tail = run(args.out, plusargs, period, design["bench"]["seconds"])
        print(f"{'PASS' if ok else 'FAIL'} {name} {elapsed:.1f}s")
        for figure in figures:
            print(f"  {figure}")
        if ok:
            passed += 1
        else:
            failed += 1
            for line in tail:
                print(f"  | {line}")
    print(f"bench: {passed} passed, {failed} failed")
    sys.exit(0 if failed == 0 and passed > 0 else 1)


if __name__ == "__main__":
    main()
