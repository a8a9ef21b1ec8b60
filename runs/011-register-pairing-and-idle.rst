=====================================================
011: register pairing, idle branches and idle power
=====================================================

Record 010 left two sign-off items open on a clean layout: the ``rtl`` check
could not pair 10,311 of 17,827 registers with the RTL, and the benches caught
25 of 30 mutants against a bar of 26. The idle-power and latency checks had
not yet given a figure. This record covers the fixes and the sign-off run on
commit be4f4e7 (``make signoff``, ``signoff run -j 8 --record``). Figures that touch the fakeram macros rest on their
typical-only views, so they are estimates.

Register pairing
================

The check reads the RTL with its own front end and pairs each register of the
final netlist with the RTL register of the same name. Three causes left most
of the solver unpaired::

    differs registers u_solver.return_end_d[1]
    only in the final netlist: u_solver.return_end_d[8]
    only in the RTL: u_solver.g_lane[0].u_lane.u_multiplier.low_low_q[15]
    differs registers u_solver.u_fetch.scaled_q[0]

- One-bit delay flags in ascending unpacked arrays (``logic x [N + 1]`` with
  element 0 the input). The check's reading flattens such an array into a
  vector in reverse order, so element k is named ``x[N - k]``, while synthesis
  names it ``x[k]``. A four-element test array read the same way gave
  ``d_reg[2]`` for element 1. Multi-bit arrays were not affected.
- Dead registers. With DROP = 28 the lane multiplier never reads the low 16
  bits of its low partial product, since below bit 16 the sum is that product
  alone and never carries. Synthesis removed those 96 flops, and the check
  reports them as missing.
- An unbounded write. ``scaled_q[bound_column]`` has a 7-bit index into 71
  flags. Synthesis took a write above cell 70, which never occurs, as free, so
  the next-state functions differ for those indexes.

Everything downstream of these registers, 10,201 lane and solver registers,
then stayed unmatched.

We first listed the three groups under ``[[retimed]]``, as the tool notes
suggest for registers that the equivalence check proves. The check then
stopped with an error, because its random runs from the ports never start a
solve, so the lane clock gates stay closed::

    ERROR rtl          0 of 1 items passed, 1019 s
            error run: nothing behind [[retimed]] changed in the random cycles (u_solver.accumulator_q[0], ...)

The RTL was changed instead (commit 503fb04): the eight one-bit delay flags of
the solver and the two one-bit row flags of each lane are packed vectors, the
multiplier stores only the low product bits at or above DROP (or 16), and the
bounded write carries ``bound_column <= 70``. No port behaviour changes. All
bench runs pass, the stitched netlist is proved equal to the RTL, and the
synthesized flop count is unchanged at 17,802.

With the new RTL the check pairs every register. Only the compare points
behind the restructured multipliers rest on its random runs::

    PASS  rtl          7 of 7 items passed, 2002 s
            note: not a full proof: 725 of 55353 compare points rest on 20000 random cycles (u_selector.stage1_observed_q, ...)

Mutants
=======

The benches caught 25 of 30 mutants, against a bar of 26. Three survivors are
worked out by hand to change no port (a command-gap arm in the core
controller, the reset of lane 0's start flag, one AHB write-decode bit), but the
check did not prove them within its time. The other two change only power: one
holds the capture buffer's host access on, so that its macros are read in
every idle cycle, and one holds a solver lane's clock gate open.

The plan states that a muted block with the solver paused stops every gated
branch. We wrote that into the idle test as a bound watch on every
``ICGx1_ASAP7_75t_L`` and every fakeram, which counted gated clock edges and
enabled cycles over the 20 us idle window. The RTL passed it with all 14 gates
closed and all 17 macros disabled, and both power mutants, applied by hand,
failed it::

    ERROR 87453.5 ns idle: clock gate mce_tb.dut.u_solver.g_lane_gate[0].u_lane_gate.u_icg.u_idle_watch passed 20000 edges while idle
    ERROR 87453.5 ns idle: macro mce_tb.dut.u_capture.u_buffer.g_macro[0].u_code.u_ram.u_idle_watch enabled in 20000 cycles while idle

With it the mutant check caught 27 of 30 (90%). The sign-off design check
then failed the bench, since a bench may not reach inside the design::

    FAIL  design       13 of 14 items passed, 5 s
            fail bench/inside: 3 places where the bench reaches inside the design: tb/mce_tb.sv:4 bind ICGx1_ASAP7_75t_L, ...

The watch was taken out again (commit 8480f75). A trial with ``patience = 8``
in a scratch copy of the configuration left the same five survivors, so the
item stays open at 25 of 30.

Idle power and latency
======================

The idle-power check runs the bench's ``workload`` and ``idle`` tests on the
final netlist in a two-state build with SAIF output, and reads power at TT
with the routed parasitics. The netlist runs about 10 us of bench time a
minute, and only about 1 us a minute while it writes activity. The first plan,
three 20 us slices spread over the whole 1.09 ms solve, would have run past
its 90-minute limit, and was stopped. The solve repeats one update of 526
cycles 2,048 times, so the slices now lie in its first 240 us. The idle window
is taken whole.

On the final layout the idle standard-cell power is 6.8% of the full load's,
against 15%. The three workload slices toggle within 6% of each other::

    run       window                                        total mW  macros mW  cells mW  clock mW annotated
    workload  65,217 to 1,155,273 ns, 3 slices of 20 us       89.200     46.400    42.800     8.510    100.0%
    idle      67,453 to 87,453 ns                              7.770      4.880     2.890     1.020    100.0%

    workload slice 95,217 to 115,217 ns: 13,126 net toggles per ns
    workload slice 175,217 to 195,217 ns: 13,885 net toggles per ns
    workload slice 255,217 to 275,217 ns: 13,570 net toggles per ns
    idle slice 67,453 to 87,453 ns: 512 net toggles per ns

    PASS idle_power: idle standard-cell power is 2.890 mW, 6.8% of the full load's 42.800 mW, within the 15% limit

A third of the idle power is the clock network, whose trunk keeps running in
the plan's idle state. The check's first full run failed on a fault of its
own (see Sign-off below), and the figure comes from the run after its fix.

The latency check reads the bench's latency figure from the RTL's workload run
and from each netlist slice. Every run gives 4 cycles from code pin to drive
pin, the limit.

Sign-off
========

The run took 58 minutes on eight jobs, with the project checks beside it::

    PASS  slack        45 of 45 items passed, 1872 s
    PASS  rtl          7 of 7 items passed, 2002 s
    PASS  gatesim      22 of 22 items passed, 2680 s
    PASS  drc          3 of 3 items passed, 2756 s
    OPEN  mutants      1 of 2 items passed, 3024 s
    PASS  ir           2 of 2 items passed, 3468 s
    SIGNOFF OPEN mce (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record

The scan flush, both reset checks, SLVT share, utilization, LANES bench and
clock report passed in the same run. The idle-power check stopped on a fault
of its own (it read each net's start toggle count one field past the end),
which commit 3b3ff3a fixed; the check and the latency check were then run
again on the same layout with ``make check-idle-power check-latency``.

.. list-table::
   :header-rows: 1

   * - figure
     - record 010 (commit 1fcf925)
     - this run (commit be4f4e7)
   * - registers unpaired by the ``rtl`` check
     - 10,311 of 17,827
     - none
   * - mutants caught
     - 25 of 30
     - 25 of 30
   * - setup in ``func`` at SS
     - +25.5 ps
     - +23.6 ps
   * - hold at SS / FF (both modes)
     - +35.9 / +12.5 ps
     - +39.5 / +13.7 ps
   * - clk_core insertion / skew at SS (own script)
     - 316.6 / 27.6 ps
     - 310.5 / 29.3 ps
   * - lane insertion at SS, capture spread
     - 98.0 and 93.4 ps, 3.1 ps
     - 106.6 and 106.1 ps, 4.3 ps
   * - SLVT share
     - 7.2%
     - 8.1%
   * - IR drop
     - 1.69%
     - 1.70%
   * - synthesized / placed cells
     - 81,237 / 94,016
     - 81,314 / 93,759

Not run
=======

- The idle-power figure samples 60 us of the 1.09 ms solve. No run covered
  the rest of the window.
- In a two-state build of the bench with the project's own cell models
  (outside sign-off), test ``ahb`` fails on the lane alignment check ("lane 1
  is 8 words away from lane 0") on the RTL, with and without this record's
  bench change. Sign-off's build and the LANES bench pass it. The cause was not
  found.
