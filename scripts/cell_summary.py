"""Cell, flop, macro and threshold counts of a flat gate netlist, with areas from Liberty."""
import argparse
import collections
import gzip
import json
import re
import sys

FLAVOURS = {"_ASAP7_75t_R": "RVT", "_ASAP7_75t_L": "LVT", "_ASAP7_75t_SL": "SLVT"}
MACROS = ("fakeram",)
SUPPORT = re.compile(r"^(BUF|INV|HB|TIE|TAPCELL|FILLER|DECAP)")
FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_$]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(", re.M)


def liberty_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            cell = None
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def unit_of(name):
    name = name.lstrip("\\")
    head = name.split(".")[0]
    return head if head.startswith("u_") else "(top logic)"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    args = parser.parse_args()

    areas = liberty_areas(args.liberty)
    text = open(args.netlist).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    cells = collections.Counter()
    flops_by_unit = collections.Counter()
    macros_by_unit = collections.Counter()
    for master, name in INSTANCE.findall(body):
        if master in ("module", "input", "output", "wire", "assign", "endmodule"):
            continue
        if master not in areas:
            sys.exit(f"{args.netlist}: cell {master} of {name} has no Liberty area")
        cells[master] += 1
        if FLOP.match(master):
            flops_by_unit[unit_of(name)] += 1
        if master.startswith(MACROS):
            macros_by_unit[unit_of(name)] += 1

    standard = {cell: count for cell, count in cells.items() if not cell.startswith(MACROS)}
    total = sum(standard.values())
    flavour = collections.Counter()
    for cell, count in standard.items():
        flavour[next((name for suffix, name in FLAVOURS.items() if cell.endswith(suffix)), "other")] += count
    summary = {
        "lanes": args.lanes,
        "cells": total,
        "logic_cells": sum(count for cell, count in standard.items() if not SUPPORT.match(cell)),
        "flops": sum(count for cell, count in standard.items() if FLOP.match(cell)),
        "macros": sum(macros_by_unit.values()),
        "cell_area_um2": round(sum(areas[cell] * count for cell, count in standard.items()), 1),
        "macro_area_um2": round(sum(areas[cell] * count for cell, count in cells.items() if cell.startswith(MACROS)), 1),
        "flavours": dict(flavour),
        "slvt_pct": round(100.0 * flavour["SLVT"] / total, 1) if total else 0.0,
        "flops_by_unit": dict(sorted(flops_by_unit.items())),
        "macros_by_unit": dict(sorted(macros_by_unit.items())),
    }
    with open(args.json, "w") as handle:
        json.dump(summary, handle, indent=2)
    print(f"LANES {args.lanes}: {summary['cells']} cells ({summary['logic_cells']} without buffers, inverters and ties), "
          f"{summary['flops']} flops, {summary['macros']} macros, cell area {summary['cell_area_um2']} um2, "
          f"SLVT {summary['slvt_pct']}%")


if __name__ == "__main__":
    main()
