import collections
import os
import re

KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "tri", "assign", "supply0", "supply1",
            "parameter", "localparam", "defparam", "specify", "genvar"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)\s*\(",
                      re.S)


def platform_lefs():
    if not os.environ.get("FLOW_HOME"):
        raise SystemExit("FAIL cells: FLOW_HOME is not set, so the platform's cell LEFs cannot be found")
    lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    return [os.path.join(lef_dir, f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")]


def cell_classes(lef_paths):
    """Map every cell of the LEF files to its class, such as CORE, CORE SPACER or CORE WELLTAP."""
    classes = {}
    for path in lef_paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ").split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and words and words[0] == "CLASS":
                    classes[master] = " ".join(words[1:])
                elif master and words[:2] == ["END", master]:
                    master = None
    if not classes:
        raise ValueError("no cells in " + " ".join(lef_paths))
    return classes


def _def_masters(text):
    section = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    if not section:
        raise ValueError("no COMPONENTS section")
    masters = collections.Counter(re.findall(r"^\s*-\s+\S+\s+(\S+)", section.group(2), re.M))
    if sum(masters.values()) != int(section.group(1)):
        raise ValueError(f"read {sum(masters.values())} components of {section.group(1)}")
    return masters


def _verilog_masters(text, top):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    modules = {}
    for chunk in re.split(r"\bendmodule\b", text):
        statements = chunk.split(";")
        header = re.match(r"\s*module\s+(\\\S+|[\w$]+)", statements[0])
        if not header:
            if chunk.strip():
                raise ValueError("text outside a module: " + chunk.strip()[:60])
            continue
        instances = collections.Counter()
        for statement in statements[1:]:
            found = INSTANCE.match(statement)
            if found and found.group(1) not in KEYWORDS:
                instances[found.group(1)] += 1
        modules[header.group(1)] = instances
    if not modules:
        raise ValueError("no module")

    if top is None:
        used = {master for instances in modules.values() for master in instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise ValueError("cannot tell the top module among " + ", ".join(tops or modules))
        top = tops[0]
    if top not in modules:
        raise ValueError(f"no module {top}")

    expanded = {}

    def leaves(name, path):
        if name in path:
            raise ValueError("module instantiates itself: " + name)
        if name not in expanded:
            total = collections.Counter()
            for master, count in modules[name].items():
                if master in modules:
                    for leaf, leaf_count in leaves(master, path | {name}).items():
                        total[leaf] += leaf_count * count
                else:
                    total[master] += count
            expanded[name] = total
        return expanded[name]

    return leaves(top, frozenset())


def leaf_masters(path, top=None):
    """Count the leaf instances of a DEF or a structural Verilog netlist by master, hierarchy expanded."""
    with open(path) as netlist:
        text = netlist.read()
    if re.search(r"^DESIGN\s+\S+\s*;", text, re.M):
        return _def_masters(text)
    if re.search(r"\bmodule\b", text):
        return _verilog_masters(text, top)
    raise ValueError("neither a DEF nor a Verilog netlist")
