#!/usr/bin/env python3
import argparse
import re
import sys

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
REGISTER = re.compile(r"^(.*?)(\[\d+\])?\$_\w+_$")
FLOP = re.compile(r"^S?DF")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")


# PIN DIRECTIONS
def read_directions(lefs):
    directions = {}
    for path in lefs:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions.setdefault(macro, {})[pin] = words[1]
                elif len(words) == 2 and words[0] == "END" and words[1] == pin:
                    pin = None
    return directions


def bus_widths(pins):
    widths = {}
    for pin in pins:
        match = re.match(r"^(.*)\[(\d+)\]$", pin)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    return widths


# NETLIST
def unescape(name):
    return name[1:] if name.startswith("\\") else name


def read_netlist(path, directions):
    with open(path) as source:
        text = source.read()
    module = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*?)\bendmodule", text, re.S)
    if not module:
        sys.exit(f"{path}: no module")
    body = module.group(1)
    inputs = set()
    for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s*)?(\w+)\s*;", body, re.M):
        if match.group(1):
            high, low = int(match.group(2)), int(match.group(3))
            inputs.update(f"{match.group(4)}[{index}]" for index in range(min(high, low), max(high, low) + 1))
        else:
            inputs.add(match.group(4))
    cells = {}
    for match in CELL.finditer(body):
        master, name, connections = match.group(1), unescape(match.group(2)), match.group(3)
        if master in ("input", "output", "wire", "assign", "module"):
            continue
        if master not in directions:
            sys.exit(f"{path}: no LEF pins for {master} ({name})")
        widths = bus_widths(directions[master])
        pins = {}
        for pin, net in CONNECTION.findall(connections):
            bits = [unescape(bit.strip()) for bit in net.strip("{} ").split(",")] if net.startswith("{") else \
                [unescape(net)]
            if pin in widths:
                if len(bits) != widths[pin]:
                    sys.exit(f"{path}: {name}.{pin} has {len(bits)} bits, its LEF {widths[pin]}")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{widths[pin] - 1 - index}]"] = bit
            elif len(bits) == 1:
                pins[pin] = bits[0]
            else:
                sys.exit(f"{path}: cannot read {name}.{pin}")
        cells[name] = (master, pins)
    return inputs, cells


# CONES
def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True, help="NAME or NAME[HIGH:LOW]")
    parser.add_argument("--start-netlist", required=True, help="netlist of the start layout")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.lef)
    inputs, cells = read_netlist(arguments.netlist, directions)
    with open(arguments.start_netlist) as start:
        start_registers = set(unescape(name) for name in re.findall(r"^\s*S?DF\w+\s+(\\\S+|\w+)\s*\(", start.read(),
                                                                   re.M))

    drivers = {}
    for name, (master, pins) in cells.items():
        for pin, net in pins.items():
            if directions[master].get(pin) == "OUTPUT":
                if net in drivers:
                    sys.exit(f"{net} has two drivers")
                drivers[net] = (name, pin)

    # Every register of the patched netlist must be in the start layout but the changed ones that are new.
    registers = sorted(name for name, (master, _) in cells.items() if FLOP.match(master))
    wanted = []
    for spec in arguments.registers:
        match = re.match(r"^(.*?)(?:\[(\d+):(\d+)\])?$", spec)
        bits = range(int(match.group(3)), int(match.group(2)) + 1) if match.group(2) else None
        wanted.append((match.group(1), bits))

    def changed(name):
        base, bit = REGISTER.match(name).groups()
        return any(base == wanted_base and (bits is None or (bit and int(bit[1:-1]) in bits))
                   for wanted_base, bits in wanted)

    targets = [name for name in registers if changed(name)]
    missing = [name for name in registers if name not in start_registers and name not in targets]
    if missing:
        sys.exit("registers of the patched netlist missing from the start layout: " + " ".join(missing[:20]))
    if not targets:
        sys.exit("no register matches " + " ".join(arguments.registers))

    cone = []
    seen = set()
    sources = {}
    stack = [cells[name][1]["D"] for name in reversed(targets)]
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in inputs:
            sources[net] = ("port", net)
            continue
        if net not in drivers:
            sys.exit(f"{net} has no driver")
        driver, pin = drivers[net]
        master, pins = cells[driver]
        if FLOP.match(master):
            kind = "new_register" if driver in targets and driver not in start_registers else "register"
            sources[net] = (kind, driver, pin)
        elif not STANDARD_CELL.search(master):
            sources[net] = ("macro", driver, pin)
        else:
            cone.append(driver)
            for input_pin, input_net in sorted(pins.items(), reverse=True):
                if directions[master].get(input_pin) == "INPUT":
                    stack.append(input_net)

    # Cells and nets take names of their own, from the synthesized ones.
    def local(name):
        return "eco1_" + re.sub(r"\W", "_", name).strip("_")

    with open(arguments.output, "w") as output:
        for name in targets:
            master, pins = cells[name]
            new = int(name not in start_registers)
            output.write(f"target {{{name}}} {master} {new} {local(pins['D'])} {local(pins['QN'])}\n")
        for net in sorted(sources):
            output.write(f"source {local(net)} {sources[net][0]} " +
                         " ".join("{" + part + "}" for part in sources[net][1:]) + "\n")
        for name in cone:
            master, pins = cells[name]
            connections = " ".join(f"{pin} {local(net)}" for pin, net in sorted(pins.items()))
            output.write(f"cell {local(name)} {master} {{{connections}}}\n")
    print(f"{len(targets)} registers, {len(cone)} cells, {len(sources)} sources")


if __name__ == "__main__":
    main()
