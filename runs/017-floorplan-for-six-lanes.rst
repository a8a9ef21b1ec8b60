==========================================
017: floorplan for six lanes, release 1.1
==========================================

Release 1.0 kept the macro slot map of eight lanes, trimmed to six: five pairs
in the lower row, three in the upper, and an upper-east quadrant without a
macro that lane 3's logic filled. The lanes' logic drifted from its banks, and
the register block and core control sat at the west end of the middle band,
about 250 um from their AHB-Lite pins (record 015). This record covers the new
floorplan of the same RTL, constraints, outline and pins, the layouts that
were judged on the way, and the comparison of the two releases from their
whole sign-off runs. Figures that touch the fakeram macros rest on their
typical-only views, so they are estimates.

The floorplan
=============

The specification's floorplan section now draws four pairs a row, two on each
side of a 40 um central channel, for L = 6. The capture pairs stand at the west
end of each row, and lanes 0, 1, 2 fill the lower row and 3, 4, 5 the upper
row. The spare width widens the pair channels to 24.08 um, the strips keep
their 16 um, the south band is 14 um, and the weight macro stands in the
channel at the level of the lower row with its pins facing west. The macro
script derives the rows from the lane count of the netlist. The pins come from
the positions fixed with the outline, and the pin order file stays byte for
byte that of release 1.0.

A review of the redrawn plan, before any layout, found four faults
(design review, DR-25 to DR-28). The serious one was that the first redraw
left each lane column short of room for its lane while the west strip stood
10% full. The fix moved the spare width from the west strip into the pair
channels and the weight macro out of the lanes' band.

Regions hold each lane, the solver centre, the selector, the register block
and the core control. The placer treats every region as a fence, closed to
the cells of other regions and to cells of none. That was not known when the
plan was written, and it decided the method below.

Layouts judged at placement and global route
============================================

Each variant ran floorplan, placement and scan stitching, and most ran the
clock tree and global route as well, on the same synthesized netlist. In
variants 1, 2 and 4 to 6 the weight macro stood in the middle of the band at
the channel's east edge; the others have it where release 1.1 has it. The
placed wire is the half-perimeter wire of all nets (``scripts/unit_wire.py``
against the release 1.0 placement, 704,641 um). Global-route wire and overflow
come from the flow's own report.

.. list-table::
   :header-rows: 1

   * - variant
     - placed wire
     - global route (um)
     - edges over
     - unit centroid check
   * - release 1.0
     - 704,641 um
     - 930,875
     - 0
     - fails: five lanes and the register block
   * - 1: new rows, no unit region
     - -4.1%
     - not run
     -
     - fails: lanes 0 and 4, register block at x = 56 um
   * - 2: unit regions with their named cells only
     - +129.6%
     - not run
     -
     - not run
   * - 3: unit regions with the logic that serves only them
     - +11.1%
     - 1,006,670
     - 0
     - passes
   * - 4: as 3, and a capture region over its column
     - +18.8%
     - not run
     -
     - passes
   * - 5: as 3, regions removed before an incremental placement
     - -3.0%
     - 919,035
     - 6
     - passes
   * - 6: as 5, core control in the channel
     - -3.4%
     - not run
     -
     - passes
   * - 7: as 5, weight macro out of the band, core control in the east strip
     - -0.4%
     - 927,082
     - 0
     - passes, but the south band check fails
   * - 8: as 7, the older fences kept through the incremental placement, a
       tenth of M5 to M7 held back at global route (release 1.1, before its
       port buffer ECO)
     - -2.9%
     - 907,218
     - 0
     - passes

Variant 2 shows what a fence does to named cells alone: their logic is kept
outside every region, far from its registers. Variant 3 keeps the lanes by
their banks, but the logic that units share has room only outside all
fences, mostly in the capture column, and the lanes fill their boxes to about
70%. Variant 5 removes the unit regions after the first placement and places
again from there, which keeps each unit in place and shortens the nets
between units. Without the south band fence through that step (variant 7),
209 decoder segment and drive cells rose above the band, which the floorplan
check caught. Placing the weight macro in the band left four gcell edges at
its pin edge a track over, so it moved to the level of the lower row.

With a quarter of every layer's tracks held back, variant 8 left one to four
gcell edges in the lanes' band a track over, each with free tracks beside it.
Holding back a tenth on M5 to M7, which carry no pin access, cleared them, and
the detailed route ended with no violation.

The nets that changed most in variant 8, by the units that they join
(placed wire in um, release 1.0 and variant 8):

.. code-block:: text

   units joined                      before um   after um  change um
   all nets                             704641     684184     -20457  (-2.9%)
   decoder                              127164     105334     -21830
   lane                                 348605     330444     -18161
   regs                                  24517       8819     -15698
   ctrl                                   2727      14386     +11660
   centre+ctrl                            1522      10202      +8680
   centre                                 9304      15538      +6234
   weights                               49264      43447      -5818
   capture                               31074      35971      +4897
   capture+weights                         960       5763      +4803
   ctrl+weights                           1483       5375      +3892

The lanes by their banks, the thinner south band and the register block at
its pins save 56,000 um. The core control in the east strip costs about
24,000 um in its own nets and those to the centre and the weights, because it
commands every unit and carries the host's accesses to the capture buffer,
the weights and the tables. Release 1.0's placer had put it in the west, by
the capture pairs and the selector, and far from the AHB-Lite pins.

Recovery against release 1.0
============================

The table compares the two releases from their whole sign-off runs on clean
clones (release 1.0: commit d1e5969, record 016; release 1.1: commit
4542f4a, record 018) and from the project checks of the same runs. It was
generated by ``scripts/layout_compare.py`` from each run's sign-off report and
instance powers, final DEF, idle-power report, global-route report and clock
report, and is copied here as it printed it. The power
rows are sign-off's workload power at TT by group and the idle-power check's
full-load figure. The clock rows come from the clock report, whose latest
sink is a macro clock pin, and from sign-off's mean arrival.

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.0
     - release 1.1
     - change
   * - routed signal wire (um)
     - 729,388
     - 708,179
     - -2.9%
   * - registers and clock gates: cells
     - 17,816
     - 17,816
     - +0.0%
   * - registers and clock gates: area (um2)
     - 6,498.0
     - 6,498.0
     - +0.0%
   * - logic: cells
     - 63,021
     - 63,005
     - -0.0%
   * - logic: area (um2)
     - 6,798.0
     - 6,820.5
     - +0.3%
   * - hold buffers: cells
     - 4,675
     - 4,594
     - -1.7%
   * - hold buffers: area (um2)
     - 293.7
     - 286.0
     - -2.6%
   * - repair buffers: cells
     - 5,974
     - 6,493
     - +8.7%
   * - repair buffers: area (um2)
     - 418.8
     - 451.7
     - +7.9%
   * - clock buffers: cells
     - 614
     - 645
     - +5.0%
   * - clock buffers: area (um2)
     - 141.5
     - 141.6
     - +0.0%
   * - port buffers: cells
     - 882
     - 903
     - +2.4%
   * - port buffers: area (um2)
     - 90.0
     - 92.2
     - +2.4%
   * - scan buffers: cells
     - 777
     - 817
     - +5.1%
   * - scan buffers: area (um2)
     - 84.6
     - 89.9
     - +6.3%
   * - standard cells: area (um2)
     - 14,324.6
     - 14,379.9
     - +0.4%
   * - power at TT, registers (mW)
     - 20.39
     - 20.39
     - -0.0%
   * - power at TT, logic (mW)
     - 12.82
     - 12.42
     - -3.1%
   * - power at TT, clock trees (mW)
     - 8.24
     - 8.16
     - -1.1%
   * - power at TT outside the macros (mW)
     - 41.45
     - 40.96
     - -1.2%
   * - switching power at TT (mW)
     - 16.12
     - 15.61
     - -3.2%
   * - full-load standard-cell power, idle check (mW)
     - 42.80
     - 42.30
     - -1.2%
   * - idle standard-cell power (mW)
     - 2.89
     - 2.89
     - +0.0%
   * - idle share (%)
     - 6.8
     - 6.8
     - +0.0%
   * - clk_core insertion, latest at SS (ps)
     - 310.5
     - 334.8
     - +7.8%
   * - clk_core skew at SS (ps)
     - 29.3
     - 40.7
     - +38.9%
   * - clk_core mean arrival at SS, sign-off (ps)
     - 274.1
     - 286.7
     - +4.6%
   * - clk_core skew, sign-off (ps)
     - 25.2
     - 26.1
     - +3.8%
   * - setup slack, func SS (ps)
     - 23.6
     - 18.2
     - -23.1%
   * - setup slack, func TT (ps)
     - 196.2
     - 214.4
     - +9.3%
   * - setup slack, func FF (ps)
     - 264.3
     - 275.1
     - +4.1%
   * - hold slack, func SS (ps)
     - 39.5
     - 42.2
     - +6.6%
   * - hold slack, func TT (ps)
     - 26.1
     - 26.9
     - +3.0%
   * - hold slack, func FF (ps)
     - 13.7
     - 12.7
     - -7.2%
   * - setup slack, shift SS (ps)
     - 631.0
     - 466.3
     - -26.1%
   * - setup slack, shift TT (ps)
     - 749.2
     - 640.9
     - -14.4%
   * - setup slack, shift FF (ps)
     - 813.7
     - 735.9
     - -9.6%
   * - hold slack, shift SS (ps)
     - 39.5
     - 42.2
     - +6.6%
   * - hold slack, shift TT (ps)
     - 26.1
     - 26.9
     - +3.0%
   * - hold slack, shift FF (ps)
     - 13.7
     - 12.7
     - -7.2%
   * - registers and clock gates: power at TT, internal + switching + leakage (mW)
     - 20.42
     - 20.42
     - -0.0%
   * - logic: power at TT, internal + switching + leakage (mW)
     - 8.74
     - 8.32
     - -4.8%
   * - hold buffers: power at TT, internal + switching + leakage (mW)
     - 0.50
     - 0.59
     - +17.7%
   * - repair buffers: power at TT, internal + switching + leakage (mW)
     - 2.74
     - 2.68
     - -2.1%
   * - clock buffers: power at TT, internal + switching + leakage (mW)
     - 8.22
     - 8.13
     - -1.1%
   * - port buffers: power at TT, internal + switching + leakage (mW)
     - 0.84
     - 0.82
     - -1.5%
   * - scan buffers: power at TT, internal + switching + leakage (mW)
     - 0.00
     - 0.00
     - +6.7%
   * - standard cells: switching power at TT (mW)
     - 15.86
     - 15.36
     - -3.2%
   * - standard cells: leakage at TT (mW)
     - 0.091
     - 0.077
     - -14.8%
   * - global-route overflow (gcell edges)
     - 0
     - 0
     - 
   * - DRC markers beyond the stock ones
     - 0
     - 0
     - 
   * - router violations
     - 0
     - 0
     - 

The aims were at least 5% less routed signal wire and at least 3% less
full-load standard-cell power, with every target still met. Release 1.1
reaches 2.9% less wire (708,179 um) and 1.2% less power (42.30 mW against 42.80 mW in the
idle-power check, 40.96 mW against 41.45 mW outside the macros in
sign-off), and meets every target of the specification. Both aims are
missed.

Attempts and what limits them
-----------------------------

For wire, three kinds of layout were tried (variants 3, 5 and 6 above), and
variant 1 bounds what the new macro rows give with no unit held at all:
-4.1% of placed wire, with two lanes and the register block outside their
places. Holding the register block in the east strip, as the floorplan
section requires, stretches the core control's and the capture buffer's nets
across the die. Variant 6 moved the core control into the channel and gained
0.4 points of placed wire over variant 5. Tried again with the flow of
release 1.1, it gave 906,142 um at global route against 907,218 um, with one
gcell edge over capacity, so it was not kept.

For power, the class rows of the table split the standard cells at TT
(sign-off's instance powers, summed by class): the registers and clock gates
take 20.42 mW, the clock buffers 8.13 mW, the logic 8.32 mW and the hold,
repair and port buffers 4.09 mW in release 1.1. Half of the standard-cell power is the registers' internal power, which
follows the 17,816 registers and their clock gating, both set by the RTL. The
layout acts on the switching power of wires and on the buffers, and there
release 1.1 saves 0.50 mW of switching power (15.86 to 15.36 mW). Two further attempts:

- Power recovery after the timing repair at global route
  (``repair_timing -recover_power 100 -setup_margin 20``): it changed no
  cell, since the worst setup path was under the margin, and a hold repair
  after it added 118 hold buffers. It was not kept.
- A threshold swap of cells with slack: at TT the standard cells leak
  0.077 mW in all, so even removing all of it would not reach 3%. It was not
  tried.

What would reach the aim is outside this layout: clock gating at a finer
grain in the RTL, or fewer registers in the solver lanes.

Not checked
-----------

The placed-wire figures of the variants come from the half-perimeter of each
net on the placed DEF, not from routing, and only the variants marked with a
global-route figure were routed globally. Only release 1.1 was routed in
detail and signed off. Every variant ran at four threads on the same netlist;
a variant's figures repeat exactly at that thread count.
