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
both from `make layout-pictures` on the release 1.2 layout.

The design is **not signed off**. The whole sign-off run gives SIGNOFF OPEN:
every check passes but the mutant bar, which stays listed in
`signoff/pending` with a `tool:` reason (see Status). The figures below come
from `make signoff` on a clean clone of commit `61ee46e`, whose layout and
sign-off inputs are those of release 1.2 (record 020). It built the base and
its metal-only ECO, judged the ECO's layout, and ran every project check and
wrote the views beside it.

The RTL was frozen at commit `44882b7`, with the outline derived in the
specification (section Sizes and margins): a 2:1 die of 311.04 x 155.52 um
(48,373 um2) and a core of 306.72 x 151.20 um (46,376 um2), which the
synthesized cells with scan, the taps and the 17 macros fill to 54%. Commit
`503fb04` changed the RTL once after the freeze, for the sign-off register
check (record 011). `rtl/` and `tb/` hold that frozen design, release 1.1's.
Release 1.2's change is a patch to copies of them (`eco/`), made in the layout
as a metal-only ECO.

## Targets

| target | limit | measured | from | state |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | slack ≥ 0 | +22.2 ps in `func`, +454.8 ps in `shift` | sign-off, routed and extracted | met |
| hold at SS and FF | slack ≥ 0 | +36.2 ps at SS, +13.9 ps at FF, the same in `func` and `shift` | sign-off, both modes | met |
| SLVT share of cells | ≤ 28% | 7.3% of 96,431 cells | project check, final netlist | met |
| clk_core insertion delay | ≤ 350 ps | 307.6 ps at SS (sign-off mean arrival 266 ps) | own script, every corner and mode | met |
| clk_core skew, every sink and macro | ≤ 80 ps | 34.3 ps at SS (sign-off 27.0 ps) | as above | met |
| lane insertion from its clock pin | ≤ 350 ps | 94.6 and 96.3 ps at SS | as above | met |
| lane data-minus-clock spread at its 25 capture flops | ≤ 40 ps | at most 4.6 ps | as above | met |
| idle power against full-load standard-cell power | ≤ 15% | 6.9% (2.91 of 42.40 mW) | project check, final netlist, TT, routed parasitics | met |
| code pin to drive pin | ≤ 4 cycles | 4 on the RTL and the final netlist | bench and project check | met |
| static IR drop per rail | ≤ 2.5% | 1.38% | sign-off | met |
| cycles per update × L / 8 | ≤ 520 | 526 × 6 / 8 = 394.5 | bench, `+test=workload` | met |
| starting utilization | 54% | 54.1% with taps and macros | project check, final DEF | met |
| line and branch coverage | ≥ 90% | 99.1% of lines, 96.4% of branches | sign-off | met |
| mutants caught, all and control | ≥ 85%, ≥ 70% | 83.3% (25 of 30), 85% (17 of 20) | sign-off | open; two survivors are of kinds that the check sets aside (see Status) |
| size | about 52,000 cells, an estimate; locked ceiling 104,000 | 81,314 cells synthesized from the frozen RTL for the layout (81,459 from the patched RTL), 96,431 placed (with clock, repair, hold and port buffers and 2,349 spare cells), 17 macros at LANES 6 | sign-off of `61ee46e` (record 020) | met; the specification corrects the planned size to the LANES 6 count (section Size, DR-24) |
| die area, outline at RTL freeze | ≤ 48,373 um2 | 48,372.9 um2 (311.04 x 155.52 um) | sign-off of `61ee46e` (record 020) | met |
| spare reach, each kind from every row point | ≤ 25 um | 21.2 um at most | project check, final DEF, free spares only | met |
| spare area | 1 to 2% of the standard-cell area | 1.69% (242.1 um2) | as above | met |
| ECO: cells added, removed, moved, resized | 0 | 0, 0, 0, 0 | sign-off frozen and goals against the base's final DEF | met |
| ECO: nets rerouted, layers changed | recorded | 55 nets; M1 to M6 and V1 to V5, with V6 and M7 to M9 held | as above | recorded |

## Status

Closed:

- Specification, interface, integration notes and review record (`doc/`),
  and a bit-exact reference model with its study (`model/`, and the run
  record of the model study).
- RTL at LANES 6 (`rtl/`), frozen, and the top-level testbench (`tb/`), which
  passes all eleven runs at LANES 6 and at LANES 9, each also with seeds 2
  to 7. Release 1.2's patches (`eco/rtl.patch`, `eco/tb.patch`) give an
  unlisted address the ERROR response and test each unlisted gap, an unlisted
  access behind a waiting core read and a fabric reset during the ERROR
  response.
- Constraints for `func` and `shift` (`constraints/`), and a scripted flow
  from synthesis through floorplan, power grid, scan swap and stitching (24
  chains, at most 784 flops), spare cells, placement, clock trees, global and
  detailed routing and an ECO stage on the routed database (slew repair on
  the extraction and port buffers) to the merged GDS (`flow/`).
- Spare cells designed in (specification, section Spare cells): 81 clusters
  of 29 RVT cells, every row point within 25 um of each kind, spare flops on
  `clk_core` leaf nets and outside the scan chains (record 019).
- Release 1.2's change as a metal-only ECO (`eco/metal_eco.tcl`) from a
  29-gate patch (`eco/unlisted_error.gates`) on spares of the base's routed
  database, signed off with `[frozen]` against the base's final DEF built in
  the same run (records 019 and 020).
- The floorplan for six lanes (specification, section Floorplan), with
  regions that guide the first placement (record 017).
- Every sign-off check but the mutant bar, at SS, TT and FF in both modes:
  timing, port budgets, clocks, slew and capacitance, crossings,
  equivalence, the register check against the RTL, gate-level runs,
  coverage, placement, routing, DRC beyond the stock markers, LVS, power, IR
  drop, and the frozen check of the ECO.
- The project's own checks on the final netlist and DEF: scan flush with the
  spare flops counted, four-state reset check on the netlist and the RTL,
  SLVT share, utilization, unit centroids, spare reach, the bench at LANES 6
  and 9 with other seeds, the clock report at every corner and mode
  (per-lane skew report), idle power, clock gates and macros stopped over the
  idle window, and code-to-drive latency. Each fails on its broken case in
  `tests/cases/`. The floorplan check in CI also runs the unit centroid and
  spare reach checks on the placed DEF.
- Hand-off views (`make views`), with the small ones committed in `views/`
  and compared by sign-off with those just built, and the integration notes
  (`doc/integration.rst`). The merged GDS is written without dates.
- Evidence of closure: the worst setup and hold paths of every mode and clock
  with their wire share, the crossing bounds, clock slews and IR points
  (record 020, in the format of record 015), with pictures of the routed
  block and of the placement by unit.

Open (each is listed in `signoff/pending`):

- The mutant bar: the benches catch 25 of 30 drawn mutants (83.3%) against
  85%, and 17 of 20 in control logic (85%) against 70%. Two survivors change
  only power (the capture buffer's host access held on, a lane clock gate's
  test pin held at 1). The command's help sets such mutants aside, but on
  this design its analysis of them stops on a 25 s CPU limit and their proofs
  on a 20 s limit, and `patience = 8` lengthens neither, although the help
  says that it multiplies every time-out (records 013 and 014). The row
  therefore starts with `tool:`, and the project's idle-gate check stands in
  for those two (record 012). The other three survivors, and the three of the
  control draw, change no port by hand analysis and end undecided on the same
  limit. The release 1.1 run and release 1.2's run on the patched RTL gave the
  same figures (records 018 and 020). A bench watch of every clock gate and
  macro caught the two power mutants (27 of 30), but sign-off bars a bench
  that reaches inside the design, so it was taken out (record 011).

Known weaknesses:

- The frozen table's `layers` holds the layers listed, so it lists those that
  the ECO leaves unchanged (V6 and M7 to M9), not those that it may change.
  A tapped net gains a branch from wherever the router joins its old wires,
  which reached M6; only stripping those nets would keep the branches lower,
  and that moved their old upper wires and five neighbours (record 019).
- Access points of the spare outputs in the base are not checked; the ECO
  found them for the 29 spares that it used.
- An access at one of the two `hclk` edges after `hresetn` rises is ignored
  with OKAY, unlisted or not (interface, Unlisted addresses). The bench does
  not test that window.
- The bench's AHB-Lite master could report a false failure for a fabric reset
  asserted late in the first ERROR cycle, so the bench asserts it early in the
  cycle only.
- The flow session that times the worst paths again counts an output budget
  against a reference register from that register's early arrival with
  pessimism removal, where sign-off counts from its late arrival: a
  difference of 32.4 ps on a `scan_out` path in the release run (record 020),
  31.9 ps on the base and 35.1 ps at release 1.1 (record 019). No option of
  the tool changes it.
- The idle-power check samples three 20 us slices in the first 240 us of the
  1.09 ms solve, and the idle-gate check reads one 20 us idle window.
- Figures that touch the fakeram macros (their timing, power and IR) rest on
  typical-only views and are estimates.
- The placer treats every region as a fence, so the unit regions guide only
  the first global placement.
- The west outer column around the capture pairs is lightly filled (about
  10% in the review's count).

The block is flat, so flat timing across a hierarchy does not apply.

## Release 1.2

Release 1.2 is commit `a302a92`. Its layout and sign-off inputs are those of
commit `61ee46e`, on clean clones of which both sign-off runs below were made;
`a302a92` changes only two project check scripts that failed in the release
run (a path in the RTL reset check, and the free spares' outputs counted as
unextracted nets in the idle-power check), and both checks then passed on that
run's build (record 020). The base is release 1.1's RTL, constraints,
outline, pins and pin order laid out again with spare cells, and `make
signoff VARIANT=base` gives SIGNOFF OPEN, 28 checks passed with only the
mutant bar open (record 019). The change is a metal-only ECO on the base's routed database,
and `make signoff` on a clean clone of the commit gives SIGNOFF OPEN for the
ECO's layout, 29 checks passed, with the mutant bar open (25 of 30 mutants
caught against 85%), so the block is **not signed off** (record 020). What
changed from release 1.1:

- an access to an unlisted register address gets the ERROR response
  (interface description, Unlisted addresses and Changes);
- spare cells in the layout, and the change made on them in metal alone: no
  cell added, removed, moved or resized, 55 nets rerouted, M1 to M6 and V1 to
  V5 changed;
- the clock nets on M5 to M7 instead of M4 to M7, so that M4 is left to the
  rows' signals, and the spare flops on the `clk_core` leaf nets;
- slew repair on the routed extraction for the nets that case analysis holds
  (`test_mode`'s inverter net), in the ECO stage of the flow;
- the integration SDCs, whose port budgets name new reference registers on
  the new clock tree; the LEF and the pin order are byte for byte those of
  release 1.1.

Release 1.1 still builds from commit `4542f4a` (record 018) and release 1.0
from commit `d1e5969` (record 016).

| view | where | from |
|---|---|---|
| `mce.lef`, `mce_func.sdc`, `mce_shift.sdc`, `mce_pins.csv` | committed in `views/`, and built in `build/views/` | `make views`; sign-off compares the committed ones with those built |
| `mce_clock_report.rpt` (per-lane skew report), `mce_idle_power.txt` (idle-power report) | committed in `views/`, and built in `build/views/` | the clock report and the idle-power check, copied by `make views` |
| `mce.gds`, `mce.v`, `mce.spef`, Liberty models `mce_{func,shift}_{SS,TT,FF}.lib` | built in `build/views/` | `make views`, one corner a session for each model |

The built views of the release run (record 020), which are not committed:

| file | bytes | sha256 |
|---|---|---|
| `mce.gds` | 132,472,722 | `ff65bd442de9d30b7e2cd3753a35f8cb5963930e76ee8e3b08fab1b38be50ff1` |
| `mce.v` | 13,003,573 | `c485e24af88e5151e3998ff3bfda67c062196c556c80eb6be4cfd18a84150881` |
| `mce.spef` | 124,502,981 | `33dd8b9c72b72b7397f78982f969a0a0235327984416cdd737bc895d414319c3` |
| `mce_func_SS.lib` | 2,697,886 | `5dde89b7fbc794bba50506cf445e7fa7e592a04d2b920dda6b69bcb40985ea8c` |
| `mce_func_TT.lib` | 2,604,716 | `a89087b27543770b98f93711cd27866d2dd4bccc0b5c05fd1d2474225b826b4f` |
| `mce_func_FF.lib` | 2,779,267 | `4b8376eb5d2492a097d3fb3c913ba1aa1c8e8f77fabc43bcf42c9975d465e0af` |
| `mce_shift_SS.lib` | 2,749,076 | `a885e91e685166ba4f4966cc20b00d9626b4c81b2a97def9d9c59d01ae8277d4` |
| `mce_shift_TT.lib` | 2,657,848 | `80866c10fd11399f67491869501f9d1d06c302189aee5be1695fba05108cd11d` |
| `mce_shift_FF.lib` | 2,830,960 | `192cf79aa62f511ff2165e274b514b39ae4aa404c3aea31a46bd9281fece3c48` |

The integration notes (`doc/integration.rst`) give the clocks, ports, margins,
supplies, scan chains, spare cells, the layers that the ECO changed, the views
to take again, and the open items of the release. `make signoff` on main
rebuilds this layout until a later release replaces it and says so.

## Use

The test command, which CI runs, is

    bash .ci/run

It copies the frozen RTL and bench with release 1.2's patches (`make
eco-sources`), runs the sign-off command's lock, design, bench, coverage and
mutants checks on release 1.2's sources and its design and bench checks on the
base's, the reference model's tests, the project checks on their broken cases,
and `make ci`: synthesis, the flow through global placement with scan
stitching and the spare cells, equivalence of that netlist to the base's RTL,
the early sign-off on the placed DEF, and the floorplan check with the unit
centroid and spare reach checks. On a clean clone of commit `1328df2` (release
1.2 with its run records) it passed in 16 minutes, with the sign-off step
beside the others (record 020); later commits change run records and this
page.

| target | what it does |
|---|---|
| `make signoff` | rebuilds everything from a clean checkout: the base (release 1.1's RTL with spare cells) to its merged GDS, the metal-only ECO of release 1.2 on it, and the views; runs the whole sign-off of the ECO's layout with `--record` (figures into `runs/signoff.csv`), beside it the project checks on the final netlist and DEF (`make signoff-checks`) and `make views`, and after it the closure excerpts |
| `make signoff VARIANT=base` | the same for the base alone, into `build/signoff-base` |
| `make eco-sources` | copies the frozen `rtl/` and `tb/` to `build/eco/` and applies `eco/rtl.patch` and `eco/tb.patch` |
| `make eco-synth` | synthesis of the patched RTL, which sign-off's equivalence of the ECO reads |
| `make metal-eco` | the metal-only ECO on the base's routed database (`eco/metal_eco.tcl` with the gate-level patch `eco/unlisted_error.gates`) |
| `make views` | hand-off views in `build/views/`: GDS, LEF, netlist, SPEF, SDC per mode, Liberty per mode and corner, pin order, per-lane skew report and idle-power report, each checked, the committed ones too |
| `make views-commit` | copies the small views (LEF, SDCs, pin order, both reports) into `views/` |
| `make closure-excerpts` | worst path of each mode, clock and check from a whole sign-off run, with its wire share, into `build/closure/excerpts.rst` |
| `make layout-pictures` | the large routed picture and the placement picture by unit, into `doc/` |
| `make clock-report-signoff` | per-lane skew report, `build/flow/clocks/clock_report.rpt` |
| `make check-idle-power` | idle-power report, `build/checks/idle-power/report.txt` |
| `make check-idle-gates` | clock gates and macros over the idle window, `build/checks/idle-power/idle-gates.txt` (runs the idle-power check first) |
| `make project-checks` | scan flush with the spare flops counted, reset checks, SLVT share, utilization, unit centroids, spare reach, bench at LANES 6 and 9 with seeds 1 to 7 |
| `make check-cases` | each project check on its broken case in `tests/cases/` |

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), OpenROAD, Yosys, Verilator, KLayout, GNU
patch, Python 3 with numpy (pytest for `model/`), and the machine's `signoff`
command, which is the project's sign-off. The synthesis, layout, simulation
and equivalence tools, their versions and which of them runs each step are in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface, integration notes, review record |
| `rtl/` | SystemVerilog RTL of release 1.1, frozen, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | top-level testbench of release 1.1, frozen |
| `eco/` | release 1.2's change: RTL and bench patches, the gate-level patch, the ECO script and its make rules |
| `designs/` | the design description of release 1.2 (`eco.json`), which names the patched copies |
| `model/` | reference model, study, vector generator and their tests |
| `constraints/` | SDC per mode |
| `flow/` | layout stages, settings, view writer, picture and path scripts, and make rules |
| `views/` | committed hand-off views (generated by `make views-commit`) |
| `scripts/` | project checks and report scripts |
| `signoff/` | sign-off configuration with its base and eco variants, locked limits, open items |
| `tests/cases/` | test inputs written by the project, and broken cases |
| `runs/` | run table (`runs.csv`), sign-off figures (`signoff.csv`) and run records |
| `tools/` | tool commands, synthesis script, hooks, versions and log excerpts |
