#!/usr/bin/env python3
import argparse
import json
import os
import random
import re
import sys

from netlist import load_index, read_netlist
from project_check import CannotRun, Verdict, read_expected

SCAN_FLOP = re.compile(r"^SDF")
BUFFER = re.compile(r"^(BUF|HB)")
INVERTER = re.compile(r"^INV")
# The chain end passes an AND gate whose other input is scan_en, which holds the
# output low in functional mode.
GATE = re.compile(r"^AND2")
WINDOW = 128               # pattern bits that must arrive intact behind each chain's first
SEED = 7

BENCH = """`timescale 1ns/1ps
module scan_shift_tb;

  localparam int CYCLES = {cycles};

  logic        clock;
  logic [{top}:0] scan_in;
  logic [{top}:0] scan_out;
  logic [{top}:0] pattern [0:CYCLES-1];

  initial clock = 1'b0;
  always #5.0 clock = ~clock;

  mce dut (
    .clk_core    (clock),
    .rst_core_n  (1'b1),
    .code_data   ('0),
    .code_valid  (1'b0),
    .drive_data  (),
    .fbrx_clk0   (clock),
    .fbrx0_data  ('0),
    .fbrx0_valid (1'b0),
    .fbrx_clk1   (clock),
    .fbrx1_data  ('0),
    .fbrx1_valid (1'b0),
    .hclk        (clock),
    .hresetn     (1'b1),
    .hsel        (1'b0),
    .haddr       ('0),
    .htrans      ('0),
    .hwrite      (1'b0),
    .hsize       ('0),
    .hwdata      ('0),
    .hready      (1'b1),
    .hreadyout   (),
    .hresp       (),
    .hrdata      (),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // Each line gives scan_out after n rising edges, and bit n of the pattern
  // goes in for the next edge.
  initial begin
    $readmemh("{pattern}", pattern);
    scan_in = 'x;
    for (int n = 0; n < CYCLES; n++) begin
      @(negedge clock);
      $display("SHIFT %0d %b", n, scan_out);
      scan_in = pattern[n];
    end
    $display("SHIFT DONE");
    $finish;
  end

endmodule
"""


# CHAIN TRACE

def trace_chains(netlist, count):
    instances, assigns = read_netlist(netlist, "mce")
    loads = load_index(instances)
    for net, source in assigns:
        loads[source].append((None, net))
    scan_flops = {index for index, (_, master, _) in enumerate(instances) if SCAN_FLOP.match(master)}
    chained = set()
    chains = []
    for chain in range(count):
        end = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        length = 0
        inversions = 0
        error = None
        while True:
            frontier = [(net, 0)]
            successors = []
            reached = None
            while frontier:
                current, inverted = frontier.pop()
                if current == end:
                    reached = inverted
                for index, pin in loads.get(current, []):
                    if index is None:
                        frontier.append((pin, inverted))
                        continue
                    _, master, pins = instances[index]
                    if index in scan_flops and pin == "SI":
                        successors.append((index, inverted))
                    elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master) or GATE.match(master)) and "Y" in pins:
                        frontier.append((pins["Y"], inverted + (1 if INVERTER.match(master) else 0)))
            if len(successors) > 1:
                error = f"forks after {length} flops"
                break
            if successors:
                index, inverted = successors[0]
                if index in chained:
                    error = f"runs into {instances[index][0]}, which is already in a chain"
                    break
                chained.add(index)
                length += 1
                inversions += inverted
                net = instances[index][2].get("QN")
                if net is None:
                    error = f"ends on {instances[index][0]}, whose QN is unconnected"
                    break
                continue
            if reached is None:
                error = f"reaches neither a scan flop nor {end} after {length} flop{'' if length == 1 else 's'}"
            else:
                inversions += reached
            break
        chains.append({"chain": chain, "length": length, "inversions": inversions, "error": error})

    # Spare flops are plain flops that stand outside every chain.
    spares = [index for index, (name, master, _) in enumerate(instances)
              if name.lstrip("\\").startswith("spare_") and master.startswith(("DFF", "SDF"))]
    spares_in_chains = [instances[index][0] for index in spares if index in scan_flops or index in chained]
    return chains, len(scan_flops), len(scan_flops - chained), len(spares), spares_in_chains


def read_table(path):
    lengths = {}
    rows = re.findall(r"\* - (\d+)\s*\n\s*- ``[^`]*``\s*\n\s*- (\d+)", open(path).read())
    for chain, length in rows:
        lengths[int(chain)] = int(length)
    if not lengths:
        raise CannotRun(f"{path} holds no chain rows")
    return lengths


# BENCH

def write_bench(args):
    verdict = Verdict("scan shift", [])
    try:
        chains, scan_flops, unchained, spare_flops, spares_in_chains = trace_chains(args.netlist, args.chains)
        table = read_table(args.table) if args.table else None
    except (CannotRun, OSError) as error:
        verdict.cannot_run(str(error))
        return verdict.finish()
    longest = max([c["length"] for c in chains] + [scan_flops // args.chains])
    cycles = longest + WINDOW + 32
    os.makedirs(args.out, exist_ok=True)
    generator = random.Random(SEED)
    pattern = [generator.getrandbits(args.chains) for _ in range(cycles)]
    pattern_path = os.path.abspath(os.path.join(args.out, "pattern.hex"))
    with open(pattern_path, "w") as file:
        file.write("".join(f"{word:0{(args.chains + 3) // 4}x}\n" for word in pattern))
    with open(os.path.join(args.out, "scan_shift_tb.sv"), "w") as file:
        file.write(BENCH.format(cycles=cycles, pattern=pattern_path, top=args.chains - 1))
    with open(os.path.join(args.out, "files.f"), "w") as file:
        file.write(os.path.abspath(os.path.join(args.out, "scan_shift_tb.sv")) + "\n")
        file.write(f"-f {os.path.abspath(args.cells)}\n")
        for model in args.model:
            file.write(os.path.abspath(model) + "\n")
        file.write(os.path.abspath(args.netlist) + "\n")
    with open(os.path.join(args.out, "chains.json"), "w") as file:
        json.dump({"netlist": args.netlist, "chains": chains, "scan_flops": scan_flops, "unchained": unchained,
                   "spare_flops": spare_flops, "spares_in_chains": spares_in_chains,
                   "cycles": cycles, "limit": args.limit, "table": table}, file, indent=1)
    print(f"scan shift: {args.chains} chains traced in {args.netlist}, {scan_flops} scan flops, "
          f"a bench of {cycles} shift cycles in {args.out}")
    return 0


# JUDGE

def measure(outputs, inputs, cycles):
    """The delay and inversion at which the pattern leaves the chain, or None."""
    patterns = ["".join(str(bit ^ inverted) for bit in inputs) for inverted in (0, 1)]
    for delay in range(1, cycles - WINDOW + 1):
        tail = outputs[delay:]
        for inverted in (0, 1):
            if tail == patterns[inverted][:cycles - delay]:
                return delay, inverted
    return None


def judge(args):
    verdict = Verdict("scan shift", ["scan_shift", "scan_chain_length"])
    expect = None
    try:
        expect = read_expected(args.expect) if args.expect else None
        with open(os.path.join(args.out, "chains.json")) as file:
            plan = json.load(file)
        with open(os.path.join(args.out, "pattern.hex")) as file:
            pattern = [int(line, 16) for line in file if line.strip()]
        with open(args.log) as file:
            lines = file.read().splitlines()
    except (CannotRun, OSError, ValueError) as error:
        verdict.cannot_run(str(error))
        return verdict.finish(args.pending, expect)

    cycles = plan["cycles"]
    rows = {}
    for line in lines:
        match = re.fullmatch(r"SHIFT (\d+) ([01xzXZ]+)", line.strip())
        if match:
            rows[int(match.group(1))] = match.group(2).lower()
    if args.status == 124:
        verdict.cannot_run(f"the simulation ran out of time after {len(rows)} of {cycles} cycles")
    elif args.status != 0:
        verdict.cannot_run(f"the simulator exited with {args.status} after {len(rows)} of {cycles} cycles (see {args.log})")
    elif "SHIFT DONE" not in (line.strip() for line in lines) or sorted(rows) != list(range(cycles)):
        verdict.cannot_run(f"the log holds {len(rows)} of {cycles} shift cycles")
    elif any(len(row) != len(plan["chains"]) for row in rows.values()):
        verdict.cannot_run(f"the log's scan_out words are not {len(plan['chains'])} bits wide")
    if verdict.unrun:
        return verdict.finish(args.pending, expect)

    measured = {}
    failures = []
    print(f"{'chain':>5} {'flops':>6} {'inverts':>8} {'arrives':>8} {'inverted':>9}  result")
    for chain in plan["chains"]:
        k = chain["chain"]
        outputs = "".join(rows[n][len(plan["chains"]) - 1 - k] for n in range(cycles))
        inputs = [(pattern[n] >> k) & 1 for n in range(cycles)]
        found = measure(outputs, inputs, cycles)
        parity = (chain["length"] + chain["inversions"]) % 2
        problems = []
        if chain["error"]:
            problems.append(f"the trace {chain['error']}")
        if found is None:
            unknown = outputs.count("x") + outputs.count("z")
            problems.append(f"the pattern never leaves scan_out[{k}] intact ({unknown} unknown cycles of {cycles})")
        else:
            measured[k] = found[0]
            if found[0] != chain["length"]:
                problems.append(f"the pattern arrives after {found[0]} cycles, the trace has {chain['length']} flops")
            if found[1] != parity:
                problems.append(f"the pattern arrives {'inverted' if found[1] else 'true'}, the trace expects the opposite")
        if plan["table"] is not None:
            listed = plan["table"].get(str(k))
            if listed is None or listed != chain["length"]:
                problems.append(f"the chain table lists {listed} flops")
        shifted = f"{found[0]:>8} {found[1]:>9}" if found else f"{'-':>8} {'-':>9}"
        print(f"{k:>5} {chain['length']:>6} {parity:>8} {shifted}  {'; '.join(problems) or 'flushed'}")
        failures += [f"chain {k}: {problem}" for problem in problems]
    for failure in failures:
        verdict.fail("scan_shift", failure)

    if plan["unchained"]:
        verdict.fail("scan_shift", f"{plan['unchained']} of {plan['scan_flops']} scan flops are in no chain")
    total = sum(measured.values())
    if len(measured) == len(plan["chains"]) and total != plan["scan_flops"]:
        verdict.fail("scan_shift", f"the chains shift {total} flops, the netlist has {plan['scan_flops']} scan flops")
    if "scan_shift" not in verdict.failed:
        verdict.passed("scan_shift", f"{len(measured)} chains flushed in {cycles} cycles, {total} flops, "
                                     f"each pattern intact with the traced inversion")

    if plan["spares_in_chains"]:
        verdict.fail("scan_spares", f"{len(plan['spares_in_chains'])} spare flops are scan flops or in a chain, "
                                    f"first {plan['spares_in_chains'][0]}")
    else:
        verdict.passed("scan_spares", f"{plan['spare_flops']} spare flops, none of them a scan flop or in a chain")

    lengths = [chain["length"] for chain in plan["chains"]]
    longest = max(lengths)
    over = [chain["chain"] for chain in plan["chains"] if chain["length"] > plan["limit"]]
    if over:
        verdict.fail("scan_chain_length", f"{len(over)} chains over {plan['limit']} flops, the longest holds {longest}")
    else:
        verdict.passed("scan_chain_length", f"the longest chain holds {longest} flops, the limit is {plan['limit']}")
    return verdict.finish(args.pending, expect)


# MAIN

def main():
    parser = argparse.ArgumentParser(description="Scan shift simulation through every chain of a stitched netlist.")
    steps = parser.add_subparsers(dest="step", required=True)
    bench = steps.add_parser("bench", help="trace the chains and write the bench and its file list")
    bench.add_argument("--netlist", required=True)
    bench.add_argument("--cells", required=True, help="file list of the cell models")
    bench.add_argument("--model", action="append", default=[], help="a macro model")
    bench.add_argument("--table", help="the chain table of the stitch")
    bench.add_argument("--chains", type=int, default=24)
    bench.add_argument("--limit", type=int, default=1000, help="most flops in a chain")
    bench.add_argument("--out", required=True)
    result = steps.add_parser("judge", help="read the simulation log")
    result.add_argument("--out", required=True)
    result.add_argument("--log", required=True)
    result.add_argument("--status", type=int, required=True, help="exit status of the simulation")
    result.add_argument("--pending")
    result.add_argument("--expect", help="failures that a broken case must show")
    args = parser.parse_args()
    return write_bench(args) if args.step == "bench" else judge(args)


if __name__ == "__main__":
    sys.exit(main())
