#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

from netlist import read_netlist
from project_check import CannotRun, Verdict, read_expected

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")    # no function, so not counted
NAMES = {"R": "RVT", "L": "LVT", "SL": "SLVT"}


def masters_of_def(path):
    masters = []
    with open(path) as file:
        inside = False
        for line in file:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                return masters
            elif inside and line.lstrip().startswith("- "):
                words = line.split()
                if len(words) < 3:
                    raise CannotRun(f"unparsed component in {path}: {line.strip()}")
                masters.append(words[2])
    raise CannotRun(f"{path} has no complete COMPONENTS section")


def main():
    parser = argparse.ArgumentParser(description="Share of SLVT cells among the standard cells of a netlist or DEF.")
    parser.add_argument("design", help="a Verilog netlist or a DEF")
    parser.add_argument("--limit", type=float, default=28.0, help="largest SLVT share, in percent of cells")
    parser.add_argument("--pending")
    parser.add_argument("--expect", help="failures that a broken case must show")
    args = parser.parse_args()

    verdict = Verdict("SLVT share", ["slvt_share"])
    expect = None
    try:
        expect = read_expected(args.expect) if args.expect else None
        if args.design.endswith(".def"):
            masters = masters_of_def(args.design)
        else:
            masters = [master for _, master, _ in read_netlist(args.design, "mce")[0]]
    except (CannotRun, OSError) as error:
        verdict.cannot_run(str(error))
        return verdict.finish(args.pending, expect)

    flavours = Counter()
    physical = 0
    macros = Counter()
    for master in masters:
        match = FLAVOUR.search(master)
        if match is None:
            macros[master] += 1
        elif PHYSICAL.match(master):
            physical += 1
        else:
            flavours[match.group(1)] += 1
    cells = sum(flavours.values())
    if cells == 0:
        verdict.cannot_run(f"{args.design} holds no standard cells")
        return verdict.finish(args.pending, expect)

    print(f"{'flavour':<8} {'cells':>8} {'share':>7}")
    for flavour in ("R", "L", "SL"):
        print(f"{NAMES[flavour]:<8} {flavours[flavour]:>8} {100 * flavours[flavour] / cells:>6.1f}%")
    print(f"{'all':<8} {cells:>8}")
    print(f"not counted: {physical} tap, fill and decap cells, "
          f"{sum(macros.values())} macros ({', '.join(f'{count} {name}' for name, count in sorted(macros.items())) or 'none'})")

    share = 100 * flavours["SL"] / cells
    text = f"{share:.1f}% of {cells} cells are SLVT ({flavours['SL']}), the limit is {args.limit:.0f}%"
    if share > args.limit:
        verdict.fail("slvt_share", text)
    else:
        verdict.passed("slvt_share", text)
    return verdict.finish(args.pending, expect)


if __name__ == "__main__":
    sys.exit(main())
