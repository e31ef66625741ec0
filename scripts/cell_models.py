#!/usr/bin/env python3
import argparse
import gzip
import re
import sys

from netlist_cells import leaf_masters

GROUP = re.compile(r"^\s*(cell|pin|ff|latch|statetable|bus|bundle|pg_pin)\s*\(([^)]*)\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(\w+)\s*:\s*(.*?)\s*;")
CELL_ATTRIBUTES = {"clock_gating_integrated_cell"}
PIN_ATTRIBUTES = {"direction", "function", "state_function", "three_state", "clock_gate_clock_pin",
                  "clock_gate_enable_pin", "clock_gate_test_pin", "clock_gate_out_pin"}
STATE_ATTRIBUTES = {"clocked_on", "next_state", "clear", "preset", "clear_preset_var1", "clear_preset_var2",
                    "enable", "data_in"}


def unquote(value):
    return value.strip().strip('"').strip()


# LIBERTY
# Only the lines that describe function are kept. Braces are counted per line, which the kit's files allow, since
# no string that matters holds one. Each open group has an entry on the stack: its kind and the record that takes
# its attributes, or None.
def read_cells(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as liberty:
            stack = []
            cell = None
            for line in liberty:
                group = GROUP.match(line)
                if group:
                    kind, name = group.group(1), unquote(group.group(2))
                    record = None
                    if kind == "cell" and len(stack) == 1:
                        cell = {"name": name, "pins": {}, "states": [], "attributes": {}}
                        cells[name] = cell
                        record = cell["attributes"]
                    elif cell is not None and len(stack) == 2 and kind == "pin":
                        record = cell["pins"].setdefault(name, {})
                    elif cell is not None and len(stack) == 2 and kind in ("ff", "latch"):
                        record = {"kind": kind, "variables": [unquote(v) for v in name.split(",")]}
                        cell["states"].append(record)
                    elif cell is not None and len(stack) == 2 and kind in ("statetable", "bus", "bundle"):
                        cell["attributes"][kind] = name
                    stack.append((kind, record))
                    opened = line.count("{") - 1
                else:
                    opened = line.count("{")
                    attribute = ATTRIBUTE.match(line)
                    if attribute and stack and stack[-1][1] is not None:
                        kind, record = stack[-1]
                        key, value = attribute.group(1), unquote(attribute.group(2))
                        if key in {"cell": CELL_ATTRIBUTES, "pin": PIN_ATTRIBUTES}.get(kind, STATE_ATTRIBUTES):
                            record[key] = value
                stack += [("", None)] * opened
                for _ in range(line.count("}")):
                    if stack:
                        stack.pop()
                if len(stack) < 2:
                    cell = None
    return cells


# EXPRESSIONS
# Liberty's operators become Verilog's: ! and ' negate, * & and juxtaposition are AND, + and | are OR, ^ is XOR.
TOKEN = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([01])|(\S))")


def tokens(text):
    found = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN.match(text, position)
        if not match:
            break
        position = match.end()
        if match.group(1):
            found.append(("name", match.group(1)))
        elif match.group(2):
            found.append(("name", "1'b" + match.group(2)))
        else:
            found.append(("op", match.group(3)))
    return found


def translate(text):
    items = tokens(text)
    position = 0

    def peek():
        return items[position] if position < len(items) else ("end", "")

    def take():
        nonlocal position
        if position >= len(items):
            raise ValueError("incomplete expression " + text)
        position += 1
        return items[position - 1]

    def primary():
        kind, value = take()
        if kind == "op" and value == "!":
            result = "~" + primary()
        elif kind == "op" and value == "(":
            result = "(" + disjunction() + ")"
            if take() != ("op", ")"):
                raise ValueError("unbalanced parenthesis in " + text)
        elif kind == "name":
            result = value
        else:
            raise ValueError(f"unexpected '{value}' in {text}")
        while peek() == ("op", "'"):
            take()
            result = "~" + result
        return result

    def exclusive():
        result = primary()
        while peek() == ("op", "^"):
            take()
            result = f"{result} ^ {primary()}"
        return result

    def conjunction():
        result = exclusive()
        while peek() in (("op", "*"), ("op", "&")) or peek()[0] == "name" or peek() in (("op", "!"), ("op", "(")):
            if peek()[0] == "op" and peek()[1] in "*&":
                take()
            result = f"{result} & {exclusive()}"
        return result

    def disjunction():
        result = conjunction()
        while peek() in (("op", "+"), ("op", "|")):
            take()
            result = f"{result} | {conjunction()}"
        return result

    verilog = disjunction()
    if position != len(items):
        raise ValueError("trailing text in " + text)
    return verilog


# MODELS
def port_list(cell):
    inputs = sorted(name for name, pin in cell["pins"].items() if pin.get("direction") == "input")
    outputs = sorted(name for name, pin in cell["pins"].items() if pin.get("direction") == "output")
    return inputs, outputs


def clock_gate_model(cell, inputs, outputs):
    pins = cell["pins"]
    clock = [name for name in inputs if pins[name].get("clock_gate_clock_pin") == "true"]
    enables = [name for name in inputs if pins[name].get("clock_gate_enable_pin") == "true"
               or pins[name].get("clock_gate_test_pin") == "true"]
    gated = [name for name in outputs if pins[name].get("clock_gate_out_pin") == "true"]
    kind = cell["attributes"]["clock_gating_integrated_cell"]
    if len(clock) != 1 or len(gated) != 1 or not enables or kind != "latch_posedge_precontrol":
        raise ValueError(f"{cell['name']}: clock gate of kind {kind} is not modelled")
    return [
        "  reg enable_latch;",
        "  always_latch",
        f"    if (!{clock[0]})",
        f"      enable_latch = {' | '.join(enables)};",
        f"  assign {gated[0]} = {clock[0]} & enable_latch;",
    ]


def state_value(code, variable):
    return {"L": "1'b0", "H": "1'b1", "N": variable, "T": "~" + variable, "X": "1'bx"}[code]


def flop_model(cell, state):
    first, second = state["variables"]
    clock = state["clocked_on"].strip()
    edge = "negedge" if clock.startswith("!") else "posedge"
    clock = translate(clock.lstrip("!"))
    next_state = translate(state["next_state"])
    lines = [f"  reg {first};", f"  wire {second} = ~{first};"]
    events = [f"{edge} {clock}"]
    branches = []
    if "clear" in state and "preset" in state:
        both = state_value(state.get("clear_preset_var1", "X"), first)
        lines += [f"  wire clear_active = {translate(state['clear'])};",
                  f"  wire preset_active = {translate(state['preset'])};"]
        events += ["posedge clear_active", "posedge preset_active"]
        branches += [f"if (clear_active && preset_active) {first} <= {both};",
                     f"else if (clear_active) {first} <= 1'b0;",
                     f"else if (preset_active) {first} <= 1'b1;"]
    elif "clear" in state:
        lines.append(f"  wire clear_active = {translate(state['clear'])};")
        events.append("posedge clear_active")
        branches.append(f"if (clear_active) {first} <= 1'b0;")
    elif "preset" in state:
        lines.append(f"  wire preset_active = {translate(state['preset'])};")
        events.append("posedge preset_active")
        branches.append(f"if (preset_active) {first} <= 1'b1;")
    if branches:
        branches.append(f"else {first} <= {next_state};")
    else:
        branches.append(f"{first} <= {next_state};")
    lines.append(f"  always @({' or '.join(events)})")
    lines += ["    " + branch for branch in branches]
    return lines


def latch_model(cell, state):
    first, second = state["variables"]
    if "clear" in state or "preset" in state:
        raise ValueError(f"{cell['name']}: latch with clear or preset is not modelled")
    return [f"  reg {first};", f"  wire {second} = ~{first};", "  always_latch",
            f"    if ({translate(state['enable'])})", f"      {first} = {translate(state['data_in'])};"]


def cell_model(cell):
    inputs, outputs = port_list(cell)
    lines = [f"module {cell['name']} ({', '.join(outputs + inputs)});"]
    lines += [f"  input {name};" for name in inputs]
    lines += [f"  output {name};" for name in outputs]
    if "clock_gating_integrated_cell" in cell["attributes"]:
        lines += clock_gate_model(cell, inputs, outputs)
    else:
        if "statetable" in cell["attributes"]:
            raise ValueError(f"{cell['name']}: state table is not modelled")
        for state in cell["states"]:
            if state["kind"] == "ff":
                lines += flop_model(cell, state)
            else:
                lines += latch_model(cell, state)
        for name in outputs:
            pin = cell["pins"][name]
            function = pin.get("function") or pin.get("state_function")
            if function is None:
                raise ValueError(f"{cell['name']}: output {name} has no function")
            if "three_state" in pin:
                raise ValueError(f"{cell['name']}: three-state output {name} is not modelled")
            lines.append(f"  assign {name} = {translate(function)};")
    lines.append("endmodule")
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="*", default=[], help="model only the cells of these netlists")
    parser.add_argument("--skip", nargs="*", default=[], help="cells modelled elsewhere")
    parser.add_argument("-o", "--output", required=True)
    arguments = parser.parse_args()

    # Without netlists every cell that can be modelled is written, and the others are named.
    try:
        cells = read_cells(arguments.liberty)
        if arguments.netlist:
            used = set()
            defined = set()
            for path in arguments.netlist:
                used.update(leaf_masters(path))
                with open(path) as netlist:
                    defined.update(re.findall(r"^\s*module\s+(\S+?)\s*[(;#]", netlist.read(), re.M))
            wanted = sorted(used - defined - set(arguments.skip))
            missing = [name for name in wanted if name not in cells]
            if missing:
                raise ValueError("no Liberty cell for " + " ".join(missing))
        else:
            wanted = sorted(set(cells) - set(arguments.skip))
        models = []
        for name in wanted:
            try:
                models.append(cell_model(cells[name]))
            except ValueError as error:
                if arguments.netlist:
                    raise
                print("not modelled:", error)
    except (OSError, ValueError) as error:
        print("cell models:", error, file=sys.stderr)
        return 1
    if not models:
        print("cell models: no cell", file=sys.stderr)
        return 1
    with open(arguments.output, "w") as output:
        output.write("// Generated by scripts/cell_models.py from the kit's Liberty.\n")
        output.write("`timescale 1ns / 1ps\n\n")
        output.write("\n\n".join(models) + "\n")
    print(f"cell models: {len(models)} cells")
    return 0


if __name__ == "__main__":
    sys.exit(main())
