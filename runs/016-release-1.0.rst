=========================
016: release 1.0 sign-off
=========================

Release 1.0 is commit d1e5969. It has the RTL, constraints and flow of record
013, the outline goal of the refreshed limits (at most 48,373 um2 of die), the
hand-off views with their two reports, and the views committed in ``views/``.
This record covers ``make signoff`` and ``make views`` on a clean clone of
that commit, and the test command on another clean clone. Figures that touch
the fakeram macros rest on their typical-only views, so they are estimates.

Sign-off on a clean clone
=========================

The clone's ``build/`` was a link to a new, empty folder. ``make signoff``
(eight jobs) rebuilt synthesis, the layout, equivalence and the views, ran the
whole sign-off with the project checks and ``make views`` beside it, and
wrote the closure excerpts after it. It took 5,021 s (84 minutes), and the
``make views`` that followed it took 18 s, since every view was current::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  slack        45 of 45 items passed, 607 s
    PASS  coverage     3 of 3 items passed, 1372 s
    PASS  bench        17 of 17 items passed, 1836 s
    PASS  clocks       28 of 28 items passed, 2098 s
    PASS  drc          3 of 3 items passed, 3040 s
    PASS  gatesim      22 of 22 items passed, 3274 s
    OPEN  mutants      1 of 2 items passed, 3535 s
    PASS  power        6 of 6 items passed, 4606 s
    PASS  ir           2 of 2 items passed, 4748 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN mce (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The goals read ``bench_latency_cycles | 4 (at most 4)``,
``update_cycles_at_eight_lanes | 394.5 (at most 520)`` and
``die_area_um2 | 48373 (at most 48373)`` (48,372.94 um2 before rounding).
``rebuilt`` found the committed LEF, both SDCs and the pin order equal to
those just built.

The final DEF and the synthesized netlist are byte for byte those of records
011 to 013 (DEF sha256 ``ea420df45cf10063``), and of the 124 figures in
sign-off's report only the RTL simulation time differs from the earlier run
of this layout. ``--record`` wrote the same 21 figures, so
``runs/signoff.csv`` did not change. The merged GDS has the same size and the
same records, and differs only in the dates of its library and cell headers
(263 records), which the GDS writer sets when it writes the file.

The mutant check gave 25 of 30 (83.3%) and 17 of 20 in control logic, with the
row of ``signoff/pending`` as it stands. The RTL and the benches did not
change, so no further attempt was made.

Every project check passed on the final netlist and DEF::

    PASS scan_shift: 24 chains flushed in 944 cycles, 17712 flops, each pattern intact with the traced inversion
    PASS scan_chain_length: the longest chain holds 784 flops, the limit is 1000
    PASS reset_outputs: every control output known from 3.7 ns, drive_data all zeros
    PASS reset_outputs_rtl: every control output known from 3.7 ns, drive_data all zeros
    PASS slvt_share: 8.1% of 93759 cells are SLVT (7579), the limit is 28%
    PASS utilization: starting utilization 54.1% (synthesized cells, taps and macros), the target is 54% within 4 points
    PASS lanes_bench: LANES 6: 76 runs pass, FIGURE solver_lanes 6
    PASS lanes_bench: LANES 9: 76 runs pass, FIGURE solver_lanes 9
    PASS idle_power: idle standard-cell power is 2.890 mW, 6.8% of the full load's 42.800 mW, within the 15% limit
    PASS idle_gates: none of the 14 clock gates passed an edge and none of the 17 macros was enabled over the idle window (20,000,000 ticks of 1ps)
    PASS code_to_drive_latency: code pin to drive pin takes 4 cycles (rtl 4, netlist 4, netlist 4, netlist 4), the limit is 4

The clock report passed at every corner and mode (``PASS every clock target
and port margin``), and each broken case of ``tests/cases/`` failed as built.

Views
=====

The view check passed on the built views and on the committed ones, and each
committed view equals the one built in this run. The sizes and hashes are
those of the clean clone's ``build/views/``:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - sha256
     - committed
   * - ``mce.gds``
     - 131,772,320
     - ``9e91cf1e0e933446a4c8e25acb0dcad63d6eebda4ffb076cbdcf9fb373ee8417``
     - no (the dates change its hash at every write)
   * - ``mce.v``
     - 12,750,914
     - ``6ba2936e721b23f38755f98596a05a3c7b44ae5a8d5247fb3cebc262f394fd1e``
     - no
   * - ``mce.spef``
     - 123,151,928
     - ``d5e4cdc653aa46643d8f29135b6e1abe3d8c12831ff8027330b033979126dd99``
     - no
   * - ``mce_func_SS.lib``
     - 2,622,012
     - ``b230b28b1d34a232db885575856bf9734a610aa23020447433dc04255250d31b``
     - no
   * - ``mce_func_TT.lib``
     - 2,596,605
     - ``6910b065c29aa139fff3fb1ea30800df6e4a69ad9da8962364b8782d5ba336e9``
     - no
   * - ``mce_func_FF.lib``
     - 2,650,825
     - ``e87a93b2491d2bfd8a2bffabfd3c82b5ae6cf112c55149bee26f4a1856c1c9f3``
     - no
   * - ``mce_shift_SS.lib``
     - 2,673,624
     - ``093a1b0b282a44a24582d396bf7f923801b9913a7173b5257d92e203ce685b9b``
     - no
   * - ``mce_shift_TT.lib``
     - 2,650,216
     - ``53aa7b1d181cde59befa22cd90c72bc0e36cad3cc850711448f25eb2e89961eb``
     - no
   * - ``mce_shift_FF.lib``
     - 2,699,046
     - ``83c61a45e598ee0499f6b8096912d1d45ae500132aaf704ad8ef7562cd5865d2``
     - no
   * - ``mce.lef``
     - 148,320
     - ``fb834f3f74c65586e292f5ff90dbba2b018486d097f2f7f1e1ebe6e8299bd24c``
     - yes
   * - ``mce_func.sdc``
     - 375,787
     - ``98478bfbe5e936f3a8c66f66098a33fbd58513fe48a8acd394a4d2f7422486bb``
     - yes
   * - ``mce_shift.sdc``
     - 383,105
     - ``70627283cd61bbcd13887a82796b0c223a7ea8b2ba9b56c4590d9cec94e740e3``
     - yes
   * - ``mce_pins.csv``
     - 39,354
     - ``53a17773da7de9474b7e114fbfa3d9a15d0368c4423627f273e5e9dc35cb13d3``
     - yes
   * - ``mce_clock_report.rpt``
     - 29,133
     - ``465833a4b84b4e8893a87764d9c9d1311a82559c562cb87daccaa5ae5205596d``
     - yes
   * - ``mce_idle_power.txt``
     - 714
     - ``f2a90cf2e1954f1bd4d0a46fe69008008ff5d9ff0ab2e10f3a4b67c129b070a2``
     - yes

Before the release, the LEF and the ``func`` SDC were also written from the
same database with two and eight threads, and equalled those written with
four.

Test command
============

``bash .ci/run`` passed on a fresh clone of commit d1e5969, with an empty
``HOME``, a minimal environment (``PATH``, ``FLOW_HOME``, ``PDK_ROOT``,
``PDK``, ``PYTHON_EXE`` and ``CI``) and no build folder, in 15 min 51 s
(``4 passed, 0 failed``). Its sign-off step gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 5 s
    PASS  coverage     3 of 3 items passed, 381 s
    PASS  bench        17 of 17 items passed, 631 s
    OPEN  mutants      1 of 2 items passed, 949 s

An earlier run of the test command on commit 8680622, beside other work,
took 17 min 21 s and gave the same verdicts. After the release, the picture
scripts were joined into one and the documents brought up to date, and the
test command passed again on a clean clone of commit 9180aaf in 16 min 22 s.

What was not run
================

- No new layout was made. The release carries the layout of records 011 to
  013.
- The GDS is written with its dates, so it cannot be compared byte for byte
  between builds. Writing it without them is a small change to the GDS merge
  for a later release.
- The timing models were checked for their arcs and corners by the view check,
  and were not read into a chip's timing.
