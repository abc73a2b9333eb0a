#!/usr/bin/env python3
# ============================================================================
# bump_sources.py : M9 feed points under the chip's bump array
# ============================================================================
"""Usage: openroad -python -exit -no_splash bump_sources.py TOP.odb OUT.toml
                  [--pitch 50] [--pad 16] [--layer M9]"""

import argparse
import sys

import odb

RAILS = (("VDD", 0), ("VSS", 1))


def stop(message):
    print(f"BUMP SOURCES FAIL {message}")
    sys.exit(1)


def straps(block, net_name, layer_name):
    net = block.findNet(net_name)
    if net is None:
        stop(f"no net {net_name}")
    found = []
    for swire in net.getSWires():
        for box in swire.getWires():
            if box.isVia() or box.getTechLayer().getName() != layer_name:
                continue
            found.append((box.xMin(), box.yMin(), box.xMax(), box.yMax()))
    if not found:
        stop(f"{net_name} has no wire on {layer_name}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("odb")
    parser.add_argument("out")
    parser.add_argument("--pitch", type=float, default=50.0)
    parser.add_argument("--pad", type=float, default=16.0)
    parser.add_argument("--layer", default="M9")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = die.xMax() / dbu
    height = die.yMax() / dbu

    lines = [
        "# " + "-" * 76,
        "# umq.bumps.toml : supply feed points of the top, generated",
        "# " + "-" * 76,
        "# Written by scripts/bump_sources.py from the routed top; do not edit.",
        f"# Each rail's bumps lie on a {args.pitch:g} um square grid, VSS offset by half",
        "# a pitch in x and y from VDD, and the array centred on the die. A bump",
        f"# feeds every {args.layer} strap of its rail under its {args.pad:g} um pad, at the",
        "# bump's centre row.",
        "[power]",
    ]
    # The array is centred on the die so that both rails get the same count
    half_pad = args.pad / 2 * dbu
    step = args.pitch / 2

    def rows(extent, parity):
        first = extent / 2 + step / 2
        index = -int(first // step)
        places = []
        while first + step * index < extent:
            if (index - parity) % 2 == 0:
                places.append(first + step * index)
            index += 1
        return places

    for rail, parity in RAILS:
        wires = straps(block, rail, args.layer)
        points = []
        bumps = 0
        for x in rows(width, parity):
            for y in rows(height, parity):
                bx, by = x * dbu, y * dbu
                under = []
                for x0, y0, x1, y1 in wires:
                    centre = (x0 + x1) / 2
                    if abs(centre - bx) <= half_pad and y0 <= by <= y1:
                        under.append(centre)
                if not under:
                    stop(f"no {rail} strap on {args.layer} under the bump at ({x:g}, {y:g})")
                points.extend((centre / dbu, y) for centre in sorted(set(under)))
                bumps += 1
        print(f"{rail}: {bumps} bumps, {len(points)} feed points on {len(wires)} {args.layer} straps")
        body = ",\n    ".join(f'["{args.layer}", {px:.3f}, {py:.3f}]' for px, py in points)
        lines.append(f"sources.{rail} = [\n    {body},\n]")

    with open(args.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")


main()
