#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys
from collections import defaultdict

WELLTAP = "CORE WELLTAP"
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
SCAN_OUT_GATE = re.compile(r"^AND2")     # scan_en gates each chain end to its port


class Failed(Exception):
    pass


# INPUTS

def read_settings(path):
    settings = {}
    with open(path) as file:
        for line in file:
            match = re.match(r"\s*set\s+(\w+)\s+(\{[^}]*\}|\S+)", line)
            if match:
                settings[match.group(1)] = match.group(2).strip("{}")
    return settings


def setting(settings, name, kind=str):
    if name not in settings:
        raise Failed(f"the settings have no {name}")
    return kind(settings[name])


def read_lef(paths):
    masters = {}
    for path in paths:
        name = None
        pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    name = words[1]
                    masters[name] = {"size": (0.0, 0.0), "class": "", "pins": {}, "pin_x": []}
                elif name is None:
                    continue
                elif words[0] == "END" and len(words) > 1 and words[1] == name:
                    name = None
                elif words[0] == "CLASS" and pin is None:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE":
                    masters[name]["size"] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN":
                    pin = words[1]
                    masters[name]["pins"][pin] = {"direction": "INPUT", "use": "SIGNAL"}
                elif words[0] == "DIRECTION" and pin:
                    masters[name]["pins"][pin]["direction"] = words[1]
                elif words[0] == "USE" and pin:
                    masters[name]["pins"][pin]["use"] = words[1]
                elif words[0] == "RECT" and pin and masters[name]["pins"][pin]["use"] == "SIGNAL":
                    masters[name]["pin_x"].append((float(words[1]) + float(words[3])) / 2)
                elif words[0] == "END" and pin and len(words) > 1 and words[1] == pin:
                    pin = None
    return masters


def read_def(path):
    design = {"rows": [], "components": {}, "pins": {}, "nets": {}, "die": None}
    section = None
    entry = []
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["dbu"] = float(stripped.split()[3])
                elif stripped.startswith("DIEAREA"):
                    numbers = [float(value) for value in re.findall(r"-?\d+", stripped)]
                    design["die"] = numbers
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design["rows"].append((float(words[3]), float(words[4]), int(words[7]), float(words[11])))
                elif re.match(r"(COMPONENTS|PINS|NETS|SPECIALNETS) \d+", stripped):
                    section = stripped.split()[0]
                continue
            if stripped.startswith(f"END {section}"):
                section = None
                continue
            if section == "SPECIALNETS":
                continue
            entry.append(stripped)
            if not stripped.endswith(";"):
                continue
            text = " ".join(entry)
            entry = []
            if section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
                if match:
                    design["components"][match.group(1)] = {
                        "master": match.group(2),
                        "x": float(match.group(4)),
                        "y": float(match.group(5)),
                        "orient": match.group(6),
                        "status": match.group(3),
                    }
            elif section == "PINS":
                name = re.match(r"- (\S+)", text).group(1)
                pin = {"layers": re.findall(r"\+ LAYER (\w+)", text)}
                direction = re.search(r"\+ DIRECTION (\w+)", text)
                pin["direction"] = direction.group(1) if direction else ""
                use = re.search(r"\+ USE (\w+)", text)
                pin["use"] = use.group(1) if use else "SIGNAL"
                net = re.search(r"\+ NET (\S+)", text)
                pin["net"] = net.group(1) if net else name
                placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text)
                pin["at"] = (float(placed.group(2)), float(placed.group(3))) if placed else None
                design["pins"][name] = pin
            elif section == "NETS":
                name = re.match(r"- (\S+)", text).group(1)
                design["nets"][name] = re.findall(r"\( (\S+) (\S+) \)", text)
    if design["die"] is None or not design["components"]:
        raise Failed(f"{path} has no die area or no components")
    scale = design["dbu"]
    design["die"] = [value / scale for value in design["die"]]
    design["rows"] = [(x / scale, y / scale, count, step / scale) for x, y, count, step in design["rows"]]
    for component in design["components"].values():
        component["x"] /= scale
        component["y"] /= scale
    for pin in design["pins"].values():
        if pin["at"]:
            pin["at"] = (pin["at"][0] / scale, pin["at"][1] / scale)
    return design


def plain(name):
    return name.replace("\\", "")


# CHECKS

class Check:
    def __init__(self, prefix=""):
        self.failures = []
        self.prefix = prefix

    def result(self, key, problems, summary):
        if problems:
            for problem in problems[:8]:
                print(f"{self.prefix}FAIL {key}: {problem}")
            if len(problems) > 8:
                print(f"{self.prefix}FAIL {key}: and {len(problems) - 8} more")
            self.failures.append(key)
        else:
            print(f"{self.prefix}PASS {key}: {summary}")


def box_of(component, masters):
    width, height = masters[component["master"]]["size"]
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (component["x"], component["y"], component["x"] + width, component["y"] + height)


def core_box(design, masters):
    boxes = []
    for x, y, count, step in design["rows"]:
        boxes.append((x, y, x + count * step, y))
    for component in design["components"].values():
        if masters[component["master"]]["class"].startswith("BLOCK"):
            boxes.append(box_of(component, masters))
    if not boxes:
        raise Failed("the DEF has no rows and no macros")
    top = max(y for _, y, _, _ in design["rows"]) if design["rows"] else 0
    row_height = masters_row_height(design)
    return (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes),
            max(max(b[3] for b in boxes), top + row_height))


def masters_row_height(design):
    ys = sorted({y for _, y, _, _ in design["rows"]})
    steps = [b - a for a, b in zip(ys, ys[1:]) if b - a > 0]
    return min(steps) if steps else 0.27


def check_utilization(check, design, masters, settings, core):
    target = setting(settings, "target_utilization", float)
    tolerance = setting(settings, "utilization_tolerance", float)
    area = 0.0
    for component in design["components"].values():
        width, height = masters[component["master"]]["size"]
        area += width * height
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    utilization = area / core_area
    problems = []
    if abs(utilization - target) > tolerance:
        problems.append(f"{100 * utilization:.1f}% of the core, the target is {100 * target:.0f}% within {100 * tolerance:.0f} points")
    check.result("utilization", problems, f"{100 * utilization:.1f}% ({area:.0f} of {core_area:.0f} um2)")


def macros_of(design, masters):
    return {name: component for name, component in design["components"].items()
            if masters[component["master"]]["class"].startswith("BLOCK")}


def check_halos(check, design, masters, settings):
    halo = setting(settings, "macro_halo", float)
    macros = [box_of(component, masters) for component in macros_of(design, masters).values()]
    bins = defaultdict(list)
    for index, box in enumerate(macros):
        for column in range(int((box[0] - halo) // 20), int((box[2] + halo) // 20) + 1):
            bins[column].append(index)
    problems = []
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"].startswith("BLOCK") or master["class"] == WELLTAP:
            continue
        cell = box_of(component, masters)
        for index in set(bins[int(cell[0] // 20)]) | set(bins[int(cell[2] // 20)]):
            box = macros[index]
            if cell[0] < box[2] + halo - 1e-6 and box[0] - halo + 1e-6 < cell[2] and \
               cell[1] < box[3] + halo - 1e-6 and box[1] - halo + 1e-6 < cell[3]:
                problems.append(f"{plain(name)} lies within {halo} um of a macro")
                break
    check.result("halos", problems, f"no cell within {halo} um of the {len(macros)} macros")


def pin_edge(pin, die):
    x, y = pin["at"]
    distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
    return min(distances, key=distances.get)


def bus_order(pins, name):
    bits = []
    for pin_name in pins:
        match = re.fullmatch(re.escape(name) + r"\[(\d+)\]", pin_name)
        if match:
            bits.append((int(match.group(1)), pin_name))
    return [pin_name for _, pin_name in sorted(bits)]


def check_pins(check, design, masters, settings, core):
    pins = {name: pin for name, pin in design["pins"].items() if pin["use"] == "SIGNAL"}
    die = design["die"]
    width = die[2] - die[0]
    height = die[3] - die[1]
    problems = []
    covered = set()
    unplaced = [name for name, pin in pins.items() if pin["at"] is None]
    if unplaced:
        raise Failed(f"{len(unplaced)} ports have no place, such as {unplaced[0]}")

    def group(key, names, edge, low=None, high=None, ordered=False):
        if not names:
            problems.append(f"{key}: no such ports")
            return
        along = []
        for name in names:
            if name not in pins:
                problems.append(f"{key}: no port {name}")
                continue
            covered.add(name)
            pin = pins[name]
            if pin_edge(pin, die) != edge:
                problems.append(f"{key}: {name} is on the {pin_edge(pin, die)} edge, not the {edge}")
            position = pin["at"][0] if edge in ("south", "north") else pin["at"][1]
            if (low is not None and position < low - 1e-6) or (high is not None and position > high + 1e-6):
                problems.append(f"{key}: {name} at {position:.2f} um lies outside {low:.2f} to {high:.2f} um")
            along.append(position)
        if ordered and any(b <= a for a, b in zip(along, along[1:])):
            problems.append(f"{key}: the bits do not run west to east in order")

    group("drive", bus_order(pins, "drive_data"), "south", ordered=True)
    group("clock", ["clk_core", "rst_core_n"], "south", width / 3, 2 * width / 3)
    group("code", bus_order(pins, "code_data") + ["code_valid"], "north", width / 3, 2 * width / 3, ordered=True)
    scan = ["scan_en", "test_mode"] + bus_order(pins, "scan_in") + bus_order(pins, "scan_out")
    group("scan", scan, "north", 2 * width / 3, width)
    span = setting(settings, "lane_pin_span", float)
    for lane, low, high in ((0, height / 2, height), (1, 0.0, height / 2)):
        clock = f"fbrx_clk{lane}"
        names = [clock, f"fbrx{lane}_valid"] + bus_order(pins, f"fbrx{lane}_data")
        group(f"lane{lane}", [name for name in names if name in pins], "west", low, high)
        if clock in pins:
            for name in names[1:]:
                if name in pins and abs(pins[name]["at"][1] - pins[clock]["at"][1]) > span:
                    problems.append(f"lane{lane}: {name} is over {span} um from {clock}")
    group("ahb", [name for name in pins if name.startswith("h")], "east")
    for name in sorted(set(pins) - covered):
        problems.append(f"{name} belongs to no group of the pin plan")
    check.result("pins", problems, f"{len(pins)} ports on their sides, drive and code bits in order")


def check_macros(check, design, masters, settings):
    minimum = setting(settings, "pair_channel_min", float)
    pattern = setting(settings, "lane_macro_pattern")
    code_key = setting(settings, "capture_code_key")
    sample_key = setting(settings, "capture_sample_key")
    macros = macros_of(design, masters)
    orientation_problems = []
    channel_problems = []
    rams = {}
    for name, component in macros.items():
        if component["orient"] not in ("N", "FN"):
            orientation_problems.append(f"{plain(name)} stands {component['orient']}, not N or FN")
        if component["status"] not in ("FIXED", "COVER"):
            orientation_problems.append(f"{plain(name)} is not fixed")
        if component["master"] == "fakeram_256x64":
            rams[name] = component

    def unit(name):
        match = re.search(pattern, name)
        if name.startswith("u_solver") and match:
            return f"lane {match.group(1)}"
        if name.startswith("u_capture") and code_key in name:
            return "capture codes"
        if name.startswith("u_capture") and sample_key in name:
            return "capture samples"
        return None

    def pins_east(component):
        width = masters[component["master"]]["size"][0]
        centre = sum(masters[component["master"]]["pin_x"]) / len(masters[component["master"]]["pin_x"])
        return (width - centre if component["orient"] == "FN" else centre) > width / 2

    paired = set()
    channels = []
    for name, component in sorted(rams.items(), key=lambda item: item[1]["x"]):
        if name in paired or not pins_east(component):
            continue
        box = box_of(component, masters)
        partners = [(other_box[0] - box[2], other) for other, other_component in rams.items()
                    for other_box in [box_of(other_component, masters)]
                    if other not in paired and other != name and abs(other_component["y"] - component["y"]) < 1e-3
                    and other_box[0] >= box[2] and not pins_east(other_component)]
        if not partners:
            orientation_problems.append(f"{plain(name)} faces east but no macro faces it")
            continue
        gap, partner = min(partners)
        paired.update((name, partner))
        channels.append(gap)
        if unit(name) is None or unit(name) != unit(partner):
            orientation_problems.append(f"{plain(name)} and {plain(partner)} face each other but are not one pair")
        if gap < minimum - 1e-6:
            channel_problems.append(f"the channel between {plain(name)} and {plain(partner)} is {gap:.2f} um wide")
    for name in sorted(set(rams) - paired):
        orientation_problems.append(f"{plain(name)} is in no mirrored pair")
    check.result("macros", orientation_problems, f"{len(paired) // 2} mirrored pairs with pin edges facing")
    if not channels:
        channel_problems.append("no pair channels")
    check.result("channels", channel_problems,
                 f"pair channels {min(channels):.2f} to {max(channels):.2f} um" if channels else "")


def check_layers(check, design, settings):
    order = [f"M{index}" for index in range(1, 10)]
    top = setting(settings, "top_signal_layer")
    supply = setting(settings, "supply_pin_layer")
    problems = []
    for name in ("signal_layers", "clock_layers"):
        low, high = setting(settings, name).split("-")
        if low not in order or high not in order or order.index(high) > order.index("M7"):
            problems.append(f"{name} is {low}-{high}, signals must stay on M1 to M7")
    if top != "M7":
        problems.append(f"top_signal_layer is {top}, the limit is M7")
    if supply != "M9":
        problems.append(f"supply_pin_layer is {supply}, not M9")
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if not pin["layers"] or set(pin["layers"]) != {"M9"}:
                problems.append(f"supply pin {name} is on {','.join(sorted(set(pin['layers']))) or 'no layer'}, not M9")
        elif any(layer in order and order.index(layer) > order.index("M7") for layer in pin["layers"]):
            problems.append(f"port {name} is on {pin['layers']}, above M7")
    supplies = [name for name, pin in design["pins"].items() if pin["use"] in ("POWER", "GROUND")]
    if not supplies:
        problems.append("the block has no supply pins")
    check.result("layers", problems, f"signals on {setting(settings, 'signal_layers')}, supply pins {', '.join(supplies)} on M9")


def check_regions(check, design, masters, settings, core):
    band = setting(settings, "south_band_height", float)
    patterns = setting(settings, "south_band_patterns").split()
    problems = []
    members = 0
    for name, component in design["components"].items():
        plain_name = plain(name)
        if any(re.fullmatch(pattern.replace(".", r"\.").replace("*", ".*"), plain_name) for pattern in patterns):
            members += 1
            box = box_of(component, masters)
            if box[3] > core[1] + band + 1.0:
                problems.append(f"{plain_name} lies above the south band")
    if members == 0:
        problems.append("no decoder segment or drive cells were found")
    check.result("south band", problems, f"{members} decoder segment and drive cells in the band")


# SCAN

def net_index(design, masters):
    driver = {}
    loads = defaultdict(list)
    net_of = {}
    for net, connections in design["nets"].items():
        for inst, pin in connections:
            net_of[(inst, pin)] = net
            if inst == "PIN":
                port = design["pins"].get(pin)
                if port and port["direction"] == "INPUT":
                    driver[net] = (inst, pin)
                else:
                    loads[net].append((inst, pin))
                continue
            component = design["components"].get(inst)
            if component is None:
                continue
            direction = masters[component["master"]]["pins"].get(pin, {}).get("direction", "INPUT")
            if direction == "OUTPUT":
                driver[net] = (inst, pin)
            else:
                loads[net].append((inst, pin))
    return driver, loads, net_of


def output_pin(component, masters):
    for pin, info in masters[component["master"]]["pins"].items():
        if info["direction"] == "OUTPUT" and info["use"] == "SIGNAL":
            return pin
    return None


def clock_domain(design, masters, driver, net_of, net, cache):
    seen = []
    for _ in range(40):
        if net in cache:
            domain = cache[net]
            break
        seen.append(net)
        source = driver.get(net)
        if source is None:
            domain = None
            break
        inst, pin = source
        if inst == "PIN":
            domain = pin
            break
        master = design["components"][inst]["master"]
        if master.startswith("ICG"):
            net = net_of.get((inst, "CLK"))
        elif BUFFER.match(master) or INVERTER.match(master):
            net = net_of.get((inst, "A"))
        else:
            domain = None
            break
    else:
        domain = None
    for visited in seen:
        cache[visited] = domain
    return domain


def check_chains(check, design, masters, settings):
    count = setting(settings, "scan_core_chains", int) + 3
    limit = setting(settings, "scan_max_length", int)
    skip = setting(settings, "scan_skip_pattern").replace("*", "")
    driver, loads, net_of = net_index(design, masters)
    scan_flops = {name for name, component in design["components"].items() if component["master"].startswith("SDF")}
    cache = {}
    problems = []
    chained = set()
    domains = []
    lengths = []
    for chain in range(count):
        start = net_of.get(("PIN", f"scan_in[{chain}]"))
        if start is None:
            problems.append(f"scan_in[{chain}] drives nothing")
            continue
        flops = []
        net = start
        ended = False
        for _ in range(len(scan_flops) + 1):
            frontier = [net]
            successors = []
            reached_out = False
            while frontier:
                current = frontier.pop()
                for inst, pin in loads.get(current, []):
                    if inst == "PIN":
                        reached_out = reached_out or pin == f"scan_out[{chain}]"
                        continue
                    master = design["components"][inst]["master"]
                    if inst in scan_flops and pin == "SI":
                        successors.append(inst)
                    elif BUFFER.match(master) or INVERTER.match(master) or (SCAN_OUT_GATE.match(master) and pin == "A"):
                        out = net_of.get((inst, output_pin(design["components"][inst], masters)))
                        if out:
                            frontier.append(out)
            if len(successors) > 1:
                problems.append(f"chain {chain} forks after {len(flops)} flops")
                break
            if successors:
                flop = successors[0]
                if flop in chained:
                    problems.append(f"chain {chain} runs into {plain(flop)}, which is in another chain")
                    break
                flops.append(flop)
                chained.add(flop)
                net = net_of.get((flop, "QN"))
                continue
            ended = reached_out
            break
        if not ended:
            problems.append(f"chain {chain} does not reach scan_out[{chain}] ({len(flops)} flops traced)")
        chain_domains = {clock_domain(design, masters, driver, net_of, net_of.get((flop, "CLK")), cache) for flop in flops}
        if len(chain_domains) != 1 or None in chain_domains:
            problems.append(f"chain {chain} has flops of {sorted(str(d) for d in chain_domains)}")
        domains.append(next(iter(chain_domains)) if len(chain_domains) == 1 else None)
        lengths.append(len(flops))
        if len(flops) > limit:
            problems.append(f"chain {chain} holds {len(flops)} flops, more than {limit}")
        if flops and skip in plain(flops[-1]):
            problems.append(f"chain {chain} ends on the synchronizer flop {plain(flops[-1])}")
        for flop in flops:
            if skip in plain(flop):
                problems.append(f"chain {chain} holds the synchronizer flop {plain(flop)}")
    for flop in sorted(scan_flops - chained)[:5]:
        problems.append(f"{plain(flop)} is in no chain")
    if len(scan_flops - chained) > 5:
        problems.append(f"{len(scan_flops - chained) - 5} more scan flops are in no chain")
    expected = ["clk_core"] * (count - 3) + ["hclk", "fbrx_clk0", "fbrx_clk1"]
    if not problems and sorted(domains) != sorted(expected):
        problems.append(f"the chains' clocks are {domains}, expected {expected}")
    summary = f"{count} chains of {min(lengths) if lengths else 0} to {max(lengths) if lengths else 0} flops, one clock each"
    check.result("chains", problems, summary)


def read_pending(path):
    rows = {}
    with open(path) as file:
        for line in file:
            key, _, reason = line.strip().partition(" ")
            if key.startswith("floorplan_") and ":" not in key:
                if not reason.strip():
                    raise SystemExit(f"pending row {key} has no reason")
                rows[key[len("floorplan_"):]] = reason.strip()
    return rows


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Holds a placed DEF and the flow's settings to the floorplan and scan targets.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--settings", required=True, nargs="+", help="settings files, each later one overriding")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--expect-failures", help="file of the checks that must fail, one a line")
    parser.add_argument("--pending", help="the project's pending list; rows keyed floorplan_CHECK hold a known miss open")
    args = parser.parse_args()

    check = Check("broken case: " if args.expect_failures else "")
    try:
        settings = {}
        for path in args.settings:
            settings.update(read_settings(path))
        lefs = args.lef
        if not lefs:
            platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
            lefs = sorted(glob.glob(os.path.join(platform, "asap7sc7p5t_28_*_1x_220121a.lef")))
            lefs += [os.path.join(platform, "fakeram_256x64.lef"), os.path.join(platform, "fakeram7_128x64.lef")]
        missing = [path for path in lefs if not os.path.isfile(path)]
        if missing or len(lefs) < 3:
            raise Failed(f"cannot read the LEF files ({', '.join(missing) or 'FLOW_HOME is not set'})")
        masters = read_lef(lefs)
        design = read_def(args.def_file)
        unknown = {c["master"] for c in design["components"].values() if c["master"] not in masters}
        if unknown:
            raise Failed(f"the LEF files lack {', '.join(sorted(unknown))}")
        core = core_box(design, masters)
        check_utilization(check, design, masters, settings, core)
        check_halos(check, design, masters, settings)
        check_pins(check, design, masters, settings, core)
        check_macros(check, design, masters, settings)
        check_regions(check, design, masters, settings, core)
        check_layers(check, design, settings)
        check_chains(check, design, masters, settings)
    except (Failed, OSError, KeyError, ValueError, ZeroDivisionError) as error:
        print(f"{check.prefix}FAIL read: {error}")
        check.failures.append("read")

    if args.expect_failures:
        with open(args.expect_failures) as file:
            expected = {line.strip() for line in file if line.strip() and not line.startswith("#")}
        if set(check.failures) != expected:
            print(f"the broken case failed {sorted(set(check.failures))}, expected {sorted(expected)}")
            return 1
        print(f"the broken case failed as expected: {', '.join(sorted(expected))}")
        return 0
    pending = read_pending(args.pending) if args.pending else {}
    stale = sorted(key for key in pending if key not in check.failures)
    for key in stale:
        print(f"FAIL pending: floorplan_{key} is listed but does not fail; remove the row")
    held = [key for key in check.failures if key in pending]
    for key in held:
        print(f"OPEN {key}: pending: {pending[key]}")
    failures = [key for key in check.failures if key not in pending] + [f"pending floorplan_{key}" for key in stale]
    if failures:
        print(f"floorplan check failed: {', '.join(failures)}")
        return 1
    if held:
        print(f"floorplan check open: {', '.join(held)} pending")
        return 0
    print("floorplan check passed")
    return 0


if __name__ == "__main__":
    sys.exit(main())
