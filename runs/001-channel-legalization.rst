================================================
001: channel limits and regions at legalization
================================================

The floorplan gives the placer two kinds of guidance: inclusive regions that hold
the decoder segments in the south band and each lane front end in the west strip,
and partial blockages of 40% density in the ten pair channels, so that only the
SRAM interface registers and hold buffers sit between facing macros.

Global placement keeps to both. The legalizer does not: it takes a partial
blockage as a hard one and a region as a fence for every cell outside its group.
On the first development run it failed outright, because the blockages covered
the end caps of the channel rows::

    [WARNING DPL-9532] 3120 of them are fixed and lie under a placement blockage,
    first PHY_EDGE_ROW_392_10_Right_8. Make the blockage -soft, or leave these cells out of it.
    [ERROR DPL-0033] detailed placement checks failed during check placement.

With the blockages pulled in clear of the end caps it passed, but emptied every
channel and moved the interface registers up to 54 um away from their macro pins.
It would also push each later clock or repair buffer out of the regions.

Fix: the place stage (flow/place.tcl) removes the blockages and regions once global
placement is done, so that the legalizer keeps the cells where the placer put them.
Regions now take, besides the named cells of their unit, the unnamed logic that
serves only those cells (the segment comparators and the FIFO write logic), since
synthesis names no combinational cell.

Both runs use the synthesized netlist at LANES = 8 and the functional constraints;
timing is estimated from placement at the slow corner with ideal clocks.

.. list-table::
   :header-rows: 1

   * - figure
     - limits kept through legalization
     - limits removed after global placement
   * - mean displacement at legalization
     - 1.1 um
     - 0.2 um
   * - largest displacement
     - 54.3 um
     - 18.8 um
   * - HPWL growth at legalization
     - 5.3%
     - 1.0%
   * - cells in the ten pair channels
     - 0
     - 192 to 714
   * - clk_core worst slack
     - -131.7 ps
     - -133.7 ps
   * - clk_core TNS
     - -908.8 ps
     - -1268.2 ps

The slack barely moves, because one path of the decoder's table read port sets it
in both runs (record 002). The channel figures decide the matter: after clock tree
synthesis the interface registers must stand at the macro pins, where the hold
buffers of the macro inputs go.

Not checked: the kept-limits variant was not taken through clock tree synthesis.
