==============================================
022: release 1.4, the bench's holes and grades
==============================================

This release changes neither product's RTL, constraints, flow or layout. It
adds bench cases for the holes that release 1.3 listed, reads every mutant
survivor again, rebuilds both products on clean clones to show that their
layouts are unchanged, signs both off again with the new bench, and studies
on the released derivative which paths a faster clock would fail.

The bench
=========

The new cases are in the patched bench (``eco/tb.patch``), so the six-lane
block takes them through ``make eco-sources`` and the derivative through
``make PRODUCT=mce8 sources``. They were added to existing runs, so there are
still eleven, and ``workload`` and ``idle`` are as they were, power and idle
windows included.

.. list-table::
   :header-rows: 1

   * - run
     - new case
     - review
   * - ``capture``
     - ALIGN rewritten while a capture runs (D by 3, p by 7, word offsets 0
       and 0 to 1 and 2): that capture lines up with its start settings and
       stays fit, the next with the new ones
     - DR-44
   * - ``reset_fabric``
     - address phases at ``hclk`` edges 1, 2 and 3 after ``hresetn`` rises:
       BUILD and unlisted reads, unlisted and GAIN writes, ignored with OKAY at
       edges 1 and 2 and answered at edge 3
     - DR-45
   * - ``ahb``
     - a fabric reset at 0.1, 0.5 and 0.9 of the first ERROR cycle, read and
       write, with the master mended to give a transfer up at any data-phase
       sample while the fabric is in reset
     - DR-46

The master's old loop looked at the reset only while ``hreadyout`` was low.
A reset after its sample of the first ERROR cycle reset the block at the next
edge, and the next sample found ``hreadyout`` high and ``hresp`` low, so the
master reported an ERROR that ended as OKAY. The old master fails the late
case in just that way, and the mended one passes it.

Each run's simulated time grew by at most 6 us (``capture``) and the eleven
runs took 27.5 s of wall time on the six-lane sources against 28.0 s before,
and 26.4 s against 26.3 s on the derivative's, within the limit of 40 s a run.
Coverage on the RTL rose from 99.06% to 99.13% of lines on both products, and
branches stayed at 96.39% on the six-lane block (a branch at a pass boundary
that a random gap used to reach was lost as the new cases moved the random
stream, and one of lane 0's word offset was gained) and rose from 96.54% to
96.68% on the derivative.

Survivors
=========

Each survivor of either product's last mutant check was applied by hand to a
scratch copy of the patched RTL at LANES 6 and run through all eleven runs at
seed 1. None failed, so no survivor is caught by a case, and each has the
trace of the review record instead:

.. list-table::
   :header-rows: 1

   * - survivor
     - product
     - why no port sees it
     - review
   * - held lane 1 word offset, load condition inverted
     - derivative (control)
     - corrected one ``hclk`` edge after the ALIGN request, before the core
       takes it; only a capture start copies it, and a start comes with a
       COMMAND transfer
     - DR-44
   * - a capture macro's host access held on
     - both
     - power only
     - DR-47
   * - the command-gap arm
     - both
     - the decode step clears the counter before the only way into the
       command step
     - DR-48
   * - lane 0's start flag left out of reset
     - both
     - the lane enable, reset with it, returns only through its
       synchronizer
     - DR-49
   * - the register write-decode bit
     - both
     - only the unlisted target could match, and it never reaches the write
       phase
     - DR-50
   * - the test pin of the solver's lane 0 clock gate held at 1
     - six-lane
     - power only
     - DR-51

With ``hclk`` slowed to 16 ns in a scratch run, the core does take the stale
lane 1 offset at the ALIGN request and the new one at the next, which shows
that the case drives the mutated field. At the specified 4 ns the core takes
the request five to six core cycles after the toggle, after the field has
been corrected.

The review of the capture unit's host port found one fault in the frozen RTL.
After a capture that a lane disable ends, the capture clock stops with up to
three code words still in the codes unit's pipeline, and they reach the level
range at the next host accesses to the buffer, with codes that arrived after
the capture ended. A case for it (``+levels_after_stop`` on the ``capture``
run) reads at seed 1 at LANES 6::

    ERROR 338329.5 ns capture: LEVELS after reading the buffer of a capture that a
    lane disable ended is 0x3f1d, expected 0x221d

It passes at seed 2, since the words left in the pipeline depend on the pop
phase. The RTL is frozen in this release, so the case stays in the bench as
a listed miss: sign-off's ``capture`` run leaves it out, and the lane-count
check runs it at every lane count and seed under the pending row
``capture_levels_after_stop`` (review DR-52, with the RTL change that it
calls for).

Layouts as released
===================

No input of either layout changed in this release. ``make eco-sources``,
``make gds base-gds`` and ``make PRODUCT=mce8 gds`` on a clean clone of
3aa9318, and the release runs below on clean clones of 4dd487e, rebuilt the
final DEF and GDS of the six-lane base, its metal-only ECO and the
derivative byte for byte as records 020 and 021 give them:

.. code-block:: text

   fae260a29451d736b9fb312a59d687ae7545ad7d74093ebb5a7f722ef7d43277  build/flow/final/mce.def
   ff65bd442de9d30b7e2cd3753a35f8cb5963930e76ee8e3b08fab1b38be50ff1  build/flow/final/mce.gds
   bcaad66f7020d5a499a150d03554e76db6a802880c03e827b3f975fe4c423dde  build/flow/final_base/mce.def
   5ef8c690bf656f8b127fc5ecd74cc26dec55597cdef3815891221a8fc29d1eaa  build/flow/final_base/mce.gds
   b43d79b1f6a499eb7637bb10a10b2462ed93bf0e32dd33996f38bd9c67e7564c  build/mce8/flow/final/mce.def
   a3fc7351739fef4ce713feff64639dc6c01c2c27bd6db851263881d19e34de2a  build/mce8/flow/final/mce.gds

The two GDS of the released products are also the merged GDS views of
releases 1.2 and 1.3, whose sha256 the project overview lists.

Sign-off of both products
=========================

``make signoff`` and ``make signoff PRODUCT=mce8`` ran side by side on two
clean clones of 4dd487e, each with ``build/`` linked to a new, empty folder
and the lock beside it, from 23:47. For its first 17 minutes a run of the
test command shared the machine with them and drove the memory to its limit,
so it was stopped. The lane-count check's first build, at LANES 6, ran out of
its 15-minute limit in both runs in that time, so each ``make signoff`` ended
with a failed project check, and the check was run again in each clone once
the memory had room (below).

The six-lane block's run ended in 81 minutes::

    PASS  frozen       13 of 13 items passed, 222 s
    PASS  equiv        6 of 6 items passed, 1060 s
    PASS  slack        45 of 45 items passed, 1066 s
    PASS  clocks       28 of 28 items passed, 1664 s
    PASS  rtl          7 of 7 items passed, 2296 s
    PASS  bench        17 of 17 items passed, 2395 s
    PASS  coverage     3 of 3 items passed, 2592 s
    PASS  drc          3 of 3 items passed, 3944 s
    PASS  gatesim      22 of 22 items passed, 4070 s
    OPEN  mutants      1 of 2 items passed, 4363 s
    PASS  power        6 of 6 items passed, 4727 s
    PASS  ir           2 of 2 items passed, 4847 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN mce-eco (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record

Its timing, power and IR figures are those of record 020, as the layout is.
Coverage on the patched RTL is 99.13% of lines and 96.39% of branches. The
mutant check drew the same 30 and 20 mutants as before and caught 25 of 30
(83.3%, against 85%) and 17 of 20 in control logic (85%, against 70%), with
the same survivors: 2, 8, 13, 19 and 25, and in control logic 92, 102 and 110.
The new cases catch none of them (section Survivors). As in records 013 and
014, the set-aside analyses of the two power survivors were still adding
frames when their 25 s CPU limit stopped them, and every survivor's proof
ended on its 20 s limit, so the row ``mce:mutants:all`` stays open with its
``tool:`` reason, rewritten with this run's figures.

The derivative's run ended in 120 minutes, longer than record 021's 95
because it shared the machine with the six-lane run throughout::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 2445 s
    PASS  rtl          7 of 7 items passed, 2829 s
    PASS  slack        45 of 45 items passed, 3146 s
    PASS  bench        17 of 17 items passed, 3710 s
    PASS  clocks       28 of 28 items passed, 4497 s
    PASS  coverage     3 of 3 items passed, 4896 s
    PASS  power        6 of 6 items passed, 5582 s
    PASS  ir           2 of 2 items passed, 5943 s
    PASS  gatesim      22 of 22 items passed, 6342 s
    PASS  drc          3 of 3 items passed, 6888 s
    PASS  mutants      2 of 2 items passed, 7184 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mce8: 29 passed; not applicable: frozen, antenna, levels, faults, record

The die-area goal now comes from the locked limits and reads
``56771 (at most 56772)``. Coverage rose to 99.13% of lines and 96.68% of
branches. The mutant check caught 26 of 30 (86.7%) and 19 of 20 in control
logic (95%), with the survivors of record 021 (2, 8, 19 and 27, and 103 in
control logic, the held lane 1 word offset), so the ALIGN case does not catch
the mutant that it was written for, as section Survivors explains. Setup
(+20.7 ps), hold (+12.8 ps at FF) and IR drop (1.46%) are record 021's.

In both runs ``--record`` wrote 21 figures equal to those committed, the
views' checks passed on the built and the committed views, and the closure
excerpts were written. Every project check passed on the final netlist and
DEF but the lane-count check. Run again in each clone after the sign-off, it
gave::

    PASS lanes_bench: LANES 6: 76 runs pass, FIGURE solver_lanes 6
    PASS lanes_bench: LANES 8: 76 runs pass, FIGURE solver_lanes 8
    PASS lanes_bench: LANES 9: 76 runs pass, FIGURE solver_lanes 9
    OPEN capture_levels_after_stop: pending: the frozen RTL changes LEVELS after ...
    LANES bench: OPEN (capture_levels_after_stop pending)

in both, with the listed miss failing at seeds 1, 3, 4, 6 and 7 and passing at
2 and 5 at every lane count. Every new case passed at LANES 6, 8 and 9 with
seeds 1 to 7 on both products' sources.
A faster grade
==============

``make PRODUCT=mce8 grade-study`` (commit 94917c0) timed the derivative's
released layout at ``clk_core`` 1.1 and 1.2 GHz, with the lane clocks at a
quarter of that rate and every budget and uncertainty scaled as the
specification's section Faster grades gives. It took 874 s at ``-j2`` from an
empty folder, eight minutes of it in sign-off's own extraction of the layout
(its parasitics check, whose SPEF equals the release run's but for the date
line). The generator writes the committed SDCs byte for byte at 1.0 GHz, and
there the open timer on the final DEF gives sign-off's slack at every one of
about 82,000 path ends, at SS and FF, so the study reads each grade as
sign-off would. Setup at SS in ``func``:

.. code-block:: text

   class                         1000 MHz WNS  1100 MHz WNS  failing  1200 MHz WNS  failing
   multiplier partial products           20.7         -67.5      559        -141.0      663
   multiplier final add                  34.9         -53.2       20        -126.7      120
   solver lane datapath                  42.7         -45.5      297        -119.0     2677
   solver centre                         68.3         -19.9       10         -93.3      198
   selector                              42.2         -46.0        9        -119.5       49
   capture                              148.5          60.3        0         -13.1        6
   decoder                              184.5          96.3        0          22.8        0
   drive output ports                   220.7         182.5        0         150.7        0
   all endpoints                         20.7         -67.5      895        -141.0     3713

Every failing class is logic depth: the worst paths have 16 to 26 cells and
under 2% of their delay in wire. Hold does not move (+40.0 ps at SS, +12.8 ps
at FF), and ``shift`` meets setup at both grades. The drive outputs, counted
from the reference register's late arrival as sign-off counts them, keep
+182.5 and +150.7 ps. The flow's timer counts them 38 ps lower, and counted
again from the late arrival its figures agree with sign-off's within 0.54 ps
on all 632 outputs.

The trial placements put the released netlist through the flow's placement
with only the grade's SDC, from the released scan-swap database; at 1.0 GHz
the same rule gives the released placement byte for byte. With ideal clocks:

.. code-block:: text

   grade     step         WNS       TNS  failing  cell area  utilization  SLVT
   1100 MHz  placed    -138.8   -3005.8       92    16200.5         56.0  16.6
   1100 MHz  sized      -76.9    -643.8       19    16326.1         56.3  16.6
   1100 MHz  slvt       -10.7     -68.2       15    16298.9         56.2  13.5
   1100 MHz  repaired    24.5       0.0        0    16173.2         56.0  13.3
   1200 MHz  placed    -141.4  -10523.1      580    16293.8         56.2  20.6
   1200 MHz  sized      -81.8   -9873.9      559    16414.1         56.4  20.6
   1200 MHz  slvt       -32.3   -5754.9      472    16444.2         56.5  22.4
   1200 MHz  repaired    23.0       0.0        0    16368.3         56.4  19.3

At 1.0 GHz the fully repaired trial read +34.5 ps where the routed layout's
sign-off read +20.7 ps. We take that loss of about 14 ps as the guide: 1.1 GHz
should close by flow changes and new limits alone, while 1.2 GHz needs the
pipeline stages of the specification's plan (about 5 cycles an update, 423 of
520). No clock tree, routing or sign-off was run on the trials, and the cycle
costs are estimates from the solver's schedule, not simulated. The study also
found the flow's timer reading up to 37.5 ps of setup worse than sign-off's
on about 1,600 register path ends through the adders' carry outputs, which
was not traced further, and it times ``shift`` with the flow's timer only,
since the open timer passes no clock through a clock gate whose test enable
is held at 1 on the kit's Liberty.

Test command
============

``bash .ci/run`` passed on a clean clone of 67f7842 with an empty HOME in
19 minutes 5 seconds (8 passed, 0 failed), while the derivative's sign-off
ran beside it. Its mutant checks gave the release runs' figures: 25 of 30 on
the six-lane sources (the open row) and 26 of 30 on the derivative's. A first
attempt at 4dd487e was stopped when it and the two release runs filled the
memory, and a second ran with a cleared environment, in which the project
checks' broken cases found no ``FLOW_HOME`` and failed; it was stopped too.

Not run
=======

- No clock tree, routing or sign-off of either grade; the grade plan's cycle
  costs are estimates.
- The six-lane control survivors 92 and 110 were not read again in this
  release (records 013 and 014 trace them).
- The base's sign-off (``VARIANT=base``), since its layout is byte for byte
  that of record 019.
