#!/usr/bin/env python3
# ============================================================================
# flat_timing.py : verdict on the flat timing sessions
# ============================================================================
"""Usage: python3 scripts/flat_timing.py [--out DIR] SESSION.tsv ...

Each session file comes from scripts/flat_timing.tcl. Any negative setup or
hold slack in any session fails, as does a register that no clock reaches
(its paths go untimed), a driver whose net has parasitics on only part of
it (a net across a bank pin whose two pieces were not joined), a session
that did not finish, a line that does not parse, or a top timed without its
SPEF.
"""

import argparse
import os
import sys


class Unreadable(Exception):
    pass


def read_session(path):
    if not os.path.isfile(path):
        raise Unreadable(f"session file {path} does not exist")
    session = {"input": {}, "slack": {}, "crossing": {"setup": [], "hold": []}, "unclocked": [], "violations": [],
               "margins": [], "complete": False}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        try:
            if kind == "input":
                session["input"][fields[1]] = fields[2]
            elif kind == "annotation":
                session[fields[1]] = int(fields[2])
            elif kind == "slack":
                worst = float(fields[2])
                total = float(fields[3])
                session["slack"][fields[1]] = (worst, total, int(fields[4]))
            elif kind == "crossing":
                if fields[2] != "none":
                    session["crossing"][fields[1]].append((float(fields[2]), fields[3], fields[4]))
            elif kind == "violation":
                session["violations"].append((fields[1], float(fields[2]), fields[3]))
            elif kind == "margin":
                # A hold endpoint that meets by a few ps, for the top's repair
                if float(fields[2]) < 0:
                    raise ValueError(kind)
                session["margins"].append((fields[1], float(fields[2]), fields[3]))
            elif kind == "end":
                session["complete"] = fields[1] == "complete"
            elif kind == "sink" and fields[1] == "none":
                session["unclocked"].append(fields[2])
            elif kind not in ("sink", "clock", "bank"):
                raise ValueError(kind)
        except (IndexError, ValueError, KeyError):
            raise Unreadable(f"{path} line {number} does not parse: {line.strip()}")
    if "partial_drivers" not in session:
        raise Unreadable(f"{path} gives no count of partially annotated drivers")
    if not session["complete"]:
        raise Unreadable(f"{path} has no end line, so its session did not finish")
    for check in ("setup", "hold"):
        if check not in session["slack"]:
            raise Unreadable(f"{path} gives no {check} slack")
        listed = sum(1 for kind, _, _ in session["violations"] if kind == check)
        if listed != session["slack"][check][2]:
            raise Unreadable(f"{path} lists {listed} failing {check} endpoints of {session['slack'][check][2]}")
        if listed and abs(min(slack for kind, slack, _ in session["violations"] if kind == check)
                          - session["slack"][check][0]) > 0.01:
            raise Unreadable(f"{path}: its worst listed {check} endpoint is not its worst {check} slack")
    return session


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/own_checks")
    parser.add_argument("sessions", nargs="+")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    report = open(os.path.join(options.out, "flat_timing.rpt"), "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    sessions = []
    try:
        for path in options.sessions:
            sessions.append(read_session(path))
    except Unreadable as problem:
        say(f"FLAT_TIMING FAIL {problem}")
        return 1

    # Table of sessions
    say(f"{'mode':<6} {'corner':<6} {'setup WNS':>10} {'setup TNS':>12} {'fail':>6} "
        f"{'hold WNS':>10} {'hold TNS':>12} {'fail':>6}  top parasitics")
    failures = []
    figures = []
    without_spef = []
    unclocked = []
    partial = []
    for session in sessions:
        mode = session["input"].get("mode", "?")
        corner = session["input"].get("corner", "?")
        setup = session["slack"]["setup"]
        hold = session["slack"]["hold"]
        spef = session["input"].get("top_spef", "none")
        say(f"{mode:<6} {corner:<6} {setup[0]:10.2f} {setup[1]:12.2f} {setup[2]:6d} "
            f"{hold[0]:10.2f} {hold[1]:12.2f} {hold[2]:6d}  {spef}")
        if spef == "none":
            without_spef.append(f"{mode} {corner}")
        for check, figure in (("setup", setup), ("hold", hold)):
            if figure[0] < 0:
                failures.append(f"{check} {mode} {corner} {figure[0]:.2f} ps")
        if session["partial_drivers"]:
            partial.append(f"{mode} {corner} {session['partial_drivers']}")
        if session["unclocked"]:
            unclocked.append(f"{mode} {corner} {len(session['unclocked'])} registers, "
                             f"first {session['unclocked'][0]}")
        figures.append(f"{mode} {corner} setup {setup[0]:.2f} hold {hold[0]:.2f}")

    # Worst paths across bank pins
    for session in sessions:
        mode = session["input"].get("mode", "?")
        corner = session["input"].get("corner", "?")
        for check in ("setup", "hold"):
            paths = session["crossing"][check]
            if not paths:
                say(f"{mode} {corner} {check} across bank pins: no path")
                continue
            slack, start, end = paths[0]
            say(f"{mode} {corner} {check} across bank pins: worst {slack:.2f} ps from {start} to {end}")

    # Verdict
    reasons = []
    if failures:
        reasons.append("negative slack: " + ", ".join(failures))
    if unclocked:
        reasons.append("no clock reaches " + ", ".join(unclocked))
    if partial:
        reasons.append("drivers whose net is partly without parasitics (a piece across a bank pin lost): "
                       + ", ".join(partial))
    if without_spef:
        reasons.append("top timed without parasitics in " + ", ".join(without_spef))
    if reasons:
        say(f"FLAT_TIMING FAIL {'; '.join(reasons)}")
        return 1
    say(f"FLAT_TIMING PASS {'; '.join(figures)} (ps)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
