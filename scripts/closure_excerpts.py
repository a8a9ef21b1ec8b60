#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys


class Failed(Exception):
    pass


# PATH REPORTS
# Each path of a full report with the clock expanded: a header, the launch
# clock down to the startpoint, the data path, and the capture clock.

def read_paths(path, scale=1.0):
    if not os.path.exists(path):
        raise Failed(f"{path} is missing")
    with open(path) as file:
        text = file.read()
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not blocks:
        raise Failed(f"{path} holds no path")
    return [read_path(block, path, scale) for block in blocks]


def read_path(block, source, scale):
    lines = block.splitlines()
    start = re.match(r"Startpoint: (\S+)", lines[0]).group(1)
    end = re.search(r"^Endpoint: (\S+)", block, re.M)
    group = re.search(r"^Path Group: (\S+)", block, re.M)
    slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", block, re.M)
    arrival = re.search(r"^\s*(-?\d+\.\d+)\s+data arrival time", block, re.M)
    if not (end and group and slack and arrival):
        raise Failed(f"{source}: a path from {start} cannot be read")

    # The data path begins at the startpoint itself: a register's clock pin,
    # or an input port after its external delay.
    rows = []
    for line in lines:
        if "data arrival time" in line:
            break
        row = re.match(r"^\s*(?:(\d+)\s+(-?\d+\.\d+)\s+)?(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+([\^v])\s+(\S+)", line)
        if row:
            rows.append({"output": row.group(1) is not None, "delay": float(row.group(4)),
                         "time": float(row.group(5)), "pin": row.group(7)})
    begin = None
    for index, row in enumerate(rows):
        if row["pin"] == start or row["pin"].startswith(start + "/"):
            begin = index
            break
    if begin is None:
        raise Failed(f"{source}: the startpoint {start} is not on its own path")
    first = rows[begin]
    launch = first["time"] - (first["delay"] if first["output"] else 0.0)
    data = rows[begin + 1:] if not first["output"] else rows[begin:]
    cells = sum(1 for row in data if row["output"])
    wire = sum(row["delay"] for row in data if not row["output"])
    total = float(arrival.group(1)) - launch
    return {"start": start, "end": end.group(1), "group": group.group(1), "slack": scale * float(slack.group(1)),
            "cells": cells, "data_ns": scale * total, "wire_ns": scale * wire,
            "from_pin": first["pin"], "to_pin": rows[-1]["pin"]}


def worst_by_group(paths):
    worst = {}
    for path in paths:
        if path["group"] not in worst or path["slack"] < worst[path["group"]]["slack"]:
            worst[path["group"]] = path
    return worst


# WORST PATHS OF THE SIGN-OFF RUN
MODES = ("func", "shift")
CORNERS = ("SS", "FF", "TT")


def worst_paths(root):
    chosen = {}
    for mode in MODES:
        setup = worst_by_group(read_paths(os.path.join(root, "timing", mode, "SS", "setup.rpt")))
        for group, path in setup.items():
            chosen[(mode, group, "SS", "max")] = path
        for corner in ("FF", "TT"):
            hold = worst_by_group(read_paths(os.path.join(root, "timing", mode, corner, "hold.rpt")))
            for group in sorted(set(hold) - set(setup)):
                raise Failed(f"{mode} {corner}: hold group {group} has no setup path at SS")
            for group, path in hold.items():
                chosen[(mode, group, corner, "min")] = path
    return chosen


def write_lists(root, folder):
    os.makedirs(folder, exist_ok=True)
    chosen = worst_paths(root)
    for mode in MODES:
        for corner in CORNERS:
            with open(os.path.join(folder, f"{mode}_{corner}.list"), "w") as file:
                for (path_mode, group, path_corner, side), path in sorted(chosen.items()):
                    if (path_mode, path_corner) == (mode, corner):
                        file.write(f"{side} {path['from_pin']} {path['to_pin']}\n")


# RECORD TEXT
def read_sessions(folder):
    again = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(folder, f"{mode}_{corner}.paths")
            if not os.path.exists(path):
                raise Failed(f"{path} is missing")
            with open(path) as file:
                text = file.read()
            for block in re.split(r"^PATH ", text, flags=re.M)[1:]:
                header, _, body = block.partition("\n")
                side, start, end = header.split()
                paths = read_paths_text(body, path)
                again[(mode, corner, side, start, end)] = paths[0]
    return again


def read_paths_text(text, source):
    blocks = [block for block in re.split(r"\n(?=Startpoint: )", text) if block.startswith("Startpoint: ")]
    if not blocks:
        raise Failed(f"{source}: a listed path was not found again")
    return [read_path(block, source, 0.001) for block in blocks]


def record(root, folder, clock_report):
    with open(os.path.join(root, "report.json")) as file:
        report = json.load(file)
    checks = report["checks"]
    print(f"Sign-off {report['version']}, verdict {report['verdict']}, on these inputs:")
    print()
    layout = sorted(name for name in report["inputs"] if name.endswith((".def", ".gds", ".synth.v")))
    if not layout:
        raise Failed("the run's inputs hold no DEF, GDS or synthesized netlist")
    for name in layout:
        print(f"- ``{name}`` sha256 ``{report['inputs'][name][:16]}``")
    print()

    # WORST PATH OF EACH GROUP
    chosen = worst_paths(root)
    again = read_sessions(folder)
    largest = 0.0
    largest_path = None
    for mode in MODES:
        print(f"Mode ``{mode}``:")
        print()
        print(".. code-block:: text")
        print()
        print("   group         corner check  slack  cells  data  wire  startpoint -> endpoint")
        print("                                (ps)         (ps)")
        groups = sorted({group for (path_mode, group, _, _) in chosen if path_mode == mode})
        for group in groups:
            for corner, side in (("SS", "max"), ("FF", "min"), ("TT", "min")):
                path = chosen.get((mode, group, corner, side))
                check = "setup" if side == "max" else "hold"
                if path is None:
                    print(f"   {group:<13} {corner:<6} {check:<5}  none  (no {check} path in this group)")
                    continue
                key = (mode, corner, side, path["from_pin"], path["to_pin"])
                if key not in again:
                    raise Failed(f"{mode} {corner}: path {path['from_pin']} -> {path['to_pin']} was not timed again")
                timed = again[key]
                difference = abs(timed["slack"] - path["slack"])
                if largest_path is None or difference > largest:
                    largest = difference
                    largest_path = f"{mode} {corner} {group}, {path['start']} -> {path['end']}"
                share = 100.0 * timed["wire_ns"] / timed["data_ns"] if timed["data_ns"] > 0 else 0.0
                print(f"   {group:<13} {corner:<6} {check:<5} {1000 * path['slack']:6.1f}  {timed['cells']:4d}"
                      f"  {1000 * timed['data_ns']:5.0f}  {share:3.1f}%  {path['start']} -> {path['end']}")
        print()
    print(f"Largest slack difference between sign-off and the session that timed the paths again: "
          f"{1000 * largest:.1f} ps ({largest_path}).")
    print()

    # CROSSING BOUNDS, CLOCKS, IR
    print("Sign-off items:")
    print()
    print(".. code-block:: text")
    print()
    wanted = [("slack", r"^(setup|hold|recovery|removal)/func/(SS|FF)$"),
              ("clocks", r"^(slew|port_skew)/func/SS|^slew/"),
              ("ir", r"^drop/")]
    for check, pattern in wanted:
        if check not in checks:
            raise Failed(f"report.json has no check {check}")
        items = [item for item in checks[check]["items"] if re.search(pattern, item["name"])]
        if not items:
            raise Failed(f"report.json: check {check} has no item like {pattern}")
        for item in items:
            print(f"   {check}: {item['name']}: {item['text']}")
    print()

    print("Worst clock-pin slew of each tree (per-lane skew report, the flow's extraction):")
    print()
    print(".. code-block:: text")
    print()
    with open(clock_report) as file:
        text = file.read()
    found = 0
    for section in re.split(r"\n(?=mode )", text):
        mode = re.match(r"mode (\S+)", section)
        corner = re.search(r"^corner (\S+),", section, re.M)
        if not (mode and corner):
            continue
        slews = []
        for line in section.splitlines():
            row = re.match(r"^(clk_core|fbrx_clk0|fbrx_clk1|hclk)\s+\d+\s.*\s(\d+\.\d+)$", line)
            if row:
                slews.append(f"{row.group(1)} {row.group(2)}")
        if len(slews) != 4:
            raise Failed(f"{clock_report}: {mode.group(1)} {corner.group(1)} gives {len(slews)} clock slews, not 4")
        found += 1
        print(f"   {mode.group(1):<6} {corner.group(1):<3} " + ", ".join(slews) + " ps")
    if found != 6:
        raise Failed(f"{clock_report} holds {found} corners and modes, not 6")
    print()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("lists", "record"))
    parser.add_argument("--signoff", required=True, help="folder of a whole sign-off run")
    parser.add_argument("--work", required=True, help="folder of the path lists and the sessions' reports")
    parser.add_argument("--clock-report", help="the per-lane skew report, for each tree's clock slew")
    arguments = parser.parse_args()
    try:
        if arguments.action == "lists":
            write_lists(arguments.signoff, arguments.work)
        else:
            if not arguments.clock_report:
                raise Failed("record needs --clock-report")
            record(arguments.signoff, arguments.work, arguments.clock_report)
    except (Failed, OSError, KeyError, ValueError) as error:
        print(f"FAIL closure excerpts: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
