#!/usr/bin/env python3
import argparse
import collections
import os
import re
import sys

PASS_THROUGH = re.compile(r"^(BUF|INV|HB\d|CKINV)")
INVERTING = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDF")
WINDOW = 512
MARGIN = 640


# NETLIST
Instance = collections.namedtuple("Instance", "master name pins")


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}                     # name -> (direction, width, low)
        self.instances = []
        self.sinks = collections.defaultdict(list)


def clean(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


EXPRESSION_TOKEN = re.compile(r"\s*(?:(\\\S+|[A-Za-z_][\w$]*)\s*(?:\[\s*(\d+)\s*(?::\s*(\d+)\s*)?\])?"
                              r"|(\d+)'[bB]([01xzXZ_]+)|([{},]))")


def expression_bits(text, widths):
    """The nets of a connection, most significant first, with buses expanded."""
    bits = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = EXPRESSION_TOKEN.match(text, position)
        if not match or match.end() == position:
            raise ValueError("cannot read the connection " + text)
        position = match.end()
        name, high, low, width, value, separator = match.groups()
        if separator:
            continue
        if value is not None:
            value = value.replace("_", "").lower().zfill(int(width))[-int(width):]
            bits += ["1'b" + bit for bit in value]
            continue
        name = name[1:] if name.startswith("\\") else name
        if high is not None and low is not None:
            step = -1 if int(high) >= int(low) else 1
            bits += [f"{name}[{index}]" for index in range(int(high), int(low) + step, step)]
        elif high is not None:
            bits.append(f"{name}[{high}]")
        elif name in widths and widths[name][0] > 1:
            size, lowest = widths[name]
            bits += [f"{name}[{index}]" for index in range(lowest + size - 1, lowest - 1, -1)]
        else:
            bits.append(name)
    return bits


def read_netlist(path, modules):
    with open(path) as netlist:
        text = clean(netlist.read())
    for chunk in re.split(r"\bendmodule\b", text):
        statements = chunk.split(";")
        header = re.match(r"\s*module\s+(\\\S+|[\w$]+)", statements[0])
        if not header:
            continue
        module = Module(header.group(1).lstrip("\\"))
        widths = {}
        bodies = []
        for statement in statements[1:]:
            declaration = re.match(r"\s*(input|output|inout|wire)\s*(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*(.*)",
                                   statement, re.S)
            if declaration:
                kind, high, low, names = declaration.groups()
                width = abs(int(high) - int(low)) + 1 if high is not None else 1
                low = min(int(high), int(low)) if high is not None else 0
                for name in names.replace(",", " ").split():
                    name = name.lstrip("\\")
                    widths[name] = (width, low)
                    if kind != "wire":
                        module.ports[name] = (kind, width, low)
                continue
            if re.match(r"\s*assign\b", statement):
                raise ValueError(f"{path}: assign statements are not followed: {statement.strip()[:60]}")
            if statement.strip():
                bodies.append(statement)
        for statement in bodies:
            found = re.match(r"\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", statement, re.S)
            if not found:
                raise ValueError(f"{path}: cannot read the statement {statement.strip()[:60]}")
            master, name, body = found.groups()
            pins = {}
            for pin, connection in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", body):
                pins[pin] = expression_bits(connection, widths) if connection.strip() else []
            module.instances.append(Instance(master, name.lstrip("\\"), pins))
        modules[module.name] = module
    return modules


def pin_bits(instance, pin, modules):
    """(pin bit name, net) pairs, least significant bit first for buses."""
    nets = instance.pins.get(pin, [])
    if instance.master in modules and pin in modules[instance.master].ports:
        _, width, low = modules[instance.master].ports[pin]
        if width > 1:
            return [(f"{pin}[{low + index}]", net) for index, net in enumerate(reversed(nets))]
    return [(pin, net) for net in nets]


def is_output(instance, pin, modules):
    if instance.master in modules:
        return modules[instance.master].ports.get(pin, ("input",))[0] == "output"
    return pin in ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


def connect(module, modules):
    for instance in module.instances:
        for pin in instance.pins:
            if is_output(instance, pin, modules):
                continue
            for bit, net in pin_bits(instance, pin, modules):
                module.sinks[net].append((instance, bit))


# CHAIN TRACE
def next_stage(module, net, modules):
    """Every scan input, block scan input or scan_out port reached from net through buffers and inverters."""
    found = []
    queue = [(net, 0)]
    visited = {net}
    while queue:
        net, inversions = queue.pop(0)
        port = re.fullmatch(r"scan_out\[(\d+)\]", net)
        if port or net == "scan_out":
            found.append(("port", int(port.group(1)) if port else 0, None, inversions))
        for instance, bit in module.sinks.get(net, []):
            if SCAN_FLOP.match(instance.master) and bit == "SI":
                found.append(("flop", instance, None, inversions))
            elif instance.master in modules:
                chain = re.fullmatch(r"scan_in\[(\d+)\]", bit)
                if chain:
                    found.append(("block", instance, int(chain.group(1)), inversions))
            elif PASS_THROUGH.match(instance.master) and bit == "A":
                output = instance.pins.get("Y", [])
                if output and output[0] not in visited:
                    visited.add(output[0])
                    queue.append((output[0], inversions + bool(INVERTING.match(instance.master))))
    return found


def trace_chain(module, chain, modules, blocks, taken):
    """Length, polarity and first fault of the chain from scan_in[chain] to scan_out[chain]."""
    width = module.ports.get("scan_in", ("input", 1, 0))[1]
    net = f"scan_in[{chain}]" if width > 1 else "scan_in"
    length = 0
    inversions = 0
    while True:
        stages = next_stage(module, net, modules)
        if len(stages) != 1:
            where = f"after {length} flops at net {net}"
            return length, inversions, (f"{len(stages)} next stages {where}" if stages else f"cut {where}")
        kind, item, index, path_inversions = stages[0]
        inversions += path_inversions
        if kind == "port":
            if item != chain:
                return length, inversions, f"ends at scan_out[{item}]"
            return length, inversions, None
        if kind == "flop":
            if item.name in taken:
                return length, inversions, f"flop {item.name} is in two chains"
            taken.add(item.name)
            length += 1
            inversions += 1
            output = item.pins.get("QN", [])
            if not output:
                return length, inversions, f"flop {item.name} has no QN net"
            net = output[0]
            continue
        block = blocks.get((item.master, index))
        if block is None or block[2] is not None:
            return length, inversions, f"block chain {item.name}/scan_in[{index}] is broken"
        length += block[0]
        inversions += block[1]
        outputs = dict(pin_bits(item, "scan_out", modules))
        net = outputs.get(f"scan_out[{index}]")
        if net is None:
            return length, inversions, f"{item.name}/scan_out[{index}] is unconnected"


def is_spare(name):
    return re.split(r"[./]", name)[-1].startswith("spare_")


def scan_flops(module, used=frozenset()):
    """The scan flops of a module that must sit on a chain, and its unused spare ones, which stay off."""
    names = [instance.name for instance in module.instances if SCAN_FLOP.match(instance.master)]
    exempt = [name for name in names if is_spare(name) and name not in used]
    return [name for name in names if name not in exempt], exempt


def read_used(path):
    """The spares that a change in metal uses, from its table of "instance pin net" lines."""
    used = set()
    with open(path) as table:
        for number, line in enumerate(table, 1):
            line = line.strip()
            if not line or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 3:
                raise ValueError(f"{path} line {number} is not an instance, a pin and a net")
            if is_spare(fields[0]):
                used.add(fields[0])
    if not used:
        raise ValueError(f"{path} lists no spare")
    return used


def trace_level(netlists, top, chains, block_chains, used=frozenset()):
    modules = {}
    for path in netlists:
        read_netlist(path, modules)
    if top not in modules:
        raise ValueError(f"no module {top} in " + " ".join(netlists))
    for module in modules.values():
        connect(module, modules)

    # Each block's own chains first, so that the level's chains can take their lengths.
    blocks = {}
    block_flops = 0
    spares = 0
    for name, module in modules.items():
        if name == top or not any(instance.master == name for instance in modules[top].instances):
            continue
        taken = set()
        for chain in range(block_chains):
            blocks[(name, chain)] = trace_chain(module, chain, modules, {}, taken)
        copies = sum(instance.master == name for instance in modules[top].instances)
        functional, spare = scan_flops(module)
        block_flops += len(functional) * copies
        spares += len(spare) * copies

    # The used spares are instances of the level itself, and every spare of its blocks stays unused.
    missing = sorted(used.difference(instance.name for instance in modules[top].instances))
    if missing:
        raise ValueError(f"the used spare {missing[0]} is not in {top}")
    taken = set()
    traced = [trace_chain(modules[top], chain, modules, blocks, taken) for chain in range(chains)]
    functional, spare = scan_flops(modules[top], used)
    used_flops = len(used.intersection(functional))
    return traced, len(functional), len(taken.intersection(functional)), block_flops, spares + len(spare), used_flops


# SIMULATION
def read_shift_log(path):
    driven = {}
    seen = {}
    srams = []
    finished = False
    with open(path, errors="replace") as log:
        for line in log:
            words = line.split()
            sram = re.match(r"scan sram \S.* clock_edges (\d+) enabled_edges (\d+)\s*$", line)
            if words[:2] == ["scan", "chain"] and len(words) == 5:
                (driven if words[3] == "in" else seen)[int(words[2])] = words[4]
            elif sram:
                srams.append((int(sram.group(1)), int(sram.group(2))))
            elif line.startswith("scan shift done"):
                finished = True
    if not finished:
        raise ValueError("the shift run did not finish")
    return driven, seen, srams


def measure(driven, seen):
    """Length and polarity of a chain from its pattern, or None where the pattern does not come out intact."""
    cycles = len(driven)
    if len(seen) != cycles or cycles <= WINDOW:
        return None
    flipped = driven.translate(str.maketrans("01", "10"))
    tail = seen[-WINDOW:]
    for polarity, source in ((0, driven), (1, flipped)):
        start = source.find(tail)
        if start < 0 or source.find(tail, start + 1) >= 0:
            continue
        length = cycles - WINDOW - start
        if seen[length:] == source[:cycles - length]:
            return length, polarity
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", nargs="+", required=True, help="the level's netlist, then its blocks'")
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block-chains", type=int, default=0)
    parser.add_argument("--srams", type=int, default=0, help="SRAM macros of the level, held off in shift")
    parser.add_argument("--log", help="the shift run's log; without it, print the shift cycles that it needs")
    parser.add_argument("--used", default=os.environ.get("SCAN_SPARES_USED", ""),
                        help="connection table of the level's used spares, which must sit on a chain")
    arguments = parser.parse_args()

    try:
        used = read_used(arguments.used) if arguments.used.strip() else set()
        traced, flops, flops_on_chains, block_flops, spares, used_flops = trace_level(
            arguments.netlist, arguments.top, arguments.chains, arguments.block_chains, used)
    except (OSError, ValueError) as error:
        if arguments.log is None:
            print(0)
            return 1
        print("FAIL scan_netlist", str(error).replace(" ", "_"))
        print("0 passed, 1 failed")
        return 1

    if arguments.log is None:
        longest = max([length for length, _, fault in traced if fault is None] +
                      [(flops + block_flops) // arguments.chains + 1])
        print(longest + MARGIN)
        return 0

    passed = failed = 0
    try:
        driven, seen, srams = read_shift_log(arguments.log)
    except (OSError, ValueError) as error:
        print("FAIL scan_run", str(error).replace(" ", "_"))
        driven, seen, srams = {}, {}, []
        failed += 1

    polarity_name = ("not_inverted", "inverted")
    outcomes = []
    for chain, (length, inversions, fault) in enumerate(traced):
        name = f"scan_chain_{chain}"
        result = measure(driven[chain], seen[chain]) if chain in driven and chain in seen else None
        outcomes.append(result)
        if result is None:
            measured = "pattern_not_intact_at_scan_out"
        else:
            measured = f"{result[0]}_flops_{polarity_name[result[1]]}"
        expected = f"netlist_{length}_flops_{polarity_name[inversions % 2]}" if fault is None else \
            "netlist_" + fault.replace(" ", "_")
        if fault is None and result == (length, inversions % 2):
            print(f"PASS {name} {measured} {expected}")
            passed += 1
        else:
            print(f"FAIL {name} {measured} {expected}")
            failed += 1

    # A chain must shift its pattern out as it went in. A chain whose pattern is not intact can't show that.
    faults = [f"scan_chain_{chain}_{'pattern_not_intact' if result is None else 'inverted'}"
              for chain, result in enumerate(outcomes) if result is None or result[1]]
    figure = f"{len(outcomes) - len(faults)}/{arguments.chains}_chains_not_inverted"
    if faults or len(outcomes) != arguments.chains:
        print(f"FAIL scan_polarity {','.join(faults[:1] + [figure])}")
        failed += 1
    else:
        print(f"PASS scan_polarity {figure}")
        passed += 1

    # Every scan flop of the level but the unused spares must sit on a chain.
    total = sum(length for length, _, fault in traced if fault is None)
    figure = f"{flops_on_chains}/{flops}_level_flops_chained,{total}/{flops + block_flops}_flops_in_chains," \
        f"{spares}_spare_flops_exempt"
    if used:
        figure += f",{used_flops}_used_spare_flops"
    if flops_on_chains == flops and total == flops + block_flops and flops > 0:
        print(f"PASS scan_flops {figure}")
        passed += 1
    else:
        print(f"FAIL scan_flops {figure}")
        failed += 1

    # In shift mode the clock gates are forced on and every SRAM's chip enable is held off.
    clocked = sum(clock_edges > 0 for clock_edges, _ in srams)
    enabled = sum(enabled_edges > 0 for _, enabled_edges in srams)
    figure = f"{len(srams)}/{arguments.srams}_srams,{clocked}_clocked,{enabled}_enabled"
    if len(srams) == arguments.srams and clocked == arguments.srams and enabled == 0:
        print(f"PASS scan_sram_enable {figure}")
        passed += 1
    else:
        print(f"FAIL scan_sram_enable {figure}")
        failed += 1

    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
