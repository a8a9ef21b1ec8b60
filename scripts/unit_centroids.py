#!/usr/bin/env python3
import argparse
import math
import os
import re
import sys

from def_pins import read_def_pins
from project_check import CannotRun, Verdict, read_expected
from utilization import default_lefs, read_def, read_lefs, row_boxes

# Rule names, as the pending list and the broken case's expected list key them
LANE_COLUMN = "lane_column"
REGISTER_EDGE = "register_edge"

# Farthest that the register block's centroid may lie from the east core edge, in um.
# The east strip that should hold it is 16 um wide (specification, Macro rows).
REGISTER_EDGE_LIMIT = 40.0

SKIPPED_CLASSES = ("CORE SPACER", "CORE WELLTAP", "ENDCAP")
BANK_MASTER = "fakeram_256x64"
WEIGHT_MACRO = "u_solver.u_weights."
CAPTURE_MACRO = re.compile(r"u_capture\.u_buffer\.g_macro\[\d+\]\.")
LANE = re.compile(r"u_solver\.g_lane\[(\d+)\]\.")


# UNITS

# Label, test on the instance name, reference, and whether the east edge distance is printed
def units(lanes):
    rows = []
    for lane in range(lanes):
        prefix = f"u_solver.g_lane[{lane}]."
        rows.append((f"lane {lane}", lambda name, prefix=prefix: name.startswith(prefix), f"bank pair {lane}", False))

    def centre(name):
        return name.startswith("u_solver.") and not LANE.match(name) and \
            not name.startswith(("u_solver.u_weights.", "u_solver.u_fetch."))

    rows += [
        ("solver centre", centre, "weight macro", False),
        ("solver weights", lambda name: name.startswith("u_solver.u_weights."), "weight macro", False),
        ("solver fetch", lambda name: name.startswith("u_solver.u_fetch."), "weight macro", False),
        ("selector", lambda name: name.startswith("u_selector."), "weight macro", False),
        ("register block", lambda name: name.startswith("u_regs."), "AHB-Lite pins", True),
        ("core control", lambda name: name.startswith("u_ctrl."), "AHB-Lite pins", True),
        ("capture", lambda name: name.startswith("u_capture."), "capture macros", False),
        ("lane front end 0", lambda name: name.startswith("u_lane0."), "fbrx0 pins", False),
        ("lane front end 1", lambda name: name.startswith("u_lane1."), "fbrx1 pins", False),
        ("decoder", lambda name: name.startswith("u_decoder."), "drive_data pins", False),
    ]
    return rows


# REFERENCES

def box_centre(boxes):
    return ((min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2,
            (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2)


def macro_boxes(design, masters):
    boxes = {}
    for name, master, at in design["components"]:
        if not masters[master]["class"].startswith("BLOCK"):
            continue
        if at is None:
            raise CannotRun(f"macro {name} is not placed")
        width, height = masters[master]["size"]
        if at[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (master, (at[0], at[1], at[0] + width, at[1] + height))
    return boxes


def pin_centre(pins, label, test, side):
    points = []
    for name, pin in pins.items():
        if test(name.replace("\\", "")) and pin["side"] == side:
            _, x1, y1, x2, y2 = pin["shapes"][0]
            points.append(((x1 + x2) / 2, (y1 + y2) / 2))
    if not points:
        raise CannotRun(f"no {label} on the {side} edge")
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points)), len(points)


def references(design, masters, pins, lanes):
    macros = macro_boxes(design, masters)
    found = {}
    columns = {}
    for lane in range(lanes):
        pair = [macros.get(f"u_solver.g_lane[{lane}].u_lane.u_bank_{bank}.u_ram") for bank in "ab"]
        if None in pair or any(master != BANK_MASTER for master, _ in pair):
            raise CannotRun(f"lane {lane} has no pair of {BANK_MASTER} banks")
        boxes = [box for _, box in pair]
        columns[lane] = (min(box[0] for box in boxes), max(box[2] for box in boxes))
        found[f"bank pair {lane}"] = (box_centre(boxes), 2)

    for label, test in (("weight macro", lambda name: name.startswith(WEIGHT_MACRO)),
                        ("capture macros", CAPTURE_MACRO.match)):
        boxes = [box for name, (_, box) in macros.items() if test(name)]
        if not boxes:
            raise CannotRun(f"the DEF has no {label}")
        found[label] = (box_centre(boxes), len(boxes))

    found["AHB-Lite pins"] = pin_centre(pins, "AHB-Lite pins", lambda name: name.startswith("h"), "east")
    for lane in (0, 1):
        found[f"fbrx{lane} pins"] = pin_centre(
            pins, f"fbrx{lane} pins", lambda name, lane=lane: name.startswith(f"fbrx{lane}_") or name == f"fbrx_clk{lane}",
            "west")
    found["drive_data pins"] = pin_centre(pins, "drive_data pins", lambda name: name.startswith("drive_data["), "south")
    return found, columns


# CENTROIDS

def centroids(design, masters, rows):
    points = {label: [] for label, _, _, _ in rows}
    unplaced = {label: 0 for label, _, _, _ in rows}
    for name, master, at in design["components"]:
        kind = masters[master]["class"]
        if kind.startswith("BLOCK") or kind.startswith(SKIPPED_CLASSES):
            continue
        label = next((label for label, test, _, _ in rows if test(name)), None)
        if label is None:
            continue
        if at is None:
            unplaced[label] += 1
            continue
        width, height = masters[master]["size"]
        points[label].append((at[0] + width / 2, at[1] + height / 2))
    return points, unplaced


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Centroids of the units' named cells in a placed or routed DEF.")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="extend", nargs="+", help="cell, macro and site LEF files, repeatable")
    parser.add_argument("--lanes", type=int, default=6)
    parser.add_argument("--register-edge-limit", type=float, default=REGISTER_EDGE_LIMIT, metavar="UM")
    parser.add_argument("--pending")
    parser.add_argument("--expect-failures", help="failures that a broken case must show, a key and a pattern a line")
    args = parser.parse_args()

    verdict = Verdict("unit centroids", [LANE_COLUMN, REGISTER_EDGE])
    expect = None
    try:
        expect = read_expected(args.expect_failures) if args.expect_failures else None
        lefs = args.lef or default_lefs()
        missing = [path for path in lefs if not os.path.isfile(path)]
        if missing:
            raise CannotRun(f"no LEF file {missing[0]}")
        masters, sites = read_lefs(lefs)
        design = read_def(args.def_file)
        unknown = sorted({master for _, master, _ in design["components"] if masters.get(master, {}).get("size") is None})
        if unknown:
            raise CannotRun(f"the LEF files lack {', '.join(unknown[:5])}")
        boxes = row_boxes(design, sites)
        core_west = min(box[0] for box in boxes)
        core_east = max(box[2] for box in boxes)
        pins = read_def_pins(args.def_file)["pins"]
        rows = units(args.lanes)
        found, columns = references(design, masters, pins, args.lanes)
        points, unplaced = centroids(design, masters, rows)
        empty = [label for label, cells in points.items() if not cells]
        if empty:
            raise CannotRun(f"no placed named cells in {', '.join(empty)}")
    except (CannotRun, OSError, ValueError) as error:
        verdict.cannot_run(str(error))
        return finish(verdict, args.pending, expect)
    except (IndexError, KeyError) as error:
        verdict.cannot_run(f"a DEF or LEF statement that cannot be parsed ({type(error).__name__}: {error})")
        return finish(verdict, args.pending, expect)

    # TABLE
    print(f"core x {core_west:.2f} to {core_east:.2f} um from {len(boxes)} rows")
    print(f"{'unit':<18} {'cells':>6} {'centroid x, y (um)':>19}  {'reference':<22} {'at x, y (um)':>16} "
          f"{'distance':>9} {'to east edge':>13}")
    centroid = {}
    for label, _, reference, east in rows:
        cells = points[label]
        x = sum(point[0] for point in cells) / len(cells)
        y = sum(point[1] for point in cells) / len(cells)
        centroid[label] = (x, y)
        (ref_x, ref_y), count = found[reference]
        name = f"{reference} ({count})"
        distance = math.hypot(x - ref_x, y - ref_y)
        edge = f" {core_east - x:>13.2f}" if east else ""
        skipped = f"  ({unplaced[label]} unplaced, left out)" if unplaced[label] else ""
        print(f"{label:<18} {len(cells):>6} {x:>9.2f} {y:>9.2f}  {name:<22} {ref_x:>8.2f} {ref_y:>7.2f} "
              f"{distance:>9.2f}{edge}{skipped}")

    # RULES
    for lane, (west, east) in columns.items():
        x = centroid[f"lane {lane}"][0]
        text = f"lane {lane} registers at x = {x:.2f} um, {'inside' if west <= x <= east else 'outside'} " \
               f"its bank column {west:.2f} to {east:.2f} um"
        if west <= x <= east:
            verdict.passed(LANE_COLUMN, text)
        else:
            verdict.fail(LANE_COLUMN, text)

    gap = core_east - centroid["register block"][0]
    text = f"register block centroid {gap:.2f} um from the east core edge at {core_east:.2f} um, " \
           f"the limit is {args.register_edge_limit:.0f} um"
    if abs(gap) > args.register_edge_limit:
        verdict.fail(REGISTER_EDGE, text)
    else:
        verdict.passed(REGISTER_EDGE, text)
    return finish(verdict, args.pending, expect)


def finish(verdict, pending, expect):
    # Verdict matches each expected key once, so a second failure under the same key, such as
    # another lane out of its column, would pass unseen; every failure must match a pattern.
    if expect is not None and not verdict.unrun:
        stray = [f"{key} {text}" for key, texts in verdict.failed.items() for text in texts
                 if not any(key == expected and re.search(pattern, text) for expected, pattern in expect)]
        if stray:
            print(f"unit centroids: the broken case was not caught as expected: unexpected failures: {'; '.join(stray)}")
            return 1
    return verdict.finish(pending, expect)


if __name__ == "__main__":
    sys.exit(main())
