#!/usr/bin/env python3
import argparse
import sys

from netlist_cells import cell_classes, leaf_masters, platform_lefs

SLVT_LIMIT_PCT = 32.0
EXCLUDED_CLASSES = {"CORE SPACER", "CORE WELLTAP"}


def slvt_share(path, classes):
    slvt = 0
    total = 0
    for master, count in leaf_masters(path).items():
        if master not in classes:
            if "_ASAP7_75t_" in master:
                raise ValueError("cell not in the LEF files: " + master)
            continue
        if classes[master] in EXCLUDED_CLASSES:
            continue
        total += count
        if master.endswith("_ASAP7_75t_SL"):
            slvt += count
    if total == 0:
        raise ValueError("no standard cells in " + path)
    return 100.0 * slvt / total, slvt, total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("levels", nargs="+", metavar="LEVEL=NETLIST", help="a netlist or DEF for each level")
    arguments = parser.parse_args()

    passed = failed = 0
    try:
        classes = cell_classes(platform_lefs())
    except (OSError, ValueError) as error:
        print("FAIL cell_lefs error", str(error).replace(" ", "_"))
        classes = None
    for entry in arguments.levels:
        level, _, path = entry.partition("=")
        name = "slvt_pct_" + level
        if classes is None or not path:
            print(f"FAIL {name} error no_netlist_or_LEF")
            failed += 1
            continue
        try:
            share, slvt, total = slvt_share(path, classes)
        except (OSError, ValueError) as error:
            print(f"FAIL {name} error", str(error).replace(" ", "_"))
            failed += 1
            continue
        value = f"{share:.2f}({slvt}/{total})"
        if share <= SLVT_LIMIT_PCT:
            print(f"PASS {name} {value}")
            passed += 1
        else:
            print(f"FAIL {name} {value} <={SLVT_LIMIT_PCT:g}")
            failed += 1
    if classes is None:
        failed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
