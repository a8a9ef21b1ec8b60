#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

from netlist import read_netlist
from project_check import CannotRun, Verdict, read_expected


# INPUTS

def default_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set, and no LEF was given")
    folder = os.path.join(flow_home, "platforms", "asap7", "lef")
    return sorted(glob.glob(os.path.join(folder, "asap7sc7p5t_28_*_1x_220121a.lef"))) + \
        [os.path.join(folder, "fakeram_256x64.lef"), os.path.join(folder, "fakeram7_128x64.lef")]


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        kind = None
        name = None
        with open(path) as file:
            for line in file:
                words = line.split()
                if not words:
                    continue
                if words[0] in ("MACRO", "SITE") and len(words) > 1:
                    kind, name = words[0], words[1]
                    if kind == "MACRO":
                        masters[name] = {"class": "", "size": None}
                elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                    kind = name = None
                elif kind == "MACRO" and words[0] == "CLASS" and not masters[name]["class"]:
                    masters[name]["class"] = " ".join(words[1:]).rstrip(" ;")
                elif words[0] == "SIZE" and name:
                    size = (float(words[1]), float(words[3]))
                    if kind == "MACRO":
                        masters[name]["size"] = size
                    else:
                        sites[name] = size
    return masters, sites


def read_def(path):
    design = {"units": None, "rows": [], "components": []}
    section = None
    entry = ""
    with open(path) as file:
        for line in file:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    design["units"] = float(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    design["rows"].append((words[2], float(words[3]), float(words[4]), int(words[7]), int(words[9]),
                                           float(words[11]), float(words[12])))
                elif stripped.startswith("COMPONENTS "):
                    section = "COMPONENTS"
                continue
            if stripped.startswith("END COMPONENTS"):
                section = None
                continue
            entry += " " + stripped
            if not stripped.endswith(";"):
                continue
            match = re.match(r"\s*- (\S+) (\S+)", entry)
            if not match:
                raise CannotRun(f"unparsed component in {path}: {entry.strip()[:100]}")
            placed = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
            at = None
            if placed:
                at = (float(placed.group(2)) / design["units"], float(placed.group(3)) / design["units"], placed.group(4))
            design["components"].append((match.group(1).replace("\\", ""), match.group(2), at))
            entry = ""
    if design["units"] is None or not design["rows"] or not design["components"]:
        raise CannotRun(f"{path} lacks units, rows or components")
    return design


def row_boxes(design, sites):
    units = design["units"]
    boxes = []
    for site, x, y, columns, lines, step_x, step_y in design["rows"]:
        if site not in sites:
            raise CannotRun(f"the LEF files have no site {site}")
        width, height = sites[site]
        left = x / units
        bottom = y / units
        boxes.append((left, bottom, left + (columns - 1) * step_x / units + width,
                      bottom + (lines - 1) * step_y / units + height))
    return boxes


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Core utilization of a placed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--synth", required=True, help="the synthesized netlist, whose cells the starting figure counts")
    parser.add_argument("--settings", required=True, nargs="+",
                        help="flow settings with target_utilization and utilization_tolerance, each later file overriding")
    parser.add_argument("--lef", nargs="*")
    parser.add_argument("--pending")
    parser.add_argument("--expect", help="failures that a broken case must show")
    args = parser.parse_args()

    verdict = Verdict("utilization", ["utilization"])
    expect = None
    try:
        expect = read_expected(args.expect) if args.expect else None
        settings = {}
        for path in args.settings:
            with open(path) as file:
                for line in file:
                    match = re.match(r"\s*set\s+(target_utilization|utilization_tolerance)\s+([\d.]+)", line)
                    if match:
                        settings[match.group(1)] = float(match.group(2))
        if len(settings) != 2:
            raise CannotRun(f"{' '.join(args.settings)} lack target_utilization or utilization_tolerance")
        lefs = args.lef or default_lefs()
        missing = [path for path in lefs if not os.path.isfile(path)]
        if missing:
            raise CannotRun(f"no LEF file {missing[0]}")
        masters, sites = read_lefs(lefs)
        design = read_def(args.def_file)
        synthesized = {name for name, _, _ in read_netlist(args.synth, "mce")[0]}
        boxes = row_boxes(design, sites)
        unknown = sorted({master for _, master, _ in design["components"] if masters.get(master, {}).get("size") is None})
        if unknown:
            raise CannotRun(f"the LEF files lack {', '.join(unknown[:5])}")
    except (CannotRun, OSError, ValueError, IndexError) as error:
        verdict.cannot_run(str(error))
        return verdict.finish(args.pending, expect)

    groups = {"synthesized cells": [0, 0.0], "cells added by the layout": [0, 0.0], "taps": [0, 0.0],
              "macros": [0, 0.0], "fill and decap (not counted)": [0, 0.0]}
    unplaced = 0
    for name, master, at in design["components"]:
        kind = masters[master]["class"]
        width, height = masters[master]["size"]
        if at is None:
            unplaced += 1
            continue
        if kind.startswith("BLOCK"):
            group = "macros"
            x, y, orient = at
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            boxes.append((x, y, x + width, y + height))
        elif kind == "CORE WELLTAP":
            group = "taps"
        elif kind == "CORE SPACER":
            group = "fill and decap (not counted)"
        elif name in synthesized:
            group = "synthesized cells"
        else:
            group = "cells added by the layout"
        groups[group][0] += 1
        groups[group][1] += width * height
    if unplaced:
        verdict.cannot_run(f"{unplaced} components of {args.def_file} are not placed")
        return verdict.finish(args.pending, expect)

    # The rows are cut around the macros, so the core is the box around both.
    core = (min(b[0] for b in boxes), min(b[1] for b in boxes), max(b[2] for b in boxes), max(b[3] for b in boxes))
    area = (core[2] - core[0]) * (core[3] - core[1])
    print(f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um, {area:.1f} um2")
    print(f"{'group':<30} {'count':>7} {'area (um2)':>11} {'of core':>8}")
    for group, (count, cells) in groups.items():
        print(f"{group:<30} {count:>7} {cells:>11.1f} {100 * cells / area:>7.1f}%")

    starting = sum(groups[name][1] for name in ("synthesized cells", "taps", "macros")) / area
    placed = starting + groups["cells added by the layout"][1] / area
    print(f"utilization with every placed cell: {100 * placed:.1f}%")
    target = settings["target_utilization"]
    tolerance = settings["utilization_tolerance"]
    text = (f"starting utilization {100 * starting:.1f}% (synthesized cells, taps and macros), "
            f"the target is {100 * target:.0f}% within {100 * tolerance:.0f} points")
    if abs(starting - target) > tolerance:
        verdict.fail("utilization", text)
    else:
        verdict.passed("utilization", text)
    return verdict.finish(args.pending, expect)


if __name__ == "__main__":
    sys.exit(main())
