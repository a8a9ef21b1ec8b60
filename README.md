# Shimonite-MCE

Shimonite-MCE is the unit-cell mismatch calibration engine of one transmit
chain's RF-DAC. Every 1.0 GHz core cycle it decodes eight 14-bit codes into 632
cell drive bits through a remap table. On request it captures 2,048 feedback
samples beside the codes that produced them, solves for each unit cell's weight
error by recursive least squares, and writes a new remap table that retires the
eight worst of the 71 thermometer cells. It is one flat block in ASAP7 with
6 solver lanes and 17 SRAM macros, registers on AHB-Lite, and two
source-synchronous feedback lanes.

![Routed layout](doc/layout-routed.png)

The design is **not signed off**: the first whole sign-off run failed, and its
misses are listed in `signoff/pending`. The layout figures below come from that
run (commit `7b18446`, layout of commit `89a3e66`, record `runs/008`), the
bench figures from commit `7aba46d`, and the synthesis figures from commit
`9f51b0b`.

## Targets

| target | limit | measured | from | state |
|---|---|---|---|---|
| setup at SS, 5% OCV, functional mode | slack ≥ 0 | +32.6 ps | sign-off, routed and extracted | met |
| hold at SS and FF, functional mode | slack ≥ 0 | +20.2 ps at SS, +3.6 ps at FF | sign-off | met |
| hold in scan shift mode | slack ≥ 0 | -35.6 ps on 50 lane inputs | sign-off | open |
| SLVT share of cells | ≤ 28% | 9.2% (8.4% on a trial routed netlist) | project check, synthesized netlist | met on that netlist |
| clk_core insertion delay | ≤ 350 ps | 329.1 ps at SS (sign-off's mean arrival 261 ps) | own script, routed (runs/007) | met |
| clk_core skew | ≤ 80 ps | 35.4 ps at SS (sign-off 28.4 ps) | as above | met |
| lane insertion from its clock pin | ≤ 350 ps | 94.8 and 116.0 ps | own script, routed (runs/007) | met |
| lane data-minus-clock spread | ≤ 40 ps | 4.5 and 3.4 ps | as above | met |
| idle power against full-load cell power | ≤ 15% | not measured | | open |
| code pin to drive pin | ≤ 4 cycles | 4 | bench, `+test=workload` | met |
| static IR drop per rail | ≤ 2.5% | 1.68% VDD, 1.35% VSS | sign-off | met |
| cycles per update × L / 8 | ≤ 520 | 526 × 6 / 8 = 394.5 | bench, `+test=workload` | met |
| size | about 52,000 cells | 81,513 cells, 17 macros | synthesis at LANES 6 (runs/synthesis-lanes) | plan corrected |

## Status

Closed:

- Specification, interface and review record (`doc/`), and a bit-exact
  reference model with its study (`model/`, `runs/model-study.rst`).
- Full RTL at LANES 6 (`rtl/`), with the top-level testbench (`tb/`).
- Constraints for both modes (`constraints/`), synthesis, floorplan, power
  grid, scan swap and stitching, placement, clock trees, global and detailed
  routing and the GDS merge (`flow/`), all scripted.
- Equivalence of the stitched placement netlist to the RTL, clock trees within
  their targets, a route with no violation, DRC beyond the stock markers, LVS
  and IR drop.
- The bench passes all eleven runs at LANES 6 and at LANES 9.

Open (each is listed in `signoff/pending` with its figure):

- The core scan chains hold 1,267 flops each against the plan's 1,000,
  because the block has more flops than 13 core chains can take.
- Scan shift hold on the lane inputs, one `scan_en` net's slew, and the
  unbuffered ports.
- Eleven `scan_out` bits are unknown in functional mode after reset.
- The sign-off `rtl` check does not match the lane multipliers' registers,
  although the equivalence check passes.
- Five surviving mutants (83% of the full draw caught, against 85%): three
  change no port by hand analysis but are unproved, two change only power.
- Coverage has not been measured, the idle-power report has not been made,
  and the RTL is not frozen.
- The locked planned size of 104,000 cells is twice the requirements'
  estimate of 52,000 cells; the synthesized 81,513 cells exceed 1.5 times
  that estimate.

The block is flat, so flat timing across a hierarchy does not apply.

## Use

The test command, which CI runs, is

    bash .ci/run

It runs the sign-off command's lock, design and bench checks, then `make ci`:
synthesis, the flow through global placement with scan stitching,
equivalence of that netlist to the RTL, the early sign-off on the placed DEF,
and the floorplan and scan check. `make signoff` rebuilds everything from a
clean checkout to GDS and runs the whole sign-off and the project's own
checks.

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), OpenROAD, Yosys, Verilator, KLayout, Python 3
with numpy (pytest for `model/`), and the machine's `signoff` command, which
is the project's sign-off. The synthesis, layout, simulation and equivalence
tools, their versions and which of them runs each step are in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface, integration notes, review record |
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | top-level testbench |
| `model/` | reference model, study, vector generator and their tests |
| `constraints/` | SDC per mode |
| `flow/` | layout stages, settings and make rules |
| `scripts/` | project checks and report scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `tests/cases/` | test inputs written by the project, and broken cases |
| `runs/` | run table (`runs.csv`) and run records |
| `tools/` | tool commands, synthesis script, hooks and versions |
