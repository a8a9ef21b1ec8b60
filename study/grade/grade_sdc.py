#!/usr/bin/env python3
import argparse
import os
import re
import sys


class Failed(Exception):
    pass


# CLOCK PLAN
# clk_core is the RF-DAC clock divided by eight, and the feedback lanes are
# frequency-locked to it at half its rate, so both scale with the grade. hclk
# is the fabric's own clock and keeps its period. Shift runs every clock at
# 100 MHz whatever the grade.
SCALED_CLOCKS = ("clk_core", "fbrx_clk0", "fbrx_clk1")
SETUP_UNCERTAINTY = 0.03

KNOWN_COMMANDS = {
    "create_clock", "set_clock_uncertainty", "set_case_analysis", "set_driving_cell", "set_load",
    "set_timing_derate", "source", "set", "set_input_delay", "set_output_delay", "set_max_delay",
    "set_false_path", "for", "lappend", "}",
}


def number(value):
    if abs(value - round(value)) < 1e-9:
        return str(int(round(value)))
    return f"{value:.3f}".rstrip("0").rstrip(".")


def read_number(text, line):
    try:
        return float(text)
    except ValueError:
        raise Failed(f"not a number: {text!r} in {line!r}") from None


def clock_names(text):
    found = re.fullmatch(r"\[get_clocks \{?([^\]}]+)\}?\]", text.strip())
    if not found:
        raise Failed(f"no clock list in {text!r}")
    return found.group(1).split()


# ONE SDC
# Each timing number of the committed SDC is rewritten by the rule of its
# command, and a command without a rule stops the generator, so that a new
# constraint cannot pass unscaled.
def rewrite(lines, scale, func_periods, mode):
    periods = {}
    new_periods = {}
    outside = {}
    written = []
    for line in lines:
        text = line.rstrip("\n")
        stripped = text.strip()
        if not stripped or stripped.startswith("#"):
            written.append(text)
            continue
        command = stripped.split()[0]
        if command not in KNOWN_COMMANDS:
            raise Failed(f"{mode}: no rule for {stripped!r}")

        if command == "create_clock":
            found = re.fullmatch(r"(create_clock -name (\S+) -period )(\S+)( .*)", text)
            if not found:
                raise Failed(f"{mode}: cannot read {text!r}")
            name = found.group(2)
            period = read_number(found.group(3), text)
            periods[name] = period
            new_periods[name] = period * (scale if mode == "func" and name in SCALED_CLOCKS else 1.0)
            text = found.group(1) + number(new_periods[name]) + found.group(4)

        elif command == "set_clock_uncertainty":
            found = re.fullmatch(r"(set_clock_uncertainty -(setup|hold) )(\S+)( (.*))", text)
            if not found:
                raise Failed(f"{mode}: cannot read {text!r}")
            if found.group(2) == "setup":
                target = found.group(5)
                names = list(periods) if target == "[all_clocks]" else clock_names(target)
                shares = {round(read_number(found.group(3), text) / periods[name], 6) for name in names}
                new = {SETUP_UNCERTAINTY * new_periods[name] for name in names}
                if shares != {SETUP_UNCERTAINTY} or len(new) != 1:
                    raise Failed(f"{mode}: setup uncertainty is not 3% of one period in {text!r}")
                text = found.group(1) + number(new.pop()) + found.group(4)

        elif command == "set" and "at_mean_arrival" in stripped:
            found = re.fullmatch(r"set (\S+) \[at_mean_arrival (\S+)\]", stripped)
            if not found:
                raise Failed(f"{mode}: cannot read {text!r}")
            outside[found.group(1)] = found.group(2)

        elif command in ("set_input_delay", "set_output_delay"):
            found = re.fullmatch(r"(\s*set_(?:in|out)put_delay (?:\{\*\}\$(\S+)|-clock (\S+)) -(?:min|max) )(\S+)( .*)", text)
            if not found:
                raise Failed(f"{mode}: cannot read {text!r}")
            clock = found.group(3) or outside.get(found.group(2))
            if clock not in periods:
                raise Failed(f"{mode}: no clock for {text!r}")
            value = read_number(found.group(4), text) * new_periods[clock] / periods[clock]
            text = found.group(1) + number(value) + found.group(5)

        # A crossing bound follows the faster clock that it names. The reset ports'
        # bounds name no clock and keep their value, since no period governs them.
        elif command == "set_max_delay":
            found = re.fullmatch(r"(set_max_delay -ignore_clock_latency )(\S+)( -from (.*?)(?: -to (.*))?)", text)
            if not found:
                raise Failed(f"{mode}: cannot read {text!r}")
            value = read_number(found.group(2), text)
            if found.group(4).startswith("[get_clocks") and found.group(5):
                names = clock_names(found.group(4)) + clock_names(found.group(5))
                old_faster, new_faster = min((func_periods[0][name], func_periods[1][name]) for name in names)
                if abs(value - old_faster) > 1e-6:
                    raise Failed(f"{mode}: crossing bound {number(value)} is not the faster clock's period in {text!r}")
                text = found.group(1) + number(new_faster) + found.group(3)
            elif not found.group(4).startswith("[get_ports"):
                raise Failed(f"{mode}: no rule for {text!r}")

        written.append(text)
    return written, new_periods


def generate(frequency_mhz, func_source, shift_source, folder):
    scale = 1000.0 / frequency_mhz
    with open(func_source) as file:
        func_lines = file.readlines()
    with open(shift_source) as file:
        shift_lines = file.readlines()

    # Shift bounds its crossings as func does, so both take func's periods.
    func_old = {}
    func_new = {}
    for line in func_lines:
        found = re.match(r"create_clock -name (\S+) -period (\S+)", line)
        if found:
            period = read_number(found.group(2), line)
            func_old[found.group(1)] = period
            func_new[found.group(1)] = period * (scale if found.group(1) in SCALED_CLOCKS else 1.0)
    if set(SCALED_CLOCKS) - set(func_old):
        raise Failed(f"{func_source} lacks a clock of {', '.join(SCALED_CLOCKS)}")

    os.makedirs(folder, exist_ok=True)
    for mode, lines, source in (("func", func_lines, func_source), ("shift", shift_lines, shift_source)):
        written, periods = rewrite(lines, scale, (func_old, func_new), mode)
        target = os.path.join(folder, f"{mode}.sdc")
        with open(target + ".new", "w") as file:
            file.write(f"# Generated by study/grade/grade_sdc.py from {source} for clk_core at {number(frequency_mhz)} MHz\n")
            file.write("\n".join(written) + "\n")
        os.replace(target + ".new", target)
        summary = ", ".join(f"{name} {number(period)} ps" for name, period in periods.items())
        print(f"SDC: {target}: {summary}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("frequency", type=float, help="clk_core in MHz")
    parser.add_argument("--func", default="constraints/func.sdc")
    parser.add_argument("--shift", default="constraints/shift.sdc")
    parser.add_argument("--out", required=True, help="folder of the two SDCs")
    arguments = parser.parse_args()
    try:
        generate(arguments.frequency, arguments.func, arguments.shift, arguments.out)
    except (Failed, OSError) as error:
        print(f"FAIL grade SDC: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
