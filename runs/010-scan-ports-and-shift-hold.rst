===============================================
010: scan ports, shift hold and the port buffers
===============================================

Record 008 ended with five misses on the routed layout: shift-mode hold on the
lane inputs, one ``scan_en`` net's slew, 63 unbuffered ports, core chains over
1,000 flops and eleven ``scan_out`` bits unknown after reset. This run fixes
all five in the RTL's scan ports and the flow, and runs the whole sign-off
once more with ``make signoff`` (``signoff run -j 8 --record``) on commit
1fcf925, whose layout inputs are those of commit 69188c0 (outline fixed, RTL
frozen at commit 44882b7). Figures that touch the fakeram macros rest on their
typical-only views, so they are estimates.

Scan ports
==========

The core domain holds 16,460 scan flops, which 13 chains of 1,000 cannot take
(DR-23). The scan ports grow from 16 to 24 bits: chains 0 to 20 shift on
``clk_core``, 21 on ``hclk``, 22 and 23 on the lane clocks. The flush of the
final netlist gives::

    PASS scan_shift: 24 chains flushed in 944 cycles, 17712 flops, each pattern intact with the traced inversion
    PASS scan_chain_length: the longest chain holds 784 flops, the limit is 1000

Each chain end now reaches its port through an AND gate with ``scan_en``, so
``scan_out`` is low in ``func``, as the RTL ties it. The four-state reset check
of the final netlist then finds every control output known 3.7 ns into the
reset sequence, where eleven ``scan_out`` bits had stayed unknown.

Shift hold at the lane inputs
=============================

In ``shift`` the lane inputs are launched at the mean lane clock arrival with
no minimum delay, against 300 ps after the pin edge in ``func``. The flow
repaired hold in ``func`` only, so 50 capture flops missed in ``shift``::

    hold/shift/SS  -0.035565 ns, fbrx0_data[0] to u_lane0.capture_word[0]$_DFF_P_/D; 50 of 36751 endpoints miss

``flow/lane_hold.tcl`` adds the shift bound to the lane inputs as a second
minimum input delay in the clock-tree and global-route repairs, so that one
hold repair serves both modes. Setup keeps the functional bound, which has
about 1 ns to spare. The capture spread stays small, since every lane bit now
passes an identical port buffer and the repair pads all 25 paths alike.

scan_en tree and port buffers
=============================

The second level of the ``scan_en`` tree had one BUFx4 driving 24 buffers spread
over half the die (459 ps of slew against 320 ps). Above the leaves the tree
now takes eight loads on a BUFx12f: 848 buffers on five levels.

Every port that met logic directly gets a BUFx4 beside its pin at the stitch
(869 ports). Setup repair removed ten of them on the AHB address decode
(``haddr[11:7]`` and five more), which the first quick sign-off showed, so the
port buffers are held against removal and resizing.

Global route
============

The first route of the new netlist left one M4 gcell edge over the adjusted
capacity, at (141.4, 73.0) um in the fetch unit's activation muxes, which are
AO332 and OA332 cells with eight inputs each::

    GRT-9010 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    GRT-9011 Tightest area (141.4, 73.0) (143.6, 75.2) um: 98% of what detailed routing can fill

A routability-driven global placement gave the same placement to the cell. One
site of padding on each side of the AO33x and OA33x cells cleared it: the
tightest area is now at 88%, and the router leaves no violation.

Sign-off
========

The whole run took 62 minutes on eight jobs, with the project checks beside
it. Every layout, timing, electrical, power, IR, DRC and LVS check passed::

    PASS  slack        45 of 45 items passed, 992 s
    PASS  drc          3 of 3 items passed, 3167 s
    PASS  gatesim      22 of 22 items passed, 3182 s
    OPEN  rtl          5 of 6 items passed, 3411 s
    OPEN  mutants      1 of 2 items passed, 3484 s
    PASS  ir           2 of 2 items passed, 3702 s
    FAIL  record       0 of 1 items passed, 0 s
    SIGNOFF FAIL mce (not signed off): 26 passed; failed: record; open: mutants, rtl

``record`` failed only on its own pending row, which this run made stale.
Two items stay open. The ``rtl`` check pairs 10,311 of 17,827 registers
with no match (record 011), and the benches catch 25 of 30 mutants, one short
of the bar. The project checks passed but for the idle-power check, whose
workload runs were stopped because three 20 us slices spread over the whole
1.09 ms window would have run past their 90-minute limit (record 011).

Results
=======

.. list-table::
   :header-rows: 1

   * - figure
     - record 008 (layout 89a3e66)
     - this run (commit 1fcf925)
   * - scan chains, longest
     - 16, 1,267 flops
     - 24, 784 flops
   * - ``scan_out`` unknown after reset
     - 11 bits
     - none
   * - hold in ``shift``
     - -35.6 ps on 50 endpoints
     - +35.9 ps (SS), +12.5 ps (FF)
   * - worst slew, SS (limit 320 ps)
     - 459 ps on a ``scan_en`` net
     - met
   * - ports without a buffer
     - 63
     - 0
   * - setup in ``func`` at SS
     - +32.6 ps
     - +25.5 ps
   * - hold in ``func`` at SS / FF
     - +20.2 / +3.6 ps
     - +35.9 / +12.5 ps
   * - clk_core insertion / skew at SS (own script)
     - 329.1 / 35.4 ps
     - 316.6 / 27.6 ps
   * - lane insertion at SS, capture spread
     - 94.8 and 116.0 ps, 4.5 ps
     - 98.0 and 93.4 ps, 3.1 ps
   * - cells after routing / utilization
     - 98,769 / 56.1%
     - 100,841 / 56.4%
