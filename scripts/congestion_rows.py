#!/usr/bin/env python3
# ============================================================================
# congestion_rows.py : global route overflow by layer and row band
# ============================================================================
"""Sums the overflow of a global route congestion report by layer and by
band of rows, and names the nets of the worst gcells."""

import argparse
import collections
import re
import sys

VIOLATION = re.compile(r"^violation type:\s*(.+)$")
SOURCES = re.compile(r"^srcs:\s*(.*)$")
INFO = re.compile(r"^(?:congestion information|comment):\s*capacity:(\d+)\s+usage:(\d+)\s+overflow:(\d+)")
BOX = re.compile(r"^bbox\s*=\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s*-\s*\(\s*([-\d.]+),\s*([-\d.]+)\)\s*on Layer\s+(\S+)")


def parse(path):
    gcells = []
    current = {}
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            match = VIOLATION.match(line)
            if match:
                current = {"kind": match.group(1)}
                continue
            match = SOURCES.match(line)
            if match:
                current["nets"] = [word.split(":", 1)[-1] for word in match.group(1).split()]
                continue
            match = INFO.match(line)
            if match:
                current["capacity"], current["usage"], current["overflow"] = map(int, match.groups())
                continue
            match = BOX.match(line)
            if match:
                x0, y0, x1, y1 = map(float, match.groups()[:4])
                # A layer of '-' is the two-dimensional route's gcell
                layer = match.group(5)
                if layer == "-":
                    layer = current["kind"].split()[0]
                current.update(box=(x0, y0, x1, y1), layer=layer)
                if "overflow" not in current:
                    sys.exit(f"{path}:{number}: bbox before congestion information")
                gcells.append(current)
                current = {}
                continue
            sys.exit(f"{path}:{number}: unparsed line: {line}")
    return gcells


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report")
    parser.add_argument("--band", type=float, default=5.0, help="row band height in um")
    parser.add_argument("--worst", type=int, default=3, help="worst gcells to list")
    args = parser.parse_args()

    gcells = parse(args.report)
    by_layer = collections.Counter()
    by_band = collections.Counter()
    by_layer_band = collections.Counter()
    for gcell in gcells:
        x0, y0, x1, y1 = gcell["box"]
        band = int(((y0 + y1) / 2) // args.band)
        by_layer[gcell["layer"]] += gcell["overflow"]
        by_band[band] += gcell["overflow"]
        by_layer_band[(band, gcell["layer"])] += gcell["overflow"]

    total = sum(by_layer.values())
    print(f"gcells {len(gcells)}, overflow {total}")
    for layer in sorted(by_layer):
        print(f"  {layer:4s} {by_layer[layer]:8d}")
    layers = sorted(by_layer)
    print(f"{'rows (um)':>16s} " + " ".join(f"{layer:>7s}" for layer in layers) + f" {'all':>8s}")
    for band in sorted(by_band):
        cells = " ".join(f"{by_layer_band[(band, layer)]:7d}" for layer in layers)
        print(f"{band * args.band:7.1f} to {(band + 1) * args.band:5.1f} {cells} {by_band[band]:8d}")
    for gcell in sorted(gcells, key=lambda item: -item["overflow"])[:args.worst]:
        x0, y0, x1, y1 = gcell["box"]
        print(f"worst {gcell['layer']} at ({x0:.1f}, {y0:.1f}): capacity {gcell['capacity']}, "
              f"usage {gcell['usage']}, {len(gcell.get('nets', []))} nets")
        print("  " + " ".join(gcell.get("nets", [])[:40]))


if __name__ == "__main__":
    main()
