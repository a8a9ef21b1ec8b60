#!/usr/bin/env python3
import argparse
import collections
import re
import sys

import klayout.db as db
import klayout.lay as lay

from png_note import add_note, generated_note


# Generates doc/layout-units.png, through make layout-pictures.

MAX_NET_PINS = 64

UNITS = [
    ("decoder", "decoder", "#00538a"),
    ("lane0", "solver lane 0", "#007d34"),
    ("lane1", "solver lane 1", "#ffb300"),
    ("lane2", "solver lane 2", "#803e75"),
    ("lane3", "solver lane 3", "#93aa00"),
    ("lane4", "solver lane 4", "#f6768e"),
    ("lane5", "solver lane 5", "#cea262"),
    ("lane6", "solver lane 6", "#00a3a3"),
    ("lane7", "solver lane 7", "#b3446c"),
    ("centre", "solver centre", "#ff6800"),
    ("capture", "capture buffer", "#c10020"),
    ("front", "lane front ends", "#53377a"),
    ("selector", "selector", "#a6bdd7"),
    ("control", "registers and control", "#7f180d"),
]
UNASSIGNED_COLOUR = "#c8c8c8"
CLOCK_COLOUR = "#000000"
HALO_COLOUR = "#ffffff"
PORT_COLOUR = "#404040"

PREFIXES = [
    (re.compile(r"u_solver\.g_lane\[(\d+)\]\."), lambda match: f"lane{match.group(1)}"),
    (re.compile(r"u_solver\."), "centre"),
    (re.compile(r"u_decoder\."), "decoder"),
    (re.compile(r"u_capture\."), "capture"),
    (re.compile(r"u_lane[01]\."), "front"),
    (re.compile(r"u_selector\."), "selector"),
    (re.compile(r"u_(regs|ctrl|core_reset|fabric_reset)\."), "control"),
]
PHYSICAL = re.compile(r"(FILLER|TAP|PHY_EDGE)_")

PORT_GROUPS = [
    (r"code_(data\[\d+\]|valid)", "codes"),
    (r"fbrx(0_\w+(\[\d+\])?|_clk0)", "feedback lane 0"),
    (r"fbrx(1_\w+(\[\d+\])?|_clk1)", "feedback lane 1"),
    (r"drive_data\[\d+\]", "drive bus"),
    (r"h(addr|wdata|rdata|size|trans)\[\d+\]|h(write|sel|ready|readyout|resp|clk|resetn)", "AHB-Lite"),
]


# LIBRARY VIEWS
def read_lef(paths):
    sizes = {}
    outputs = collections.defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    return sizes, outputs


# DEF
def statements(file):
    words = []
    for line in file:
        for word in line.split():
            if word == ";":
                yield words
                words = []
            else:
                words.append(word)
    if words:
        yield words


def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    design = {"components": {}, "pins": {}, "nets": {}, "routes": {}, "clock_nets": set()}
    section = None
    with open(path) as file:
        for words in statements(file):
            if not words:
                continue
            # END lines carry no semicolon, so each joins the statement after it.
            if words[0] == "END" and len(words) > 1:
                section = None
                words = words[2:]
                if not words:
                    continue
            if words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                section = words[0]
                continue
            if words[0] == "DIEAREA":
                numbers = [int(word) for word in words if word.lstrip("-").isdigit()]
                design["die"] = numbers[:4]
                continue
            if section == "COMPONENTS" and words[0] == "-":
                place = next(index for index, word in enumerate(words) if word in ("PLACED", "FIXED"))
                design["components"][unescape(words[1])] = (
                    words[2], int(words[place + 2]), int(words[place + 3]), words[place + 5])
            elif section == "PINS" and words[0] == "-":
                read_pin(design, words)
            elif section == "NETS" and words[0] == "-":
                read_net(design, words)
    if "die" not in design or not design["components"] or not design["nets"]:
        raise ValueError(f"{path}: no die area, components or nets")
    return design


def read_pin(design, words):
    name = unescape(words[1])
    layer = box = place = None
    for index, word in enumerate(words):
        if word == "LAYER":
            layer = words[index + 1]
            box = [int(words[index + 3]), int(words[index + 4]), int(words[index + 7]), int(words[index + 8])]
        elif word in ("PLACED", "FIXED"):
            place = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    if layer and place:
        x, y, orient = place
        if orient not in ("N", "S", "FN", "FS"):
            box = [box[1], box[0], box[3], box[2]]
        design["pins"][name] = (x + min(box[0], box[2]), y + min(box[1], box[3]),
                                x + max(box[0], box[2]), y + max(box[1], box[3]))


def read_net(design, words):
    name = unescape(words[1])
    pins = []
    index = 2
    while index < len(words) and words[index] == "(":
        pins.append((unescape(words[index + 1]), words[index + 2]))
        index += 4
    design["nets"][name] = pins
    rest = words[index:]
    if "USE" in rest and rest[rest.index("USE") + 1] == "CLOCK":
        design["clock_nets"].add(name)
        if "ROUTED" in rest:
            design["routes"][name] = rest[rest.index("ROUTED") + 1:]


def wire_paths(words):
    paths = []
    points = []
    last = (0, 0)
    index = 0
    while index < len(words):
        word = words[index]
        if word == "NEW":
            if len(points) > 1:
                paths.append(points)
            points = []
        elif word == "(":
            closing = words.index(")", index)
            values = words[index + 1:closing]
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            last = (x, y)
            points.append(last)
            index = closing
        elif word == "RECT":
            index = words.index(")", index)
        index += 1
    if len(points) > 1:
        paths.append(points)
    return paths


# UNITS
def unit_of_name(name):
    for pattern, unit in PREFIXES:
        match = pattern.match(name)
        if match:
            return unit(match) if callable(unit) else unit
    return None


# Synthesis keeps names only on registers and macros. Every other cell takes
# its unit from the netlist. Starting from the named cells, a wave moves one
# net at a time, and each cell that it reaches takes the unit held by most of
# its neighbours already assigned (the first in sort order on a tie). Nets of
# more than MAX_NET_PINS pins are left out, because a wide net (an enable or
# a reset that no tree buffers) would tie unrelated units together. Cells that
# no wave reaches stay grey, and the summary counts them.
def assign_units(design):
    cells = [name for name in design["components"] if not PHYSICAL.match(name)]
    units = {}
    for name in cells:
        unit = unit_of_name(name)
        if unit:
            units[name] = unit
    named = len(units)

    neighbours = collections.defaultdict(list)
    skipped = 0
    for pins in design["nets"].values():
        members = [inst for inst, _ in pins if inst != "PIN"]
        if len(pins) > MAX_NET_PINS:
            skipped += 1
            continue
        for inst in members:
            neighbours[inst].extend(other for other in members if other != inst)

    frontier = set(units)
    waves = 0
    while frontier:
        candidates = {other for inst in frontier for other in neighbours[inst] if other not in units}
        decided = {}
        for inst in candidates:
            votes = collections.Counter(units[other] for other in neighbours[inst] if other in units)
            decided[inst] = min(votes.items(), key=lambda item: (-item[1], item[0]))[0]
        units.update(decided)
        frontier = set(decided)
        waves += decided != {}
    unreached = [name for name in cells if name not in units]
    return units, {"cells": len(cells), "named": named, "propagated": len(units) - named,
                   "unreached": len(unreached), "waves": waves, "skipped_nets": skipped}


# CLOCK TREE
def clock_tree(design, outputs, root):
    loads = collections.defaultdict(list)
    driven = collections.defaultdict(list)
    for net, pins in design["nets"].items():
        for inst, pin in pins:
            if inst == "PIN":
                continue
            master = design["components"][inst][0]
            if pin in outputs[master]:
                driven[inst].append(net)
            else:
                loads[net].append(inst)
    if root not in design["nets"]:
        raise ValueError(f"no net {root} in the DEF")
    nets, cells = [], []
    work = [root]
    while work:
        net = work.pop()
        nets.append(net)
        for inst in loads[net]:
            following = [out for out in driven[inst] if out in design["clock_nets"]]
            if following:
                cells.append(inst)
                work.extend(following)
    trunk = [net for net in nets if any(
        any(out in design["clock_nets"] for out in driven[inst]) for inst in loads[net])]
    return cells, trunk, len(nets)


# DRAWING
def cell_box(design, sizes, name):
    master, x, y, orient = design["components"][name]
    width, height = (round(value * 1000) for value in sizes[master])
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return db.Box(x, y, x + width, y + height)


def add_label(cell, layer, text, x, y, halign=0, valign=0, size=5.0, upright=False):
    region = db.TextGenerator.default_generator().text(text, 0.001, size)
    if upright:
        region.transform(db.Trans.R90)
    box = region.bbox()
    left = x - box.left - box.width() * (1 - halign) // 2
    bottom = y - box.bottom - box.height() * (1 - valign) // 2
    cell.shapes(layer).insert(region.moved(left, bottom))


def macro_label(name):
    lane = re.match(r"u_solver\.g_lane\[(\d+)\]\.u_lane\.u_bank_(\w)", name)
    if lane:
        return f"lane {lane.group(1)} bank {lane.group(2)}"
    capture = re.match(r"u_capture\.u_buffer\.g_macro\[(\d+)\]\.u_(\w+)", name)
    if capture:
        return f"capture {capture.group(2)} {capture.group(1)}"
    return "weights" if "u_weights" in name else name


def colour(text):
    return int(text.lstrip("#"), 16)


def add_layer(view, number, fill, frame=None, dither=0, width=1):
    node = lay.LayerPropertiesNode()
    node.source = f"{number}/0@1"
    node.fill_color = colour(fill)
    node.frame_color = colour(frame or fill)
    node.dither_pattern = dither
    node.width = width
    view.insert_layer(view.end_layers(), node)


def main():
    parser = argparse.ArgumentParser(description="Draws the placed cells of a DEF coloured by unit.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef-list", required=True, help="file that lists the LEF files, one a line")
    parser.add_argument("--clock", default="clk_core")
    parser.add_argument("--width", type=int, default=2000)
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    with open(args.lef_list) as file:
        lef_files = file.read().split()
    if not lef_files:
        raise ValueError(f"{args.lef_list} lists no LEF file")
    sizes, outputs = read_lef(lef_files)
    design = read_def(args.def_file)
    missing = {master for master, *_ in design["components"].values()} - set(sizes)
    if missing:
        raise ValueError(f"no LEF size for {sorted(missing)[:5]}")

    units, counts = assign_units(design)
    tree_cells, trunk_nets, tree_nets = clock_tree(design, outputs, args.clock)
    if not tree_cells or not trunk_nets:
        raise ValueError(f"no clock tree found below {args.clock}")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mce_units")
    layer_of = {None: layout.layer(50, 0)}
    for number, (key, _, _) in enumerate(UNITS, start=1):
        layer_of[key] = layout.layer(number, 0)
        layer_of[key + "_macro"] = layout.layer(100 + number, 0)
    halo = layout.layer(60, 0)
    wire = layout.layer(61, 0)
    buffers = layout.layer(62, 0)
    outline = layout.layer(70, 0)
    ports = layout.layer(71, 0)
    labels = layout.layer(72, 0)

    # CELLS BY UNIT
    tree = set(tree_cells)
    per_unit = collections.Counter()
    for name, (master, *_) in design["components"].items():
        if PHYSICAL.match(name) or name in tree:
            continue
        unit = units.get(name)
        per_unit[unit] += 1
        box = cell_box(design, sizes, name)
        if master.startswith("fakeram") and unit:
            top.shapes(layer_of[unit + "_macro"]).insert(box)
            add_label(top, labels, macro_label(name), box.center().x, box.center().y, size=3.5, upright=True)
        else:
            top.shapes(layer_of[unit]).insert(box)

    # CLOCK TREE
    for net in trunk_nets:
        for points in wire_paths(design["routes"].get(net, [])):
            shape = [db.Point(x, y) for x, y in points]
            top.shapes(halo).insert(db.Path(shape, 700))
            top.shapes(wire).insert(db.Path(shape, 250))
    if top.shapes(wire).is_empty():
        raise ValueError(f"the DEF holds no routing for the {args.clock} tree")
    for name in tree_cells:
        box = cell_box(design, sizes, name)
        top.shapes(halo).insert(box.enlarged(400))
        top.shapes(buffers).insert(box.enlarged(150))

    # OUTLINE AND PORTS
    x0, y0, x1, y1 = design["die"]
    top.shapes(outline).insert(db.Box(x0, y0, x1, y1))
    gap = 3000
    for pattern, label in PORT_GROUPS:
        boxes = [db.Box(*box) for name, box in design["pins"].items() if re.fullmatch(pattern, name)]
        if not boxes:
            raise ValueError(f"no ports match {pattern}")
        span = db.Box()
        for box in boxes:
            top.shapes(ports).insert(box.enlarged(600))
            span += box
        middle = span.center()
        if span.top >= y1 - 1000:
            add_label(top, labels, label, middle.x, y1 + gap, valign=1)
        elif span.bottom <= y0 + 1000:
            add_label(top, labels, label, middle.x, y0 - gap, valign=-1)
        elif span.left <= x0 + 1000:
            add_label(top, labels, label, x0 - gap, middle.y, halign=-1, upright=True)
        else:
            add_label(top, labels, label, x1 + gap, middle.y, halign=1, upright=True)

    # LEGEND
    legend_x = x1 + 20000
    row = 10000
    entries = [(layer_of[key], name) for key, name, _ in UNITS if not top.shapes(layer_of[key]).is_empty()]
    entries += [(layer_of["lane0_macro"], "SRAM macro, hatched"), (layer_of[None], "no unit reached"),
                (buffers, f"{args.clock} tree")]
    legend_y = (y0 + y1) // 2 + (len(entries) - 1) * row // 2
    for index, (layer, name) in enumerate(entries):
        y = legend_y - index * row
        top.shapes(layer).insert(db.Box(legend_x, y - 3500, legend_x + 7000, y + 3500))
        add_label(top, labels, name, legend_x + 10000, y, halign=1)

    # VIEW
    # OpenROAD's save_image has eight highlight colours, fewer than the units,
    # so this picture is drawn by KLayout's layout view.
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.max_hier()
    view.clear_layers()

    # Layers later in the list are drawn over earlier ones.
    add_layer(view, 50, UNASSIGNED_COLOUR)
    for number, (key, _, fill) in enumerate(UNITS, start=1):
        add_layer(view, number, fill)
    for number, (key, _, fill) in enumerate(UNITS, start=1):
        add_layer(view, 100 + number, fill, frame="#000000", dither=4, width=2)
    add_layer(view, 71, PORT_COLOUR)
    add_layer(view, 70, "#000000", dither=1, width=2)
    add_layer(view, 60, HALO_COLOUR)
    add_layer(view, 61, CLOCK_COLOUR)
    add_layer(view, 62, CLOCK_COLOUR)
    add_layer(view, 72, "#000000")

    target = db.DBox((x0 - 14000) / 1000, (y0 - 12000) / 1000, (legend_x + 78000) / 1000, (y1 + 12000) / 1000)
    height = round(args.width * target.height() / target.width())
    view.save_image_with_options(args.out, args.width, height, 1, 3, 0, target, False)
    add_note(args.out, generated_note("scripts/unit_picture.py", args.def_file))

    # SUMMARY
    with open(args.summary, "w") as file:
        file.write(f"cells drawn (no fill, tap or end cap): {counts['cells']}\n")
        file.write(f"assigned by name: {counts['named']}\n")
        file.write(f"assigned through nets: {counts['propagated']} in {counts['waves']} waves, "
                   f"{counts['skipped_nets']} nets over {MAX_NET_PINS} pins left out\n")
        file.write(f"no unit reached: {counts['unreached']}\n")
        file.write(f"{args.clock} tree: {len(tree_cells)} buffers and gates, "
                   f"{len(trunk_nets)} of {tree_nets} nets drawn (leaf nets left out)\n\n")
        file.write("| colour | unit | cells |\n|---|---|---|\n")
        for key, name, fill in UNITS:
            file.write(f"| {fill} | {name} | {per_unit[key]} |\n")
        file.write(f"| {UNASSIGNED_COLOUR} | no unit reached | {per_unit[None]} |\n")
        file.write(f"| {CLOCK_COLOUR} | {args.clock} tree | {len(tree_cells)} |\n")
    with open(args.summary) as file:
        sys.stdout.write(file.read())
    return 0


if __name__ == "__main__":
    sys.exit(main())
