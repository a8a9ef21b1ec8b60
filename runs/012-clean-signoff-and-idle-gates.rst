===========================================================
012: clean-checkout sign-off, lane alignment check, idle gates
===========================================================

Record 011 left the sign-off OPEN on the mutant bar alone, with two known
weaknesses of the project's own testing: test ``ahb`` failed in a two-state
build of the bench outside sign-off, for a cause not found, and no landed test
showed that the clock gates close and the macros stop in the idle state. This
record covers the cause and fix of the first, a project check for the second,
and a whole ``make signoff`` on a clean clone of commit 97391db, which has the
RTL, constraints and flow of record 011. Figures that touch the fakeram macros
rest on their typical-only views, so they are estimates.

Lane alignment in the bench
===========================

The two-state build is the RTL bench of the idle-power check, without its
activity output. Test ``ahb`` failed there at its fourth capture::

    ERROR 149469.5 ns ahb: capture for a solve: lane 1 is 8 words away from lane 0

That capture runs under sparse codes, with 10 unmuted cycles in 1,000. An
unmuted drive cycle changes two consecutive ADC samples, and both fall in one
lane's half of a sample word. In this run every unmuted cycle of the capture
window fell in lane 0's half, so lane 1's 512 words held only the muted
sample. Such a window matches the ADC stream at every group near it. The
bench searched for each lane's window from eight groups past the expected one
downward and took the first match, so it found lane 1 at the first group it
tried, eight words from lane 0, although the design had captured it aligned.
Sign-off's build draws other random codes, and in its runs each lane window
held unmuted samples.

The check now holds each lane to the group that its codes give (commit
97391db): the code window is found as before, and each lane's 512 words must
equal the ADC stream at the group of those codes. The search remains only to
say how far a misaligned lane is off. All eleven runs pass in the two-state
build and in sign-off's bench (``signoff run --only design,bench``, 17 of 17
items). A copy of the RTL in which lane 1 takes its one-word-delayed data at
offset 0 fails test ``align`` on every case::

    ERROR 5489.5 ns align: loop delay 41, p 15, start 0: lane 1 samples are -16 codes away from their codes (D 16 p 15)

Other seeds
===========

Sign-off runs each test with one seed. We ran the two-state build of every
test with seeds 2 to 7, which also move the fabric and lane clock phases. All
66 runs passed but one::

    ERROR 7686.2 ns drive: drive bus not zero in core reset after edge 7685

Test ``reset_core`` with seed 3 lowered ``rst_core_n`` at 7,685.510 ns, in the
same time step as a rising ``clk_core`` edge. The drive checker saw the reset
low at that edge and required a cleared drive bus after it, while the
design's flops had taken the edge before the reset reached them. A reset that
falls on an edge may or may not act there, so the checker now counts that edge
as possibly reset and takes the reset at the next one (commit 2945573). The
run passes, and a copy of the RTL whose drive register has no reset still
fails both ``reset_core`` runs at the following edge::

    ERROR 7687.2 ns drive: drive bus not zero in core reset after edge 7686

With the change, the three reset tests passed with seeds 2 to 16 (45 runs) and
the other eight tests with seeds 8 to 10 (24 runs), all in the two-state
build. Every test with seeds 11 to 30 then passed but one::

    ERROR 150457.9 ns reset_fabric: swap after a fabric reset never reached the drive bus

The test swaps the tables sixteen times, each time with a fabric reset at
another point of the swap command. Each new table exchanges the entries of
two random cells of the shadow table, which the previous pass had already
changed by another exchange. With seed 19, pass 14 drew the same pair as the
exchange just before it, so the new table equalled the active one. The design
installed it (the active table read back as expected), but a swap to an equal
table never shows on the drive bus, which is what the bench waits for. The
exchange is now drawn again until the new table drives the bus differently
from the active one (commit 4a2f9f0), and the run passes. Exchanging two
retired cells would have had the same effect.

With both changes, every test passed with seeds 2 to 40 in the two-state
build (429 runs).

The LANES bench check now also runs every test with seeds 2 to 7 in its
Verilator builds at LANES 6 and 9 (commit 0e5411e). That build did not show
the reset race: before the drive checker change, ``reset_core`` with seed 3
passed there. A copy of the RTL whose drive register has no reset fails it in
the seeded runs as in the others::

    6  test=reset_core,seed=2                 3.6  BENCH FAIL 1 errors: ERROR 7686.2 ns drive: drive bus not zero in core reset after edge 7685

Sign-off's bench keeps its eleven runs with their own seeds.

Clock gates and macros while idle
=================================

The specification (section Clock gates, scan, floorplan and power) stops
every gated branch of a muted block with the solver paused. Record 011 showed
it with a bench watch inside the design, which sign-off's design check does
not allow in a bench, so the watch was taken out.

``scripts/idle_gates.py`` (``make check-idle-gates``, commit ee28656) reads
the activity that the idle-power check writes for the bench's idle window on
the final netlist, with each cell's pins, and the netlist that it ran. Every
clock-gate cell's ``GCLK`` and every macro's ``ce_in`` must stay low for the
whole window. It cannot pass when a gate or macro of the netlist has no
activity, or when a line of the activity file is not read. On the final layout
of this run::

    14 clock gates and 17 macros watched, 0 not idle
    PASS idle_gates: none of the 14 clock gates passed an edge and none of the 17 macros was enabled over the idle window (20,000,000 ticks of 1ps)

Its broken case, ``tests/cases/idle_gates_open``, has a lane gate held open
and a capture macro held in read, as mutants 13 and 2 of the mutant check
give, and fails on both. The check reads the netlist's idle window alone, so
it does not count toward the mutant bar: the two power mutants still survive
in sign-off, whose benches see only ports.

Sign-off on a clean clone
=========================

``make signoff`` (eight jobs) ran on a fresh clone of commit 97391db with an
empty build folder, from synthesis to the merged GDS and through every
project check. The flow part was made by a first run on commit 92638dc,
stopped once the bench change was committed; the bench is not an input of
any flow stage, so the second run reused those stages and reran everything
that reads the bench. The sign-off took 78 minutes with the project checks
beside it::

    PASS  slack        45 of 45 items passed, 820 s
    PASS  rtl          7 of 7 items passed, 1139 s
    PASS  bench        17 of 17 items passed, 1705 s
    PASS  coverage     3 of 3 items passed, 1824 s
    PASS  gatesim      22 of 22 items passed, 3180 s
    PASS  drc          3 of 3 items passed, 3300 s
    OPEN  mutants      1 of 2 items passed, 3599 s
    PASS  ir           2 of 2 items passed, 4703 s
    SIGNOFF OPEN mce (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The final DEF and netlist are byte for byte those of record 011's build, and
the GDS has the same geometry (KLayout's layout compare; only the structure
dates differ). ``--record`` wrote the same 21 figures to ``runs/signoff.csv``
that record 011 had written, so the file did not change: setup +23.6 ps in
``func`` at SS, hold +13.7 ps, 81,314 synthesized and 93,759 placed cells.
Coverage is 99.06% of lines and 96.25% of branches. The mutant check drew
the same mutants and left the same five survivors (2, 8, 13, 19 and 25; 25 of
30 caught), and 17 of 20 in control logic.

Every project check passed in the same run: scan flush of 24 chains (longest
784 flops), both reset checks, SLVT share 8.1%, utilization 54.1%, the bench
at LANES 6 and 9, the clock report at every corner and mode, idle power 6.8%
(2.890 of 42.800 mW) and 4 cycles from code pin to drive pin. The idle-gate
check is newer than the clone's commit and ran on the same build after it,
with ``make -o check-idle-power check-idle-gates``.

The final bench in sign-off
==========================

The two bench changes came after the clean-clone run, so sign-off's bench,
gate-level, coverage and mutant checks ran again on commit 0e5411e, on the
same synthesized netlist and layout (``--only lock,design,bench,gatesim,coverage,mutants``,
eight jobs, 40 minutes)::

    PASS  bench        17 of 17 items passed, 469 s
    PASS  coverage     3 of 3 items passed, 470 s
    PASS  gatesim      22 of 22 items passed, 2228 s
    OPEN  mutants      1 of 2 items passed, 2409 s

Coverage stayed at 99.06% of lines and 96.25% of branches, and the mutant
check left the same five survivors (25 of 30, and 17 of 20 in control logic).
The LANES bench check with its new seeded runs passed 76 runs at each lane
count.

Not run
=======

- The idle-power figure still samples 60 us of the 1.09 ms solve, and the
  idle-gate check covers the 20 us idle window of one bench run. A run of the
  check with its slices spread over the whole solve (``POWER_SPAN_NS=0``, a
  3-hour limit a run, on the clean clone's layout) finished the slices at
  237 to 257 us and 600 to 620 us, whose nets toggled 13,731 and 13,951 times
  a ns, against 13,126 to 13,885 in the judged slices. The slice at 964 to
  984 us did not end within the limit, so the check failed as unable to run
  and gave no power figure.
- No fourth attempt at the mutant bar: the three survivors that change no
  port were traced by hand again (the command-gap arm only sets a gap that the
  next decode clears; a stale start flag is masked by the lane enable, which
  the reset holds low; the write decode cannot see an empty target in the
  write phase), and the other two change only the idle activity that the new
  check reads. The check's proofs ran under a CPU limit of 20 s each, the
  same in record 011's trial at patience 8 as at the default (the command
  lines beside their logs), and ended undecided at this size.
