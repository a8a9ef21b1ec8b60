=========================
Synthesis by lane count
=========================

We synthesized the full RTL at the slow corner (SS, 0.63 V, 100 C) with the
functional constraints, clk_core at 1000 ps, for LANES = 6 to 9. LANES = 8 is
the RTL default and comes from ``make synth``. The other counts come from
``make lanes``, which synthesizes a copy of the RTL in ``build/lanes/`` with
the default changed. The RTL was that of commit 3640b6b, with the register
block, core control and selector taken from the working tree just before they
were committed.

Results
=======

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - without buffers and ties
     - flops
     - macros
     - cell area (um2)
     - SLVT
     - estimated slack (ps)
   * - 6
     - 83,357
     - 64,545
     - 17,824
     - 17
     - 12,272
     - 9.2%
     - +3
   * - 7
     - 89,345
     - 69,041
     - 18,637
     - 19
     - 13,045
     - 9.2%
     - 0
   * - 8
     - 93,802
     - 72,480
     - 19,450
     - 21
     - 13,740
     - 10.0%
     - +2
   * - 9
     - 98,698
     - 77,537
     - 20,263
     - 23
     - 14,568
     - 15.8%
     - +4

No lane count comes near the planned 52,000 cells. LANES = 6 is the nearest,
60% over. Each lane adds about 5,000 cells, and the rest of the design is
about 53,000 cells on its own, so the planned size cannot be met by the lane
count alone. The size in the specification has to be corrected, or the RTL
made smaller.

A second run at LANES = 8 kept the unit modules apart (96,429 cells, 2.8% more
than flat) to see where the cells are:

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
     - planned cells
   * - solver lanes, 8 of them
     - 60,671 (7,395 to 7,681 each)
     - 1,479 each
     - 36,000
   * - solver centre
     - 12,805
     - 2,070
     - 5,000
   * - decoder
     - 11,081
     - 2,546
     - 9,500
   * - capture and lane front ends
     - 5,890
     - 1,602
     - 3,000
   * - selector, registers, control
     - 5,951
     - 1,470
     - 3,000

The solver is where the design departs from the plan. A lane holds 1,479
flops, of which the row sums and g registers are 648 at LANES = 8.

Note that the flop count also breaks the scan plan. Thirteen core chains of
at most 1,000 flops hold 13,000 flops, and the core domain has about 18,100
scan flops at LANES = 8 and about 16,500 at LANES = 6. The placed floorplan
check fails on core chains of 1,393 flops.

Timing
======

The estimate, which counts wires, the clock tree and port buffers, meets
1000 ps at every lane count. The first run missed it by 7 ps on the drive
outputs, because the estimate took the clock tree's depth off every output
path, while the budgets count from the mean clock arrival at the registers.
The synthesis script now sets a zero clock latency, so that port paths are
timed from the register edge as at sign-off.

.. list-table::
   :header-rows: 1

   * - LANES = 8
     - cells
     - estimated slack (ps)
     - latest path
   * - tree taken off port paths
     - 94,897
     - -7
     - decoder drive register to ``drive_data[80]``
   * - port paths from the register edge
     - 93,802
     - +2
     - lane multiplier operand to partial product

Timed with ideal clocks and fan-out wires before any repair, the worst
clk_core slack at LANES = 8 is -72 ps (total -10,757 ps). The worst paths
are:

- lane multiplier partial products, from ``u_lane.multiplier_a`` or
  ``multiplier_b`` to ``u_multiplier.low_low_q``, ``high_low_q`` and
  ``high_high_q``: a 16 x 16 product in one stage, 18 to 24 cells deep;
- the k multiplier, from ``u_reciprocal.quotient`` to
  ``u_k_multiplier.high_low_q``, 16 to 22 cells;
- the weight multiplier, from ``u_weights.multiplier_b`` to
  ``u_multiplier.high_high_q``, 19 cells.

After placement the decoder's table read port (``u_decoder.read_shadow``)
is the worst path instead, at -160 ps, as the placement records show.

With LANES = 6
==============

LANES was then set to 6, and every unit was committed. From a clean clone of
commit 9f51b0b the block comes to 81,513 cells and 17,688 flops, with 8.8%
SLVT. The estimate meets 1000 ps by 4 ps. With ideal clocks the worst slack is
-118 ps, in the centre's shared multiplier (``u_weights.multiplier_a`` to
``u_multiplier.high_low_q``, 23 to 25 cells deep). The core chains of the
placed design hold 1,258 flops each, so the chain limit of 1,000 is still
missed.

Not checked
===========

- The counts rest on RTL that is still changing. They must be taken again
  once the LANES value is set and the RTL is frozen.
- The SLVT share is that of synthesis. The final netlist is counted by its own
  script at sign-off.
