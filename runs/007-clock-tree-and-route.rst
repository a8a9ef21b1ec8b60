=============================================
007: clock trees, global and detailed routing
=============================================

This run takes the stitched placement of the LANES = 6 netlist (93,929 cells,
17 macros) through the clock tree, global route and detailed route stages, and
measures the clocks with the project's own script (``make clock-report`` and
``make clock-report-routed``). All figures rest on the typical-only fakeram
views with the 10% derate, so they are estimates.

The thirteen clk_core clock gates stand at the die centre (155.52, 86.88 um),
midway between the macro rows, and the register bank's gate at the centre of
the hclk sinks. The tree is built from LVT buffers with clock wires estimated
on M5, a skew limit of 50 ps and a slew aim of 50 ps at SS. The builder balances
every gated branch against the longest one, so no padding had to be added by
hand::

    CTS-0901  Latency 298.6 - 315.6 ps, skew 17.1 ps, largest slew at a register 50.0 ps, wire 26909 um
    CTS-0928  By the timer the registers of clk_core lie 68.2 ps apart, over all ways and edges, derates included.

Macro clocks
============

The SRAM clock pins are taken off before the tree is built and hung on it
afterwards. In the first try each pin went onto the leaf net whose driver was
nearest. The weight macro's own clock is the ungated clk_core, which has no
registers near that macro, so its nearest leaf driver stood 82 um away. It came
out at 404.9 ps late with 184 ps of slew, and the timer's clock latency report
gave 142 ps from the earliest early to the latest late clk_core arrival.

Every macro now gets a buffer of its own beside its pin. The buffer hangs on the
branch net, one level above the leaves, that passes nearest the pin. A BUFx6f
took 50 ps to drive the 25 fF pin at SS, which left the weight macro 354.6 ps
late, and the clock measurement failed on it as it should::

    FAIL clk_core insertion 354.6 ps is over 350 ps

A BUFx12f takes 40 ps. The weight macro is still the latest sink, 12.5 ps behind
the latest register after the tree and 10.2 ps behind it on the routed SPEF, and
it sets the skew.

Hold at the fast corner
=======================

With timing repaired at SS alone, hold at FF failed by 9.2 ps on 257 endpoints
(TNS -637.6 ps). Most of these were short scan links into SI pins in the
decoder and selector, and lane macro inputs. The stages now load both corners
and repair hold at each with a 20 ps margin. That takes 3,077 hold buffers
after the tree (260 before), with HB delay cells freed for the purpose, and
1,563 more at global route. Utilization goes from 55.5% to 56.2%.

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - tree, SS repair
     - tree, two corners
     - global route
     - detailed route
   * - clk_core insertion, SS
     - 346.1 ps
     - 346.1 ps
     - not measured
     - 329.1 ps
   * - clk_core skew, SS (OCV span)
     - 35.0 ps (83.1)
     - 35.0 ps (83.2)
     - not measured
     - 35.4 ps (82.2)
   * - clk_core port registers off the mean, SS
     - 9.2 ps
     - 9.2 ps
     - not measured
     - 11.8 ps
   * - fbrx_clk0, fbrx_clk1 insertion, SS
     - 102.9, 121.8 ps
     - 102.9, 121.8 ps
     - not measured
     - 94.8, 116.0 ps
   * - capture spread, lane 0 and 1, SS
     - 8.5, 7.4 ps
     - 8.5, 7.4 ps
     - not measured
     - 4.5, 3.4 ps
   * - largest clock-pin slew, SS (TT)
     - 50.4 ps
     - 50.1 ps
     - not measured
     - 49.4 ps (37.1)
   * - clk_core setup WNS, SS
     - 29.2 ps
     - 28.8 ps
     - 26.6 ps
     - 29.6 ps
   * - clk_core hold, SS / FF
     - 20.2 / -9.2 ps
     - 37.7 / 20.0 ps
     - 20.0 ps, worst of both
     - 31.1 / 11.7 ps
   * - utilization
     - 55.5%
     - 56.0%
     - 56.2%
     - 56.2%
   * - gcell edges over capacity
     -
     -
     - 0
     - 0
   * - router violations
     -
     -
     -
     - 5

The columns up to global route time placement or global-route estimates. The
last one times the extracted SPEF, read back into the timer. Every other clock
meets setup by more than 400 ps and hold by 18.5 ps or more at both corners.
The threshold mix after repair is 77.0% RVT, 15.2% LVT and 7.8% SLVT, because
setup repair made about 43,000 threshold swaps on paths with slack, most of them
to RVT.

Each stage takes under a minute on four threads: the tree with repair 44 s,
global route with repair about 30 s, detailed route with fill and extraction
about 30 s, and the clock measurement 6 to 15 s a corner.

Router violations
=================

The detailed router reached zero routing violations in its sixth round. Its
final check then found five M4 spacing faults, and every one lies between two
macros that stand back to back::

    violation type: Metal Spacing
        srcs: inst:u_solver.g_lane\[0\].u_lane.u_bank_b.u_ram inst:u_solver.g_lane\[1\].u_lane.u_bank_a.u_ram
        bbox = (116.0260, 21.6000) - (116.0460, 63.6000) on Layer M4

These are the abutting pairs of the floorplan (pair gap 0 um): the capture
pairs against lanes 0 and 4, and lanes 0 and 1, 4 and 5, 2 and 3. They need a
gap between the pairs, which changes the floorplan, not the router. The router
also reports 1,100 faults among cells, supplies and blockages that it does not
count (the first an M4 spacing). These were not examined. ``make route`` fails
while any violation stands, and keeps the database for measurement.

Not run
=======

- The sign-off command has not been run on the routed design, so its own
  clock, slack and layout figures are still to come.
- Antenna repair and a GDS merge are not yet part of the route stage.
- The shift mode was not timed on the tree.
