#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

from project_check import CannotRun, Verdict, read_expected
from utilization import default_lefs, read_lefs

SPARE_PREFIX = "spare_"
LIMIT = 25.0
STEP = 1.0
SHARE_RANGE = (0.01, 0.02)
OTHER_CLASSES = ("BLOCK", "CORE WELLTAP", "CORE SPACER", "ENDCAP")


def read_kinds(paths):
    """The spare kinds and masters, and the tie source's master, from the flow settings (the last file that sets each)."""
    text = ""
    for path in paths:
        with open(path) as file:
            text += file.read() + "\n"
    found = {}
    for name in ("spare_kinds", "spare_tie_cell"):
        matches = re.findall(rf"^\s*set\s+{name}\s+(\{{[^}}]*\}}|\S+)", text, re.M)
        if not matches:
            raise CannotRun(f"{' '.join(paths)} set no {name}")
        found[name] = matches[-1].strip("{}").split()
    words = found["spare_kinds"]
    if not words or len(words) % 2:
        raise CannotRun("spare_kinds is not a list of kinds and masters")
    kinds = [(words[index].lower(), words[index + 1]) for index in range(0, len(words), 2)]
    return kinds, found["spare_tie_cell"][0]


ROW = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\w+"
                 r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?(?:\s+\+[^;]*)?\s*;")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)")
PLACEMENT = re.compile(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")
NET_PIN = re.compile(r"\s*\(\s*(\S+)\s+(\S+)[^()]*\)")


# LAYOUT

def read_layout(path):
    """Rows, components and the nets on spare pins, read in one pass over the DEF."""
    layout = {"units": None, "rows": [], "components": [], "nets": {}, "spare_pins": {}}
    counts = {}
    section = None
    entry = ""
    net = None
    pins = None
    nets = 0
    with open(path) as file:
        for line in file:
            if section == "NETS":
                stripped = line.lstrip()
                if stripped.startswith("- "):
                    name, _, rest = stripped[2:].lstrip().partition(" ")
                    net = name.replace("\\", "")
                    pins = []
                elif stripped.startswith("END NETS"):
                    section = None
                    continue
                elif pins is None:
                    continue
                else:
                    rest = stripped
                position = 0
                while True:
                    found = NET_PIN.match(rest, position)
                    if not found:
                        break
                    pins.append((found.group(1).replace("\\", ""), found.group(2)))
                    position = found.end()
                if rest[position:].strip():
                    keep_net_pins(layout, net, pins)
                    nets += 1
                    pins = None
                continue

            if section == "COMPONENTS":
                stripped = line.strip()
                if stripped.startswith("END COMPONENTS"):
                    if entry:
                        raise CannotRun(f"unparsed component in {path}: {entry.strip()[:100]}")
                    section = None
                    continue
                entry = f"{entry} {stripped}" if entry else stripped
                if not stripped.endswith(";"):
                    continue
                found = COMPONENT.match(entry)
                if not found:
                    raise CannotRun(f"unparsed component in {path}: {entry[:100]}")
                placed = PLACEMENT.search(entry, found.end())
                at = None
                if placed:
                    units = layout["units"]
                    at = (int(placed.group(1)) / units, int(placed.group(2)) / units, placed.group(3))
                layout["components"].append((found.group(1).replace("\\", ""), found.group(2), at))
                entry = ""
                continue

            stripped = line.strip()
            if stripped.startswith("UNITS DISTANCE MICRONS"):
                layout["units"] = float(stripped.split()[3])
            elif stripped.startswith("ROW "):
                found = ROW.match(stripped)
                if not found:
                    raise CannotRun(f"unparsed row in {path}: {stripped[:100]}")
                site, x, y, columns, lines, step_x, step_y = found.groups()
                layout["rows"].append((site, int(x), int(y), int(columns or 1), int(lines or 1),
                                       int(step_x or 0), int(step_y or 0)))
            elif stripped.startswith(("COMPONENTS ", "NETS ")):
                section = stripped.split()[0]
                counts[section] = int(stripped.split()[1])
                if section == "COMPONENTS" and layout["units"] is None:
                    raise CannotRun(f"{path} has COMPONENTS ahead of its UNITS")

    if section is not None:
        raise CannotRun(f"{path} ends inside its {section} section")
    if "COMPONENTS" not in counts or "NETS" not in counts:
        raise CannotRun(f"{path} lacks a COMPONENTS or NETS section")
    if counts["COMPONENTS"] != len(layout["components"]):
        raise CannotRun(f"{path} declares {counts['COMPONENTS']} components and holds {len(layout['components'])}")
    if counts["NETS"] != nets:
        raise CannotRun(f"{path} declares {counts['NETS']} nets and holds {nets}")
    if not layout["rows"]:
        raise CannotRun(f"{path} has no rows")
    return layout


def keep_net_pins(layout, net, pins):
    if not any(instance.startswith(SPARE_PREFIX) for instance, _ in pins):
        return
    layout["nets"][net] = pins
    for instance, pin in pins:
        if instance.startswith(SPARE_PREFIX):
            layout["spare_pins"][(instance, pin)] = net


def read_output_pins(paths, masters):
    outputs = {master: [] for master in masters}
    for path in paths:
        macro = pin = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1] if words[1] in outputs else None
                elif macro and words[0] == "PIN":
                    pin = words[1]
                elif macro and pin and words[0] == "DIRECTION" and words[1] == "OUTPUT":
                    outputs[macro].append(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] in (pin, macro):
                    if words[1] == macro:
                        macro = None
                    pin = None
    lacking = [master for master, pins in outputs.items() if not pins]
    if lacking:
        raise CannotRun(f"the LEF files give no output pin of {', '.join(lacking)}")
    return outputs


def footprint(master, at, masters):
    width, height = masters[master]["size"]
    if at[2] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (at[0], at[1], at[0] + width, at[1] + height)


# ROW POINTS

def row_points(layout, sites, macros, step):
    units = layout["units"]
    points = []
    covered = 0
    for site, x, y, columns, lines, step_x, step_y in layout["rows"]:
        if site not in sites:
            raise CannotRun(f"the LEF files have no site {site}")
        width, height = sites[site]
        left = x / units
        right = left + (columns - 1) * step_x / units + width
        count = max(1, math.ceil((right - left) / step))
        for line in range(lines):
            centre = (y + line * step_y) / units + height / 2
            blocked = [(box[0], box[2]) for box in macros if box[1] < centre < box[3]]
            for index in range(count + 1):
                point = (left + (right - left) * index / count, centre)
                if any(west < point[0] < east for west, east in blocked):
                    covered += 1
                else:
                    points.append(point)
    return points, covered


# NEAREST SPARE

class Buckets:
    def __init__(self, points, size):
        self.size = size
        self.cells = {}
        for point in points:
            self.cells.setdefault((int(point[0] // size), int(point[1] // size)), []).append(point)
        keys = list(self.cells)
        self.span = (min(key[0] for key in keys), max(key[0] for key in keys),
                     min(key[1] for key in keys), max(key[1] for key in keys))

    def nearest(self, x, y):
        column, row = int(x // self.size), int(y // self.size)
        reach = max(column - self.span[0], self.span[1] - column, row - self.span[2], self.span[3] - row)
        best = math.inf
        for ring in range(reach + 1):
            for key in ring_keys(column, row, ring):
                for point in self.cells.get(key, ()):
                    distance = math.hypot(point[0] - x, point[1] - y)
                    if distance < best:
                        best = distance
            if best <= ring * self.size:
                break
        return best

    def within(self, x, y, radius):
        found = []
        for column in range(int((x - radius) // self.size), int((x + radius) // self.size) + 1):
            for row in range(int((y - radius) // self.size), int((y + radius) // self.size) + 1):
                for point in self.cells.get((column, row), ()):
                    if math.hypot(point[0] - x, point[1] - y) <= radius:
                        found.append(point)
        return found


def ring_keys(column, row, ring):
    if ring == 0:
        return [(column, row)]
    keys = [(column + offset, row + side) for offset in range(-ring, ring + 1) for side in (-ring, ring)]
    keys += [(column + side, row + offset) for offset in range(-ring + 1, ring) for side in (-ring, ring)]
    return keys


def point_groups(points, size):
    groups = []
    for members in Buckets(points, size).cells.values():
        x = (min(point[0] for point in members) + max(point[0] for point in members)) / 2
        y = (min(point[1] for point in members) + max(point[1] for point in members)) / 2
        radius = max(math.hypot(point[0] - x, point[1] - y) for point in members)
        groups.append((x, y, radius, members))
    return groups


def reach(groups, spares, limit):
    """Worst distance from a row point to its nearest spare, where it lies, and the points past LIMIT.

    A group's points lie within its radius r of its centre, so when the centre's nearest spare is
    d away, each point's nearest is within d - r to d + r and lies within d + 2r of the centre.
    Groups are taken from the highest bound down, and only those that can raise the worst or
    straddle the limit are measured point by point.
    """
    index = Buckets(spares, 8.0)
    bounds = sorted(((index.nearest(x, y), x, y, radius, members) for x, y, radius, members in groups),
                    key=lambda group: group[0] + group[3], reverse=True)
    worst, where, beyond = -1.0, None, 0
    for distance, x, y, radius, members in bounds:
        if distance + radius <= min(worst, limit):
            break
        if distance + radius <= worst and distance - radius > limit:
            beyond += len(members)
            continue
        near = index.within(x, y, distance + 2 * radius + 1e-9)
        for px, py in members:
            nearest = min((sx - px) ** 2 + (sy - py) ** 2 for sx, sy in near) ** 0.5
            if nearest > limit:
                beyond += 1
            if nearest > worst:
                worst, where = nearest, (px, py)
    return worst, where, beyond


# SPARES

def classify(layout, masters, outputs, kinds, tie_source):
    free = {kind: [] for kind, _ in kinds}
    kind_of = {master: kind for kind, master in kinds}
    used = []
    ties = 0
    strays = []
    nets = layout["nets"]
    for name, master, at in layout["components"]:
        if not name.startswith(SPARE_PREFIX):
            continue
        kind = kind_of.get(master)
        if kind is None:
            strays.append(f"{name} ({master})")
            continue
        if at is None:
            raise CannotRun(f"spare {name} is not placed")
        loads = []
        for pin in outputs[master]:
            net = layout["spare_pins"].get((name, pin))
            if net is not None:
                loads += [(instance, other) for instance, other in nets[net] if (instance, other) != (name, pin)]
        if not loads:
            box = footprint(master, at, masters)
            free[kind].append(((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))
        elif master == tie_source and all(instance.startswith(SPARE_PREFIX) for instance, _ in loads):
            ties += 1
        else:
            used.append((name, kind, len(loads)))
    return free, used, ties, strays


def areas(layout, masters):
    standard = spare = 0.0
    for name, master, at in layout["components"]:
        kind = masters[master]["class"]
        if at is None or kind.startswith(OTHER_CLASSES):
            continue
        width, height = masters[master]["size"]
        if name.startswith(SPARE_PREFIX):
            spare += width * height
        else:
            standard += width * height
    return standard, spare


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Reach of the free spare cells over the rows of a placed or routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="extend", nargs="+", help="cell, macro and site LEF files, repeatable")
    parser.add_argument("--settings", required=True, nargs="+", help="flow settings with spare_kinds and spare_tie_cell")
    parser.add_argument("--limit", type=float, default=LIMIT, metavar="UM",
                        help="farthest that a row point may lie from a free spare of each kind")
    parser.add_argument("--pending")
    parser.add_argument("--expect", help="failures that a broken case must show, a key and a pattern a line")
    args = parser.parse_args()

    try:
        kinds, tie_source = read_kinds(args.settings)
    except (CannotRun, OSError) as error:
        print(f"FAIL spare reach: cannot run: {error}")
        return 1
    keys = [f"reach_{kind}" for kind, _ in kinds] + ["spare_area", "spare_master"]
    verdict = Verdict("spare reach", keys)
    expect = None
    try:
        expect = read_expected(args.expect) if args.expect else None
        lefs = args.lef or default_lefs()
        missing = [path for path in lefs if not os.path.isfile(path)]
        if missing:
            raise CannotRun(f"no LEF file {missing[0]}")
        masters, sites = read_lefs(lefs)
        outputs = read_output_pins(lefs, [master for _, master in kinds])
        layout = read_layout(args.def_file)
        unknown = sorted({master for _, master, _ in layout["components"] if masters.get(master, {}).get("size") is None})
        if unknown:
            raise CannotRun(f"the LEF files lack {', '.join(unknown[:5])}")
        unplaced = [name for name, _, at in layout["components"] if at is None]
        if unplaced:
            raise CannotRun(f"{len(unplaced)} components are not placed, {unplaced[0]} first")
        spare_count = sum(1 for name, _, _ in layout["components"] if name.startswith(SPARE_PREFIX))
        if not spare_count:
            raise CannotRun(f"{args.def_file} has no instance named {SPARE_PREFIX}*")
        macros = [footprint(master, at, masters) for _, master, at in layout["components"]
                  if masters[master]["class"].startswith("BLOCK")]
        points, covered = row_points(layout, sites, macros, STEP)
        if not points:
            raise CannotRun("every row lies under a macro")
        free, used, ties, strays = classify(layout, masters, outputs, kinds, tie_source)
    except (CannotRun, OSError, ValueError) as error:
        verdict.cannot_run(str(error))
        return verdict.finish(args.pending, expect)
    except (IndexError, KeyError) as error:
        verdict.cannot_run(f"a DEF or LEF statement that cannot be parsed ({type(error).__name__}: {error})")
        return verdict.finish(args.pending, expect)

    # TABLE
    print(f"{len(layout['rows'])} rows, {len(points)} points at most {STEP:.2f} um apart on their centre lines "
          f"({covered} under macros left out)")
    print(f"{spare_count} spares: {sum(len(cells) for cells in free.values())} free, {len(used)} used, "
          f"{ties} tie sources, {len(strays)} of other masters")
    print(f"{'kind':<10} {'master':<22} {'free':>5} {'used':>5} {'worst (um)':>11} {'at x, y (um)':>17} "
          f"{'past limit':>11}")
    groups = point_groups(points, 4.0)
    results = {}
    for kind, master in kinds:
        cells = free[kind]
        used_here = sum(1 for _, used_kind, _ in used if used_kind == kind)
        if not cells:
            results[kind] = None
            print(f"{kind:<10} {master:<22} {0:>5} {used_here:>5} {'-':>11} {'-':>17} {len(points):>11}")
            continue
        worst, where, beyond = reach(groups, cells, args.limit)
        results[kind] = (worst, where, beyond)
        print(f"{kind:<10} {master:<22} {len(cells):>5} {used_here:>5} {worst:>11.2f} "
              f"{where[0]:>8.2f} {where[1]:>8.2f} {beyond:>11}")
    for name, kind, loads in used:
        print(f"used: {name} ({kind}) drives a net of {loads + 1} pins")

    standard, spare = areas(layout, masters)
    share = spare / standard if standard else math.inf
    print(f"standard cells {standard:.1f} um2, spares {spare:.1f} um2, a share of {100 * share:.2f}%")

    # RULES
    for kind, master in kinds:
        key = f"reach_{kind}"
        result = results[kind]
        if result is None:
            verdict.fail(key, f"{kind} ({master}): no free spare")
            continue
        worst, where, beyond = result
        text = (f"{kind} ({master}): worst {worst:.2f} um at ({where[0]:.2f}, {where[1]:.2f}), "
                f"the limit is {args.limit:g} um")
        if worst > args.limit:
            verdict.fail(key, f"{text}, {beyond} row points past it")
        else:
            verdict.passed(key, text)

    low, high = SHARE_RANGE
    text = (f"spares {spare:.1f} um2 are {100 * share:.2f}% of the {standard:.1f} um2 of standard cells, "
            f"the range is {100 * low:g}% to {100 * high:g}%")
    if low <= share <= high:
        verdict.passed("spare_area", text)
    else:
        verdict.fail("spare_area", text)

    if strays:
        verdict.fail("spare_master", f"{len(strays)} spares of masters outside the table: {', '.join(strays[:5])}")
    else:
        verdict.passed("spare_master", "every spare is of a master in the table")
    return verdict.finish(args.pending, expect)


if __name__ == "__main__":
    sys.exit(main())
