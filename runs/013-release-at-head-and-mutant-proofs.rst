=====================================================
013: sign-off at the landed head, mutant proof limits
=====================================================

This record covers a whole ``make signoff`` on a clean clone of commit
e331e04, the head after record 012's bench fixes, a second look at why the
mutant check leaves five survivors, and the last workload slice of the idle
power, which had run past its limit in record 012. The RTL, constraints and
flow are those of record 011. Figures that touch the fakeram macros rest on
their typical-only views, so they are estimates.

Sign-off on a clean clone
=========================

``make signoff`` (eight jobs) ran on a fresh clone of commit e331e04 with an
empty build folder. It took 83 minutes from synthesis, with the project
checks beside the sign-off run::

    PASS  slack        45 of 45 items passed, 1360 s
    PASS  bench        17 of 17 items passed, 1393 s
    PASS  rtl          7 of 7 items passed, 1968 s
    PASS  coverage     3 of 3 items passed, 2332 s
    PASS  drc          3 of 3 items passed, 3549 s
    PASS  gatesim      22 of 22 items passed, 3627 s
    OPEN  mutants      1 of 2 items passed, 3889 s
    PASS  ir           2 of 2 items passed, 4711 s
    SIGNOFF OPEN mce (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The final DEF and netlist are byte for byte those of records 011 and 012, and
``--record`` wrote the same 21 figures, so ``runs/signoff.csv`` did not
change. Every project check passed: scan flush of 24 chains, both reset
checks, SLVT share 8.1%, utilization 54.1%, the bench at LANES 6 and 9 with
seeds 1 to 7 (76 runs each), the clock report at every corner and mode, idle
power 6.8% (2.890 of 42.800 mW), the idle gates (14 gates and 17 macros
idle) and 4 cycles from code pin to drive pin. The layout was made in about
three minutes, and the idle-power check was the longest project check.

Mutant proofs
=============

The check draws the same mutants as in records 011 and 012 and leaves the
same survivors: 2, 8, 13, 19 and 25 (25 of 30), and 92, 102 and 110 in
control logic (17 of 20, which passes). Each survivor's proof log is empty,
so its proof ended on its CPU limit before it printed anything.

The command's help says that ``patience`` multiplies every tool's time-out.
A mutants-only run of a scratch copy of the configuration with
``patience = 8`` took 18 minutes, left the same five survivors, and ran every
proof with the same limits as the default run::

    run              proofs at 20 s CPU   spread analyses at 25 s CPU
    default          52                   12
    patience = 8     52                   12

The help also sets aside, without proof, a survivor whose only change is a
RAM's pins while idle or reads that no output uses, and one that shows only
when a clock gate's test pin rises while [[inserted]] holds that input at 0.
Survivor 2 holds the capture buffer's host access on, so that a capture macro
is read in every idle cycle at the last host address, and its output register
is loaded again with what it last held or with data that no access reads. Survivor 13 holds a solver lane clock gate's test pin at 1, with
``test_mode`` held at 0 under [[inserted]]. The check set aside neither, and
its note names only mutants 22 and 90. On this design it neither decides
these two nor honours ``patience``, so the pending row now starts with
``tool:``. The project's idle-gate check (record 012) stands in for them, and
its broken case holds a lane gate open and a capture macro in read.

The other three survivors change no port by hand analysis. Mutant 25 forces
bit 1 of the data-phase target in the control register's write decode, which
also matches the empty target (code 0 against 2). The write phase is entered
only for a writable target, so the empty target never reaches that decode.
Mutants 8 and 19 were traced in record 012. No test can catch them through
the ports, and their proofs end on the same limit.

Idle power over the whole solve
===============================

The idle-power check judges three 20 us workload slices in the first 240 us
of the 1.09 ms solve. In record 012 a run with the slices spread over the
whole solve finished those at 237 us and 600 us, and the one at 964 us ran
past its 3-hour limit about two minutes short of its end. That slice was run
again alone, with a 5-hour limit, on record 012's netlist bench (the bench of
commit ee28656, whose workload test is unchanged since; the netlist is the
final one of this record's run). It reached the slice after 148 minutes and
ended 20 minutes later.

Each slice's activity was then written as an annotated SAIF with the check's
own functions and read into the check's power script at TT with the routed
parasitics, one slice at a time. The conversion was run by hand from the
project's root, so ``make`` does not rebuild these figures::

    import sys
    sys.path.insert(0, "scripts")
    import idle_power
    from netlist import read_netlist

    log, saif, netlist, out = sys.argv[1:5]
    lines = [line.strip() for line in open(log)]
    job = {"saif": saif, "open_tick": idle_power.harness_value(lines, "OPEN"),
           "close_tick": idle_power.harness_value(lines, "CLOSE")}
    ticks = idle_power.harness_value(lines, "TICKS_PER_NS")
    scope = ["TOP", "mce_tb", "dut"]
    timescale, window, nets = idle_power.slice_activity(job, ticks, scope)
    instances, _ = read_netlist(netlist, "mce")
    idle_power.write_saif(out, timescale, window, nets, instances, scope)
    print(sum(values[5] for values in nets.values()) * ticks / window)

The power runs used ``scripts/idle_power.tcl`` with ``constraints/func.sdc``
and the check's copies of the netlist and parasitics::

    slice                 net toggles per ns  total mW  macros mW  cells mW  clock mW  idle against it
    judged, 3 x 20 us     13,126 to 13,885      89.200     46.400    42.800     8.510  6.8%
    236,893 to 256,893    13,731                89.500     46.400    43.100     8.520  6.7%
    600,245 to 620,245    13,951                89.700     46.300    43.400     8.510  6.7%
    963,597 to 983,597    13,520                89.300     46.400    42.900     8.510  6.7%

The standard-cell power of the three spread slices lies within 1.4% of the
judged figure, so the idle share of 6.8% holds across the solve. Each slice
is still only 20 us of it.

Test command on a clean clone
=============================

``bash .ci/run`` on a clean clone of commit 1639748, with an empty home folder
and a search path that finds the distribution's ``python3`` first, failed in
its model tests::

    error: externally-managed-environment
    === reference model tests: FAILED
    3 passed, 1 failed

That Python has numpy but no pytest, and refuses ``pip install`` outside a
virtual environment. The step now installs the distribution's pytest package
when pip fails (commit 36e24f9). With pytest removed, the step installed it
and passed 37 tests, and the whole command then passed on a clean clone of
36e24f9 in 1,191 s.

Not run
=======

- No further attempt at the mutant bar. It stays open with its figure of 25
  of 30.
- The late slice was not judged by ``make check-idle-power``, whose slices
  stay in the first 240 us, because a spread run takes about three hours a
  slice.
