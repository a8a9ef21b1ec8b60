========================================================
004: the core reset synchronizer moved to the die centre
========================================================

A new synthesis (93,712 cells, 19,450 flops) put 165 clk_core endpoints below zero
after placement, down to -159.7 ps. Besides the decoder's table read port of
record 002, 122 of them were the remap table entries of the decoder segments and
20 the column terms of the solver lanes. All share one startpoint, the second
stage of the core reset synchronizer::

    u_core_reset.sync_q[1]$_DFF_PN0_/QN       79.9
    ... 14 buffers and gates ...
    u_decoder.g_segment[1].u_segment.shadow_entry[35]$_SDFFE_PP1P_/D   1042.8   slack -112.9

The synchronized reset reaches the synchronous reset of every core flop in one
cycle. The placer had put the synchronizer at x = 17 um, beside the west lane
front ends, so the reset ran the full 335 um of the die to the east strip.

Where the synchronizer lands is left to chance: the same netlist with one more,
empty region in the floorplan, which changes nothing but the placer's start, put
it at x = 141 um and lost only 19 endpoints.

Fix: a region of 6 x 4 um at the die centre, in the central channel at the height
of the middle band, holds the core reset synchronizer during global placement
(flow/macros.tcl, section CORE RESET). It now stands at (172.6, 92.9) um.

.. list-table::
   :header-rows: 1

   * - figure
     - placed freely, at x = 17 um
     - placed freely, at x = 141 um
     - held at the die centre
   * - clk_core worst slack
     - -159.7 ps
     - -108.9 ps
     - -113.8 ps
   * - clk_core TNS
     - -5416.2 ps
     - -550.2 ps
     - -894.5 ps
   * - clk_core endpoints below zero
     - 165
     - 19
     - 24
   * - hold, ideal clocks
     - 38.5 ps
     - 23.9 ps
     - 10.2 ps
   * - cells after placement
     - 108,043
     - 108,149
     - 107,942

The fix takes the bad case away; between the two good cases the difference is
the placer's spread from run to run, about 50 ps of worst slack here, which the
decoder's table read port sets in both. That port (14 endpoints, down to
-113.8 ps) still needs the RTL change of record 002, and a registered copy of the
synchronized reset in each unit would give the reset a cycle of its own, which is
a change of the RTL too. The bar of -50 ps is not met yet.
