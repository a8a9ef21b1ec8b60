================================================
006: placement with the control units of the RTL
================================================

The netlist of this run is the first with the register block, the core control
and the selector as written for the design (92,070 cells, 19,533 flops at
LANES = 8), on the floorplan of record 005. The floorplan derives a slightly
smaller outline::

    OUTLINE: cells 13515.3 um2 (92070), scan twins add 1417.4 um2 (19443 flops), macros 14406.0 um2, taps about 280.0 um2 (9601)
    OUTLINE: die 336.96 x 168.48 um (2:1, height on a 1.08 um step), core 332.64 x 164.16 um with 2.16 um margins
    FLOORPLAN: south band 16.00 um, macro rows at 21.60 and 123.12 um, middle band 55.52 um
    FLOORPLAN: central channel 172.58 to 202.58 um, pair channels 17.98 um, west strip 16.04 um, east strip 29.29 um
    OUTLINE: 8188 taps of 238.8 um2, utilization with scan twins and taps 54.2%

.. list-table::
   :header-rows: 1

   * - figure
     - record 005
     - this run
   * - utilization after placement
     - 54.7%
     - 55.0%
   * - clk_core worst slack / TNS
     - -80.4 ps / -1041.1 ps
     - -19.2 ps / -104.3 ps
   * - clk_core endpoints below zero
     - 47
     - 18
   * - fbrx_clk0, fbrx_clk1, hclk worst slack
     - 942, 907, 1101 ps
     - 946, 895, 949 ps
   * - hold, ideal clocks
     - 28.1 ps
     - 9.1 ps
   * - global route, gcell edges over capacity
     - 1
     - 0

The worst endpoint is still the decoder's table read port
(``u_decoder.read_active[0]``, -19.2 ps); the other seventeen are multiplier
partial products of the solver lanes within 11 ps, and one selector register at
-2.4 ps. This run meets the bar of -50 ps for clk_core after placement, but
record 005 measured a spread of about 120 ps between placer seeds on the
previous netlist, so the margin is not yet safe until the read port is changed.

The core domain holds 18,191 scan flops, so the thirteen core chains have 1,391
to 1,400 flops and the floorplan check still fails on the limit of 1,000. Every
other check of the floorplan and scan passes (utilization 55.0%, halos, pin sides
and order, ten mirrored pairs, channels of 18 um, the south band, layers, one
clock for each chain).

The early sign-off run on this placed DEF passed all it judges: the tap rule for
all 98,322 cells on rows, and the sdc, constrained and exceptions checks in every
mode (82,539 timed endpoints).

The layout picture (doc/layout-placed.png) and the chain table (Scan chains) are
drawn from this run, by make layout-image and make scan-table.
