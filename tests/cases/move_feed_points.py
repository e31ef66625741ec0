#!/usr/bin/env python3
import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("sources")
parser.add_argument("--dx", type=float, required=True, help="shift of every feed point in um")
parser.add_argument("-o", "--output", required=True)
arguments = parser.parse_args()

# A bump grid moved sideways: every x coordinate of every feed point shifts by dx.
point = re.compile(r'\["(M\d)", ([\d.]+), ([\d.]+)\]')
text = open(arguments.sources).read()
moved, count = point.subn(lambda m: f'["{m[1]}", {float(m[2]) + arguments.dx:.3f}, {m[3]}]', text)
if count == 0:
    raise SystemExit(f"no feed points found in {arguments.sources}")
open(arguments.output, "w").write(moved)
