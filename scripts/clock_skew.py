#!/usr/bin/env python3
# ============================================================================
# clock_skew.py : clock arrival across top and banks, from flat sessions
# ============================================================================
"""Usage: python3 scripts/clock_skew.py [--window-pct P] [--window-ps T] [--level-ps L] [--edge-ps E] [--out DIR] SESSION.tsv ...

Each session file comes from scripts/flat_timing.tcl and lists the clock
arrival, early and late, at every register and SRAM clock pin of the top and
the banks. A sink's arrival is the mean of the two. Every register of a clock
must arrive within the window of that clock's mean arrival over both levels,
and each bank's mean arrival within L ps of the top's, since the port budgets
at the bank pins count from each level's own mean arrival. The window is the
larger of P% of the period and T ps, and no register may come within E ps of
its edge.
"""

import argparse
import os
import sys


class Unreadable(Exception):
    pass


def read_session(path):
    if not os.path.isfile(path):
        raise Unreadable(f"session file {path} does not exist")
    session = {"input": {}, "banks": [], "periods": {}, "sinks": {}, "unclocked": [], "complete": False}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "input":
                session["input"][fields[1]] = fields[2]
            elif fields[0] == "bank":
                session["banks"].append(fields[1])
            elif fields[0] == "clock":
                session["periods"][fields[1]] = float(fields[2])
            elif fields[0] == "sink" and fields[1] == "none":
                session["unclocked"].append(fields[2])
            elif fields[0] == "sink":
                clock, pin, early, late, cell = fields[1:6]
                session["sinks"].setdefault(clock, []).append((pin, float(early), float(late), cell))
            elif fields[0] == "annotation" and fields[1] == "partial_drivers":
                session["partial"] = int(fields[2])
            elif fields[0] == "end":
                session["complete"] = fields[1] == "complete"
        except (IndexError, ValueError):
            raise Unreadable(f"{path} line {number} does not parse: {line.strip()}")
    if not session["complete"]:
        raise Unreadable(f"{path} has no end line, so its session did not finish")
    # A bank's clock pin net is one of the nets across a bank pin, so a
    # session that lost their wires times the bank's clock early
    if "partial" not in session:
        raise Unreadable(f"{path} gives no count of partially annotated drivers")
    if session["partial"]:
        raise Unreadable(f"{path}: {session['partial']} drivers have parasitics on only part of their net")
    if len(session["banks"]) != 8:
        raise Unreadable(f"{path} names {len(session['banks'])} banks, not 8")
    if not session["sinks"]:
        raise Unreadable(f"{path} lists no clock sink")
    for clock in session["sinks"]:
        if clock not in session["periods"]:
            raise Unreadable(f"{path} gives no period for clock {clock}")
    return session


def level_of(pin, banks):
    for bank in banks:
        if pin.startswith(bank + "/"):
            return bank
    return "top"


def mean(values):
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--window-pct", type=float, default=5.0)
    parser.add_argument("--window-ps", type=float, default=30.0)
    parser.add_argument("--level-ps", type=float, default=15.0)
    parser.add_argument("--edge-ps", type=float, default=5.0)
    parser.add_argument("--out", default="build/own_checks")
    parser.add_argument("sessions", nargs="+")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    report = open(os.path.join(options.out, "clock_skew.rpt"), "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    sessions = []
    try:
        for path in options.sessions:
            sessions.append(read_session(path))
    except Unreadable as problem:
        say(f"CLOCK_SKEW FAIL {problem}")
        return 1

    failures = []
    figures = []
    for session in sessions:
        mode = session["input"].get("mode", "?")
        corner = session["input"].get("corner", "?")
        banks = session["banks"]
        if session["unclocked"]:
            failures.append(f"{mode} {corner}: {len(session['unclocked'])} sinks with no clock, first {session['unclocked'][0]}")

        for clock, sinks in sorted(session["sinks"].items()):
            period = session["periods"][clock]
            window = max(options.window_pct / 100.0 * period, options.window_ps)
            # SRAM clock pins join each bank's tree above the register leaves,
            # so they are reported on their own; the window and the level
            # means, from which the port budgets count, are the registers'
            every = [(pin, (early + late) / 2, late, cell) for pin, early, late, cell in sinks]
            arrivals = [sink for sink in every if not sink[3].startswith("fakeram")]
            sram_pins = [sink for sink in every if sink[3].startswith("fakeram")]
            if not arrivals:
                failures.append(f"{mode} {corner} {clock}: no register among its sinks")
                continue
            centre = mean([arrival for pin, arrival, late, cell in arrivals])
            earliest = min(arrival for pin, arrival, late, cell in arrivals)
            latest = max(arrival for pin, arrival, late, cell in arrivals)
            insertion = max(late for pin, arrival, late, cell in arrivals)
            worst_pin, worst_arrival = max(((pin, arrival) for pin, arrival, late, cell in arrivals),
                                           key=lambda item: abs(item[1] - centre))
            offset = worst_arrival - centre
            say(f"{mode} {corner} {clock}: {len(arrivals)} registers and {len(sram_pins)} SRAM clock pins, "
                f"period {period:.0f} ps, window {window:.1f} ps")
            say(f"  register mean {centre:.1f} ps, earliest {earliest:.1f}, latest {latest:.1f}, "
                f"skew {latest - earliest:.1f}, insertion delay (late) {insertion:.1f}")
            say(f"  farthest from the mean: {worst_pin} at {offset:+.1f} ps")
            if sram_pins:
                sram_offsets = [arrival - centre for pin, arrival, late, cell in sram_pins]
                say(f"  SRAM clock pins, not judged: {min(sram_offsets):+.1f} to {max(sram_offsets):+.1f} ps "
                    f"from the register mean")
            if abs(offset) > window - options.edge_ps:
                failures.append(f"{mode} {corner} {clock} sink {worst_pin} {offset:+.1f} ps from the mean "
                                f"(window {window:.1f}, at least {options.edge_ps:.1f} inside its edge)")

            # Each level's mean against the top's
            by_level = {}
            for pin, arrival, late, cell in arrivals:
                by_level.setdefault(level_of(pin, banks), []).append(arrival)
            top_mean = mean(by_level["top"]) if "top" in by_level else None
            worst_level = None
            for level in ["top"] + banks:
                if level not in by_level:
                    continue
                level_mean = mean(by_level[level])
                shift = "" if top_mean is None or level == "top" else f", {level_mean - top_mean:+.1f} ps from the top's"
                say(f"  {level:<8} {len(by_level[level]):6d} sinks, mean {level_mean:8.1f} ps, "
                    f"skew {max(by_level[level]) - min(by_level[level]):6.1f} ps{shift}")
                if top_mean is not None and level != "top":
                    if worst_level is None or abs(level_mean - top_mean) > abs(worst_level[1]):
                        worst_level = (level, level_mean - top_mean)
            if worst_level and abs(worst_level[1]) > options.level_ps:
                failures.append(f"{mode} {corner} {clock} bank {worst_level[0]} mean {worst_level[1]:+.1f} ps "
                                f"from the top's (at most {options.level_ps:.1f})")
            banks_seen = [level for level in by_level if level != "top"]
            if banks_seen and top_mean is None:
                failures.append(f"{mode} {corner} {clock} reaches banks but no top register")

            figures.append(f"{mode} {corner} {clock} skew {latest - earliest:.1f} ps, insertion {insertion:.1f} ps"
                           + (f", banks {worst_level[1]:+.1f} ps from top" if worst_level else ""))

    if failures:
        say(f"CLOCK_SKEW FAIL {len(failures)}: {'; '.join(failures)}")
        return 1
    say(f"CLOCK_SKEW PASS {'; '.join(figures)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
