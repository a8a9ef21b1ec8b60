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

Larger pictures: [the routed block](doc/layout-routed-large.png) and
[the placement coloured by unit, with the clk_core tree](doc/layout-units.png),
both from `make layout-pictures` on the release 1.1 layout.

The design is **not signed off**. The whole sign-off run gives SIGNOFF OPEN:
every check passes but the mutant bar, which stays listed in
`signoff/pending` with a `tool:` reason (see Status). The figures below come
from `make signoff` on a clean clone of commit `4542f4a`, release 1.1
(record 018), which also ran every project check and wrote the views beside
it.

The RTL was frozen at commit `44882b7`, with the outline derived in the
specification (section Sizes and margins): a 2:1 die of 311.04 x 155.52 um
(48,373 um2) and a core of 306.72 x 151.20 um (46,376 um2), which the
synthesized cells with scan, the taps and the 17 macros fill to 54%. Commit `503fb04`
changed the RTL once after the freeze, for the sign-off register check
(record 011). It changes no port behaviour, and the outline stands.

## Targets

| target | limit | measured | from | state |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | slack ≥ 0 | +18.2 ps in `func`, +466 ps in `shift` | sign-off, routed and extracted | met |
| hold at SS and FF | slack ≥ 0 | +42.2 ps at SS, +12.7 ps at FF, the same in `func` and `shift` | sign-off, both modes | met |
| SLVT share of cells | ≤ 28% | 6.3% of 94,273 cells | project check, final netlist | met |
| clk_core insertion delay | ≤ 350 ps | 334.8 ps at SS (sign-off mean arrival 287 ps) | own script, every corner and mode | met |
| clk_core skew, every sink and macro | ≤ 80 ps | 40.7 ps at SS (sign-off 26.1 ps) | as above | met |
| lane insertion from its clock pin | ≤ 350 ps | 92.6 and 97.9 ps at SS | as above | met |
| lane data-minus-clock spread at its 25 capture flops | ≤ 40 ps | at most 4.8 ps | as above | met |
| idle power against full-load standard-cell power | ≤ 15% | 6.8% (2.89 of 42.30 mW) | project check, final netlist, TT, routed parasitics | met |
| code pin to drive pin | ≤ 4 cycles | 4 on the RTL and the final netlist | bench and project check | met |
| static IR drop per rail | ≤ 2.5% | 1.38% | sign-off | met |
| cycles per update × L / 8 | ≤ 520 | 526 × 6 / 8 = 394.5 | bench, `+test=workload` | met |
| starting utilization | 54% | 54.0% with taps and macros | project check, final DEF | met |
| line and branch coverage | ≥ 90% | 99.1% of lines, 96.2% of branches | sign-off | met |
| mutants caught, all and control | ≥ 85%, ≥ 70% | 83.3% (25 of 30), 85% (17 of 20) | sign-off | open; two survivors are of kinds that the check sets aside (see Status) |
| size | about 52,000 cells, an estimate; locked ceiling 104,000 | 81,314 synthesized and 94,273 placed cells (with clock, repair and hold buffers), 17 macros at LANES 6 | sign-off of `4542f4a` (record 018) | met; the specification corrects the planned size to the LANES 6 count (section Size, DR-24) |
| die area, outline at RTL freeze | ≤ 48,373 um2 | 48,372.9 um2 (311.04 x 155.52 um) | sign-off of `4542f4a` (record 018) | met |

## Status

Closed:

- Specification, interface, integration notes and review record (`doc/`),
  and a bit-exact reference model with its study (`model/`, and the run
  record of the model study).
- RTL at LANES 6 (`rtl/`), frozen, and the top-level testbench (`tb/`), which
  passes all eleven runs at LANES 6 and at LANES 9, each also with seeds 2
  to 7.
- Constraints for `func` and `shift` (`constraints/`), and a scripted flow
  from synthesis through floorplan, power grid, scan swap and stitching (24
  chains, at most 784 flops), placement, clock trees, global and detailed
  routing and a port buffer ECO on the routed database to the merged GDS
  (`flow/`).
- The floorplan for six lanes (specification, section Floorplan): four macro
  pairs a row, two on each side of a 40 um central channel, rows derived from
  the lane count, each lane's datapath in its bank pair's column, the solver
  centre and the selector in the channel beside the weight macro, and the
  register block and core control in the east strip by the AHB-Lite pins.
  Regions guide the first placement (record 017).
- Every sign-off check but the mutant bar, at SS, TT and FF in both modes:
  timing, port budgets, clocks, slew and capacitance, crossings,
  equivalence, the register check against the RTL, gate-level runs,
  coverage, placement, routing, DRC beyond the stock markers, LVS, power and
  IR drop.
- The project's own checks on the final netlist and DEF: scan flush,
  four-state reset check on the netlist and the RTL, SLVT share, utilization,
  unit centroids against their macros and pins, the bench at LANES 6 and 9
  with other seeds, the clock report at every corner and mode (per-lane skew
  report), idle power, clock gates and macros stopped over the idle window,
  and code-to-drive latency. Each fails on its broken case in `tests/cases/`.
  The floorplan check in CI also runs the unit centroid check on the placed
  DEF.
- Hand-off views (`make views`), with the small ones committed in `views/`
  and compared by sign-off with those just built, and the integration notes:
  each clock's insertion delay at every corner, the margins at the ports, the
  hold left for the chip's flat timing, the supply straps and IR drop per rail
  (`doc/integration.rst`). The merged GDS is written without dates, so two
  builds of one layout give one sha256.
- Evidence of closure: the worst setup and hold paths of every mode and clock
  with their wire share, the crossing bounds, clock slews and IR points
  (record 018, in the format of record 015), with pictures of the routed
  block and of the placement by unit.

Open (each is listed in `signoff/pending`):

- The mutant bar: the benches catch 25 of 30 drawn mutants (83.3%) against
  85%, and 17 of 20 in control logic (85%) against 70%. Two survivors change
  only power (the capture buffer's host access held on, a lane clock gate's
  test pin held at 1). The command's help sets such mutants aside, but on
  this design its analysis of them stops on a 25 s CPU limit and their proofs
  on a 20 s limit, and `patience = 8` lengthens neither, although the help
  says that it multiplies every time-out (records 013 and 014, the second
  with the same result at commit `6a459bf`). The row therefore starts with
  `tool:`, and the project's idle-gate check stands in for those two (record
  012). The other three survivors, and the three of the control draw, change
  no port by hand analysis and end undecided on the same limit. The release
  1.1 run gave the same figures (record 018). A bench watch of every clock
  gate and macro caught the two power mutants (27 of 30), but sign-off bars a
  bench that reaches inside the design, so it was taken out (record 011).

Missed aims of release 1.1 (record 017): the new layout has 2.9% less
routed signal wire than release 1.0, against an aim of 5%, and 1.2%
less full-load standard-cell power, against an aim of 3%. Half of the
standard-cell power is register power, which the RTL sets, and the register
block in the east strip stretches the core control's nets across the die.

Known weaknesses:

- The idle-power check samples three 20 us slices in the first 240 us of the
  1.09 ms solve, since the netlist writes activity at about 1 us of bench time
  a minute. Slices at 237, 600 and 964 us, run by hand outside the check,
  gave standard-cell power within 1.4% of the judged figure and an idle
  share of 6.7% each (record 013). Each slice still covers only 20 us.
- The idle-gate check reads the 20 us idle window of one bench run on the
  final netlist. It shows the idle state that the two power mutants break,
  but sign-off's mutant bar counts only the benches, which see ports.
- Figures that touch the fakeram macros (their timing, power and IR) rest on
  typical-only views and are estimates.
- The placer treats every region as a fence, so the unit regions guide only
  the first global placement, and an incremental placement follows without
  them. The units keep their places (unit centroid check), but the regions
  do not hold them there through the later stages.
- The west outer column around the capture pairs is lightly filled (about
  10% in the review's count), since only the capture logic has its data
  there (placement picture).
- clk_core's latest sinks are the capture code macros in the west outer
  column, at 334.8 ps at SS against 350 ps.

The block is flat, so flat timing across a hierarchy does not apply.

## Release 1.1

Release 1.1 is commit `4542f4a`. It has the RTL, constraints, outline, pins
and pin order of release 1.0 and a new floorplan, and `make signoff` on a clean
clone of it gives SIGNOFF OPEN, 28 checks passed, with the mutant bar open
(25 of 30 mutants caught against 85%), so the block is **not signed off**.
Every project check and the view check pass in that run (record 018). What
changed from release 1.0:

- macro rows redrawn for six lanes, the weight macro in the central channel,
  and regions for each unit's place, with an incremental placement after them
  (specification, section Floorplan; design review, DR-25 to DR-28);
- a port buffer ECO on the routed database;
- the merged GDS written without dates;
- the unit centroid check, in CI's floorplan check and at sign-off.

Release 1.0 still builds from commit `d1e5969` (record 016).

| view | where | from |
|---|---|---|
| `mce.lef`, `mce_func.sdc`, `mce_shift.sdc`, `mce_pins.csv` | committed in `views/`, and built in `build/views/` | `make views`; sign-off compares the committed ones with those built |
| `mce_clock_report.rpt` (per-lane skew report), `mce_idle_power.txt` (idle-power report) | committed in `views/`, and built in `build/views/` | the clock report and the idle-power check, copied by `make views` |
| `mce.gds`, `mce.v`, `mce.spef`, Liberty models `mce_{func,shift}_{SS,TT,FF}.lib` | built in `build/views/` | `make views`, one corner a session for each model |

The built views of the release run (record 018), which are not committed:

| file | bytes | sha256 |
|---|---|---|
| `mce.gds` | 131,545,856 | `25930787e6855ae9de7474d1e37b0824a89229a619b42db76fc02197dab54570` |
| `mce.v` | 12,818,682 | `5a3e3442d1a9a3ece6b295a4938b00c471d390fd5c8ddae85da2878fada77d15` |
| `mce.spef` | 123,848,216 | `7034625703de1d2b65fd3a94d0023197ab4441fd86b693f13511e344123f2df4` |
| `mce_func_SS.lib` | 2,501,408 | `915c6a82a6efb13412fe354fb532b3da984cb94840f5b160ce1295f5a4ef2cef` |
| `mce_func_TT.lib` | 2,573,762 | `55d84ed51d017e3604ec0c154764fe84564d8c67d13ff1994ce5bdcf3e5c0290` |
| `mce_func_FF.lib` | 2,628,987 | `72c4483d0807985361af947d0e4378b7afcfd48f3b7b3ca4bf9560fbb6370a70` |
| `mce_shift_SS.lib` | 2,552,040 | `84c88115f1b28cf054d32a875640a72f26abfd0c892342bc8d58fec2938b7d4d` |
| `mce_shift_TT.lib` | 2,628,182 | `481dfac91ab702c9bb1ba46f50ad8a7a0c9a2afcf6925c8baddf227dafa8d7af` |
| `mce_shift_FF.lib` | 2,680,888 | `83592f4614d60b281a64338f17785f1652c1a7ddb5d634c5e55d06023f9a6a46` |

The LEF and the pin order are byte for byte those of release 1.0. The
integration notes (`doc/integration.rst`) give the clocks, ports, margins,
supplies and scan chains, and the open items of the release. `make signoff`
on main rebuilds this layout until a later release replaces it and says so.

## Use

The test command, which CI runs, is

    bash .ci/run

It runs the sign-off command's lock, design, bench, coverage and mutants
checks, the reference model's tests, the project checks on their broken cases,
and `make ci`: synthesis, the flow through global placement with scan
stitching, equivalence of that netlist to the RTL, the early sign-off on the
placed DEF, and the floorplan and scan check with the unit centroid check. On
a clean clone of commit `cc3536a` (release 1.1 with the tools' steps table)
it passed in 16 minutes, with the sign-off step beside the others (record
018).

| target | what it does |
|---|---|
| `make signoff` | rebuilds everything from a clean checkout to the merged GDS and the views, runs the whole sign-off with `--record` (figures into `runs/signoff.csv`), beside it the project checks on the final netlist and DEF (`make signoff-checks`) and `make views`, and after it the closure excerpts |
| `make views` | hand-off views in `build/views/`: GDS, LEF, netlist, SPEF, SDC per mode, Liberty per mode and corner, pin order, per-lane skew report and idle-power report, each checked, the committed ones too |
| `make views-commit` | copies the small views (LEF, SDCs, pin order, both reports) into `views/` |
| `make closure-excerpts` | worst path of each mode, clock and check from a whole sign-off run, with its wire share, into `build/closure/excerpts.rst` |
| `make layout-pictures` | the large routed picture and the placement picture by unit, into `doc/` |
| `make clock-report-signoff` | per-lane skew report, `build/flow/clocks/clock_report.rpt` |
| `make check-idle-power` | idle-power report, `build/checks/idle-power/report.txt` |
| `make check-idle-gates` | clock gates and macros over the idle window, `build/checks/idle-power/idle-gates.txt` (runs the idle-power check first) |
| `make project-checks` | scan flush, reset checks, SLVT share, utilization, unit centroids, bench at LANES 6 and 9 with seeds 1 to 7 |
| `make check-cases` | each project check on its broken case in `tests/cases/` |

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
| `flow/` | layout stages, settings, view writer, picture and path scripts, and make rules |
| `views/` | committed hand-off views (generated by `make views-commit`) |
| `scripts/` | project checks and report scripts |
| `signoff/` | sign-off configuration, locked limits, open items |
| `tests/cases/` | test inputs written by the project, and broken cases |
| `runs/` | run table (`runs.csv`), sign-off figures (`signoff.csv`) and run records |
| `tools/` | tool commands, synthesis script, hooks, versions and log excerpts |
