#!/usr/bin/env python3
import argparse
import concurrent.futures
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time

from netlist import read_netlist
from project_check import CannotRun, Verdict, read_expected

LIMIT_PERCENT = 15.0       # idle standard-cell power, in percent of the full load's
MIN_ANNOTATED = 0.95       # share of pins that must take their activity from the SAIF
MAX_UNEXTRACTED = 0.01     # share of nets that may lack parasitics
MARGIN_NS = 1000           # a run goes this far past the window, so that the bench prints the window's end
WORKLOAD = "+test=workload"
IDLE = "+test=idle"


NET = re.compile(r"^\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TZ (\d+)\) \(TX (\d+)\) \(TB (\d+)\) \(TC (\d+)\)\)\s*$")
INSTANCE = re.compile(r"^\s*\(INSTANCE (\S+)\s*$")
FAILURE = re.compile(r"BENCH FAIL|%Error|Assertion failed|\$error")


# BENCH

def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for block in iter(lambda: file.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def file_list(path, bench, models, design_files, cells):
    with open(path, "w") as file:
        for folder in bench.get("inc", []):
            file.write(f"+incdir+{os.path.abspath(folder)}\n")
        # The bench comes first, so that the cell models' timescale does not carry over to it.
        for source in bench["files"] + models + design_files:
            file.write(os.path.abspath(source) + "\n")
        file.write(f"-f {os.path.abspath(cells)}\n")


def write_bench(args):
    verdict = Verdict("idle power", [])
    try:
        with open(args.design) as file:
            design = json.load(file)
        bench = design["bench"]
        inputs = [args.netlist, args.spef, args.cells, args.harness] + args.model + design["files"] + bench["files"]
        missing = [path for path in inputs if not os.path.isfile(path)]
        if missing:
            raise CannotRun(f"no file {missing[0]}")
        for folder in ("inputs", "rtl", "netlist", "runs"):
            shutil.rmtree(os.path.join(args.out, folder), ignore_errors=True)
        for name in ("activity.json", "workload.saif", "idle.saif"):
            if os.path.exists(os.path.join(args.out, name)):
                os.remove(os.path.join(args.out, name))
        os.makedirs(os.path.join(args.out, "inputs"))

        # The runs take an hour, and the flow may write a new layout meanwhile.
        netlist = os.path.join(args.out, "inputs", "mce.v")
        spef = os.path.join(args.out, "inputs", "mce.spef")
        shutil.copyfile(args.netlist, netlist)
        shutil.copyfile(args.spef, spef)
        file_list(os.path.join(args.out, "rtl.f"), bench, args.model, design["files"], args.cells)
        file_list(os.path.join(args.out, "netlist.f"), bench, args.model, [netlist], args.cells)
        with open(os.path.join(args.out, "harness.cpp"), "w") as file:
            with open(args.harness) as template:
                file.write(template.read().replace("@TOP@", bench["top"]).replace("@DUT@", "dut"))
        with open(os.path.join(args.out, "inputs.json"), "w") as file:
            json.dump({"netlist": args.netlist, "netlist_sha256": sha256(netlist),
                       "spef": args.spef, "spef_sha256": sha256(spef)}, file, indent=1)
    except (CannotRun, OSError, KeyError, ValueError) as error:
        verdict.cannot_run(str(error))
        return verdict.finish()
    print(f"idle power: {args.netlist} and {args.spef} copied to {args.out}/inputs, "
          f"benches of the RTL and the netlist written in {args.out}")
    return 0


# ACTIVITY

def run_bench(binary, words, log, seconds):
    start = time.time()
    with open(log, "w") as file:
        try:
            status = subprocess.run([binary] + words, stdout=file, stderr=subprocess.STDOUT, timeout=seconds).returncode
        except subprocess.TimeoutExpired:
            status = None
    with open(log) as file:
        lines = [line.rstrip() for line in file]
    return status, lines, time.time() - start


def figure(lines, name):
    values = [int(match.group(1)) for line in lines for match in [re.fullmatch(rf"FIGURE {name} (-?\d+)", line.strip())] if match]
    return values[-1] if values else None


def harness_value(lines, word):
    values = [int(line.split()[2]) for line in lines if line.startswith(f"HARNESS {word} ")]
    return values[-1] if values else None


def read_windows(binary, runs, period, folder, seconds):
    """The bench's windows, from full runs of the RTL."""
    names = {WORKLOAD: ("power_from_ns", "power_to_ns"), IDLE: ("idle_from_ns", "idle_to_ns")}
    windows = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=len(runs)) as pool:
        jobs = {run: pool.submit(run_bench, binary, run.split() + [f"+period_ns={period}"],
                                 os.path.join(folder, f"rtl-{run.lstrip('+').replace('=', '-')}.log"), seconds)
                for run in runs}
        for run, job in jobs.items():
            status, lines, _ = job.result()
            if status is None:
                raise CannotRun(f"the RTL run {run} did not end within {seconds} s")
            printed = [line for line in lines if line.strip() and not line.startswith(("HARNESS ", "- "))]
            if status != 0 or not printed or printed[-1].strip() != "BENCH PASS":
                raise CannotRun(f"the RTL run {run} does not pass (exit {status}, last line "
                                f"'{printed[-1].strip() if printed else ''}')")
            edges = [figure(lines, name) for name in names[run]]
            if None in edges:
                raise CannotRun(f"the RTL run {run} printed no FIGURE {names[run][edges.index(None)]}")
            if edges[1] <= edges[0]:
                raise CannotRun(f"the RTL run {run} gives an empty window, {edges[0]} to {edges[1]} ns")
            windows[run] = {"from_ns": edges[0], "to_ns": edges[1], "figures": names[run]}
    return windows


def plan_slices(window, count, length, span_ns=0):
    """Slices of a window: the whole of it in COUNT pieces, or COUNT samples of LENGTH spread over its
    first SPAN_NS (all of it for 0)."""
    start, end = window["from_ns"], window["to_ns"]
    span = end - start
    if length <= 0 or count * length >= span:
        edges = [start + span * k // count for k in range(count + 1)]
        return [(edges[k], edges[k + 1]) for k in range(count)]
    if 0 < span_ns < span:
        span = max(span_ns, count * length)
    slices = []
    for k in range(count):
        middle = start + span * (2 * k + 1) // (2 * count)
        slices.append((middle - length // 2, middle - length // 2 + length))
    return slices


def read_saif(path):
    with open(path) as file:
        text = file.read().splitlines()
    header = {}
    scopes = []
    nets = {}
    for line in text:
        match = NET.match(line)
        if match:
            nets[match.group(1)] = [int(value) for value in match.groups()[1:]]
            continue
        match = INSTANCE.match(line)
        if match:
            scopes.append(match.group(1))
            continue
        match = re.match(r"^\((TIMESCALE|DURATION) (.+?)\)$", line.strip())
        if match:
            header[match.group(1)] = match.group(2)
    return header, scopes, nets


def slice_activity(job, ticks_per_ns, scope):
    """Nets of one slice over its own window, without the writer's count from time zero."""
    header, scopes, nets = read_saif(job["saif"])
    match = re.fullmatch(r"(1|10|100)\s*(fs|ps)", header.get("TIMESCALE", ""))
    if match is None or int(match.group(1)) * {"fs": 1, "ps": 1000}[match.group(2)] * ticks_per_ns != 1000000:
        raise CannotRun(f"{job['saif']} has the timescale {header.get('TIMESCALE')}, the run {ticks_per_ns} ticks a ns")
    _, start_scopes, start_nets = read_saif(job["saif"] + ".start")
    if scopes != scope or start_scopes != scope:
        raise CannotRun(f"{job['saif']} holds the scopes {'/'.join(scopes)}, not {'/'.join(scope)} alone")
    if not nets or set(nets) != set(start_nets):
        raise CannotRun(f"{job['saif']} and its start file do not hold the same nets")
    open_tick, close_tick = job["open_tick"], job["close_tick"]
    if int(header.get("DURATION", -1)) != close_tick:
        raise CannotRun(f"{job['saif']} lasts {header.get('DURATION')} ticks, the run closed it at {close_tick}")
    window = close_tick - open_tick
    corrected = {}
    for name, (t0, t1, tz, tx, tb, tc) in nets.items():
        t0 -= open_tick
        tc -= start_nets[name][5]
        if t0 < 0 or tc < 0 or t0 + t1 + tz + tx != window:
            raise CannotRun(f"{job['saif']}: the times of {name} do not add up to the window")
        corrected[name] = [t0, t1, tz, tx, tb, tc]
    return header["TIMESCALE"], window, corrected


def cell_pins(instances):
    """Each connected pin of the netlist's cells as (instance, pin, net), bus pins one bit at a time."""
    for name, _, pins in instances:
        for pin, net in pins.items():
            if net.startswith("{"):
                bits = [bit.strip() for bit in net.strip("{} \n").split(",")]
                for k, bit in enumerate(bits):
                    yield name, f"{pin}[{len(bits) - 1 - k}]", bit
            elif net:
                yield name, pin, net


def escaped(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def write_saif(path, timescale, duration, nets, instances, scope):
    """Nets of the top, which annotate its ports, and each cell's pins with the activity of their nets."""
    plain = {name.replace("\\", ""): values for name, values in nets.items()}
    cells = {}
    unmatched = 0
    for instance, pin, net in cell_pins(instances):
        values = plain.get(net)
        if values is None:
            unmatched += 1
            continue
        cells.setdefault(instance, []).append((pin, values))
    indent = " " * len(scope)
    with open(path, "w") as file:
        file.write(f'(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DIVIDER / )\n'
                   f"(TIMESCALE {timescale})\n(DURATION {duration})\n")
        for depth, name in enumerate(scope):
            file.write(" " * depth + f"(INSTANCE {name}\n")
        file.write(indent + "(NET\n")
        for name, values in nets.items():
            file.write(indent + f" ({name} {counts(values)})\n")
        file.write(indent + ")\n")
        for instance, pins in cells.items():
            file.write(indent + f"(INSTANCE {instance}\n" + indent + " (NET\n")
            for pin, values in pins:
                file.write(indent + f"  ({escaped(pin)} {counts(values)})\n")
            file.write(indent + " )\n" + indent + ")\n")
        for depth in reversed(range(len(scope))):
            file.write(" " * depth + ")\n")
        file.write(")\n")
    return unmatched


def counts(values):
    t0, t1, tz, tx, tb, tc = values
    return f"(T0 {t0}) (T1 {t1}) (TZ {tz}) (TX {tx}) (TB {tb}) (TC {tc})"


def check_job(job, status, lines, windows):
    run = job["run"]
    where = f"the netlist run {job['name']} (see {job['log']})"
    if status is None:
        raise CannotRun(f"{where} did not end within its time limit")
    if status != 0:
        raise CannotRun(f"{where} exited with {status}")
    failures = [line.strip() for line in lines if FAILURE.search(line)]
    if failures:
        raise CannotRun(f"{where} failed: {failures[0][:160]}")
    job["open_tick"] = harness_value(lines, "OPEN")
    job["close_tick"] = harness_value(lines, "CLOSE")
    if job["open_tick"] is None or job["close_tick"] is None:
        raise CannotRun(f"{where} ended before its window closed")
    if any(line.startswith("HARNESS CLOSE") and "end of the run" in line for line in lines):
        raise CannotRun(f"{where} ended inside its window")
    if job["check_figures"]:
        for name, key in zip(windows[run]["figures"], ("from_ns", "to_ns")):
            value = figure(lines, name)
            if value != windows[run][key]:
                raise CannotRun(f"{where} printed FIGURE {name} {value}, the RTL run {windows[run][key]}")


def record_activity(args):
    verdict = Verdict("idle power", [])
    try:
        with open(args.design) as file:
            design = json.load(file)
        plusargs = design["bench"]["plusargs"]
        for run in (WORKLOAD, IDLE):
            if run not in plusargs:
                raise CannotRun(f"the bench has no run {run}")
        period = design["clocks"][0]["period_ns"]
        scope = ["TOP", design["bench"]["top"], "dut"]
        rtl = os.path.join(args.out, "rtl", "bench")
        netlist = os.path.join(args.out, "netlist", "bench")
        for binary in (rtl, netlist):
            if not os.access(binary, os.X_OK):
                raise CannotRun(f"no bench {binary}")
        runs = os.path.join(args.out, "runs")
        os.makedirs(runs, exist_ok=True)

        start = time.time()
        windows = read_windows(rtl, [WORKLOAD, IDLE], period, runs, args.seconds)
        for run, window in windows.items():
            print(f"idle power: {run} window {window['from_ns']} to {window['to_ns']} ns on the RTL")

        # The idle window is taken whole, the workload's in slices, each of them a run of its own.
        jobs = []
        for run, count, length, span in ((WORKLOAD, args.slices, args.slice_ns, args.span_ns), (IDLE, 1, 0, 0)):
            slices = plan_slices(windows[run], count, length, span)
            for index, (first, last) in enumerate(slices):
                name = f"{run.split('=')[-1]}-{index}"
                # A slice that ends the window runs on past it, to hold the netlist's printed window to the RTL's.
                check_figures = index == len(slices) - 1 and last == windows[run]["to_ns"]
                stop = windows[run]["to_ns"] + MARGIN_NS if check_figures else last
                jobs.append({"run": run, "name": name, "from_ns": first, "to_ns": last, "stop_ns": stop,
                             "check_figures": check_figures, "saif": os.path.join(runs, f"{name}.saif"),
                             "log": os.path.join(runs, f"{name}.log")})

        with concurrent.futures.ThreadPoolExecutor(max_workers=args.workers) as pool:
            futures = {}
            for job in jobs:
                words = job["run"].split() + [f"+period_ns={period}", f"+activity_file={job['saif']}",
                                              f"+activity_from_ns={job['from_ns']}", f"+activity_to_ns={job['to_ns']}",
                                              f"+stop_ns={job['stop_ns']}"]
                futures[job["name"]] = pool.submit(run_bench, netlist, words, job["log"], args.seconds)
            results = {name: future.result() for name, future in futures.items()}

        ticks_per_ns = None
        for job in jobs:
            status, lines, seconds = results[job["name"]]
            job["seconds"] = round(seconds)
            check_job(job, status, lines, windows)
            ticks_per_ns = harness_value(lines, "TICKS_PER_NS")

        instances, _ = read_netlist(os.path.join(args.out, "inputs", "mce.v"), "mce")
        summary = {"windows": windows, "slices": [], "runs": {}}
        for run, label in ((WORKLOAD, "workload"), (IDLE, "idle")):
            merged = {}
            total = 0
            timescale = None
            for job in [job for job in jobs if job["run"] == run]:
                timescale, window, nets = slice_activity(job, ticks_per_ns, scope)
                total += window
                toggles = sum(values[5] for values in nets.values())
                for name, values in nets.items():
                    sums = merged.setdefault(name, [0] * 6)
                    for k in range(6):
                        sums[k] += values[k]
                summary["slices"].append({"run": run, "from_ns": job["from_ns"], "to_ns": job["to_ns"],
                                          "open_ns": job["open_tick"] / ticks_per_ns,
                                          "close_ns": job["close_tick"] / ticks_per_ns, "seconds": job["seconds"],
                                          "toggles_per_ns": toggles * ticks_per_ns / window})
            path = os.path.join(args.out, f"{label}.saif")
            unmatched = write_saif(path, timescale, total, merged, instances, scope)
            toggling = sum(1 for values in merged.values() if values[5] > 0)
            summary["runs"][label] = {"saif": path, "recorded_ns": total / ticks_per_ns, "nets": len(merged),
                                      "toggling_nets": toggling, "pins_without_activity": unmatched}
            print(f"idle power: {label} activity over {total / ticks_per_ns:.0f} ns, {len(merged)} nets, "
                  f"{toggling} toggling, in {path}")
        summary["seconds"] = round(time.time() - start)
        with open(os.path.join(args.out, "activity.json"), "w") as file:
            json.dump(summary, file, indent=1)
    except (CannotRun, OSError, KeyError, IndexError, ValueError) as error:
        verdict.cannot_run(str(error))
        return verdict.finish()
    return 0


# JUDGE

def read_power(path, status):
    """Parasitic and activity coverage and the group table of one power run, in mW."""
    if status != 0:
        raise CannotRun(f"the power run exited with {status} (see {path})")
    with open(path) as file:
        lines = [line.rstrip() for line in file]
    errors = [line for line in lines if line.startswith("[ERROR") or line.startswith("Error")]
    if errors:
        raise CannotRun(f"{path}: {errors[0][:160]}")
    result = {"groups": {}, "annotation": {}}
    inside = False
    unannotated = None
    for line in lines:
        match = re.fullmatch(r"NETS (\d+)", line.strip())
        if match:
            result["nets"] = int(match.group(1))
        match = re.fullmatch(r"Found (\d+) unannotated drivers\.", line.strip())
        if match:
            result["unextracted"] = int(match.group(1))
            unannotated = []
            continue

        # A free spare's output drives no wire, so it has no parasitics by design,
        # and the netlist still gives it a net.
        if unannotated is not None:
            if re.fullmatch(r"\S+/\S+", line.strip()):
                unannotated.append(line.strip())
                continue
            free_spares = sum(1 for pin in unannotated if pin.startswith("spare_"))
            result["unextracted"] -= free_spares
            result["free_spare_outputs"] = free_spares
            unannotated = None
        if re.fullmatch(r"Annotated \d+ pin activities\.", line.strip()):
            inside = True
            continue
        match = re.fullmatch(r"([a-z][a-z ]*?)\s+(\d+)", line.strip())
        if inside and match:
            result["annotation"][match.group(1)] = int(match.group(2))
            continue
        inside = False
        match = re.fullmatch(r"(Sequential|Combinational|Clock|Macro|Pad|Total)((\s+\S+){4})\s+\S+%", line.strip())
        if match:
            values = [float(value) for value in match.group(2).split()]
            result["groups"][match.group(1)] = values[3] * 1000.0
    for key in ("nets", "unextracted"):
        if key not in result:
            raise CannotRun(f"{path} gives no parasitic annotation")
    if not result["annotation"]:
        raise CannotRun(f"{path} gives no activity annotation")
    missing = [group for group in ("Clock", "Macro", "Total") if group not in result["groups"]]
    if missing:
        raise CannotRun(f"{path} has no {missing[0]} row in its power report")
    pins = sum(result["annotation"].values())
    annotated = result["annotation"].get("saif", 0)
    if pins == 0 or annotated < MIN_ANNOTATED * pins:
        raise CannotRun(f"{path}: the activity file annotates {annotated} of {pins} pins, "
                        f"fewer than {MIN_ANNOTATED:.0%}")
    if result["unextracted"] > MAX_UNEXTRACTED * result["nets"]:
        raise CannotRun(f"{path}: {result['unextracted']} of {result['nets']} nets have no parasitics")
    result["coverage"] = annotated / pins
    return result


def window_text(summary, run):
    window = summary["windows"][run]
    slices = [item for item in summary["slices"] if item["run"] == run]
    text = f"{window['from_ns']:,} to {window['to_ns']:,} ns"
    recorded = sum(item["close_ns"] - item["open_ns"] for item in slices)
    if abs(recorded - (window["to_ns"] - window["from_ns"])) > 1.0:
        text += f", {len(slices)} slices of {recorded / len(slices) / 1000.0:.0f} us"
    return text


def judge(args):
    verdict = Verdict("idle power", ["idle_power"])
    expect = None
    try:
        expect = read_expected(args.expect) if args.expect else None
        with open(args.activity) as file:
            summary = json.load(file)
        workload = read_power(args.workload, args.status[0])
        idle = read_power(args.idle, args.status[1])
    except (CannotRun, OSError, KeyError, ValueError) as error:
        verdict.cannot_run(str(error))
        return verdict.finish(args.pending, expect)

    rows = []
    for label, run, power in (("workload", WORKLOAD, workload), ("idle", IDLE, idle)):
        groups = power["groups"]
        cells = groups["Total"] - groups["Macro"]
        rows.append((label, window_text(summary, run), groups["Total"], groups["Macro"], cells, groups["Clock"],
                     power["coverage"]))
    full_load = rows[0][4]
    idle_cells = rows[1][4]
    ratio = 100.0 * idle_cells / full_load if full_load > 0 else float("inf")

    table = [f"{'run':<9} {'window':<44} {'total mW':>9} {'macros mW':>10} {'cells mW':>9} {'clock mW':>9} "
             f"{'annotated':>9}"]
    for label, window, total, macros, cells, clock, coverage in rows:
        table.append(f"{label:<9} {window:<44} {total:>9.3f} {macros:>10.3f} {cells:>9.3f} {clock:>9.3f} "
                     f"{coverage:>9.1%}")
    table.append("")
    for item in summary["slices"]:
        if "toggles_per_ns" in item:
            table.append(f"{item['run'].split('=')[-1]} slice {item['from_ns']:,} to {item['to_ns']:,} ns: "
                         f"{item['toggles_per_ns']:,.0f} net toggles per ns")
    table.append("")
    table.append(f"idle standard-cell power: {idle_cells:.3f} mW, {ratio:.1f}% of the full load's "
                 f"{full_load:.3f} mW (limit {args.limit:.0f}%)")
    table.append(f"clock network: {rows[1][5]:.3f} mW idle, {100.0 * rows[1][5] / idle_cells if idle_cells else 0:.0f}% "
                 f"of the idle standard-cell power")
    for line in table:
        print(line)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as file:
            file.write("\n".join(table) + "\n")

    text = (f"idle standard-cell power is {idle_cells:.3f} mW, {ratio:.1f}% of the full load's {full_load:.3f} mW, "
            f"{'over' if ratio > args.limit else 'within'} the {args.limit:.0f}% limit")
    if ratio > args.limit:
        verdict.fail("idle_power", text)
    else:
        verdict.passed("idle_power", text)
    return verdict.finish(args.pending, expect)


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Idle power of the final netlist against its full-load power.")
    steps = parser.add_subparsers(dest="step", required=True)
    bench = steps.add_parser("bench", help="copy the layout's netlist and parasitics, and write the benches' files")
    bench.add_argument("--design", default="design.json")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--spef", required=True)
    bench.add_argument("--cells", required=True, help="file list of the cell models")
    bench.add_argument("--model", action="append", default=[], help="a macro model")
    bench.add_argument("--harness", required=True, help="template of the C++ harness that writes SAIF")
    bench.add_argument("--out", required=True)
    activity = steps.add_parser("activity", help="run the bench on the RTL for its windows, then on the netlist")
    activity.add_argument("--design", default="design.json")
    activity.add_argument("--out", required=True)
    activity.add_argument("--slices", type=int, default=3, help="runs that share the workload window")
    activity.add_argument("--slice-ns", type=int, default=20000, help="length of each workload slice; 0: the whole window")
    activity.add_argument("--span-ns", type=int, default=0, help="part of the workload window, from its start, "
                          "over which the slices are spread; 0: the whole window")
    activity.add_argument("--workers", type=int, default=4)
    activity.add_argument("--seconds", type=int, default=3600, help="time limit of one run")
    result = steps.add_parser("judge", help="read the two power reports")
    result.add_argument("--activity", required=True, help="the summary of the activity step")
    result.add_argument("--workload", required=True, help="log of the workload's power run")
    result.add_argument("--idle", required=True, help="log of the idle run's power run")
    result.add_argument("--status", type=int, nargs=2, default=[0, 0], help="exit status of both power runs")
    result.add_argument("--limit", type=float, default=LIMIT_PERCENT)
    result.add_argument("--report")
    result.add_argument("--pending")
    result.add_argument("--expect", help="failures that a broken case must show")
    args = parser.parse_args()
    return {"bench": write_bench, "activity": record_activity, "judge": judge}[args.step](args)


if __name__ == "__main__":
    sys.exit(main())
