#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from scan_chains import connect, next_stage, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--flop", type=int, default=100, help="position of the cut flop in its chain")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    modules = read_netlist(arguments.netlist, {})
    module = modules[arguments.top]
    connect(module, modules)

    # The chain is followed from its scan input to its flop at the given position.
    net = f"scan_in[{arguments.chain}]"
    for position in range(arguments.flop + 1):
        stages = next_stage(module, net, modules)
        if len(stages) != 1 or stages[0][0] != "flop":
            print(f"scan chain {arguments.chain} has no flop at position {position}", file=sys.stderr)
            return 1
        flop = stages[0][1]
        net = flop.pins["QN"][0]

    # Its scan input goes to a net of its own that nothing drives.
    text = pathlib.Path(arguments.netlist).read_text()
    name = re.escape("\\" + flop.name + " " if re.search(r"[^\w$]", flop.name) else flop.name)
    statement = re.search(rf"\b{flop.master}\s+{name}\s*\(.*?\);", text, re.S)
    if statement is None:
        print(f"no statement of {flop.name}", file=sys.stderr)
        return 1
    cut = re.sub(r"\.SI\([^)]*\)", ".SI(scan_cut)", statement.group(0), count=1)
    text = text[:statement.start()] + cut + text[statement.end():]
    text = re.sub(rf"(module\s+{arguments.top}\b[^;]*;)", r"\1\n wire scan_cut;", text, count=1)
    pathlib.Path(arguments.output).write_text(text)
    print(f"cut scan chain {arguments.chain} at flop {arguments.flop}, {flop.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
