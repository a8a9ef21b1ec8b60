#!/usr/bin/env python3
import argparse
import json
import re
import sys

from utilization import CannotRun, read_def, read_lefs

PHYSICAL = re.compile(r"^(FILLER|TAP_|PHY_EDGE_ROW|DECAP)")
SEQUENTIAL = re.compile(r"^(SDF|DFF|ICG|DLL|DHL|ASYNC)")
BUFFER_CLASSES = (
    ("hold buffers", re.compile(r"^hold\d+$")),
    ("repair buffers", re.compile(r"^(rebuffer|split|load_slew|max_cap|max_length|wire)\d+$")),
    ("clock buffers", re.compile(r"^clkbuf_")),
    ("port buffers", re.compile(r"^port_buffer_(eco_)?\d+$")),
    ("scan buffers", re.compile(r"^(scan_en_buffer_|scan_out_gate_)")),
    ("spare cells", re.compile(r"^spare_")),
)
SYNTHESIS = re.compile(r"^(_\d+_|remap\d+)$")      # logic from synthesis, or rebuilt by timing repair
CLASSES = ["registers and clock gates", "logic"] + [name for name, _ in BUFFER_CLASSES]


class Failed(Exception):
    pass


# INPUTS

def cell_class(plain, master, source):
    if plain.startswith("u_"):
        return "registers and clock gates" if SEQUENTIAL.match(master) else "logic"
    if SYNTHESIS.match(plain):
        return "logic"
    kind = next((label for label, pattern in BUFFER_CLASSES if pattern.match(plain)), None)
    if kind is None:
        raise Failed(f"{source}: cell {plain} of {master} fits no class")
    return kind


def cell_classes(def_file, lef_files):
    masters, _ = read_lefs(lef_files)
    design = read_def(def_file)
    counts = {name: 0 for name in CLASSES}
    areas = {name: 0.0 for name in CLASSES}
    for plain, master, _ in design["components"]:
        if master not in masters or masters[master]["size"] is None:
            raise Failed(f"{def_file}: no LEF view of {master}")
        if masters[master]["class"].startswith("BLOCK") or PHYSICAL.match(plain):
            continue
        kind = cell_class(plain, master, def_file)
        width, height = masters[master]["size"]
        counts[kind] += 1
        areas[kind] += width * height
    return counts, areas


# Sign-off's power of each instance, in W, summed by class in mW.
def class_power(path):
    power = {name: [0.0, 0.0, 0.0] for name in CLASSES}
    with open(path) as file:
        header = file.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise Failed(f"{path}: unexpected columns {header}")
        for line in file:
            instance, cell, internal, switching, leakage, _ = line.rstrip("\n").split("\t")
            if cell.startswith("fakeram") or PHYSICAL.match(instance):
                continue
            entry = power[cell_class(instance, cell, path)]
            for index, value in enumerate((internal, switching, leakage)):
                entry[index] += float(value) * 1000.0
    return power


def figures(report_file):
    with open(report_file) as file:
        report = json.load(file)
    return report["figures"]


def idle_power(path):
    with open(path) as file:
        text = file.read()
    match = re.search(r"idle standard-cell power: ([\d.]+) mW, ([\d.]+)% of the full load's ([\d.]+) mW", text)
    if not match:
        raise Failed(f"{path}: no idle standard-cell power line")
    return float(match.group(3)), float(match.group(1)), float(match.group(2))


def overflow(path):
    with open(path) as file:
        matches = re.findall(r"global route: (\d+) gcell edges over capacity", file.read())
    if not matches:
        raise Failed(f"{path}: no overflow line")
    return int(matches[-1])


def clock_report(path):
    insertion = {}
    mode = corner = None
    with open(path) as file:
        for line in file:
            words = line.split()
            if words[:1] == ["mode"]:
                mode = words[1]
            elif words[:1] == ["corner"]:
                corner = words[1].rstrip(",")
            elif words[:1] == ["clk_core"] and len(words) == 9:
                insertion[(mode, corner)] = (float(words[4]), float(words[5]))
    if ("func", "SS") not in insertion:
        raise Failed(f"{path}: no clk_core line at func SS")
    return insertion[("func", "SS")]


# TABLE

def layout(args, index):
    counts, areas = cell_classes(args.defs[index], args.lef)
    result = {"figures": figures(args.reports[index]), "counts": counts, "areas": areas,
              "idle": idle_power(args.idle[index]), "overflow": overflow(args.route_global[index]),
              "clock": clock_report(args.clock[index]),
              "power": class_power(args.instances[index])}
    return result


def rows(layouts):
    def figure(name, scale=1.0):
        values = []
        for entry in layouts:
            if name not in entry["figures"]:
                raise Failed(f"sign-off gave no figure {name}")
            values.append(entry["figures"][name] * scale)
        return values

    table = [("routed signal wire (um)", figure("wire_length_um"), "{:,.0f}")]
    for name in CLASSES:
        table.append((f"{name}: cells", [entry["counts"][name] for entry in layouts], "{:,d}"))
        table.append((f"{name}: area (um2)", [entry["areas"][name] for entry in layouts], "{:,.1f}"))
    table.append(("standard cells: area (um2)", [sum(entry["areas"].values()) for entry in layouts], "{:,.1f}"))
    table.append(("die area (um2)", figure("die_area_um2"), "{:,.1f}"))
    table.append(("macro area (um2)", figure("macro_area_um2"), "{:,.1f}"))
    power = {"registers": "sequential_power_mw", "logic": "combinational_power_mw", "clock trees": "clock_power_mw"}
    for label, name in power.items():
        table.append((f"power at TT, {label} (mW)", figure(name), "{:.2f}"))
    cells_power = [entry["figures"]["power_mw"] - entry["figures"]["macro_power_mw"] for entry in layouts]
    table.append(("power at TT outside the macros (mW)", cells_power, "{:.2f}"))
    table.append(("switching power at TT (mW)", figure("switching_power_mw"), "{:.2f}"))
    table.append(("full-load standard-cell power, idle check (mW)", [entry["idle"][0] for entry in layouts], "{:.2f}"))
    table.append(("idle standard-cell power (mW)", [entry["idle"][1] for entry in layouts], "{:.2f}"))
    table.append(("idle share (%)", [entry["idle"][2] for entry in layouts], "{:.1f}"))
    table.append(("clk_core insertion, latest at SS (ps)", [entry["clock"][0] for entry in layouts], "{:.1f}"))
    table.append(("clk_core skew at SS (ps)", [entry["clock"][1] for entry in layouts], "{:.1f}"))
    table.append(("clk_core mean arrival at SS, sign-off (ps)", figure("clock_latency_ns", 1000.0), "{:.1f}"))
    table.append(("clk_core skew, sign-off (ps)", figure("clock_skew_ns", 1000.0), "{:.1f}"))
    for mode in ("func", "shift"):
        for corner in ("SS", "TT", "FF"):
            table.append((f"setup slack, {mode} {corner} (ps)", figure(f"setup_slack_{mode}_{corner}_ns", 1000.0), "{:.1f}"))
        for corner in ("SS", "TT", "FF"):
            table.append((f"hold slack, {mode} {corner} (ps)", figure(f"hold_slack_{mode}_{corner}_ns", 1000.0), "{:.1f}"))
    for name in CLASSES:
        table.append((f"{name}: power at TT, internal + switching + leakage (mW)",
                       [sum(entry["power"][name]) for entry in layouts], "{:.2f}"))
    table.append(("standard cells: switching power at TT (mW)",
                  [sum(values[1] for values in entry["power"].values()) for entry in layouts], "{:.2f}"))
    table.append(("standard cells: leakage at TT (mW)",
                  [sum(values[2] for values in entry["power"].values()) for entry in layouts], "{:.3f}"))
    table.append(("static IR drop, worst rail (%)", figure("ir_drop_pct"), "{:.2f}"))
    table.append(("global-route overflow (gcell edges)", [entry["overflow"] for entry in layouts], "{:d}"))
    table.append(("DRC markers beyond the stock ones", figure("drc_violations"), "{:.0f}"))
    table.append(("router violations", figure("router_violations"), "{:.0f}"))
    return table


def change(values):
    if len(values) != 2 or values[0] == 0:
        return ""
    return f"{100.0 * (values[1] - values[0]) / abs(values[0]):+.1f}%"


def main():
    parser = argparse.ArgumentParser(description="Compares two layouts from their sign-off runs and project checks.")
    parser.add_argument("--label", dest="labels", action="append", required=True)
    parser.add_argument("--report", dest="reports", action="append", required=True, help="sign-off report.json")
    parser.add_argument("--def", dest="defs", action="append", required=True)
    parser.add_argument("--idle", action="append", required=True, help="idle-power report")
    parser.add_argument("--route-global", action="append", required=True, help="global-route stage report")
    parser.add_argument("--clock", action="append", required=True, help="clock report")
    parser.add_argument("--instances", action="append", required=True, help="sign-off power of each instance")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    count = len(args.labels)
    if any(len(values) != count for values in (args.reports, args.defs, args.idle, args.route_global, args.clock,
                                                args.instances)):
        print("FAIL layout compare: give each layout a label, report, DEF, idle report, global-route report, "
              "clock report and instance power")
        return 1
    try:
        layouts = [layout(args, index) for index in range(count)]
        table = rows(layouts)
    except (Failed, CannotRun, OSError, KeyError, ValueError) as error:
        print(f"FAIL layout compare: {error}")
        return 1

    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    print("   * - quantity")
    for label in args.labels:
        print(f"     - {label}")
    print("     - change")
    for name, values, style in table:
        print(f"   * - {name}")
        for value in values:
            print(f"     - {style.format(value)}")
        print(f"     - {change(values)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
