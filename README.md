# Shimonite-MCE

Shimonite-MCE is the unit-cell mismatch calibration engine of one transmit
chain's RF-DAC. Every 1.0 GHz core cycle it decodes eight 14-bit codes into 632
cell drive bits through a remap table. On request it captures 2,048 feedback
samples beside the codes that produced them, solves for each unit cell's weight
error by recursive least squares, and writes a new remap table that retires the
eight worst of the 71 thermometer cells. It is one flat block in ASAP7 with
registers on AHB-Lite and two source-synchronous feedback lanes, built in two
products from one source:

- `mce`, the six-lane block: 6 solver lanes and 17 SRAM macros, with the
  layout of release 1.2.
- `mce8`, the eight-lane derivative: the planned 8 solver lanes and 21 SRAM
  macros at an outline of its own, with the layout of release 1.3.

Release 1.4 changes neither layout. It adds bench cases for the holes that
release 1.3 listed and a study of faster grades (see Release 1.4).

![Routed layout of the eight-lane derivative](doc/mce8-layout-routed.png)

Larger pictures of the derivative: [the routed block](doc/mce8-layout-routed-large.png)
and [the placement coloured by unit, with the clk_core tree](doc/mce8-layout-units.png).
Of the six-lane block: [small](doc/layout-routed.png), [large](doc/layout-routed-large.png)
and [by unit](doc/layout-units.png). All come from `make layout-pictures` (with
`PRODUCT=mce8` for the derivative) on the released layouts.

The eight-lane derivative is **signed off**: `make signoff PRODUCT=mce8` on a
clean clone of commit `4dd487e`, with release 1.4's bench, gives SIGNOFF PASS,
and every project check passes but the lane-count check, which is open on one
listed miss of the RTL (record 022, and Status). The six-lane block is **not
signed off**: `make signoff` on a clean clone of the same commit gives SIGNOFF
OPEN, with every check passing but the mutant bar, which stays listed in
`signoff/pending` with a `tool:` reason (see Status). The layouts of both are
byte for byte those of releases 1.2 and 1.3 (records 020 to 022).

The RTL in `rtl/` and the bench in `tb/` are release 1.1's, frozen at commit
`44882b7` (and `503fb04`, for the sign-off register check, record 011).
Release 1.2's change is a patch to copies of them (`eco/`), which the
six-lane block carries as a metal-only ECO and the derivative in its RTL. The
derivative's sources are those copies with `LANES` = 8, frozen at commit
`bbeb1f1`. Release 1.4 adds cases to the patched bench only. Each outline is derived in the specification from its product's
first synthesis: 311.04 x 155.52 um (48,373 um2) for the six-lane block and
336.96 x 168.48 um (56,771 um2) for the derivative, each filled to 54% by its
synthesized cells with scan, the taps and its macros.

## Targets

Measured by each product's own release run, both on clean clones of commit
`4dd487e` (record 022). The layouts are those of records 020 and 021, so the
timing, power and layout figures equal theirs.

| target | limit | `mce8`, release 1.3 | `mce`, release 1.2 | from |
|---|---|---|---|---|
| setup at SS, 0.63 V, 100 C, 5% OCV | slack ≥ 0 | +20.7 ps in `func`, +371.2 ps in `shift` | +22.2 ps in `func`, +454.8 ps in `shift` | sign-off, routed and extracted |
| hold at SS and FF | slack ≥ 0 | +40.0 ps at SS, +12.8 ps at FF | +36.2 ps at SS, +13.9 ps at FF | sign-off, both modes |
| SLVT share of cells | ≤ 28% | 8.7% of 107,945 cells | 7.3% of 96,431 cells | project check, final netlist |
| clk_core insertion delay | ≤ 350 ps | 302.4 ps at SS (sign-off mean 264.1 ps) | 307.6 ps at SS (sign-off mean 266.0 ps) | own script, every corner and mode |
| clk_core skew, every sink and macro | ≤ 80 ps | 29.1 ps at SS (sign-off 23.1 ps) | 34.3 ps at SS (sign-off 27.0 ps) | as above |
| lane insertion from its clock pin | ≤ 350 ps | 97.7 and 95.9 ps at SS | 94.6 and 96.3 ps at SS | as above |
| lane data-minus-clock spread at its 25 capture flops | ≤ 40 ps | at most 3.1 ps | at most 4.6 ps | as above |
| idle power against full-load standard-cell power | ≤ 15% | 6.3% (3.08 of 48.60 mW) | 6.9% (2.91 of 42.40 mW) | project check, final netlist, TT, routed parasitics |
| code pin to drive pin | ≤ 4 cycles | 4 | 4 | bench on the RTL and project check on the final netlist |
| static IR drop per rail | ≤ 2.5% | 1.46% with 62 mW of macros | 1.38% with 50 mW of macros | sign-off |
| cycles per update × L / 8 | ≤ 520 | 418 × 8 / 8 = 418 | 526 × 6 / 8 = 394.5 | bench, `+test=workload` |
| starting utilization | 54% | 54.0% | 54.1% | project check, final DEF |
| die area, outline at RTL freeze | ≤ 56,772 um2 (`mce8`), ≤ 48,373 um2 (`mce`) | 56,771.0 um2 | 48,372.9 um2 | sign-off goal |
| line and branch coverage | ≥ 90% | 99.1% of lines, 96.7% of branches | 99.1%, 96.4% | sign-off |
| mutants caught, all and control | ≥ 85%, ≥ 70% | 86.7% (26 of 30), 95% (19 of 20) | 83.3% (25 of 30), 85% (17 of 20) | sign-off; open for `mce` (see Status) |
| size | about 52,000 cells, an estimate; locked ceiling 104,000 | 91,213 synthesized, 107,945 placed, 21 macros | 81,314 synthesized (81,459 from the patched RTL), 96,431 placed, 17 macros | sign-off; the specification corrects the planned size (section Size, DR-24) |
| spare reach, each kind from every row point | ≤ 25 um | 20.8 um at most | 21.2 um at most | project check, final DEF |
| spare area | 1 to 2% of the standard-cell area | 1.87% (298.9 um2) | 1.69% (242.1 um2) | as above |
| ECO: cells added, removed, moved, resized | 0 | no ECO | 0, 0, 0, 0 | sign-off frozen and goals against the base's final DEF |
| ECO: nets rerouted, layers changed | recorded | no ECO | 55 nets; M1 to M6 and V1 to V5, with V6 and M7 to M9 held | as above |

## Status

Closed:

- Specification, interface, integration notes and review record (`doc/`),
  and a bit-exact reference model with its study (`model/`, and the run
  record of the model study).
- RTL at LANES 6 (`rtl/`), frozen, and the top-level testbench (`tb/`) of
  eleven runs. Release 1.2's patches (`eco/rtl.patch`, `eco/tb.patch`) give an
  unlisted address the ERROR response and test each unlisted gap, an unlisted
  access behind a waiting core read and a fabric reset during the ERROR
  response. Release 1.4 adds to the patched bench an ALIGN rewrite during a
  capture, accesses at each of the two `hclk` edges after `hresetn` rises
  and at the first edge answered after them, and a fabric reset late in the
  first ERROR cycle, with the bench's AHB-Lite master mended for it (review
  DR-44 to DR-46). Every run passes at LANES 6, 8 and 9, each with seeds 1
  to 7, on both products' sources; the one case that fails on the RTL is the
  listed miss below.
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
- The eight-lane derivative (specification, section Eight-lane derivative;
  record 021): its sources (the frozen RTL and bench with release 1.2's
  patches and `LANES` = 8), the outline from its first synthesis, the
  floorplan for five pairs a row, the whole flow in `build/mce8/`, its views
  in `views/mce8/`, a review of its plan (DR-41 to DR-43), and its whole
  sign-off: SIGNOFF PASS, with every project check passing on its final
  netlist and DEF and the comparison with release 1.2.

Open (each is listed in `signoff/pending`):

- The six-lane block's mutant bar: the benches catch 25 of 30 drawn mutants
  (83.3%) against 85%, and 17 of 20 in control logic (85%) against 70%, in
  release 1.4's run as in every run since record 011. Two survivors change
  only power (the capture buffer's host access held on, the test pin of the
  solver's lane 0 clock gate held at 1) and three change no port (the
  command-gap arm, lane 0's start flag left out of reset, a register
  write-decode bit). The new cases catch none of them, run against each by
  hand, and the review record traces each (DR-47 to DR-51). The command's
  rules would set the first two aside and prove the other three equivalent,
  but on this design its analyses stop on a 25 s CPU limit and its proofs on
  a 20 s limit, and `patience = 8` lengthens neither, although the help says
  that it multiplies every time-out (records 013, 014 and 022). The row
  therefore starts with `tool:`, and the project's idle-gate check stands in
  for the two power mutants (record 012). A bench watch of every clock gate
  and macro caught those two (27 of 30), but sign-off bars a bench that
  reaches inside the design, so it was taken out (record 011).

- The level range after a capture that a lane disable ends
  (`capture_levels_after_stop`, a project row): the frozen RTL fails the
  bench's case for it, which the lane-count check runs as a listed miss; the
  RTL change that it calls for is in the review record (DR-52).

Known weaknesses:

- The frozen table's `layers` holds the layers listed, so it lists those that
  the ECO leaves unchanged (V6 and M7 to M9), not those that it may change.
  A tapped net gains a branch from wherever the router joins its old wires,
  which reached M6; only stripping those nets would keep the branches lower,
  and that moved their old upper wires and five neighbours (record 019).
- Access points of the spare outputs in the base are not checked; the ECO
  found them for the 29 spares that it used.
- The frozen RTL changes the level range (`LEVELS`) after a capture that a
  lane disable ends: up to three code words left in the codes unit's pipeline
  reach it at the next host accesses to the capture buffer, which breaks the
  specification (section Capture). The case stands in the bench behind
  `+levels_after_stop` and fails at five of seven seeds; sign-off's capture run leaves it
  out, and the lane-count check runs it as the listed miss
  `capture_levels_after_stop` (review DR-52). The RTL change that it calls
  for is not made, since the RTL is frozen.
- The flow session that times the worst paths again counts an output budget
  against a reference register from that register's early arrival with
  pessimism removal, where sign-off counts from its late arrival: a
  difference of 32.4 ps on a `scan_out` path in the release run (record 020),
  31.9 ps on the base, 35.1 ps at release 1.1 (record 019) and 33.4 ps on the
  derivative (record 021). No option of the tool changes it. The grade
  study found that the flow's timer also reads up to 37.5 ps of setup worse
  than sign-off's on about 1,600 register path ends through the adders'
  carry outputs, whose nets neither timer finds parasitics for; this was not
  traced further (specification, section Faster grades).
- The idle-power check samples three 20 us slices in the first 240 us of the
  1.09 ms solve, and the idle-gate check reads one 20 us idle window.
- Figures that touch the fakeram macros (their timing, power and IR) rest on
  typical-only views and are estimates.
- The placer treats every region as a fence, so the unit regions guide only
  the first global placement.
- The west outer column around the capture pairs is lightly filled (about
  10% in the review's count).
- No mutant survivor of either product can be caught through the ports: the
  bench's new cases were run against each survivor applied by hand and none
  failed, and each has a written trace in the review record (DR-44, DR-47 to
  DR-51). Two of them change only power, and the idle-gate check stands in
  for those.
- The derivative's first placement read -61.9 ps on a reset distribution
  path, and its RTL freeze rests on placed timing of -26.9 ps at the kept
  density and on the tree stage's repair of the reset net, with no pipeline
  stage added (specification, section Eight-lane derivative).

The block is flat, so flat timing across a hierarchy does not apply.

## Release 1.4

Release 1.4 is commit `b117a4c`. It changes neither product's RTL,
constraints, flow or layout, and adds to the patched bench the cases that
release 1.3 listed as holes: an ALIGN rewrite during a capture, accesses at
each of the two `hclk` edges after `hresetn` rises and at the first one
answered after them, and a fabric reset late in the first ERROR cycle, with
the bench's AHB-Lite master mended for it. Every mutant survivor of both
products was run against the new cases and none is caught, so each has a
written trace in the review record (DR-44 to DR-51). The review found one
fault in the frozen RTL, the level range after a capture that a lane disable
ends, which stands in the bench as a listed miss (DR-52). Its figures come
from `make signoff` and `make signoff PRODUCT=mce8` run side by side on clean
clones of commit `4dd487e`, whose layouts, bench and sign-off inputs are
those of the release (record 022):

- the derivative gives SIGNOFF PASS with the new bench, 29 checks passed;
- the six-lane block gives SIGNOFF OPEN, 29 checks passed and the mutant bar
  open at 25 of 30, with the same survivors as before;
- the final DEF and GDS of the six-lane base, its ECO and the derivative are
  byte for byte those of records 020 and 021, as a separate clean build of
  `3aa9318` also gave;
- every project check passes on both, but the lane-count check, which is
  open on its listed miss (its first run in each clone ran out of build time
  on a crowded machine and was run again in the same clone).

The release also holds a study of faster grades on the derivative's
released layout (`make PRODUCT=mce8 grade-study`, `study/grade/`, and the
specification's section Faster grades). At `clk_core` 1.1 GHz the layout
misses by 67.5 ps and at 1.2 GHz by 141.0 ps, all in the solver, the
selector and, at 1.2 GHz, the capture unit. The plan reaches 1.1 GHz with
flow changes and new limits alone, and 1.2 GHz with pipeline stages in the
multipliers and the lane datapath at about 5 cycles an update.

Release 1.3 builds from commit `3cfd0d9`, release 1.2 from `a302a92`, release
1.1 from `4542f4a` and release 1.0 from `d1e5969`. The views of both products
are those of releases 1.2 and 1.3, listed below.

## Release 1.3

Release 1.3 is commit `3cfd0d9`. It adds the eight-lane derivative
`mce8` beside the six-lane block, whose release 1.2 it leaves as it was. The
derivative's layout and sign-off inputs are those of commit `fc7ad11`, on a
clean clone of which `make signoff PRODUCT=mce8` gave SIGNOFF PASS with 29
checks passed, the lock and the die-area goal among them, and every project
check passing (record 021). What it is:

- `LANES` = 8 and 21 macros, with release 1.2's ERROR response to an unlisted
  address in its RTL and bench; `BUILD[3:0]` reads 8 and an update takes 418
  cycles;
- an outline of 336.96 x 168.48 um from its first synthesis (91,213 cells),
  five lane or capture pairs in each macro row, 12 um strips, the clock pin
  under the tree's root at the die centre and the code pins over the central
  channel;
- the same ports, clocks, modes and budgets as the six-lane block, on the
  same edges at other places, with its own pin order and views.

The six-lane release builds from main as before: `make gds base-gds` on a
clean clone of commit `bbeb1f1`, which added the derivative, and again of
`eb397a3` gave final DEFs and GDS files byte for byte those of record 020.

| view | where | from |
|---|---|---|
| `mce.lef`, `mce_func.sdc`, `mce_shift.sdc`, `mce_pins.csv` | committed in `views/mce8/`, and built in `build/mce8/views/` | `make PRODUCT=mce8 views`; sign-off compares the committed ones with those built |
| `mce_clock_report.rpt` (per-lane skew report), `mce_idle_power.txt` (idle-power report) | committed in `views/mce8/`, and built in `build/mce8/views/` | the clock report and the idle-power check |
| `mce.gds`, `mce.v`, `mce.spef`, Liberty models `mce_{func,shift}_{SS,TT,FF}.lib` | built in `build/mce8/views/` | `make PRODUCT=mce8 views`, one corner a session for each model |

The built views of the derivative's release run, which are not committed:

| file | bytes | sha256 |
|---|---|---|
| `mce.gds` | 146,497,394 | `a3fc7351739fef4ce713feff64639dc6c01c2c27bd6db851263881d19e34de2a` |
| `mce.v` | 14,529,704 | `bbb31b63663dfa6a11248f65c968fbb5f6fb73e81ba375900a90c805c2fc15f9` |
| `mce.spef` | 139,966,783 | `2e090d0112c6d8e20fadabe97c7df0a6c27a066b530bfc2ef17a7c12ebb4b3e0` |
| `mce_func_SS.lib` | 2,629,570 | `74cecfe5979a4b9b5762a5cac876e80267551964d33343b8d15776fdf122a7d1` |
| `mce_func_TT.lib` | 2,561,958 | `aa43cc0a008c800438c0a0c4e2948ed2d8ba57cb1442e64e7b01133e1d38b7fb` |
| `mce_func_FF.lib` | 2,709,367 | `10cd4e44219afd71244ce1cad4d389843b7fdf37920136260ee552813ef8c827` |
| `mce_shift_SS.lib` | 2,679,664 | `017f7b52e5a21fa9f5d69dbc8fb12da6d17470714a7a17bcb79ed923c6e968cc` |
| `mce_shift_TT.lib` | 2,614,762 | `f0874ae8459b71ed1a53763bd0825dc6347e9b6b63d8a6c4d601578b307e50fe` |
| `mce_shift_FF.lib` | 2,760,919 | `8f3696973e520072225fc668c33c97e9af51615f6c9f595a34d12831f1b56ec5` |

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
rebuilds this layout, and `make signoff PRODUCT=mce8` the derivative's.

## Use

The test command, which CI runs, is

    bash .ci/run

It copies the frozen RTL and bench with the patches in `eco/` (`make
eco-sources`) and the derivative's copies with `LANES` = 8 (`make PRODUCT=mce8
sources`), runs the sign-off command's lock, design, bench, coverage and
mutants checks on release 1.2's sources, its design, bench, coverage and
mutants checks on the derivative's, and its design and bench checks on the
base's, the reference model's tests, the project checks on their broken
cases, and `make ci` for each product: synthesis, the flow through global
placement with scan stitching and the spare cells, equivalence of that
netlist to the RTL, the early sign-off on the placed DEF, and the floorplan
check with the unit centroid and spare reach checks. It passed on a clean
clone of commit `67f7842` (release 1.4 before its run record) with an empty
HOME in 19 minutes, with the derivative's sign-off running beside it (record
022); later commits change only this page, the run records and the integration
notes.

| target | what it does |
|---|---|
| `make signoff` | rebuilds everything from a clean checkout: the base (release 1.1's RTL with spare cells) to its merged GDS, the metal-only ECO of release 1.2 on it, and the views; runs the whole sign-off of the ECO's layout with `--record` (figures into `runs/signoff.csv`), beside it the project checks on the final netlist and DEF (`make signoff-checks`) and `make views`, and after it the closure excerpts |
| `make signoff VARIANT=base` | the same for the base alone, into `build/signoff-base` |
| `make signoff PRODUCT=mce8` | the same for the eight-lane derivative, in `build/mce8/`: its sources, synthesis, layout to the merged GDS, views, sign-off with `--record`, project checks and closure excerpts |
| `make PRODUCT=mce8 TARGET` | any target below for the derivative, in `build/mce8/` (its views into `views/mce8/`, its pictures as `doc/mce8-*.png`) |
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
| `make project-checks` | scan flush with the spare flops counted, reset checks, SLVT share, utilization, unit centroids, spare reach, bench at LANES 6, 8 and 9 with seeds 1 to 7 and the listed miss `capture_levels_after_stop` |
| `make PRODUCT=mce8 grade-study` | the faster-grade study on the derivative's released layout, in `build/mce8/grade/`, with its tables copied into `study/grade/results/` (specification, section Faster grades) |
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
| `designs/` | the design descriptions of release 1.2 (`eco.json`) and of the derivative (`mce8.json`), which name the patched copies, and the derivative's source rules (`mce8.mk`) |
| `model/` | reference model, study, vector generator and their tests |
| `constraints/` | SDC per mode |
| `flow/` | layout stages, settings (the derivative's own in `mce8.tcl`), view writer, picture and path scripts, and make rules |
| `views/` | committed hand-off views of the six-lane block, and of the derivative in `views/mce8/` (generated by `make views-commit`) |
| `scripts/` | project checks and report scripts |
| `signoff/` | sign-off configurations (`mce.toml` with its base and eco variants, `mce8.toml`, and the tables both share in `common.toml`), locked limits, open items |
| `tests/cases/` | test inputs written by the project, and broken cases |
| `runs/` | run table (`runs.csv`), sign-off figures (`signoff.csv`) and run records |
| `study/grade/` | the faster-grade study: SDC generator, timing and report scripts, make rules and committed results |
| `tools/` | tool commands, synthesis script, hooks, versions and log excerpts |
