#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from scan_chains import connect, next_stage, pin_bits, read_netlist  # noqa: E402


def statement(text, instance):
    name = re.escape("\\" + instance.name + " " if re.search(r"[^\w$]", instance.name) else instance.name)
    found = re.search(rf"\b{instance.master}\s+{name}\s*\(.*?\);", text, re.S)
    if found is None:
        raise ValueError(f"no statement of {instance.name}")
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", nargs="+", help="the level's netlist, then its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("--flop", type=int, default=40, help="position of the flop whose scan input is inverted")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in arguments.netlist:
        read_netlist(path, modules)
    module = modules[arguments.top]
    connect(module, modules)

    # The chain is followed from its scan input to its flop of the level at the given position, past the chain
    # of a block.
    net = f"scan_in[{arguments.chain}]"
    position = 0
    while position <= arguments.flop:
        stages = next_stage(module, net, modules)
        if len(stages) == 1 and stages[0][0] == "block":
            _, block, index, _ = stages[0]
            net = dict(pin_bits(block, "scan_out", modules)).get(f"scan_out[{index}]")
            if net is None:
                print(f"{block.name}/scan_out[{index}] is unconnected", file=sys.stderr)
                return 1
            continue
        if len(stages) != 1 or stages[0][0] != "flop" or not stages[0][1].pins.get("QN"):
            print(f"scan chain {arguments.chain} has no flop at position {position}", file=sys.stderr)
            return 1
        flop = stages[0][1]
        net = flop.pins["QN"][0]
        position += 1

    # One inverter goes in front of its scan input, so the chain keeps its length and inverts end to end.
    text = pathlib.Path(arguments.netlist[0]).read_text()
    found = statement(text, flop)
    feed = re.search(r"\.SI\(([^)]*)\)", found.group(0))
    if feed is None or not feed.group(1).strip():
        print(f"{flop.name} has no scan input", file=sys.stderr)
        return 1
    changed = found.group(0).replace(feed.group(0), ".SI(scan_inverted)", 1)
    inverter = f"\n INVx1_ASAP7_75t_R scan_inverter (.A({feed.group(1).strip()}),\n    .Y(scan_inverted));"
    text = text[:found.start()] + changed + inverter + text[found.end():]
    text = re.sub(rf"(module\s+{arguments.top}\b[^;]*;)", r"\1\n wire scan_inverted;", text, count=1)
    pathlib.Path(arguments.output).write_text(text)
    print(f"inverted scan chain {arguments.chain} at flop {arguments.flop}, {flop.name}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
