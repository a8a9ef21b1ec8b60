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

Not run
=======

- No further attempt at the mutant bar. It stays open with its figure of 25
  of 30.
