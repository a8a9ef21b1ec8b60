#!/usr/bin/env python3
import argparse
import fnmatch
import gzip
import os
import re
import sys

from def_pins import read_def_pins
from pin_order import edge_key


class Failed(Exception):
    pass


class Check:
    def __init__(self, prefix):
        self.prefix = prefix
        self.failures = []

    def fail(self, key, message):
        print(f"{self.prefix}FAIL {key}: {message}")
        if key not in self.failures:
            self.failures.append(key)

    def run(self, key, function, *arguments):
        try:
            problems = function(*arguments)
        except (Failed, OSError, ValueError, KeyError, IndexError) as error:
            problems = [f"cannot be read: {error}"]
        for problem in problems[:12]:
            self.fail(key, problem)
        if len(problems) > 12:
            self.fail(key, f"and {len(problems) - 12} more")
        if not problems:
            print(f"{self.prefix}ok   {key}")


def open_text(path):
    if path.endswith(".gz"):
        return gzip.open(path, "rt")
    return open(path)


def expand(name, low, high):
    step = 1 if high >= low else -1
    return [f"{name}[{bit}]" for bit in range(low, high + step, step)]


def signal_pins(design):
    return {name: pin for name, pin in design["pins"].items() if pin["use"] not in ("POWER", "GROUND")}


# LEF

def read_lef_macro(path, name):
    macro = None
    pins = {}
    pin = None
    layer = None
    size = None
    obstructions = 0
    with open(path) as file:
        for line in file:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                continue
            if macro != name:
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == name:
                break
            if words[0] == "SIZE" and pin is None:
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                pins[pin] = {"direction": "INPUT", "use": "SIGNAL", "layers": set()}
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif pin and words[0] == "DIRECTION":
                pins[pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                pins[pin]["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT" and pin:
                pins[pin]["layers"].add(layer)
            elif words[0] == "RECT" and pin is None:
                obstructions += 1
    if macro is None or size is None:
        raise Failed(f"{path} has no macro {name} with a size")
    return {"size": size, "pins": pins, "obstructions": obstructions}


def check_lef(path, design):
    macro = read_lef_macro(path, design["design"])
    problems = []
    x1, y1, x2, y2 = design["die"]
    if abs(macro["size"][0] - (x2 - x1)) > 1e-3 or abs(macro["size"][1] - (y2 - y1)) > 1e-3:
        problems.append(f"size {macro['size'][0]} by {macro['size'][1]} is not the die's {x2 - x1} by {y2 - y1}")
    for name, pin in design["pins"].items():
        if name not in macro["pins"]:
            problems.append(f"port {name} is missing")
            continue
        lef_pin = macro["pins"][name]
        if lef_pin["direction"] != pin["direction"]:
            problems.append(f"port {name} is {lef_pin['direction']}, the DEF has {pin['direction']}")
        if pin["layer"] not in lef_pin["layers"]:
            problems.append(f"port {name} has no shape on {pin['layer']}")
    for name in sorted(set(macro["pins"]) - set(design["pins"])):
        problems.append(f"pin {name} is not a port of the DEF")
    if macro["obstructions"] == 0:
        problems.append("no obstructions")
    return problems


# LIBERTY

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def liberty_tokens(path):
    with open_text(path) as file:
        text = file.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return TOKEN.findall(text)


# The body of a group, from after its opening brace to its closing one.
def parse_group(tokens, index):
    group = {"attributes": {}, "groups": []}
    while index < len(tokens):
        token = tokens[index]
        if token == "}":
            return group, index + 1
        if token == ";":
            index += 1
            continue
        name = token
        index += 1
        if index < len(tokens) and tokens[index] == ":":
            value = tokens[index + 1].strip('"')
            group["attributes"][name] = value
            index += 2
            continue
        arguments = []
        if index < len(tokens) and tokens[index] == "(":
            index += 1
            while tokens[index] != ")":
                if tokens[index] != ",":
                    arguments.append(tokens[index].strip('"'))
                index += 1
            index += 1
        if index < len(tokens) and tokens[index] == "{":
            child, index = parse_group(tokens, index + 1)
            child["type"] = name
            child["arguments"] = arguments
            group["groups"].append(child)
        else:
            group["attributes"].setdefault(name, arguments)
    raise Failed("the file ends inside a group")


def read_liberty(path):
    tokens = liberty_tokens(path)
    if len(tokens) < 4 or tokens[0] != "library":
        raise Failed(f"{path} is not a Liberty library")
    start = tokens.index("{") + 1
    library, _ = parse_group(tokens, start)
    library["arguments"] = [tokens[2].strip('"')]
    return library


def liberty_pins(cell, types):
    pins = {}
    for group in cell["groups"]:
        if group["type"] == "pin":
            for name in group["arguments"]:
                pins[name] = group
        elif group["type"] == "bus":
            bus = group["arguments"][0]
            bus_type = types.get(group["attributes"].get("bus_type"))
            if bus_type is None:
                raise Failed(f"bus {bus} has no known bus_type")
            low, high = int(bus_type["bit_to"]), int(bus_type["bit_from"])
            for name in expand(bus, low, high):
                pins[name] = {"attributes": dict(group["attributes"]), "groups": []}
            for child in group["groups"]:
                if child["type"] == "pin":
                    for name in child["arguments"]:
                        merged = dict(group["attributes"])
                        merged.update(child["attributes"])
                        pins[name] = {"attributes": merged, "groups": child["groups"]}
                elif child["type"] == "timing":
                    for name in expand(bus, low, high):
                        pins[name]["groups"].append(child)
    return pins


def arcs_of(pin):
    arcs = set()
    for group in pin["groups"]:
        if group["type"] == "timing":
            related = group["attributes"].get("related_pin", "")
            kind = group["attributes"].get("timing_type", "combinational")
            for name in related.split():
                arcs.add((kind, name))
            if not related:
                arcs.add((kind, ""))
    return arcs


def check_liberty(path, design, constraints, untimed):
    library = read_liberty(path)
    types = {}
    for group in library["groups"]:
        if group["type"] == "type":
            types[group["arguments"][0]] = group["attributes"]
    cells = [group for group in library["groups"] if group["type"] == "cell"]
    cell = next((group for group in cells if group["arguments"] == [design["design"]]), None)
    if cell is None:
        raise Failed(f"no cell {design['design']}")
    pins = liberty_pins(cell, types)
    supplies = {group["arguments"][0] for group in cell["groups"] if group["type"] == "pg_pin"}
    problems = []

    # PORTS
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if name not in supplies:
                problems.append(f"supply {name} is missing")
            continue
        if name not in pins:
            problems.append(f"port {name} is missing")
            continue
        direction = pins[name]["attributes"].get("direction", "")
        if direction != pin["direction"].lower():
            problems.append(f"port {name} is {direction or 'without direction'}, the DEF has {pin['direction']}")
    for name in sorted(set(pins) - set(design["pins"])):
        problems.append(f"pin {name} is not a port of the DEF")
    for name, pin in pins.items():
        for kind, related in arcs_of(pin):
            if related and related not in pins:
                problems.append(f"an arc of {name} is related to {related}, which is no pin")

    # CLOCK PINS
    clock_ports = constraints["clocks"]
    for clock, port in clock_ports.items():
        pin = pins.get(port)
        if pin is None:
            continue
        if pin["attributes"].get("clock") != "true":
            problems.append(f"clock port {port} is not marked as a clock")
        kinds = {kind for kind, _ in arcs_of(pin)}
        for kind in ("min_clock_tree_path", "max_clock_tree_path"):
            if kind not in kinds:
                problems.append(f"clock port {port} has no {kind} arc")

    # ARCS OF THE CONSTRAINED PORTS
    def exempt(name):
        return any(fnmatch.fnmatchcase(name, pattern) for pattern in untimed)

    for name, clocks in sorted(constraints["inputs"].items()):
        if name not in pins or exempt(name) or name in clock_ports.values():
            continue
        arcs = arcs_of(pins[name])
        for clock in clocks:
            port = clock_ports.get(clock)
            for check in ("setup", "hold"):
                if not any(kind.startswith(check + "_") and related == port for kind, related in arcs):
                    problems.append(f"input {name} has no {check} arc to {port}")
    for name, clocks in sorted(constraints["outputs"].items()):
        if name not in pins or exempt(name):
            continue
        arcs = arcs_of(pins[name])
        for clock in clocks:
            port = clock_ports.get(clock)
            if not any(kind in ("rising_edge", "falling_edge") and related == port for kind, related in arcs):
                problems.append(f"output {name} has no clock-to-output arc from {port}")
    for name in sorted(pins):
        if exempt(name) and arcs_of(pins[name]):
            problems.append(f"port {name} is listed as untimed in this mode but has arcs")
    for pattern in untimed:
        if not any(fnmatch.fnmatchcase(name, pattern) for name in pins):
            problems.append(f"the untimed pattern {pattern} matches no port")
    return problems


# CONSTRAINTS

def sdc_statements(path):
    with open(path) as file:
        text = file.read().replace("\\\n", " ")
    return [line.strip() for line in text.splitlines() if line.strip() and not line.lstrip().startswith("#")]


def read_constraints(path):
    constraints = {"clocks": {}, "inputs": {}, "outputs": {}, "references": set(), "statements": []}
    for line in sdc_statements(path):
        constraints["statements"].append(line)
        words = line.split()
        if words[0] == "create_clock":
            name = words[words.index("-name") + 1]
            ports = re.findall(r"get_ports \{?([^}\]]+)\}?\]", line)
            constraints["clocks"][name] = ports[0].split()[0] if ports else ""
        elif words[0] in ("set_input_delay", "set_output_delay"):
            clock = re.search(r"-clock \[get_clocks \{?([^}\]]+)\}?\]", line)
            reference = re.search(r"-reference_pin \[get_pins \{([^}]+)\}\]", line)
            if reference:
                constraints["references"].add(reference.group(1))
            ports = re.findall(r"get_ports \{([^}]+)\}\]", line)
            side = "inputs" if words[0] == "set_input_delay" else "outputs"
            for port in " ".join(ports).split():
                if clock:
                    constraints[side].setdefault(port, set()).add(clock.group(1))
    return constraints


def check_sdc(path, source_path, design, netlist):
    constraints = read_constraints(path)
    source = read_constraints(source_path)
    problems = []
    for line in constraints["statements"]:
        if re.search(r"\b(source|at_mean_arrival|mean_clock_arrival)\b|/opt/", line):
            problems.append(f"still needs the sign-off procedures: {line[:80]}")
        if line.startswith("set_driving_cell") and " -library " in line:
            problems.append(f"names one corner's library: {line[:80]}")
    if set(constraints["clocks"]) != set(source["clocks"]):
        problems.append(f"clocks {sorted(constraints['clocks'])}, the mode's constraints have {sorted(source['clocks'])}")
    ports = set(signal_pins(design))
    timed = set(constraints["inputs"]) | set(constraints["outputs"])
    if not timed:
        problems.append("no port has a delay")
    for name in sorted(timed - ports):
        problems.append(f"delay on {name}, which is no port")
    if netlist is not None:
        for reference in sorted(constraints["references"]):
            instance, _, pin = reference.rpartition("/")
            if pin not in netlist["instances"].get(instance, ()):
                problems.append(f"reference pin {reference} is not in the netlist")
    return problems


# NETLIST

def read_netlist(path, name):
    module = None
    ports = set()
    instances = {}
    current = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words:
                continue
            if words[0] == "module":
                module = words[1].split("(")[0]
                continue
            if module != name:
                continue
            if words[0] == "endmodule":
                break
            if words[0] in ("input", "output", "inout"):
                declaration = line.strip().rstrip(";").split(None, 1)[1]
                bits = re.match(r"\[(\d+):(\d+)\]\s*(.*)", declaration)
                if bits:
                    for port in bits.group(3).replace(",", " ").split():
                        ports.update(expand(port, int(bits.group(2)), int(bits.group(1))))
                else:
                    ports.update(declaration.replace(",", " ").split())
                continue
            start = re.match(r"\s*[A-Za-z_]\w*\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", line)
            if start and words[0] not in ("wire", "assign"):
                current = start.group(1).lstrip("\\")
                instances[current] = set()
            if current is not None:
                instances[current].update(re.findall(r"\.(\w+)\s*\(", line))
                if line.rstrip().endswith(");"):
                    current = None
    if module is None:
        raise Failed(f"{path} has no module {name}")
    return {"ports": ports, "instances": instances}


def check_netlist(netlist, design):
    problems = []
    ports = set(signal_pins(design))
    for name in sorted(ports - netlist["ports"]):
        problems.append(f"port {name} is missing")
    for name in sorted(netlist["ports"] - ports):
        problems.append(f"port {name} is not a port of the DEF")
    if len(netlist["instances"]) == 0:
        problems.append("no instances")
    return problems


# PARASITICS

def check_spef(path, design):
    problems = []
    name = None
    ports = set()
    nets = 0
    section = None
    with open(path) as file:
        for line in file:
            if line.startswith("*DESIGN "):
                name = line.split(None, 1)[1].strip().strip('"')
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = None
                nets += 1
            elif section == "ports" and line.strip() and not line.startswith("*"):
                ports.add(line.split()[0])
            elif section == "ports" and line.startswith("*") and not line.startswith("*PORTS"):
                section = None
    if name != design["design"]:
        problems.append(f"design {name}, not {design['design']}")
    if nets == 0:
        problems.append("no nets")
    for port in sorted(set(signal_pins(design)) - ports):
        problems.append(f"port {port} is missing")
    return problems


# LAYOUT

def check_gds(path, design):
    try:
        import klayout.db as db
    except ImportError as error:
        raise Failed(f"the klayout module is missing ({error})")
    layout = db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    problems = []
    if tops != [design["design"]]:
        return [f"top cells {tops}, not {design['design']} alone"]
    top = layout.top_cell()
    box = top.dbbox()
    x1, y1, x2, y2 = design["die"]
    if box.left < x1 - 1 or box.bottom < y1 - 1 or box.right > x2 + 1 or box.top > y2 + 1:
        problems.append(f"extends over the die: {box}")
    if box.width() < 0.99 * (x2 - x1) or box.height() < 0.99 * (y2 - y1):
        problems.append(f"covers only {box}")
    if top.child_instances() == 0:
        problems.append("the top cell holds no instances")
    return problems


# PIN ORDER

def check_pins(path, design):
    problems = []
    rows = []
    with open(path) as file:
        header = file.readline().strip().split(",")
        if header != ["order", "name", "direction", "side", "layer", "position_um"]:
            return [f"header {header}"]
        for line in file:
            rows.append(dict(zip(header, line.rstrip("\n").split(","))))
    names = [row["name"] for row in rows]
    if len(names) != len(set(names)):
        problems.append("a port is listed twice")
    for name in sorted(set(design["pins"]) - set(names)):
        problems.append(f"port {name} is missing")
    for name in sorted(set(names) - set(design["pins"])):
        problems.append(f"{name} is not a port of the DEF")
    for row in rows:
        pin = design["pins"].get(row["name"])
        if pin is None:
            continue
        if pin["side"] == "unplaced":
            problems.append(f"{row['name']} has no shape in the DEF")
            continue
        if row["side"] != pin["side"] or row["layer"] != pin["layer"]:
            problems.append(f"{row['name']} is given on {row['side']} {row['layer']}, the DEF has {pin['side']} {pin['layer']}")
        elif pin["position"] is not None and abs(float(row["position_um"]) - pin["position"]) > 1e-3:
            problems.append(f"{row['name']} is given at {row['position_um']}, the DEF has {pin['position']:.3f}")
    expected = [pin["name"] for pin in sorted(design["pins"].values(), key=edge_key)]
    if not problems and names != expected:
        first = next(index for index, (a, b) in enumerate(zip(names, expected)) if a != b)
        problems.append(f"not in edge order from row {first + 1} ({names[first]}, expected {expected[first]})")
    return problems


# COMMAND LINE

def pairs(values, option):
    result = {}
    for value in values or []:
        key, separator, path = value.partition("=")
        if not separator:
            raise SystemExit(f"{option} takes KEY=VALUE, not {value}")
        result.setdefault(key, []).append(path)
    return result


def main():
    parser = argparse.ArgumentParser(description="Holds the hand-off views of a block to its final DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef")
    parser.add_argument("--liberty", action="append", help="MODE=FILE, once a model")
    parser.add_argument("--sdc", action="append", help="MODE=FILE, the constraints written for integration")
    parser.add_argument("--source-sdc", action="append", help="MODE=FILE, the mode's own constraints")
    parser.add_argument("--untimed", action="append", help="MODE=PATTERN, a port that has no arc in that mode")
    parser.add_argument("--netlist")
    parser.add_argument("--spef")
    parser.add_argument("--gds")
    parser.add_argument("--pins")
    parser.add_argument("--expect-failures", help="file of the checks that must fail, one a line")
    args = parser.parse_args()

    check = Check("broken case: " if args.expect_failures else "")
    models = pairs(args.liberty, "--liberty")
    written = pairs(args.sdc, "--sdc")
    sources = pairs(args.source_sdc, "--source-sdc")
    untimed = pairs(args.untimed, "--untimed")
    try:
        design = read_def_pins(args.def_file)
    except (OSError, ValueError) as error:
        print(f"{check.prefix}FAIL def: {error}")
        return 1

    netlist = None
    if args.netlist:
        try:
            netlist = read_netlist(args.netlist, design["design"])
        except (Failed, OSError, ValueError) as error:
            check.fail("netlist", f"cannot be read: {error}")
        else:
            check.run("netlist", check_netlist, netlist, design)
    if args.lef:
        check.run("lef", check_lef, args.lef, design)
    for mode, paths in written.items():
        if mode not in sources:
            check.fail(f"sdc {mode}", "no --source-sdc for this mode")
            continue
        for path in paths:
            check.run(f"sdc {mode}", check_sdc, path, sources[mode][0], design, netlist)
    for mode, paths in models.items():
        if mode not in written:
            check.fail(f"liberty {mode}", "no --sdc for this mode, so its arcs cannot be judged")
            continue
        constraints = read_constraints(written[mode][0])
        for path in paths:
            check.run(f"liberty {os.path.basename(path)}", check_liberty, path, design, constraints, untimed.get(mode, []))
    if args.spef:
        check.run("spef", check_spef, args.spef, design)
    if args.gds:
        check.run("gds", check_gds, args.gds, design)
    if args.pins:
        check.run("pins", check_pins, args.pins, design)

    if args.expect_failures:
        with open(args.expect_failures) as file:
            expected = {line.strip() for line in file if line.strip() and not line.startswith("#")}
        if set(check.failures) != expected:
            print(f"the broken case failed {sorted(set(check.failures))}, expected {sorted(expected)}")
            return 1
        print(f"the broken case failed as expected: {', '.join(sorted(expected))}")
        return 0
    if check.failures:
        print(f"view check failed: {', '.join(check.failures)}")
        return 1
    print("view check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
