#!/usr/bin/env python3
# ============================================================================
# drc_classes.py : detailed route violations by type, layer and place
# ============================================================================
"""Counts the violations of a detailed route report (-output_drc) by type
and layer, by band of rows and by column, and names the nets and cells that
appear most often, so that a route that does not converge can be read by
its cause. Every line of the report must parse."""

import argparse
import collections
import re
import sys

VIOLATION = re.compile(r"^violation type:\s*(.+)$")
SOURCES = re.compile(r"^srcs:\s*(.*)$")
COMMENT = re.compile(r"^(?:comment|congestion information):")
BOX = re.compile(r"^bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s*on Layer\s+(\S+)")


def parse(path):
    found = []
    current = None
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            match = VIOLATION.match(line)
            if match:
                current = {"kind": match.group(1), "sources": []}
                continue
            if current is None:
                sys.exit(f"{path}:{number}: line before the first violation: {line}")
            match = SOURCES.match(line)
            if match:
                current["sources"] = match.group(1).split()
                continue
            if COMMENT.match(line):
                continue
            match = BOX.match(line)
            if match:
                x0, y0, x1, y1 = map(float, match.groups()[:4])
                current.update(box=(x0, y0, x1, y1), layer=match.group(5))
                found.append(current)
                current = None
                continue
            sys.exit(f"{path}:{number}: unparsed line: {line}")
    if current is not None:
        sys.exit(f"{path}: last violation has no bbox")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--band", type=float, default=5.0, help="row band height in um")
    parser.add_argument("--column", type=float, default=33.0, help="column width in um")
    parser.add_argument("--top", type=int, default=12, help="entries of each list")
    args = parser.parse_args()

    found = parse(args.report)
    if not found:
        print(f"{args.report}: 0 violations")
        return
    print(f"{args.report}: {len(found)} violations")

    def table(title, counter):
        print(f"\n{title}")
        for key, count in counter.most_common(args.top):
            print(f"  {count:7d}  {key}")

    table("By type and layer", collections.Counter((v["kind"], v["layer"]) for v in found))
    bands = collections.Counter()
    columns = collections.Counter()
    for v in found:
        x0, y0, x1, y1 = v["box"]
        bands[int(((y0 + y1) / 2) // args.band)] += 1
        columns[int(((x0 + x1) / 2) // args.column)] += 1
    print(f"\nBy band of {args.band} um (y from, count)")
    for band in sorted(bands):
        print(f"  {band * args.band:8.1f}  {bands[band]:7d}")
    print(f"\nBy column of {args.column} um (x from, count)")
    for column in sorted(columns):
        print(f"  {column * args.column:8.1f}  {columns[column]:7d}")

    nets = collections.Counter()
    cells = collections.Counter()
    for v in found:
        for source in v["sources"]:
            kind, _, name = source.partition(":")
            if kind == "net":
                nets[name] += 1
            elif kind in ("inst", "instance", "iterm"):
                cells[name] += 1
            else:
                cells[source] += 1
    table("Nets named most often", nets)
    table("Other sources named most often", cells)


if __name__ == "__main__":
    main()
