=====================================
002: first placement at eight lanes
=====================================

This is the first run of the whole flow on the synthesized netlist (LANES = 8,
92,689 cells, 19,736 flops, 21 macros), from floorplan to a placed and stitched
DEF, with the functional constraints at the slow corner.

Outline
-------

The floorplan stage derives the outline from the netlist and prints it::

    OUTLINE: cells 13746.5 um2 (92689), scan twins add 1432.2 um2 (19646 flops), macros 14406.0 um2, taps about 281.1 um2 (9640)
    OUTLINE: core target 55306.9 um2 = 29865.7 um2 / 0.54
    OUTLINE: die 339.12 x 169.56 um (2:1, height on a 1.08 um step), core 334.80 x 165.24 um with 2.16 um margins
    FLOORPLAN: south band 16.00 um, macro rows at 21.60 and 125.28 um, middle band 57.68 um
    FLOORPLAN: central channel 172.58 to 202.58 um, pair channels 17.98 um, west strip 16.04 um, east strip 31.45 um
    OUTLINE: 8188 taps of 238.8 um2, utilization with scan twins and taps 53.9%

The netlist is larger than the plan's estimate of 52,000 cells, so the die is
339 x 170 um rather than 290 x 145 um. The extra height goes to the middle band
(57.7 um against about 35 um) and the extra width first to the pair channels,
which reach 18 um and so leave rows of 14 um between the halos. The macro plan
alone needs a core of 299.4 um. The central channel stands 18 um east of the die
centre, because the west side holds one pair more (the capture macros).

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - utilization after placement (cells, taps, macros)
     - 54.7%
   * - cells after placement, scan_en tree and repair
     - 107,036
   * - clk_core worst slack / TNS
     - -133.7 ps / -1268.2 ps (23 endpoints below 0)
   * - fbrx_clk0, fbrx_clk1, hclk worst slack
     - 936 ps, 928 ps, 1111 ps
   * - hold, ideal clocks
     - -5.0 ps
   * - global route, gcell edges over capacity
     - 0
   * - taps (early sign-off, placement)
     - pass, all 98,827 cells within reach
   * - constraints (early sign-off: sdc, constrained, exceptions)
     - pass

Every clk_core endpoint but sixteen is within 4 ps of meeting. The sixteen are the
decoder's table read port, ``read_active[7:0]`` and ``read_shadow[7:0]``, down
to -133.7 ps::

    u_ctrl.table_read_cell_q[5]$_SDFFE_PP0P_/QN    135.09
    ... 12 cells through the eight segments' read multiplexers ...
    u_decoder.read_active[0]$_DFF_P_/D             1065.72  slack -133.70

The read index leaves the control block, fans out to all eight segments across
the 335 um of the south band, and the selected entry comes back through an OR tree
in the same cycle. The cause is in the RTL: registering the index at the band and
the entry before the return, which gives the indirect table read two more cycles,
takes this path off the list. The remaining paths (lane and weight multipliers, at
-3.6 ps and better) are within what repair after the clock tree recovers.
The bar of -50 ps for clk_core after placement is therefore not met in this run.

Scan
----

The core domain holds 18,394 scan flops, so its thirteen chains have 1,414 to
1,415 flops each, against the limit of 1,000; the floorplan check fails on this.
The solver lanes alone hold 12,182 flops (1,523 a lane), where the plan counted
about 950. Meeting the limit takes either fewer core flops (about 13,000) or
more core chains (19 at this size), which changes the scan ports. The chains are
stitched all the same so that the design can be timed. The chain table (Scan
chains) gives each chain's clock, length and end flops.

Not run: clock tree synthesis, routing and sign-off timing. Hold figures rest on
ideal clocks, and the fakeram timing is the typical view with a 10% derate, so all
slacks here are estimates.
