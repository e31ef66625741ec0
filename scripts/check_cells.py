#!/usr/bin/env python3
import argparse
import sys

from netlist_cells import leaf_masters

# The locked sizes are twice these estimates, so the estimates are held to sign-off's own size ratio.
ESTIMATES = {"pce_bank": 36000, "pce_top": 20000}
SIZE_RATIO = 1.5


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", metavar="LEVEL=NETLIST", help="the synthesized netlist of each level")
    arguments = parser.parse_args()

    passed = failed = 0
    for entry in arguments.levels:
        level, _, path = entry.partition("=")
        name = "cells_" + level
        if level not in ESTIMATES or not path:
            print(f"FAIL {name} error no_estimate_or_netlist")
            failed += 1
            continue
        limit = int(ESTIMATES[level] * SIZE_RATIO)
        try:
            cells = sum(leaf_masters(path, top=level).values())
        except (OSError, ValueError) as error:
            print(f"FAIL {name} error", str(error).replace(" ", "_"))
            failed += 1
            continue
        if cells <= limit:
            print(f"PASS {name} {cells}")
            passed += 1
        else:
            print(f"FAIL {name} {cells} <={limit}")
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
