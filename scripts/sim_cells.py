#!/usr/bin/env python3
import argparse
import os
import re
import sys

GROUPS = ["INVBUF_RVT_TT_201020", "SIMPLE_RVT_TT_201020", "AO_RVT_TT_201020", "OA_RVT_TT_201020", "SEQ_RVT_TT_220101"]
FLAVOURS = ["R", "L", "SL"]


def main():
    parser = argparse.ArgumentParser(description="Writes run-time copies of the kit's cell models for gate-level simulation.")
    parser.add_argument("folder")
    args = parser.parse_args()

    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        print("FAIL cells: FLOW_HOME is not set")
        return 1
    source = os.path.join(flow_home, "platforms", "asap7", "verilog", "stdcell")
    os.makedirs(args.folder, exist_ok=True)

    # The kit models only the RVT cells. The LVT and SLVT cells have the same
    # function and pins, so each flavour gets a copy with its own cell names.
    paths = []
    for group in GROUPS:
        path = os.path.join(source, f"asap7sc7p5t_{group}.v")
        if not os.path.isfile(path):
            print(f"FAIL cells: no model file {path}")
            return 1
        with open(path) as file:
            text = file.read()
        for flavour in FLAVOURS:
            copy = re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text)
            target = os.path.join(args.folder, f"asap7_{flavour}_{group.split('_')[0]}.v")
            with open(target, "w") as file:
                file.write(copy)
            paths.append(os.path.abspath(target))

    with open(os.path.join(args.folder, "cells.f"), "w") as file:
        file.write("\n".join(paths) + "\n")
    print(f"cells: {len(paths)} model files in {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
