#!/usr/bin/env python3
import argparse
import json
import os
import re
import sys

from project_check import CannotRun, Verdict, read_expected

RESET_NS = 16.0            # minimum length of both resets
RUN_NS = 256.0             # watched after the resets end
SAMPLE_NS = 0.5
SAMPLE_PHASE_NS = 0.2      # clear of every clock edge below

# Control outputs and their widths.
OUTPUTS = [("drive_data", 632), ("hreadyout", 1), ("hresp", 1), ("hrdata", 32), ("scan_out", 24)]

BENCH = """`timescale 1ns/1ps
module reset_check_tb;

  localparam real RESET_NS = {reset_ns};
  localparam real END_NS = {end_ns};

  // CLOCKS
  logic clk_core;
  logic fbrx_clk0;
  logic fbrx_clk1;
  logic hclk;

  initial begin
    clk_core = 1'b0;
    forever #0.5 clk_core = ~clk_core;
  end

  initial begin
    fbrx_clk0 = 1'b0;
    #0.29;
    forever #1.0 fbrx_clk0 = ~fbrx_clk0;
  end

  initial begin
    fbrx_clk1 = 1'b0;
    #1.13;
    forever #1.0 fbrx_clk1 = ~fbrx_clk1;
  end

  initial begin
    hclk = 1'b0;
    #1.37;
    forever #2.0 hclk = ~hclk;
  end

  // RESETS
  logic rst_core_n;
  logic hresetn;

  initial begin
    rst_core_n = 1'b0;
    hresetn = 1'b0;
    #(RESET_NS);
    rst_core_n = 1'b1;
    hresetn = 1'b1;
  end

  // DESIGN
  logic [631:0] drive_data;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic [23:0]  scan_out;

  mce dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .code_data   ('0),
    .code_valid  (1'b0),
    .drive_data  (drive_data),
    .fbrx_clk0   (fbrx_clk0),
    .fbrx0_data  ('0),
    .fbrx0_valid (1'b0),
    .fbrx_clk1   (fbrx_clk1),
    .fbrx1_data  ('0),
    .fbrx1_valid (1'b0),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (1'b0),
    .haddr       ('0),
    .htrans      ('0),
    .hwrite      (1'b0),
    .hsize       ('0),
    .hwdata      ('0),
    .hready      (1'b1),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (1'b0),
    .test_mode   (1'b0),
    .scan_in     ('0),
    .scan_out    (scan_out)
  );

  // WATCH
{watch}
  int drive_nonzero;

  initial begin
    drive_nonzero = 0;
    #({phase});
    while ($realtime < END_NS) begin
{sample}
      if ($realtime > RESET_NS && !$isunknown(drive_data) && drive_data != '0) begin
        drive_nonzero++;
      end
      #({step});
    end
{report}
    $display("RESET drive_nonzero=%0d", drive_nonzero);
    $display("RESET DONE released_ns=%0.1f end_ns=%0.1f", RESET_NS, END_NS);
    $finish;
  end

endmodule
"""


# BENCH

def write_bench(args):
    verdict = Verdict("reset check", [])
    try:
        sources = [args.netlist] if args.netlist else rtl_sources(args.design)
        for path in sources + args.model + [args.cells]:
            if not os.path.isfile(path):
                raise CannotRun(f"no file {path}")
    except (CannotRun, OSError, KeyError, ValueError) as error:
        verdict.cannot_run(str(error))
        return verdict.finish()

    watch = []
    sample = []
    report = []
    for name, width in OUTPUTS:
        watch += [f"  logic [{width - 1}:0] {name}_seen_unknown = '0;",
                  f"  real {name}_known_ns = -1.0;",
                  f"  int {name}_unknown_after = 0;"]
        if width == 1:
            bits = [f"          {name}_seen_unknown = 1'b1;"]
        else:
            bits = [f"          for (int b = 0; b < {width}; b++) begin",
                    f"            if ($isunknown({name}[b])) {name}_seen_unknown[b] = 1'b1;",
                    f"          end"]
        sample += [f"      if ($isunknown({name})) begin",
                   f"        {name}_known_ns = -1.0;",
                   f"        if ($realtime > RESET_NS) begin",
                   f"          {name}_unknown_after++;",
                   *bits,
                   f"        end",
                   f"      end else if ({name}_known_ns < 0.0) begin",
                   f"        {name}_known_ns = $realtime;",
                   f"      end"]
        report.append(f"    $display(\"OUTPUT {name} known_ns=%0.1f unknown_samples=%0d unknown_bits=%b\", "
                      f"{name}_known_ns, {name}_unknown_after, {name}_seen_unknown);")
    bench = BENCH.format(reset_ns=f"{RESET_NS:.1f}", end_ns=f"{RESET_NS + RUN_NS:.1f}", phase=SAMPLE_PHASE_NS,
                         step=SAMPLE_NS, watch="\n".join(watch), sample="\n".join(sample), report="\n".join(report))
    os.makedirs(args.out, exist_ok=True)
    bench_path = os.path.abspath(os.path.join(args.out, "reset_check_tb.sv"))
    with open(bench_path, "w") as file:
        file.write(bench)
    with open(os.path.join(args.out, "files.f"), "w") as file:
        file.write(bench_path + "\n")
        file.write(f"-f {os.path.abspath(args.cells)}\n")
        for path in args.model + sources:
            file.write(os.path.abspath(path) + "\n")
    kind = f"netlist {args.netlist}" if args.netlist else f"RTL of {args.design}"
    print(f"reset check: a bench for the {kind} in {args.out}")
    return 0


def rtl_sources(design):
    with open(design) as file:
        files = json.load(file)["files"]
    if not files:
        raise CannotRun(f"{design} lists no RTL files")
    # Paths count from the project's root, where the command runs, as sign-off reads them.
    return [os.path.abspath(path) for path in files]


# JUDGE

def bit_list(mask):
    bits = [len(mask) - 1 - index for index, value in enumerate(mask) if value == "1"]
    bits.sort()
    ranges = []
    for bit in bits:
        if ranges and ranges[-1][1] == bit - 1:
            ranges[-1][1] = bit
        else:
            ranges.append([bit, bit])
    return ", ".join(f"{low}" if low == high else f"{low}-{high}" for low, high in ranges)


def judge(args):
    verdict = Verdict("reset check", [args.key])
    expect = None
    try:
        expect = read_expected(args.expect) if args.expect else None
        with open(args.log) as file:
            lines = [line.strip() for line in file]
    except (CannotRun, OSError) as error:
        verdict.cannot_run(str(error))
        return verdict.finish(args.pending, expect)

    outputs = {}
    nonzero = None
    done = False
    for line in lines:
        match = re.fullmatch(r"OUTPUT (\w+) known_ns=(-?[\d.]+) unknown_samples=(\d+) unknown_bits=([01xz]+)", line)
        if match:
            outputs[match.group(1)] = (float(match.group(2)), int(match.group(3)), match.group(4))
        match = re.fullmatch(r"RESET drive_nonzero=(\d+)", line)
        if match:
            nonzero = int(match.group(1))
        done = done or line.startswith("RESET DONE")
    if args.status == 124:
        verdict.cannot_run("the simulation ran out of time")
    elif args.status != 0:
        verdict.cannot_run(f"the simulator exited with {args.status} (see {args.log})")
    elif not done or nonzero is None or sorted(outputs) != sorted(name for name, _ in OUTPUTS):
        verdict.cannot_run(f"the log does not hold the report of every output (see {args.log})")
    if verdict.unrun:
        return verdict.finish(args.pending, expect)

    print(f"resets asserted from 0 to {RESET_NS:.1f} ns, outputs sampled every {SAMPLE_NS} ns up to "
          f"{RESET_NS + RUN_NS:.1f} ns")
    print(f"{'output':<11} {'known from (ns)':>16} {'unknown samples after reset':>28}  unknown bits")
    failures = []
    for name, width in OUTPUTS:
        known, unknown, mask = outputs[name]
        bits = bit_list(mask)
        print(f"{name:<11} {known if known >= 0 else 'never':>16} {unknown:>28}  {bits or '-'}")
        if unknown:
            which = f"bits {bits} of {name}" if width > 1 else name
            last = f"known from {known:.1f} ns" if known >= 0 else "still unknown at the end"
            failures.append(f"{which} unknown after the resets end ({unknown} samples, {last})")
    if nonzero:
        failures.append(f"drive_data is not all zeros after the core reset ({nonzero} samples)")
    for failure in failures:
        verdict.fail(args.key, failure)
    if not failures:
        latest = max(outputs[name][0] for name, _ in OUTPUTS)
        verdict.passed(args.key, f"every control output known from {latest:.1f} ns, drive_data all zeros")
    return verdict.finish(args.pending, expect)


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Four-state check that no control output is unknown after reset.")
    steps = parser.add_subparsers(dest="step", required=True)
    bench = steps.add_parser("bench", help="write the bench and its file list")
    source = bench.add_mutually_exclusive_group(required=True)
    source.add_argument("--netlist")
    source.add_argument("--design", help="design.json, whose RTL files are simulated")
    bench.add_argument("--cells", required=True, help="file list of the cell models")
    bench.add_argument("--model", action="append", default=[], help="a macro model")
    bench.add_argument("--out", required=True)
    result = steps.add_parser("judge", help="read the simulation log")
    result.add_argument("--log", required=True)
    result.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    result.add_argument("--key", default="reset_outputs", help="pending key of a miss")
    result.add_argument("--pending")
    result.add_argument("--expect", help="failures that a broken case must show")
    args = parser.parse_args()
    return write_bench(args) if args.step == "bench" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
