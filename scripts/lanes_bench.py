#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import os
import re
import shutil
import subprocess
import sys
import time
import tomllib

from project_check import CannotRun, Verdict

# The kit cell that the clock gate wrapper instantiates. Verilator cannot read
# the kit's model, whose latch is a table primitive.
CLOCK_GATE_MODEL = """module ICGx1_ASAP7_75t_L (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable_latched;

  always_latch begin
    if (!CLK) begin
      enable_latched = ENA | SE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
"""

SIMULATOR_REPORT = re.compile(r"^- (Verilator:|S i m u l a t i o n|\S+:\d+: Verilog \$finish)")    # lines behind $finish
LANES_DEFAULT = re.compile(r"parameter\s+int\s+LANES\s*=\s*\d+")


# CONFIGURATION
# The macros may stand in a file that the configuration includes. An include
# named by a variable of the command (signoff/$variant.toml) holds no macro.
def macro_models(path):
    with open(path, "rb") as file:
        config = tomllib.load(file)
    models = [model for macro in config.get("macro", []) for model in macro.get("model", [])]
    for included in config.get("include", []):
        if "$" not in included:
            models += macro_models(included)
    return models


# BUILD

def copy_rtl(design, lanes, folder):
    top_file = None
    files = []
    for path in design["files"]:
        target = os.path.join(folder, path)
        os.makedirs(os.path.dirname(target), exist_ok=True)
        shutil.copyfile(path, target)
        files.append(target)
        if os.path.basename(path) == f"{design['top']}.sv":
            top_file = target
    if top_file is None:
        raise CannotRun(f"no {design['top']}.sv among the RTL files")
    with open(top_file) as file:
        text = file.read()
    if len(LANES_DEFAULT.findall(text)) != 1:
        raise CannotRun(f"{top_file} does not declare exactly one LANES default")
    with open(top_file, "w") as file:
        file.write(LANES_DEFAULT.sub(f"parameter int LANES = {lanes}", text))
    return files


def build(design, models, lanes, root, threads):
    folder = os.path.join(root, f"L{lanes}")
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    rtl = copy_rtl(design, lanes, folder)
    bench = design["bench"]
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-j", str(threads),
               "--top-module", bench["top"], "-Mdir", os.path.join(folder, "obj"), "-o", "bench"]
    if bench.get("timescale"):
        command += ["--timescale", bench["timescale"]]
    for defines in (design.get("defines"), bench.get("defines")):
        if isinstance(defines, dict):
            command += [f"-D{name}={value}" for name, value in defines.items()]
        elif defines:
            command += [f"-D{define}" for define in defines]
    for include in design.get("inc", []) + bench.get("inc", []):
        command.append(f"-I{include}")
    command += models + [os.path.join(root, "ICGx1_ASAP7_75t_L.sv")] + rtl + bench["files"]
    log = os.path.join(folder, "build.log")
    start = time.time()
    with open(log, "w") as file:
        try:
            status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=900).returncode
        except subprocess.TimeoutExpired:
            return f"the build ran out of time (see {log})", time.time() - start
    if status != 0:
        with open(log) as file:
            errors = [line.strip() for line in file if line.startswith("%Error")]
        return f"the build failed: {errors[0] if errors else f'exit {status}'} (see {log})", time.time() - start
    return None, time.time() - start


# RUNS

def with_seed(plusargs, seed):
    words = [word for word in plusargs.split() if not word.startswith("+seed=")]
    return " ".join(words + [f"+seed={seed}"])


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


# A listed miss keeps its key with any seed.
def miss_key(misses, name):
    words = [word for word in name.split(",") if not word.startswith("seed=")]
    return misses.get(",".join(words), "lanes_bench")


def run(folder, plusargs, period, limit):
    name = run_name(plusargs)
    log = os.path.join(folder, f"run-{re.sub(r'[^A-Za-z0-9_.=,-]', '_', name)}.log")
    command = [os.path.join(folder, "obj", "bench")] + plusargs.split() + [f"+period_ns={period}"]
    start = time.time()
    with open(log, "w") as file:
        try:
            status = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=limit).returncode
        except subprocess.TimeoutExpired:
            return name, f"no end within {limit} s", None, time.time() - start
    seconds = time.time() - start
    with open(log) as file:
        lines = [line.rstrip() for line in file]
    printed = [line for line in lines if line.strip() and not SIMULATOR_REPORT.match(line)]
    lanes = None
    for line in lines:
        match = re.match(r"FIGURE solver_lanes (\d+)", line.strip())
        if match:
            lanes = int(match.group(1))
    errors = [line.strip() for line in lines if re.match(r"(%Error|ERROR)\b", line.strip()) or "Assertion failed" in line]
    verdicts = [line.strip() for line in lines if "BENCH FAIL" in line]
    if errors or verdicts:
        detail = f"{verdicts[0]}: {errors[0]}" if verdicts and errors else (verdicts or errors)[0]
        return name, detail[:200], lanes, seconds
    if status != 0:
        return name, f"exit {status}", lanes, seconds
    if not printed or not printed[-1].strip().startswith("BENCH PASS"):
        last = printed[-1].strip()[:120] if printed else "nothing"
        return name, f"the last line is not BENCH PASS but: {last}", lanes, seconds
    return name, None, lanes, seconds


# MAIN

def main():
    parser = argparse.ArgumentParser(description="The top-level bench on copies of the RTL with other LANES defaults.")
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--config", default="signoff/mce.toml", help="sign-off configuration, for the macro models")
    parser.add_argument("--lanes", type=int, nargs="+", default=[6, 9])
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seeds", type=int, nargs="*", default=[], help="each run again with these seeds")
    parser.add_argument("--run-seconds", type=int, default=300, help="time limit of one run")
    parser.add_argument("--pending")
    parser.add_argument("--miss", action="append", default=[], metavar="KEY=PLUSARGS",
                        help="a run outside the design's list, judged under KEY of its own")
    args = parser.parse_args()

    misses = {}
    for entry in args.miss:
        key, _, words = entry.partition("=")
        if not key or not words.strip() or ":" in key:
            parser.error(f"--miss takes KEY=PLUSARGS, not {entry}")
        misses[run_name(words)] = key
    verdict = Verdict("LANES bench", ["lanes_bench"] + list(misses.values()))
    try:
        with open(args.design) as file:
            design = json.load(file)
        models = macro_models(args.config)
        if not models:
            raise CannotRun(f"{args.config} and its includes name no macro model")
        runs = list(design["bench"]["plusargs"] or [""]) + [entry.partition("=")[2] for entry in args.miss]
        plusargs = list(dict.fromkeys(runs + [with_seed(words, seed) for seed in args.seeds for words in runs]))
        period = design["clocks"][0]["period_ns"]
        missing = [path for path in models + design["files"] + design["bench"]["files"] if not os.path.isfile(path)]
        if missing:
            raise CannotRun(f"no file {missing[0]}")
    except (CannotRun, OSError, KeyError, IndexError, ValueError, tomllib.TOMLDecodeError) as error:
        verdict.cannot_run(str(error))
        return verdict.finish(args.pending)

    os.makedirs(args.out, exist_ok=True)
    with open(os.path.join(args.out, "ICGx1_ASAP7_75t_L.sv"), "w") as file:
        file.write(CLOCK_GATE_MODEL)

    results = []
    for lanes in args.lanes:
        try:
            error, seconds = build(design, models, lanes, args.out, args.threads)
        except (CannotRun, OSError) as problem:
            verdict.cannot_run(str(problem))
            return verdict.finish(args.pending)
        print(f"LANES {lanes}: built in {seconds:.0f} s" if error is None else f"LANES {lanes}: {error}")
        if error:
            results.append((lanes, "build", error, None, seconds))
            continue
        folder = os.path.join(args.out, f"L{lanes}")
        with concurrent.futures.ThreadPoolExecutor(max_workers=args.threads) as pool:
            jobs = [pool.submit(run, folder, words, period, args.run_seconds) for words in plusargs]
            for job in jobs:
                name, error, figure, seconds = job.result()
                if error is None and figure is not None and figure != lanes:
                    error = f"FIGURE solver_lanes is {figure}"
                results.append((lanes, name, error, figure, seconds))

    print(f"{'LANES':>5}  {'run':<34} {'seconds':>7}  result")
    for lanes, name, error, figure, seconds in results:
        print(f"{lanes:>5}  {name or '(no plusargs)':<34} {seconds:>7.1f}  {error or 'BENCH PASS'}")
    for lanes in args.lanes:
        mine = [result for result in results if result[0] == lanes]
        failed = [result for result in mine if result[2]]
        if not any(result[3] == lanes for result in mine) and not any(result[1] == "build" for result in mine):
            verdict.fail("lanes_bench", f"LANES {lanes}: no run printed FIGURE solver_lanes")
        for _, name, error, _, _ in failed:
            verdict.fail(miss_key(misses, name), f"LANES {lanes}, {name}: {error}")
        listed = [result for result in mine if miss_key(misses, result[1]) == "lanes_bench"]
        if not any(result[2] for result in listed) and any(result[3] == lanes for result in mine):
            verdict.passed("lanes_bench", f"LANES {lanes}: {len(listed)} runs pass, FIGURE solver_lanes {lanes}")
        for key in misses.values():
            runs_of_key = [result for result in mine if miss_key(misses, result[1]) == key]
            if runs_of_key and not any(result[2] for result in runs_of_key):
                verdict.passed(key, f"LANES {lanes}: {len(runs_of_key)} runs pass")
    return verdict.finish(args.pending)


if __name__ == "__main__":
    sys.exit(main())
