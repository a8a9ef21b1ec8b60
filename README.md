# Shimonite-MCE

Shimonite-MCE is the unit-cell mismatch calibration engine of one transmit
chain's RF-DAC. Every 1.0 GHz core cycle it decodes eight 14-bit codes into 632
cell drive bits through a remap table. On request it captures 2,048 feedback
samples beside the codes that produced them, solves for each unit cell's weight
error by recursive least squares, and writes a new remap table that retires the
eight worst of the 71 thermometer cells. It is one flat block in ASAP7 with
registers on AHB-Lite and two source-synchronous feedback lanes, built in two
products from one RTL:

- `mce`, the six-lane block: 6 solver lanes and 17 SRAM macros.
- `mce8`, the eight-lane derivative: the planned 8 solver lanes and 21 SRAM
  macros at an outline of its own.

Release 1.5 mends three faults of the RTL that both products share and lays
out both products again from it (see Release 1.5).

![Routed layout of the eight-lane derivative](doc/mce8-layout-routed.png)

Larger pictures of the derivative: [the routed block](doc/mce8-layout-routed-large.png)
and [the placement coloured by unit, with the clk_core tree](doc/mce8-layout-units.png).
Of the six-lane block: [small](doc/layout-routed.png), [large](doc/layout-routed-large.png),
[by unit](doc/layout-units.png) and [placed](doc/layout-placed.png). All come
from `make layout-pictures`, `make layout-image-routed` and `make
layout-image` (with `PRODUCT=mce8` for the derivative) on the layouts of
release 1.5.

The eight-lane derivative is **signed off**: `make signoff PRODUCT=mce8` on
a clean clone of commit `918178b` gives SIGNOFF PASS, 29 checks passed, and
every project check passes on its final netlist and DEF (record 023). The
six-lane block is **not signed off**: `make signoff` on a clean clone of the
same commit gives SIGNOFF OPEN, with every check passing but the mutant bar
(25 of 30 against 85%), which stays listed in `signoff/pending` with a
`tool:` reason (see Status). Every project check passes on it too.

The RTL (`rtl/`) and the bench (`tb/`) are those of both products. The
derivative builds from copies of them with `LANES` = 8. Each outline is
derived in the specification from its product's first synthesis: 311.04 x
155.52 um (48,373 um2) for the six-lane block and 336.96 x 168.48 um (56,771
um2) for the derivative, each filled to 54% by its synthesized cells with
scan, the taps and its macros.

## Targets

Measured by each product's own release run, both on clean clones of commit
`918178b` (record 023).

| target | limit | `mce8` | `mce` | from |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | slack ≥ 0 | +32.3 ps in `func`, +525.1 ps in `shift` | +24.4 ps in `func`, +454.7 ps in `shift` | sign-off, routed and extracted |
| hold at SS and FF | slack ≥ 0 | +29.2 ps at SS, +12.7 ps at FF | +44.3 ps at SS, +14.1 ps at FF | sign-off, both modes |
| SLVT share of cells | ≤ 28% | 8.8% of 108,809 cells | 6.7% of 96,111 cells | project check, final netlist |
| clk_core insertion delay | ≤ 350 ps | 312.2 ps at SS (sign-off mean 272.8 ps) | 320.5 ps at SS (sign-off mean 279.1 ps) | own script, every corner and mode |
| clk_core skew, every sink and macro | ≤ 80 ps | 34.8 ps at SS (sign-off 29.9 ps) | 39.1 ps at SS (sign-off 35.3 ps) | as above |
| lane insertion from its clock pin | ≤ 350 ps | 106.1 and 109.0 ps at SS | 91.8 and 96.6 ps at SS | as above |
| lane data-minus-clock spread at its 25 capture flops | ≤ 40 ps | at most 3.6 ps | at most 2.6 ps | as above |
| idle power against full-load standard-cell power | ≤ 15% | 6.6% (3.21 of 48.50 mW) | 6.7% (2.82 of 42.20 mW) | project check, final netlist, TT, routed parasitics |
| code pin to drive pin | ≤ 4 cycles | 4 | 4 | bench on the RTL and project check on the final netlist |
| static IR drop per rail | ≤ 2.5% | 1.46%, with the 117.8 mW of macro power from the power analysis (the requirement counts 62 mW) | 1.39%, with 96.1 mW of macro power (the requirement counts 50 mW) | sign-off |
| cycles per update × L / 8 | ≤ 520 | 418 × 8 / 8 = 418 | 526 × 6 / 8 = 394.5 | bench, `+test=workload` |
| starting utilization | 54% | 54.0% | 54.1% | project check, final DEF |
| die area, outline at RTL freeze | ≤ 56,772 um2 (`mce8`), ≤ 48,373 um2 (`mce`) | 56,771.0 um2 | 48,372.9 um2 | sign-off goal |
| line and branch coverage | ≥ 90% | 99.1% of lines, 96.7% of branches | 99.1%, 96.4% | sign-off |
| mutants caught, all and control | ≥ 85%, ≥ 70% | 86.7% (26 of 30), 95% (19 of 20) | 83.3% (25 of 30), 85% (17 of 20) | sign-off; open for `mce` (see Status) |
| size | about 52,000 cells, an estimate; locked ceiling 104,000 | 91,667 synthesized, 108,809 placed, 21 macros | 81,608 synthesized, 96,111 placed, 17 macros | sign-off; the specification corrects the planned size (section Size, DR-24) |
| spare reach, each kind from every row point | ≤ 25 um | 20.1 um at most | 20.8 um at most | project check, final DEF |
| spare area | 1 to 2% of the standard-cell area | 1.87% (298.9 um2) | 1.74% (248.1 um2) | as above |

## Status

Closed:

- Specification, interface, integration notes and review record (`doc/`),
  and a bit-exact reference model with its study (`model/`, and the run
  record of the model study).
- RTL (`rtl/`) and the top-level testbench (`tb/`) of eleven runs. Every run
  passes at LANES 6, 8 and 9, each with seeds 1 to 7. Release 1.5 mends
  three faults that the review record lists (DR-52 to DR-54), each with a
  case that fails on release 1.4's RTL at every seed: a command or access in
  the cycle in which a solve ends, the level range after a capture that a
  lane disable ends, and `LINK[0]` as a transfer starts.
- Constraints for `func` and `shift` (`constraints/`), and a scripted flow
  from synthesis through floorplan, power grid, scan swap and stitching (24
  chains), spare cells, placement, clock trees, global and detailed routing
  and an ECO stage on the routed database (slew repair on the extraction and
  port buffers) to the merged GDS (`flow/`).
- Spare cells designed in (specification, section Spare cells): clusters of
  29 RVT cells, every row point within 25 um of each kind, spare flops on
  `clk_core` leaf nets and outside the scan chains.
- The floorplans for six and eight lanes (specification, sections Floorplan
  and Eight-lane derivative), with regions that guide the first placement.
- Every sign-off check of both products but the six-lane block's mutant
  bar, at SS, TT and FF in both modes: timing, port budgets, clocks, slew and
  capacitance, crossings, equivalence, the register check against the RTL,
  gate-level runs, coverage, placement, routing, DRC beyond the stock
  markers, LVS, power and IR drop. The derivative passes the mutant bar.
- The project's own checks on the final netlist and DEF: scan flush with the
  spare flops counted, four-state reset check on the netlist and the RTL,
  SLVT share, utilization, unit centroids, spare reach, the bench at LANES 6,
  8 and 9 with other seeds, the clock report at every corner and mode
  (per-lane skew report), idle power, clock gates and macros stopped over the
  idle window, and code-to-drive latency. Each fails on its broken case in
  `tests/cases/`. The floorplan check in CI also runs the unit centroid and
  spare reach checks on the placed DEF.
- Hand-off views of both products (`make views`), with the small ones
  committed in `views/` and `views/mce8/` and compared by sign-off with those
  just built, and the integration notes (`doc/integration.rst`). The merged
  GDS is written without dates.
- Evidence of closure: the worst setup and hold paths of every mode and clock
  with their wire share, the crossing bounds, clock slews and IR points of
  both products (record 023, in the format of record 015), with pictures of
  the routed blocks and of the placements by unit.

Open (listed in `signoff/pending`):

- The six-lane block's mutant bar: the benches catch 25 of 30 drawn mutants
  (83.3%) against 85%, and 17 of 20 in control logic (85%) against 70%, in
  release 1.5's run as in every run since record 011, with the same
  survivors. Two survivors change only power (the capture buffer's host
  access held on, the test pin of the solver's lane 0 clock gate held at 1)
  and three change no port (the command-gap arm, lane 0's start flag left out
  of reset, a register write-decode bit). The review record traces each
  (DR-47 to DR-51). The command's rules would set the first two aside and
  prove the other three equivalent, but on this design its analyses stop on
  a 25 s CPU limit and its proofs on a 20 s limit, and `patience = 8` did not
  lengthen either when record 014 tried it, although the help says that it
  multiplies every time-out (records 013, 014, 022 and 023). The row
  therefore starts with `tool:`, and the project's idle-gate check stands in
  for the two power mutants (record 012). A bench watch of every clock gate
  and macro caught those two (27 of 30), but sign-off bars a bench that
  reaches inside the design, so it was taken out (record 011).

Known weaknesses:

- The flow session that times the worst paths again counts an output budget
  against a reference register from that register's early arrival with
  pessimism removal, where sign-off counts from its late arrival (about 32
  to 35 ps on a `scan_out` path in records 019 to 021). No option of the
  tool changes it. The grade study found that the flow's timer also reads up
  to 37.5 ps of setup worse than sign-off's on about 1,600 register path
  ends through the adders' carry outputs, whose nets neither timer finds
  parasitics for. This was not traced further (specification, section
  Faster grades).
- The idle-power check samples three 20 us slices in the first 240 us of the
  1.09 ms solve, and the idle-gate check reads one 20 us idle window.
- Figures that touch the fakeram macros (their timing, power and IR) rest on
  typical-only views and are estimates.
- The placer treats every region as a fence, so the unit regions guide only
  the first global placement.
- The west outer column around the capture pairs is lightly filled (about
  10% in the review's count).
- Access points of the spare outputs are not checked. A metal-only change
  finds them only for the spares that it uses.
- The bench's case for a request in the cycle in which a solve ends steps
  each request over four core cycles, and the critical cycle falls on the
  second of them (on the third for the weight read), so a change of the
  crossing's latency by two cycles would move the critical cycle out of the
  sweep. The case reads `CYCLES` rather than predicting the solve's length.
- No mutant survivor of either product can be caught through the ports.
  Release 1.5's bench, which sign-off's mutant check ran against each, and
  the cases of release 1.4, run against each survivor applied by hand, catch
  none of them, and each has a written trace in the review record (DR-44,
  DR-47 to DR-51). Two of them change only power, and the idle-gate check
  stands in for those.
- The eleven runs of the bench took 36.0 s in the six-lane release run and
  32.1 s in the derivative's, against sign-off's guide of 40 s for all runs
  together. Under the test command's load they took 41 s, which sign-off
  notes as slowing gate-level runs and mutants, without failing.
- The grade study of faster clocks timed release 1.3's derivative layout and
  builds at commit `b117a4c`. On main its target stops, since the layout is
  not that one (specification, section Faster grades).

The block is flat, so flat timing across a hierarchy does not apply.

## Release 1.5

Release 1.5 is commit `512ba8c`. It mends three faults of the
RTL, which both products share (interface description, Changes; review
DR-52 to DR-54), and lays out both products again from the mended RTL:

- a discard, capture start or solve start that the core takes in the cycle
  in which a solve ends is refused, a weight or capture access or a shadow
  write in that cycle gets ERROR, and `STATUS[8]` reads 1 then;
- `LEVELS` counts only the codes that a capture stores and holds after a
  capture that a lane disable or a fabric reset ends;
- `LINK[0]` reads 1 in the cycle in which a transfer starts.

Release 1.2's ERROR response and the bench of releases 1.2 to 1.4, which
were patches to copies of the frozen sources, now stand in `rtl/` and `tb/`.
The six-lane block is a new layout of its own, no longer a base with a
metal-only ECO, so `make signoff` judges it directly. Its outline, pins and
pin order are unchanged, and so are the derivative's. Both LEFs and pin
orders are byte for byte those of releases 1.2 and 1.3. The global route
stage now judges overflow on a route made again after its repair, and the
derivative places routability-driven, which cleared two gcell edges over the
decoder's table read muxes (record 023).

Its figures come from `make signoff` and `make signoff PRODUCT=mce8` run
side by side on clean clones of commit `918178b`, whose sources, scripts and
committed views are those of the release (record 023):

- the derivative gives SIGNOFF PASS, 29 checks passed, in 137 minutes;
- the six-lane block gives SIGNOFF OPEN, 28 checks passed and the mutant bar
  open at 25 of 30, with the same survivors as before, in 107 minutes;
- every project check passes on both.

Later commits add the per-lane skew and idle-power reports of those runs to
`views/`, and change documents, the pending row's text and the run records.

| view | where | from |
|---|---|---|
| `mce.lef`, `mce_func.sdc`, `mce_shift.sdc`, `mce_pins.csv` | committed in `views/` (six-lane) and `views/mce8/`, and built in `build/views/` and `build/mce8/views/` | `make views` and `make PRODUCT=mce8 views`; sign-off compares the committed ones with those built |
| `mce_clock_report.rpt` (per-lane skew report), `mce_idle_power.txt` (idle-power report) | committed and built as above | the clock report and the idle-power check |
| `mce.gds`, `mce.v`, `mce.spef`, Liberty models `mce_{func,shift}_{SS,TT,FF}.lib` | built as above | `make views`, one corner a session for each model |

The built views of the release runs (record 023), which are not committed:

| six-lane file | bytes | sha256 |
|---|---|---|
| `mce.gds` | 133,334,764 | `0ede74e7f68a00df92ff3b0a2890af3a25695758d380a5c1ae1576b76ed36dc7` |
| `mce.v` | 12,982,518 | `8d8a565935c1945679c0e0fd9e509038f78e881e26a7f19ff1a81439fdff3942` |
| `mce.spef` | 125,617,445 | `87205cf9d96ec538b6ae6968b4206857b362893fc4f3ac024b4cb46452a9193d` |
| `mce_func_SS.lib` | 2,532,983 | `56b9415874eb90c3de15d20e83b489a418c9753dfbab70500a75a8fffd66e0e4` |
| `mce_func_TT.lib` | 2,453,628 | `90f35e2fe48afcd774ebbd382777ed528b96a520baa75b56b5113b455d2da811` |
| `mce_func_FF.lib` | 2,610,323 | `014bffeaa8b2b2c88adb0526d1e20e358b74901921cec508a2d780d2f9ef812d` |
| `mce_shift_SS.lib` | 2,583,154 | `7ba94669298436d0e9cf6bf5a11880c7fc18210e0bb36db412252ec24ed5d1bf` |
| `mce_shift_TT.lib` | 2,507,629 | `a22085e4d7acbe423beb6468d7f1ea8e00e6a40fbf71ab56e99b9302e555aaf3` |
| `mce_shift_FF.lib` | 2,661,489 | `98fba7c78901adb4b710b086f5259fad7bc933c33ba07bef5b29c03b015e4a29` |

| derivative file | bytes | sha256 |
|---|---|---|
| `mce.gds` | 149,036,104 | `7d45f4afa759bdc77a75e3fa451d8804e00eaeef34d2e5bfd788819a5d01c430` |
| `mce.v` | 14,651,228 | `99ba869bb792ca9f4e9b209c3bffa19bc121120baf323c0a59567fc504905c15` |
| `mce.spef` | 144,952,883 | `0c517b7e1416c884dbdd2b54ad9ce8b176a177671f53e4bcf709e151cbc9f121` |
| `mce_func_SS.lib` | 2,586,089 | `a83f8a821419eedfa91ecf593a04ff81b5c081747e0b01a3df860e1dfd483b1e` |
| `mce_func_TT.lib` | 2,622,838 | `6e2e694f662c7147fb7f01dc7dc205e0d3fdc9ec54198186a0d5c95412c54111` |
| `mce_func_FF.lib` | 2,654,793 | `4d0f5cfbaf2f6e43f51f84bb2968af81ee96413482f244d0854df690519ba25d` |
| `mce_shift_SS.lib` | 2,637,165 | `16c554c9862f595dfd5164e57519eb8005d7175d3654809738e929aaf86f68d8` |
| `mce_shift_TT.lib` | 2,676,557 | `cb73e1fa73df7d64ecfae97c420e6b13f5999b0dbc0a4a50c459e7d207c2f40d` |
| `mce_shift_FF.lib` | 2,705,049 | `bcec8804d62f0f74fa37d414a9ad4304b10640dd2577a0387a7f1dc1e06c1dd4` |

## Earlier releases

Each earlier release builds from its own commit, with the README of that
commit:

| release | commit | what it is | record |
|---|---|---|---|
| 1.4 | `b117a4c` | bench cases for the holes that release 1.3 listed, the grade study; layouts of 1.2 and 1.3 | 022 |
| 1.3 | `3cfd0d9` | the eight-lane derivative, signed off | 021 |
| 1.2 | `a302a92` | release 1.1 laid out again with spare cells (`make signoff VARIANT=base`), and the ERROR response for unlisted addresses as a metal-only ECO on it (`eco/`) | 019, 020 |
| 1.1 | `4542f4a` | the floorplan for six lanes | 017, 018 |
| 1.0 | `d1e5969` | first release | 016 |

## Use

The test command, which CI runs, is

    bash .ci/run

It makes the derivative's copies of the sources with `LANES` = 8 (`make
PRODUCT=mce8 sources`), runs the sign-off command's lock, design, bench,
coverage and mutants checks on the six-lane block and its design, bench,
coverage and mutants checks on the derivative, the reference model's tests,
the project checks on their broken cases, and `make ci` for each product:
synthesis, the flow through global placement with scan stitching and the
spare cells, equivalence of that netlist to the RTL, the early sign-off on
the placed DEF, and the floorplan check with the unit centroid and spare
reach checks. It passed on a clean clone of commit `f894312`, the release
with this page, with an empty HOME in 22 minutes, 7 steps passed, as it had
on `e9d3d1f` with the derivative's release run beside it (record 023).

| target | what it does |
|---|---|
| `make signoff` | rebuilds the six-lane block from a clean checkout to its merged GDS and views, runs the whole sign-off with `--record` (figures into `runs/signoff.csv`), beside it the project checks on the final netlist and DEF (`make signoff-checks`) and `make views`, and after it the closure excerpts |
| `make signoff PRODUCT=mce8` | the same for the eight-lane derivative, in `build/mce8/`: its sources, synthesis, layout to the merged GDS, views, sign-off with `--record`, project checks and closure excerpts |
| `make PRODUCT=mce8 TARGET` | any target below for the derivative, in `build/mce8/` (its views into `views/mce8/`, its pictures as `doc/mce8-*.png`) |
| `make gds` | synthesis and the flow to the final DEF and the merged GDS |
| `make views` | hand-off views in `build/views/`: GDS, LEF, netlist, SPEF, SDC per mode, Liberty per mode and corner, pin order, per-lane skew report and idle-power report, each checked, the committed ones too |
| `make views-commit` | copies the small views (LEF, SDCs, pin order, both reports) into `views/` |
| `make closure-excerpts` | worst path of each mode, clock and check from a whole sign-off run, with its wire share, into `build/closure/excerpts.rst` |
| `make layout-pictures` | the large routed picture and the placement picture by unit, into `doc/` |
| `make clock-report-signoff` | per-lane skew report, `build/flow/clocks/clock_report.rpt` |
| `make check-idle-power` | idle-power report, `build/checks/idle-power/report.txt` |
| `make check-idle-gates` | clock gates and macros over the idle window, `build/checks/idle-power/idle-gates.txt` (runs the idle-power check first) |
| `make project-checks` | scan flush with the spare flops counted, reset checks, SLVT share, utilization, unit centroids, spare reach, and the bench at LANES 6, 8 and 9 with seeds 1 to 7 |
| `make check-cases` | each project check on its broken case in `tests/cases/` |

The project needs the ASAP7 platform of OpenROAD-flow-scripts
(`$FLOW_HOME/platforms/asap7`), OpenROAD, Yosys, Verilator, KLayout, Python
3 with numpy (pytest for `model/`), and the machine's `signoff` command,
which is the project's sign-off. The synthesis, layout, simulation and
equivalence tools, their versions and which of them runs each step are in
[tools/README.rst](tools/README.rst).

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification (`spec.rst`), interface, integration notes, review record |
| `rtl/` | SystemVerilog RTL, one module per file |
| `models/` | behavioural models of the two SRAM macros |
| `tb/` | top-level testbench |
| `designs/` | the derivative's design description (`mce8.json`), which names the copies with `LANES` = 8, and their make rules (`mce8.mk`) |
| `eco/` | release 1.2's metal-only ECO: its RTL and bench patches, gate-level patch, ECO script, make rules, design description and sign-off configurations, which build at commit `b117a4c` and are outside the build and CI |
| `model/` | reference model, study, vector generator and their tests |
| `constraints/` | SDC per mode |
| `flow/` | layout stages, settings (the derivative's own in `mce8.tcl`), view writer, picture and path scripts, and make rules |
| `views/` | committed hand-off views of the six-lane block, and of the derivative in `views/mce8/` (generated by `make views-commit`) |
| `scripts/` | project checks and report scripts |
| `signoff/` | sign-off configurations (`mce.toml`, `mce8.toml`, and the tables both share in `common.toml`), locked limits, open items |
| `tests/cases/` | test inputs written by the project, and broken cases |
| `runs/` | run table (`runs.csv`), sign-off figures (`signoff.csv`) and run records |
| `study/grade/` | the faster-grade study of release 1.3's derivative layout: SDC generator, timing and report scripts, make rules and committed results |
| `tools/` | tool commands, synthesis script, hooks, versions and log excerpts |
