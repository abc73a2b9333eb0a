#!/usr/bin/env python3
# ============================================================================
# hold_views.py : hold on the bank's views against flat hold
# ============================================================================
"""Usage: python3 scripts/hold_views.py [--out DIR] [--rows N] FLAT.tsv VIEWS.tsv ...

The session files of scripts/hold_views.tcl come in pairs, one a corner,
the flat session first.
"""

import argparse
import os
import sys


class Unreadable(Exception):
    pass


def read_session(path):
    if not os.path.isfile(path):
        raise Unreadable(f"session file {path} does not exist")
    session = {"input": {}, "pins": {}, "complete": False}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        try:
            if fields[0] == "input":
                session["input"][fields[1]] = fields[2]
            elif fields[0] == "pin":
                slack = None if fields[3] == "INF" else float(fields[3])
                session["pins"][fields[1]] = (fields[2], slack)
            elif fields[0] == "end":
                session["complete"] = fields[1] == "complete"
            else:
                raise ValueError(fields[0])
        except (IndexError, ValueError):
            raise Unreadable(f"{path} line {number} does not parse: {line.strip()}")
    if not session["complete"]:
        raise Unreadable(f"{path} has no end line, so its session did not finish")
    for key in ("level", "source", "corner"):
        if key not in session["input"]:
            raise Unreadable(f"{path} gives no {key}")
    if not session["pins"]:
        raise Unreadable(f"{path} lists no pin")
    return session


def slack_text(slack):
    return "untimed" if slack is None else f"{slack:.2f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default="build/own_checks")
    parser.add_argument("--rows", type=int, default=20)
    parser.add_argument("sessions", nargs="+")
    options = parser.parse_args()

    os.makedirs(options.out, exist_ok=True)
    report = open(os.path.join(options.out, "hold_views.rpt"), "w")

    def say(text):
        print(text)
        report.write(text + "\n")

    def verdict(passed, text):
        say(f"HOLD_VIEWS {'PASS' if passed else 'FAIL'} {text}")
        report.close()
        sys.exit(0 if passed else 1)

    if len(options.sessions) % 2:
        verdict(False, "the session files do not come in pairs of flat and views")

    problems = []
    summary = []
    for flat_path, views_path in zip(options.sessions[0::2], options.sessions[1::2]):
        try:
            flat = read_session(flat_path)
            views = read_session(views_path)
        except Unreadable as error:
            verdict(False, str(error))
        if flat["input"]["source"] != "flat" or views["input"]["source"] != "views":
            verdict(False, f"{flat_path} and {views_path} are not a flat session and a views session")
        level, corner = flat["input"]["level"], flat["input"]["corner"]
        if (views["input"]["level"], views["input"]["corner"]) != (level, corner):
            verdict(False, f"{flat_path} and {views_path} differ in level or corner")
        if set(flat["pins"]) != set(views["pins"]):
            missing = sorted(set(flat["pins"]) ^ set(views["pins"]))
            verdict(False, f"{level} {corner}: the sessions list different pins, first {missing[:5]}")

        rows = []
        untimed = 0
        for pin, (direction, flat_slack) in flat["pins"].items():
            views_slack = views["pins"][pin][1]
            if flat_slack is None and views_slack is None:
                untimed += 1
                continue
            if views_slack is None:
                problems.append(f"{level} {corner} {pin}: flat {flat_slack:.2f} ps, no check on the views")
                continue
            difference = None if flat_slack is None else views_slack - flat_slack
            rows.append((views_slack, pin, direction, flat_slack, difference))
            if difference is not None and difference > 0:
                problems.append(f"{level} {corner} {pin}: views {views_slack:.2f} ps, flat {flat_slack:.2f} ps")

        rows.sort()
        say(f"{level} {corner}: {len(rows)} pins timed, {untimed} untimed in both (constant or unclocked)")
        say(f"  worst {min(options.rows, len(rows))} by hold slack on the views, in ps:")
        say(f"  {'pin':<34} {'dir':<6} {'views':>9} {'flat':>9} {'views-flat':>11}")
        for views_slack, pin, direction, flat_slack, difference in rows[:options.rows]:
            gap = "" if difference is None else f"{difference:.2f}"
            say(f"  {pin:<34} {direction:<6} {views_slack:>9.2f} {slack_text(flat_slack):>9} {gap:>11}")
        compared = [row for row in rows if row[4] is not None]
        if compared:
            closest = max(compared, key=lambda row: row[4])
            say(f"  views less flat: largest {closest[4]:.2f} ps at {closest[1]}, "
                f"smallest {min(row[4] for row in compared):.2f} ps")
            summary.append(f"{level} {corner} worst views {rows[0][0]:.2f} ps, largest views-flat {closest[4]:.2f} ps")

    if problems:
        for problem in problems[:20]:
            say(f"  more optimistic than flat: {problem}")
        verdict(False, f"{len(problems)} pins hold more optimistically on the views than flat, first: {problems[0]}")
    verdict(True, "; ".join(summary))


if __name__ == "__main__":
    main()
