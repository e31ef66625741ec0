#!/usr/bin/env python3
"""The signal pins of a level as a table, which a floorplan script places again pin by pin.

    pin_table.py check DEF TABLE                     compare TABLE with the pins of DEF
    pin_table.py def TABLE VERILOG DEF --cells CELLS  write a DEF of TABLE's pins, for comparing layouts

Each table line holds a pin's name, layer, centre (x, y) and size (width, height), in microns. Supply pins are
left out: the power grid draws them. A pin with more than one shape, a turned shape or an unread line stops the
script, so that no pin is dropped without a word.

The written DEF has the die that the pins' outer edges span, since every pin of the table touches the die's edge,
two rows that span the core, the pins with their directions from the top module's ports in VERILOG, and the
cells of CELLS (name, master, x, y and orientation a line) unconnected at their places.
"""
import argparse
import decimal
import re
import sys

UNITS = re.compile(r"^UNITS DISTANCE MICRONS (\d+) ;")
PIN = re.compile(r"^\s*- (\S+) \+ NET (\S+)(.*)$")
LAYER = re.compile(r"^\s*\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*$")
PLACED = re.compile(r"^\s*\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;\s*$")


def read_pins(path):
    units = None
    pins = []
    inside = False
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            match = UNITS.match(line)
            if match:
                units = int(match.group(1))
                continue
            if line.startswith("PINS "):
                inside = True
                continue
            if line.startswith("END PINS"):
                inside = False
                continue
            if not inside:
                continue
            where = "%s:%d" % (path, number)
            match = PIN.match(line)
            if match:
                if current is not None:
                    raise ValueError("%s: pin %s has no placement" % (where, current["name"]))
                current = {"name": match.group(1), "special": "+ SPECIAL" in match.group(3), "shapes": []}
                continue
            if current is None:
                raise ValueError("%s: line outside a pin: %s" % (where, line.strip()))
            if current["special"]:
                if line.rstrip().endswith(";"):
                    current = None
                continue
            if line.strip() == "+ PORT":
                continue
            match = LAYER.match(line)
            if match:
                current["shapes"].append((match.group(1),) + tuple(int(v) for v in match.groups()[1:]))
                continue
            match = PLACED.match(line)
            if match:
                if match.group(4) != "N":
                    raise ValueError("%s: pin %s is turned (%s)" % (where, current["name"], match.group(4)))
                if len(current["shapes"]) != 1:
                    raise ValueError("%s: pin %s has %d shapes" % (where, current["name"], len(current["shapes"])))
                layer, x0, y0, x1, y1 = current["shapes"][0]
                x, y = int(match.group(2)), int(match.group(3))
                pins.append((current["name"], layer, 2 * x + x0 + x1, 2 * y + y0 + y1, x1 - x0, y1 - y0))
                current = None
                continue
            raise ValueError("%s: unread line: %s" % (where, line.strip()))
    if units is None:
        raise ValueError(path + ": no UNITS line")
    if inside or current is not None:
        raise ValueError(path + ": the PINS section does not end")
    if not pins:
        raise ValueError(path + ": no signal pins")
    return units, pins


def table_lines(units, pins):
    # Centres were kept doubled so that odd sizes stay exact; they are halved here.
    def um(value, halves=False):
        return "%.4f" % (value / (2.0 if halves else 1.0) / units)

    lines = []
    for name, layer, x2, y2, width, height in sorted(pins):
        lines.append(" ".join([name, layer, um(x2, True), um(y2, True), um(width), um(height)]))
    return lines


def read_table(path):
    rows = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 6:
                raise ValueError("%s:%d: unread line: %s" % (path, number, line.strip()))
            try:
                rows.append([fields[0], fields[1]] + [decimal.Decimal(value) for value in fields[2:]])
            except decimal.InvalidOperation:
                raise ValueError("%s:%d: unread number: %s" % (path, number, line.strip()))
    if not rows:
        raise ValueError(path + ": no pins")
    return rows


PORT = re.compile(r"^\s*(input|output|inout)\b[^;,()]*?(\w+)\s*[,)]?\s*(?://.*)?$")


def port_directions(path, top):
    """The direction of each port of module TOP, from an ANSI header with one port a line."""
    directions = {}
    inside = False
    with open(path) as handle:
        for line in handle:
            if re.match(r"^\s*module\s+%s\b" % re.escape(top), line):
                inside = True
                continue
            if inside and re.match(r"^\s*\);", line):
                break
            match = PORT.match(line) if inside else None
            if match:
                directions[match.group(2)] = match.group(1).upper()
    if not directions:
        raise ValueError("%s: no ports of module %s" % (path, top))
    return directions


def dbu(value, units):
    scaled = value * units
    if scaled != scaled.to_integral_value():
        raise ValueError("%s um is off the %d per um grid" % (value, units))
    return int(scaled)


def read_cells(path):
    cells = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 5 or fields[4] not in ("N", "S", "FN", "FS", "E", "W", "FE", "FW"):
                raise ValueError("%s:%d: unread line: %s" % (path, number, line.strip()))
            try:
                cells.append((fields[0], fields[1], decimal.Decimal(fields[2]), decimal.Decimal(fields[3]), fields[4]))
            except decimal.InvalidOperation:
                raise ValueError("%s:%d: unread number: %s" % (path, number, line.strip()))
    return cells


def write_def(table, verilog, path, cells_table, top, core_margin, site, site_width, row_height, units=1000):
    rows = read_table(table)
    cells = read_cells(cells_table)
    directions = port_directions(verilog, top)
    boxes = []
    for name, layer, x, y, width, height in rows:
        base = name.split("[")[0]
        if base not in directions:
            raise ValueError("pin %s: no port %s in %s" % (name, base, verilog))
        x0, y0 = dbu(x - width / 2, units), dbu(y - height / 2, units)
        boxes.append((name, layer, directions[base], x0, y0, dbu(width, units), dbu(height, units)))
    die = (min(b[3] for b in boxes), min(b[4] for b in boxes), max(b[3] + b[5] for b in boxes),
           max(b[4] + b[6] for b in boxes))
    margin, step, height = dbu(core_margin, units), dbu(site_width, units), dbu(row_height, units)
    sites = (die[2] - die[0] - 2 * margin) // step
    rows_high = (die[3] - die[1] - 2 * margin) // height
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN %s ;" % top,
             "UNITS DISTANCE MICRONS %d ;" % units, "DIEAREA ( %d %d ) ( %d %d ) ;" % die]
    # The lowest and the highest row of the core, so that the core is their span.
    lines.append("ROW CORE_ROW_0 %s %d %d FS DO %d BY 1 STEP %d 0 ;" % (site, die[0] + margin, die[1] + margin,
                                                                       sites, step))
    lines.append("ROW CORE_ROW_%d %s %d %d %s DO %d BY 1 STEP %d 0 ;" % (
        rows_high - 1, site, die[0] + margin, die[1] + margin + (rows_high - 1) * height,
        "FS" if (rows_high - 1) % 2 == 0 else "N", sites, step))
    lines.append("COMPONENTS %d ;" % len(cells))
    for name, master, x, y, orientation in cells:
        lines.append("    - %s %s + FIXED ( %d %d ) %s ;" % (name.replace("[", "\\[").replace("]", "\\]"), master,
                                                          dbu(x, units), dbu(y, units), orientation))
    lines.append("END COMPONENTS")
    lines.append("PINS %d ;" % len(boxes))
    for name, layer, direction, x0, y0, width, height in boxes:
        lines.append("    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, direction))
        lines.append("      + PORT")
        lines.append("        + LAYER %s ( 0 0 ) ( %d %d )" % (layer, width, height))
        lines.append("        + FIXED ( %d %d ) N ;" % (x0, y0))
    lines.append("END PINS")
    lines.append("NETS %d ;" % len(boxes))
    for name, *_ in boxes:
        lines.append("    - %s ( PIN %s ) + USE SIGNAL ;" % (name, name))
    lines += ["END NETS", "END DESIGN"]
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("wrote %d pins and %d cells, die %.3f x %.3f um, to %s" % (len(boxes), len(cells), (die[2] - die[0]) / units,
                                                                    (die[3] - die[1]) / units, path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["check", "def"])
    parser.add_argument("files", nargs="+")
    parser.add_argument("--top", default="pce_top")
    parser.add_argument("--cells")
    parser.add_argument("--core-margin", type=decimal.Decimal, default=decimal.Decimal("0.54"))
    parser.add_argument("--site", default="asap7sc7p5t")
    parser.add_argument("--site-width", type=decimal.Decimal, default=decimal.Decimal("0.054"))
    parser.add_argument("--row-height", type=decimal.Decimal, default=decimal.Decimal("0.27"))
    arguments = parser.parse_args()
    if arguments.mode == "def":
        if len(arguments.files) != 3 or not arguments.cells:
            parser.error("def takes TABLE VERILOG DEF --cells CELLS")
        try:
            write_def(*arguments.files, arguments.cells, arguments.top, arguments.core_margin, arguments.site,
                      arguments.site_width, arguments.row_height)
        except (OSError, ValueError) as error:
            print("FAIL pin_table error", error)
            return 1
        return 0
    if len(arguments.files) != 2:
        parser.error("check takes DEF TABLE")
    def_file, table_file = arguments.files
    try:
        units, pins = read_pins(def_file)
    except (OSError, ValueError) as error:
        print("FAIL pin_table error", error)
        return 1
    lines = table_lines(units, pins)
    try:
        with open(table_file) as handle:
            table = [line.rstrip("\n") for line in handle if line.strip() and not line.startswith("#")]
    except OSError as error:
        print("FAIL pin_table error", error)
        return 1
    wanted = set(lines)
    present = set(table)
    missing = sorted(wanted - present)
    extra = sorted(present - wanted)
    for line in missing[:10]:
        print("  not in the table:", line)
    for line in extra[:10]:
        print("  not in the layout:", line)
    if missing or extra or len(table) != len(lines):
        print("FAIL pin_table %d_pins %d_differ" % (len(lines), len(missing) + len(extra)))
        return 1
    print("PASS pin_table %d_pins equal_to_%s" % (len(lines), def_file))
    return 0


if __name__ == "__main__":
    sys.exit(main())
