#!/usr/bin/env python3
"""Compares the wiring of every clock net of two DEF files."""
import argparse
import sys


def nets(path):
    found = {}
    inside = False
    name = None
    words = []
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                return found
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
                words = [text]
            elif name is not None:
                words.append(text)
            if name is not None and text.endswith(";"):
                found[name] = " ".join(words)
                name = None
    raise ValueError(f"{path} has no complete NETS section")


def wiring(text):
    start = text.find("+ ROUTED")
    return text[start:] if start >= 0 else ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--changed", required=True, help="nets whose pins changed, one per line")
    arguments = parser.parse_args()
    with open(arguments.changed) as handle:
        changed = {line.split()[0] for line in handle if line.strip()}
    start = nets(arguments.start)
    final = nets(arguments.final)
    clocks = sorted(name for name, text in start.items() if "+ USE CLOCK" in text)
    if not clocks:
        print(f"FAIL clock_wires no clock nets in {arguments.start}")
        return 1
    held = [name for name in clocks if name not in changed]
    moved = [name for name in held if name not in final or wiring(start[name]) != wiring(final[name])]
    rewired = [name for name in clocks if name in changed]
    print(f"clock nets {len(clocks)}, with new pins {len(rewired)}, held {len(held)}, held but moved {len(moved)}")
    for name in rewired:
        print(f"rewired {name}")
    for name in moved:
        print(f"moved {name}")
    if moved:
        print(f"FAIL clock_wires {len(moved)} clock nets without new pins have new wiring")
        return 1
    print(f"PASS clock_wires {len(held)} clock nets without new pins keep their wiring")
    return 0


if __name__ == "__main__":
    sys.exit(main())
