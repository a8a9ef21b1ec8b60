#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

# Unit of a named cell, by the first prefix that matches
PREFIXES = (
    (re.compile(r"u_solver\.g_lane\[\d+\]\."), "lane"),
    (re.compile(r"u_solver\.u_weights\."), "weights"),
    (re.compile(r"u_solver\.u_fetch\."), "fetch"),
    (re.compile(r"u_solver\."), "centre"),
    (re.compile(r"u_decoder\."), "decoder"),
    (re.compile(r"u_capture\."), "capture"),
    (re.compile(r"u_lane[01]\."), "front"),
    (re.compile(r"u_selector\."), "selector"),
    (re.compile(r"u_regs\."), "regs"),
    (re.compile(r"u_ctrl\."), "ctrl"),
    (re.compile(r"u_(core|fabric)_reset\."), "reset"),
)
PASSES = 8


def named_unit(name):
    for pattern, unit in PREFIXES:
        if pattern.match(name):
            return unit
    return None


# DEF

def section(text, name, path):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    end = text.find(f"END {name}")
    if not start or end < 0:
        raise ValueError(f"{path} has no {name} section")
    return text[start.end():end]


def read_design(path):
    with open(path) as file:
        text = file.read()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not units:
        raise ValueError(f"{path} has no units")
    scale = float(units.group(1))
    places = {}
    for match in re.finditer(r"^\s*- (\S+) \S+(.*?);", section(text, "COMPONENTS", path), re.M | re.S):
        placed = re.search(r"\( (-?\d+) (-?\d+) \)", match.group(2))
        if placed:
            places[match.group(1).replace("\\", "")] = (int(placed.group(1)) / scale, int(placed.group(2)) / scale)
    pins = {}
    for match in re.finditer(r"- (\S+) \+ NET \S+(.*?);", section(text, "PINS", path), re.S):
        placed = re.search(r"(PLACED|FIXED) \( (-?\d+) (-?\d+) \)", match.group(2))
        if placed:
            pins[match.group(1)] = (int(placed.group(2)) / scale, int(placed.group(3)) / scale)
    nets = []
    for match in re.finditer(r"^\s*- (\S+)(.*?);", section(text, "NETS", path), re.M | re.S):
        nets.append([(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", match.group(2))])
    if not places or not nets:
        raise ValueError(f"{path} has no placed cells or no nets")
    return places, pins, nets


# UNITS OF UNNAMED CELLS
# An unnamed cell takes the unit that most of its neighbours on its nets have,
# spreading outward from the named cells a few nets at a time.
def owners(nets):
    owner = {}
    for _ in range(PASSES):
        votes = defaultdict(Counter)
        for net in nets:
            known = [named_unit(inst) or owner.get(inst) for inst, _ in net if inst != "PIN"]
            known = [unit for unit in known if unit]
            for inst, _ in net:
                if inst != "PIN" and named_unit(inst) is None and inst not in owner:
                    votes[inst].update(known)
        if not votes:
            break
        for inst, count in votes.items():
            if count:
                owner[inst] = count.most_common(1)[0][0]
    return owner


def wire_by_units(path):
    places, pins, nets = read_design(path)
    owner = owners(nets)
    totals = Counter()
    for net in nets:
        points = []
        kinds = set()
        for inst, pin in net:
            if inst == "PIN":
                if pin in pins:
                    points.append(pins[pin])
                    kinds.add("port")
            elif inst in places:
                points.append(places[inst])
                kinds.add(named_unit(inst) or owner.get(inst, "unattributed"))
        if len(points) < 2:
            continue
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        totals["+".join(sorted(kinds))] += max(xs) - min(xs) + max(ys) - min(ys)
    return totals


def main():
    parser = argparse.ArgumentParser(description="Half-perimeter wire of two placed DEFs, by the units that each net joins.")
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--rows", type=int, default=12)
    args = parser.parse_args()
    try:
        before = wire_by_units(args.before)
        after = wire_by_units(args.after)
    except (OSError, ValueError) as error:
        print(f"FAIL unit wire: {error}")
        return 1
    total_before = sum(before.values())
    total_after = sum(after.values())
    print(f"{'units joined':32s} {'before um':>10s} {'after um':>10s} {'change um':>10s}")
    print(f"{'all nets':32s} {total_before:10.0f} {total_after:10.0f} {total_after - total_before:+10.0f}"
          f"  ({100 * (total_after - total_before) / total_before:+.1f}%)")
    keys = sorted(set(before) | set(after), key=lambda key: -abs(after[key] - before[key]))
    for key in keys[:args.rows]:
        print(f"{key:32s} {before[key]:10.0f} {after[key]:10.0f} {after[key] - before[key]:+10.0f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
