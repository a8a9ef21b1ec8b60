#!/usr/bin/env python3
import argparse
import csv
import sys

from def_pins import read_def_pins

SIDES = ("south", "east", "north", "west")


# EDGE ORDER
# Counter-clockwise from the south-west corner: the south edge west to east,
# the east edge south to north, the north edge east to west and the west edge
# north to south. Supply pins cover the top of the block and come last.
def edge_key(pin):
    side = pin["side"]
    if side not in SIDES:
        return (len(SIDES), 0.0, pin["name"])
    direction = 1 if side in ("south", "east") else -1
    return (SIDES.index(side), direction * pin["position"], pin["name"])


def main():
    parser = argparse.ArgumentParser(description="Writes the pin order of a DEF as a table.")
    parser.add_argument("def_file")
    parser.add_argument("table")
    args = parser.parse_args()

    design = read_def_pins(args.def_file)
    pins = sorted(design["pins"].values(), key=edge_key)
    with open(args.table, "w", newline="") as file:
        writer = csv.writer(file, lineterminator="\n")
        writer.writerow(["order", "name", "direction", "side", "layer", "position_um"])
        for order, pin in enumerate(pins, 1):
            position = "" if pin["position"] is None else f"{pin['position']:.3f}"
            writer.writerow([order, pin["name"], pin["direction"].lower(), pin["side"], pin["layer"], position])

    counts = {side: sum(1 for pin in pins if pin["side"] == side) for side in SIDES + ("top",)}
    print("PINS: " + ", ".join(f"{count} {side}" for side, count in counts.items()) + f", {len(pins)} in all")
    return 0


if __name__ == "__main__":
    sys.exit(main())
