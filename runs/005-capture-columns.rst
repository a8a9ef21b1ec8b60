=================================================
005: lane capture columns and the placer's spread
=================================================

Each lane's 25 capture flops must see their data within 40 ps of each other, less
what the lane's clock tree spreads. In the runs up to record 004 they were held
only by the lane front end region, which spans half the west strip, and stood
over 50 um of height against pins that span 12.5 um.

Fix: the floorplan (flow/regions.tcl, section LANE CAPTURE FLOPS) finds the flops
whose D pin is on a lane data or valid port and holds them in a column 4 um wide
against the lane's pins, one row beyond the pins at each end. The rest of the
lane front end fills the west strip east of the column. The capture flops now
stand within y = 121.0 to 133.1 um for lane 0, against pins from 121.1 to 133.6 um.

Data arrival at the capture flops' D pins (max, rise, from the 900 ps input
delay, placement parasitics):

.. list-table::
   :header-rows: 1

   * - lane
     - in the front end region (first run of record 004)
     - in the capture column
   * - 0
     - 904.1 to 923.2 ps (19.1 ps)
     - 903.8 to 907.2 ps (3.4 ps)
   * - 1
     - 903.8 to 922.6 ps (18.8 ps)
     - 903.9 to 910.3 ps (6.3 ps)

The clk_core slack of this run is -80.4 ps (TNS -1041.1 ps). The cells that
moved are few, yet the worst slack moved by 33 ps against record 004, so we
measured the placer's spread on this floorplan with four start seeds of the
placer, which the flow itself does not set:

.. list-table::
   :header-rows: 1

   * - seed
     - clk_core worst slack
     - TNS
     - endpoints below zero
     - worst endpoint
   * - 1 (the flow's)
     - -80.4 ps
     - -1041.1 ps
     - 47
     - ``u_decoder.read_shadow[6]``
   * - 2
     - -144.4 ps
     - -827.8 ps
     - 27
     - ``u_decoder.read_active[3]``
   * - 3
     - -74.2 ps
     - -282.3 ps
     - 19
     - ``u_decoder.read_active[5]``
   * - 4
     - -26.0 ps
     - -91.5 ps
     - 17
     - ``u_solver.u_k_multiplier.low_high_q[27]``

So one floorplan gives -26 to -144 ps. The decoder's table read port (record 002)
is the worst endpoint in three of the four draws, and the multiplier partial
products of the weight and k multipliers come next (down to -55.8 ps at seed 1),
each with about sixteen cell levels in its stage. We keep the default seed:
a seed that passes on this netlist says nothing about the next one. The bar of
-50 ps needs the RTL change of the read port; the multipliers then sit within the
spread.

The layout picture (doc/layout-placed.png) is drawn by make layout-image, which
runs flow/image.tcl in OpenROAD and then scripts/shrink_image.py.

Not measured: the lane spread after clock tree synthesis, which adds the clock
arrivals at the 25 flops.
