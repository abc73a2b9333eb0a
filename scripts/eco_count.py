#!/usr/bin/env python3
# ============================================================================
# eco_count.py : cells an ECO adds, removes, resizes or moves
# ============================================================================
"""Usage: openroad -python -exit -no_splash eco_count.py BASE.odb ECO.odb [--out DIR] [--limit-pct 2]"""

import argparse
import os
import sys

import odb

# Fill, taps and end caps are laid anew around new cells and are not counted
PHYSICAL_TYPES = ("CORE_SPACER", "CORE_WELLTAP", "ENDCAP")


def stop(message):
    print(f"ECO COUNT FAIL {message}")
    sys.exit(1)


def read_cells(path):
    if not os.path.isfile(path):
        stop(f"cannot read {path}")
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None:
        stop(f"{path} holds no block")

    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.getType().startswith(PHYSICAL_TYPES):
            continue
        x, y = inst.getLocation()
        cells[inst.getName()] = {
            "master": master.getName(),
            "sequential": master.isSequential(),
            "x": x,
            "y": y,
            "orient": inst.getOrient(),
            "status": inst.getPlacementStatus(),
        }
    return block.getName(), block.getDbUnitsPerMicron(), cells


def place(cell, units):
    return f"{cell['x'] / units:.3f},{cell['y'] / units:.3f},{cell['orient']}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--out", default="")
    parser.add_argument("--limit-pct", type=float, default=2.0)
    args = parser.parse_args()

    base_name, base_units, base = read_cells(args.base)
    eco_name, eco_units, eco = read_cells(args.eco)
    if base_name != eco_name:
        stop(f"the databases hold different blocks ({base_name}, {eco_name})")
    if base_units != eco_units:
        stop(f"the databases differ in units ({base_units}, {eco_units} a micron)")
    if not base:
        stop(f"{args.base} holds no counted cell")

    # Changes by kind; a cell that is resized and moved counts once, as resized
    added = sorted(set(eco) - set(base))
    removed = sorted(set(base) - set(eco))
    resized = []
    moved = []
    unplaced = []
    for name in sorted(set(base) & set(eco)):
        before = base[name]
        after = eco[name]
        if after["status"] == "UNPLACED":
            unplaced.append(name)
        if before["master"] != after["master"]:
            resized.append(name)
        elif (before["x"], before["y"], before["orient"]) != (after["x"], after["y"], after["orient"]):
            moved.append(name)
    unplaced += [name for name in added if eco[name]["status"] == "UNPLACED"]

    # Change list
    if args.out:
        os.makedirs(args.out, exist_ok=True)
        with open(os.path.join(args.out, "changes.tsv"), "w") as handle:
            handle.write("kind\tcell\tbase master\teco master\tbase place\teco place\n")
            for kind, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
                for name in names:
                    before = base.get(name)
                    after = eco.get(name)
                    handle.write("\t".join([
                        kind, name,
                        before["master"] if before else "-",
                        after["master"] if after else "-",
                        place(before, base_units) if before else "-",
                        place(after, eco_units) if after else "-",
                    ]) + "\n")

    flops = [name for name in added if eco[name]["sequential"]]
    print(f"base {args.base}: {len(base)} cells")
    print(f"eco  {args.eco}: {len(eco)} cells")
    print(f"added   {len(added):6d}  ({len(flops)} flops)")
    print(f"removed {len(removed):6d}")
    print(f"resized {len(resized):6d}")
    print(f"moved   {len(moved):6d}")
    for name in flops:
        print(f"new flop {name} {eco[name]['master']}")

    if unplaced:
        stop(f"{len(unplaced)} cells of the ECO database are unplaced, first {unplaced[0]}")

    changed = len(added) + len(removed) + len(resized) + len(moved)
    share = 100.0 * changed / len(base)
    verdict = "PASS" if share <= args.limit_pct else "FAIL"
    print(f"ECO COUNT {verdict} {changed} of {len(base)} cells ({share:.2f}%, limit {args.limit_pct:g}%): "
          f"{len(added)} added, {len(removed)} removed, {len(resized)} resized, {len(moved)} moved")
    sys.exit(0 if verdict == "PASS" else 1)


if __name__ == "__main__":
    main()
