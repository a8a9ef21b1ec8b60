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
both from `make layout-pictures` on the release layout.

The design is **not signed off**. The whole sign-off run gives SIGNOFF OPEN:
every check passes but the mutant bar, which stays listed in
`signoff/pending` with a `tool:` reason (see Status). The figures below come
from `make signoff` on a clean clone of commit `d1e5969`, release 1.0 (record
016), which also ran every project check and wrote the views beside it. Its
layout is byte for byte that of the sign-off runs of records 011 to 013, and
`runs/signoff.csv` holds the same figures from all four.

The RTL was frozen at commit `44882b7`, with the outline derived in the
specification (section Sizes and margins): a 2:1 die of 311.04 x 155.52 um
(48,373 um2) and a core of 306.72 x 151.20 um (46,376 um2), which the
synthesized cells with scan, the taps and the 17 macros fill to 54%. Commit `503fb04`
changed the RTL once after the freeze, for the sign-off register check
(record 011). It changes no port behaviour, and the outline stands.

## Targets

| target | limit | measured | from | state |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | slack ≥ 0 | +23.6 ps in `func`, +631 ps in `shift` | sign-off, routed and extracted | met |
| hold at SS and FF | slack ≥ 0 | +39.5 ps at SS, +13.7 ps at FF, the same in `func` and `shift` | sign-off, both modes | met |
| SLVT share of cells | ≤ 28% | 8.1% of 93,759 cells | project check, final netlist | met |
| clk_core insertion delay | ≤ 350 ps | 310.5 ps at SS (sign-off mean arrival 274 ps) | own script, every corner and mode | met |
| clk_core skew, every sink and macro | ≤ 80 ps | 29.3 ps at SS (sign-off 25.2 ps) | as above | met |
| lane insertion from its clock pin | ≤ 350 ps | 106.6 and 106.1 ps at SS | as above | met |
| lane data-minus-clock spread at its 25 capture flops | ≤ 40 ps | at most 4.3 ps | as above | met |
| idle power against full-load standard-cell power | ≤ 15% | 6.8% (2.89 of 42.80 mW) | project check, final netlist, TT, routed parasitics | met |
| code pin to drive pin | ≤ 4 cycles | 4 on the RTL and the final netlist | bench and project check | met |
| static IR drop per rail | ≤ 2.5% | 1.70% | sign-off | met |
| cycles per update × L / 8 | ≤ 520 | 526 × 6 / 8 = 394.5 | bench, `+test=workload` | met |
| starting utilization | 54% | 54.1% with taps and macros | project check, final DEF | met |
| line and branch coverage | ≥ 90% | 99.1% of lines, 96.2% of branches | sign-off | met |
| mutants caught, all and control | ≥ 85%, ≥ 70% | 83.3% (25 of 30), 85% (17 of 20) | sign-off | open; two survivors are of kinds that the check sets aside (see Status) |
| size | about 52,000 cells, an estimate; locked ceiling 104,000 | 81,314 synthesized and 93,759 placed cells (with clock, repair and hold buffers), 17 macros at LANES 6 | sign-off of `d1e5969` (record 016) | met; the specification corrects the planned size to the LANES 6 count (section Size, DR-24) |
| die area, outline at RTL freeze | ≤ 48,373 um2 | 48,372.9 um2 (311.04 x 155.52 um) | sign-off of `d1e5969` (record 016) | met |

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
  routing to the merged GDS (`flow/`).
- Every sign-off check but the mutant bar, at SS, TT and FF in both modes:
  timing, port budgets, clocks, slew and capacitance, crossings,
  equivalence, the register check against the RTL, gate-level runs,
  coverage, placement, routing, DRC beyond the stock markers, LVS, power and
  IR drop.
- The project's own checks on the final netlist and DEF: scan flush,
  four-state reset check on the netlist and the RTL, SLVT share, utilization,
  the bench at LANES 6 and 9 with other seeds, the clock report at every corner and mode
  (per-lane skew report), idle power, clock gates and macros stopped over the
  idle window, and code-to-drive latency. Each fails on its broken case in
  `tests/cases/`.
- Hand-off views (`make views`), with the small ones committed in `views/`
  and compared by sign-off with those just built, and the integration notes:
  each clock's insertion delay at every corner, the margins at the ports, the
  hold left for the chip's flat timing, the supply straps and IR drop per rail
  (`doc/integration.rst`).
- Evidence of closure: the worst setup and hold paths of every mode and clock
  with their wire share, the crossing bounds, clock slews and IR points, and
  what limits timing, power and area now (record 015), with pictures of the
  routed block and of the placement by unit.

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
  no port by hand analysis and end undecided on the same limit. A bench watch of
  every clock gate and macro caught the two power mutants (27 of 30), but
  sign-off bars a bench that reaches inside the design, so it was taken out
  (record 011).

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
- The floorplan departs from the specification's floorplan paragraph in one
  place: no region holds the register block, and the placer put it with the
  core control at the west end of the middle band, not at the east edge with
  its AHB-Lite pins. Those paths cross the die and keep at least 1,015.8 ps of
  setup and 117.6 ps of hold margin at the inputs. Some lanes' logic also
  lies away from their macros (record 015, and the placement picture).
- The merged GDS carries its write dates, so its sha256 changes with every
  build although its content does not (record 016).

The block is flat, so flat timing across a hierarchy does not apply. The flow
has no post-route ECO stage, because sign-off finds no timing, slew,
capacitance, fanout or router violation on the routed database (records 013
and 016).

## Release 1.0

Release 1.0 is commit `d1e5969`, handed to chip integration with the layout
that the sign-off runs of records 011 to 013 and 016 judged (final DEF sha256
`ea420df45cf10063`). `make signoff` on a clean clone of that commit gives
SIGNOFF OPEN, 28 checks passed, with the mutant bar open (25 of 30 mutants
caught against 85%), so the block is **not signed off**. Every project check and the view check pass in that run
(record 016).

| view | where | from |
|---|---|---|
| `mce.lef`, `mce_func.sdc`, `mce_shift.sdc`, `mce_pins.csv` | committed in `views/`, and built in `build/views/` | `make views`; sign-off compares the committed ones with those built |
| `mce_clock_report.rpt` (per-lane skew report), `mce_idle_power.txt` (idle-power report) | committed in `views/`, and built in `build/views/` | the clock report and the idle-power check, copied by `make views` |
| `mce.gds`, `mce.v`, `mce.spef`, Liberty models `mce_{func,shift}_{SS,TT,FF}.lib` | built in `build/views/` | `make views`, one corner a session for each model |

The built views of the release run (record 016), which are not committed:

| file | bytes | sha256 |
|---|---|---|
| `mce.gds` | 131,772,320 | `9e91cf1e0e933446a4c8e25acb0dcad63d6eebda4ffb076cbdcf9fb373ee8417` |
| `mce.v` | 12,750,914 | `6ba2936e721b23f38755f98596a05a3c7b44ae5a8d5247fb3cebc262f394fd1e` |
| `mce.spef` | 123,151,928 | `d5e4cdc653aa46643d8f29135b6e1abe3d8c12831ff8027330b033979126dd99` |
| `mce_func_SS.lib` | 2,622,012 | `b230b28b1d34a232db885575856bf9734a610aa23020447433dc04255250d31b` |
| `mce_func_TT.lib` | 2,596,605 | `6910b065c29aa139fff3fb1ea30800df6e4a69ad9da8962364b8782d5ba336e9` |
| `mce_func_FF.lib` | 2,650,825 | `e87a93b2491d2bfd8a2bffabfd3c82b5ae6cf112c55149bee26f4a1856c1c9f3` |
| `mce_shift_SS.lib` | 2,673,624 | `093a1b0b282a44a24582d396bf7f923801b9913a7173b5257d92e203ce685b9b` |
| `mce_shift_TT.lib` | 2,650,216 | `53aa7b1d181cde59befa22cd90c72bc0e36cad3cc850711448f25eb2e89961eb` |
| `mce_shift_FF.lib` | 2,699,046 | `83c61a45e598ee0499f6b8096912d1d45ae500132aaf704ad8ef7562cd5865d2` |

The GDS carries its write dates, so a rebuild gives another sha256 for the same
content. The integration notes (`doc/integration.rst`) give the clocks, ports,
margins, supplies and scan chains, and the open items of the release.
`make signoff` on main rebuilds this layout until a later release replaces it
and says so.

## Use

The test command, which CI runs, is

    bash .ci/run

It runs the sign-off command's lock, design, bench, coverage and mutants
checks, the reference model's tests, the project checks on their broken cases,
and `make ci`: synthesis, the flow through global placement with scan
stitching, equivalence of that netlist to the RTL, the early sign-off on the
placed DEF, and the floorplan and scan check. On a clean clone of commit
`d1e5969` (release 1.0) it passed in 16 minutes, with the sign-off step
beside the others (record 016).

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
| `make project-checks` | scan flush, reset checks, SLVT share, utilization, bench at LANES 6 and 9 with seeds 1 to 7 |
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
