#!/usr/bin/env python3
# ============================================================================
# ir_sum.py : static IR drop of bank and top added per rail
# ============================================================================
"""Usage: python3 scripts/ir_sum.py --bank RUN --top RUN [--limit PCT] [--out DIR]

Reads ir/NET.log of each level's sign-off run. The bank's worst drop and the
top's worst drop add up on the way to a bank cell, so their sum is held to the
limit, as a share of the supply.
"""

import argparse
import os
import re
import sys

RAILS = ("VDD", "VSS")
SUPPLY = re.compile(r"^Supply voltage\s*:\s*(\S+)\s*V\s*$", re.M)
WORST = re.compile(r"^Worstcase IR drop\s*:\s*(\S+)\s*V\s*$", re.M)
PERCENT = re.compile(r"^Percentage drop\s*:\s*(\S+)\s*%\s*$", re.M)
NET = re.compile(r"^Net\s*:\s*(\S+)\s*$", re.M)


class Missing(Exception):
    pass


def number(pattern, text, what, path):
    found = pattern.findall(text)
    if len(found) != 1:
        raise Missing(f"{path} has {len(found)} lines of {what}, not one")
    try:
        return float(found[0])
    except ValueError:
        raise Missing(f"{path}: {what} '{found[0]}' is no number")


def resolution(figure):
    """The step of a printed number's last digit: 1e-04 for 1.19e-02."""
    mantissa, _, exponent = figure.lower().partition("e")
    places = len(mantissa.partition(".")[2])
    return 10.0 ** (int(exponent or 0) - places)


def read_level(run, level):
    """Worst drop per rail in volts, and the supply of the level's power rail."""
    drops = {}
    supply = None
    for rail in RAILS:
        path = os.path.join(run, "ir", f"{rail}.log")
        if not os.path.isfile(path):
            raise Missing(f"{level} run has no {path}")
        text = open(path).read()
        nets = NET.findall(text)
        if not nets or set(nets) != {rail}:
            raise Missing(f"{path} reports nets {sorted(set(nets))}, not {rail}")
        drop = number(WORST, text, "Worstcase IR drop", path)
        shown = number(PERCENT, text, "Percentage drop", path)
        volts = number(SUPPLY, text, "Supply voltage", path)
        if rail == "VDD":
            supply = volts
        drops[rail] = (drop, shown, path, resolution(WORST.findall(text)[0]))
    if not supply or supply <= 0:
        raise Missing(f"{level} run gives no positive supply on VDD")

    # The tool prints the share to two places and the drop to three figures
    # (1.19e-02 V beside 1.69 % on run 51's top, whose drop was 11.86 mV),
    # so they may differ by both roundings; a larger gap means a misread
    for rail, (drop, shown, path, step) in drops.items():
        if abs(100.0 * drop / supply - shown) > 0.005 + 100.0 * step / 2 / supply + 1e-9:
            raise Missing(f"{path}: {drop} V of {supply} V is not the {shown}% it prints")
    return {rail: drop for rail, (drop, shown, path, step) in drops.items()}, supply


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--out", default="build/own_checks")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    report = open(os.path.join(options.out, "ir_sum.rpt"), "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    try:
        bank, bank_supply = read_level(options.bank, "bank")
        top, top_supply = read_level(options.top, "top")
    except Missing as problem:
        say(f"IR_SUM FAIL {problem}")
        return 1
    if abs(bank_supply - top_supply) > 1e-6:
        say(f"IR_SUM FAIL the bank run's supply {bank_supply} V is not the top run's {top_supply} V")
        return 1

    # Sum per rail
    say(f"Bank run {options.bank}, top run {options.top}, supply {top_supply:.3f} V")
    say(f"{'rail':<5} {'bank mV':>8} {'top mV':>8} {'sum mV':>8} {'sum %':>7} {'limit %':>8}")
    failures = []
    figures = []
    for rail in RAILS:
        total = bank[rail] + top[rail]
        share = 100.0 * total / top_supply
        if share > options.limit:
            failures.append(rail)
        say(f"{rail:<5} {1e3 * bank[rail]:8.3f} {1e3 * top[rail]:8.3f} {1e3 * total:8.3f} {share:7.3f} {options.limit:8.2f}")
        figures.append(f"{rail} {100.0 * bank[rail] / top_supply:.3f}% + {100.0 * top[rail] / top_supply:.3f}% = {share:.3f}%")

    verdict = "FAIL" if failures else "PASS"
    detail = f" ({', '.join(failures)} over {options.limit}%)" if failures else f" (at most {options.limit}%)"
    say(f"IR_SUM {verdict} {'; '.join(figures)}{detail}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
