"""Idle state of the clock gates and macros, from the idle-power check's activity of the final netlist.

The specification (section Clock gates, scan, floorplan and power) gives each unit branch a clock
gate that opens only while its unit has work or is in reset, so that a muted block with the solver
paused stops every branch but the trunk. Over the bench's idle window, then, no clock gate of the
netlist may pass an edge and no macro may be enabled. The check reads the activity that the
idle-power check wrote for that window (its SAIF, with each cell's pins) and the netlist that it ran,
and fails where a gate's output or a macro's enable is ever high, or where any of them has no
activity to read.
"""
import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlist import read_netlist  # noqa: E402
from project_check import CannotRun, Verdict, read_expected  # noqa: E402

SCOPE = ["TOP", "mce_tb", "dut"]
WATCHED = (("clock gate", re.compile(r"^ICG"), "GCLK"), ("macro", re.compile(r"^fakeram"), "ce_in"))
PIN = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)$")
OPEN = re.compile(r"^\((INSTANCE|NET)\b ?(\S*)$")
HEADER = re.compile(r"^\((TIMESCALE|DURATION) (.+?)\)$")


def read_cells(path, top_scope):
    """Each cell's pins under the scope, as {instance: {pin: (T0, T1, TZ, TX, TB, TC)}}, and the duration."""
    try:
        with open(path) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise CannotRun(f"cannot read {path}: {error.strerror}")
    header = {}
    stack = []
    cells = {}
    for number, raw in enumerate(lines, 1):
        line = raw.strip()
        if not line or line in ("(SAIFILE",) or line.startswith("(SAIFVERSION") or line.startswith("(DIRECTION") \
                or line.startswith("(DIVIDER"):
            continue
        match = HEADER.match(line)
        if match:
            header[match.group(1)] = match.group(2)
            continue
        match = OPEN.match(line)
        if match:
            stack.append((match.group(1), match.group(2)))
            continue
        if line == ")":
            if not stack:
                if number == len(lines) or all(not rest.strip() for rest in lines[number:]):
                    continue
                raise CannotRun(f"{path}:{number}: a closing parenthesis with nothing open")
            stack.pop()
            continue
        match = PIN.match(line)
        if match and stack and stack[-1][0] == "NET":
            instances = [name for kind, name in stack if kind == "INSTANCE"]
            if instances[:len(top_scope)] == top_scope and len(instances) == len(top_scope) + 1:
                pin = match.group(1).replace("\\", "")
                cells.setdefault(instances[-1], {})[pin] = tuple(int(value) for value in match.groups()[1:])
            continue
        raise CannotRun(f"{path}:{number}: unparsed line: {line[:100]}")
    if stack:
        raise CannotRun(f"{path}: {len(stack)} sections are not closed")
    if "DURATION" not in header:
        raise CannotRun(f"{path} gives no duration")
    return cells, int(header["DURATION"]), header.get("TIMESCALE", "?")


def judge(args):
    verdict = Verdict("idle gates", ["idle_gates"])
    expect = None
    try:
        expect = read_expected(args.expect) if args.expect else None
        instances, _ = read_netlist(args.netlist, args.top)
        cells, duration, timescale = read_cells(args.saif, SCOPE)
        if duration <= 0:
            raise CannotRun(f"{args.saif} lasts {duration} ticks")
        watched = []
        for label, master, pin in WATCHED:
            found = [(name, cell) for name, cell, _ in instances if master.match(cell)]
            if not found:
                raise CannotRun(f"{args.netlist} has no {label} ({master.pattern}) to watch")
            for name, cell in found:
                if name not in cells:
                    raise CannotRun(f"{args.saif} holds no activity of {label} {name} ({cell})")
                if pin not in cells[name]:
                    raise CannotRun(f"{args.saif} holds no activity of pin {pin} of {label} {name}")
                watched.append((label, name, pin, cells[name][pin]))
    except CannotRun as error:
        verdict.cannot_run(str(error))
        return verdict.finish(args.pending, expect)

    lines = [f"idle window: {duration:,} ticks of {timescale}, activity {args.saif}", "",
             f"{'kind':<11} {'instance':<56} {'pin':<6} {'high':>12} {'toggles':>8}"]
    offenders = []
    for label, name, pin, (t0, t1, tz, tx, tb, tc) in watched:
        lines.append(f"{label:<11} {name:<56} {pin:<6} {t1:>12,} {tc:>8,}")
        if t1 or tc or tz or tx or t0 != duration:
            offenders.append(f"{label} {name} {pin}: high for {t1:,} ticks, {tc:,} toggles"
                             + (f", unknown or floating for {tx + tz:,} ticks" if tx or tz else ""))
    gates = sum(1 for item in watched if item[0] == "clock gate")
    macros = len(watched) - gates
    lines.append("")
    lines.append(f"{gates} clock gates and {macros} macros watched, {len(offenders)} not idle")
    for line in lines:
        print(line)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as file:
            file.write("\n".join(lines) + "\n")
    for text in offenders:
        verdict.fail("idle_gates", text)
    if not offenders:
        verdict.passed("idle_gates", f"none of the {gates} clock gates passed an edge and none of the {macros} macros "
                                     f"was enabled over the idle window ({duration:,} ticks of {timescale})")
    return verdict.finish(args.pending, expect)


def main():
    parser = argparse.ArgumentParser(description="Clock gates closed and macros disabled over the idle window.")
    parser.add_argument("--netlist", required=True, help="the netlist that the idle run simulated")
    parser.add_argument("--top", default="mce")
    parser.add_argument("--saif", required=True, help="the idle window's activity, with each cell's pins")
    parser.add_argument("--report")
    parser.add_argument("--pending")
    parser.add_argument("--expect", help="a broken case's expected failures")
    args = parser.parse_args()
    return judge(args)


if __name__ == "__main__":
    sys.exit(main())
