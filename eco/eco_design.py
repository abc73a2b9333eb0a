#!/usr/bin/env python3
# ============================================================================
# eco_design.py : design description of the patched tree, from the root
# ============================================================================
"""Usage: eco_design.py SOURCE.json OUT.json [--prefix DIR] [--runs PLUSARGS ...]"""

import argparse
import json
import os
import sys


def prefixed(path, prefix):
    return os.path.join(prefix, path) if prefix else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source")
    parser.add_argument("out")
    parser.add_argument("--prefix", default="")
    parser.add_argument("--runs", nargs="+", default=None)
    args = parser.parse_args()

    design = json.load(open(args.source))
    bench = design["bench"]

    # Sign-off and the bench runner read these paths from the project's root,
    # so a description of the patched tree names them inside that tree
    design["files"] = [prefixed(path, args.prefix) for path in design["files"]]
    design["inc"] = [prefixed(path, args.prefix) for path in design["inc"]]
    bench["files"] = [prefixed(path, args.prefix) for path in bench["files"]]
    bench["inc"] = [prefixed(path, args.prefix) for path in bench["inc"]]
    design["spec"] = prefixed(design["spec"], args.prefix)
    design["model"] = prefixed(design["model"], args.prefix)
    design["flow"]["config"] = prefixed(design["flow"]["config"], args.prefix)
    design["flow"]["sdc"] = [prefixed(path, args.prefix) for path in design["flow"]["sdc"]]

    # The bench opens its scenario files by root-relative names, so the data
    # stays at the root, where the patch leaves it unchanged.
    if args.runs is not None:
        bench["plusargs"] = args.runs

    missing = [path for path in design["files"] + bench["files"] + [design["spec"], design["model"]]
               if not os.path.isfile(path)]
    if missing:
        sys.exit("eco_design: missing " + ", ".join(missing))

    os.makedirs(os.path.dirname(args.out) or ".", exist_ok=True)
    with open(args.out, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
