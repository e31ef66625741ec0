#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "scripts"))
from scan_chains import connect, next_stage, read_netlist  # noqa: E402


def statement(text, instance):
    name = re.escape("\\" + instance.name + " " if re.search(r"[^\w$]", instance.name) else instance.name)
    found = re.search(rf"\b{instance.master}\s+{name}\s*\(.*?\);", text, re.S)
    if found is None:
        raise ValueError(f"no statement of {instance.name}")
    return found


def set_scan_input(text, instance, connection):
    found = statement(text, instance)
    changed = re.sub(r"\.SI\([^)]*\)", lambda _: f".SI({connection})", found.group(0), count=1)
    return text[:found.start()] + changed + text[found.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chain", type=int, required=True)
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    modules = read_netlist(arguments.netlist, {})
    module = modules[arguments.top]
    connect(module, modules)

    # The chain is followed from its scan input up to its first stage that is not a flop.
    chain = []
    net = f"scan_in[{arguments.chain}]"
    while True:
        stages = next_stage(module, net, modules)
        if len(stages) != 1 or stages[0][0] != "flop" or not stages[0][1].pins.get("QN"):
            break
        chain.append(stages[0][1])
        net = chain[-1].pins["QN"][0]
    if len(chain) < 2:
        print(f"scan chain {arguments.chain} has {len(chain)} flops", file=sys.stderr)
        return 1

    # The first flop in name order that another flop follows is taken off the chain. Its successor takes over
    # the connection of its scan input, which is then tied low.
    bypassed = min(chain[:-1], key=lambda flop: flop.name)
    successor = chain[chain.index(bypassed) + 1]
    text = pathlib.Path(arguments.netlist).read_text()
    feed = re.search(r"\.SI\(([^)]*)\)", statement(text, bypassed).group(0)).group(1)
    text = set_scan_input(text, successor, feed)
    text = set_scan_input(text, bypassed, "1'b0")
    pathlib.Path(arguments.output).write_text(text)
    print(f"bypassed {bypassed.name} on scan chain {arguments.chain}, {successor.name} now on {feed.strip()}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
