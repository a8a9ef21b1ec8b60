#!/usr/bin/env python3
import argparse
import re
import sys

from project_check import CannotRun, Verdict, read_expected

# The workload test counts core clock edges from one code word to the first non-zero drive word
FIGURE = re.compile(r"^\s*FIGURE latency_cycles (-?\d+)\s*$")


def read_latency(path):
    with open(path) as file:
        values = {int(match.group(1)) for line in file for match in [FIGURE.match(line)] if match}
    if not values:
        raise CannotRun(f"{path} prints no FIGURE latency_cycles")
    if len(values) > 1:
        raise CannotRun(f"{path} prints several latencies: {sorted(values)}")
    return values.pop()


def main():
    parser = argparse.ArgumentParser(description="Code pin to drive pin latency of the bench's workload runs.")
    parser.add_argument("logs", nargs="+", help="LABEL=LOG, one for each run")
    parser.add_argument("--limit", type=int, default=4, help="most core cycles from code pin to drive pin")
    parser.add_argument("--pending")
    parser.add_argument("--expect", help="failures that a broken case must show")
    args = parser.parse_args()

    verdict = Verdict("code-to-drive latency", ["code_to_drive_latency"])
    expect = None
    try:
        expect = read_expected(args.expect) if args.expect else None
        figures = []
        for item in args.logs:
            label, _, path = item.partition("=")
            if not path:
                raise CannotRun(f"'{item}' is not LABEL=LOG")
            figures.append((label, path, read_latency(path)))
    except (CannotRun, OSError) as error:
        verdict.cannot_run(str(error))
        return verdict.finish(args.pending, expect)

    for label, path, cycles in figures:
        print(f"{label:<10} {cycles} cycles  ({path})")
    worst = max(cycles for _, _, cycles in figures)
    runs = ", ".join(f"{label} {cycles}" for label, _, cycles in figures)
    if worst > args.limit or worst < 0:
        verdict.fail("code_to_drive_latency", f"code pin to drive pin takes {worst} cycles ({runs}), "
                     f"the limit is {args.limit}" + (" (no drive seen)" if worst < 0 else ""))
    else:
        verdict.passed("code_to_drive_latency", f"code pin to drive pin takes {worst} cycles ({runs}), "
                       f"the limit is {args.limit}")
    return verdict.finish(args.pending, expect)


if __name__ == "__main__":
    sys.exit(main())
