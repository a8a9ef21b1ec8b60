==========================================
008: clean route, GDS and first sign-off
==========================================

This run takes the LANES = 6 netlist through the whole flow to a routed
database with no router violation and a merged GDS, and runs the sign-off
command on it once, in both modes at SS, TT and FF
(``signoff run signoff/mce.toml -j 4 --out build/signoff-full``). Figures that
touch the fakeram macros rest on their typical-only views, so they are
estimates.

Macro pair gap
==============

Record 007 ended on five M4 spacing faults between macros that the floorplan
placed back to back. A macro is 16.72 um wide and is placed on a 16.74 um step,
so two abutting pairs left 20 nm between their M1 to M4 obstructions, against
24 nm of M4 spacing::

    violation type: Metal Spacing
        srcs: inst:u_solver.g_lane\[0\].u_lane.u_bank_b.u_ram inst:u_solver.g_lane\[1\].u_lane.u_bank_a.u_ram
        bbox = (116.0260, 21.6000) - (116.0460, 63.6000) on Layer M4

The pairs now stand ``pair_gap`` = 2.16 um apart. No pin faces the gap, and
the halos of the two macros cover it, so it holds no row. The outline did not change (311.04 x 155.52 um),
because the three gaps fit in the spare width that had widened the pair
channels. The channels therefore narrow from 15.44 to 14.17 um, still above the
plan's 14 um.

We tried three gaps on the same netlist. Placement timing reacts to small moves
of the macro columns, and 0.54 um left one gcell edge over capacity after
repair at global route, which the stage refuses:

.. list-table::
   :header-rows: 1

   * - pair gap
     - pair channels
     - clk_core after placement (WNS / TNS)
     - outcome
   * - 0 um (record 007)
     - 15.44 um
     - -5.7 / -35.0 ps
     - 5 router violations
   * - 0.54 um
     - 15.12 um
     - -14.8 / -56.2 ps
     - 1 gcell edge over capacity at global route
   * - 1.08 um
     - 14.80 um
     - -94.9 / -237.9 ps
     - one remap table write path (``u_ctrl.table_data_q``), not taken further
   * - 2.16 um
     - 14.17 um
     - -13.3 / -77.9 ps
     - 0 router violations

The floorplan check passes utilization, halos, pins, macros, channels, south
band and layers, and holds only the listed chain length open.

Route stage changes
===================

- The routed database and DEF are written before extraction, since
  ``extract_parasitics`` drops the router's patches.
- ``check_antennas`` runs after fill. It finds 0 net and 0 pin violations, as
  expected without antenna rules in the kit.
- The router's final check and the one that sign-off runs afresh both report 0
  violations, and sign-off finds no open or short on any of 97,779 signal nets.

Final DEF and GDS
=================

``make gds`` writes ``build/flow/final/mce.def`` from the routed database and
merges it in KLayout (``flow/gds.py``) with the kit's cell GDS and the
platform's layer map. Cells stay instances. The fakeram macros have no layout,
so they are empty cells and black boxes for the decks. Both files are keyed on
the content of their inputs::

    GDS: top cell mce, 280 masters, 1289376 instances, black boxes fakeram7_128x64 fakeram_256x64

The routed picture, ``doc/layout-routed.png``, is drawn from the final DEF by
``flow/image.tcl`` (``make layout-image-routed``) and reduced by
``scripts/shrink_image.py``.

Sign-off results
================

The run took 1 h 29 min. Its largest process held 11.4 GB, and the machine
used at most 21.2 GB in all while it ran, other jobs included. The verdict was::

    SIGNOFF FAIL mce (not signed off): 4 passed; failed: bench, coverage, mutants, gatesim, equiv, structure, ...

Most of the failed checks failed only on pending rows that had been written
before a routed layout existed, under which nothing fails now. Those rows are
removed. The real misses are these, and each but the first now stands in the pending
list:

- bench, gatesim and mutants: test ``ahb`` expected ERROR for a weight read
  during a capture, which the RTL answers OKAY as the interface gives::

      ERROR 24489.5 ns ahb: weight read during a capture answered OKAY

  The bench was corrected in commit 7aba46d, after this run, so these items
  are not listed as pending. Mutants stand open under their own row.

- coverage: test ``reset_both`` with seed 3 fails on the RTL::

      ERROR 8041.2 ns drive: drive word after edge 8040 fits no table

- rtl: 10,311 of 17,827 registers are not matched to the RTL, although the
  equivalence check of the same run passes.
- slack: hold in shift mode at every corner, on the lane data inputs into
  the capture flops::

      fail hold/shift/SS: -0.035565 ns (at least 0), fbrx0_data[0] to u_lane0.capture_word[0]$_DFF_P_/D; 50 of 36751 endpoints miss

  The shift constraints give these inputs a minimum delay of 0 ps, the
  functional ones 300 ps, and the layout repairs hold against the functional
  constraints only.
- electrical: one scan_en net, driven by ``scan_en_buffer_2_0``, has 459 ps of
  slew against a limit of 320 ps at 14 pins. Also, 63 ports reach logic with no
  buffer, because the flow buffers no ports.
- record: nothing is recorded in ``runs/signoff.csv`` yet.

.. list-table::
   :header-rows: 1

   * - figure
     - record 007
     - this run
   * - router violations
     - 5
     - 0
   * - clk_core setup / hold, flow's own extraction
     - +29.6 / +11.7 ps
     - +27.0 / +13.4 ps
   * - setup, func, SS / TT / FF (sign-off)
     - not run
     - +32.6 / +242.0 / +292.4 ps
   * - hold, func, SS / TT / FF (sign-off)
     - not run
     - +20.2 / +14.1 / +3.6 ps
   * - hold, shift, SS / TT / FF (sign-off)
     - not run
     - -35.6 / -28.7 / -25.0 ps
   * - clk_core mean arrival / skew, SS (sign-off)
     - not run
     - 261 / 28.4 ps
   * - largest clock-pin slew, TT (limit 60 ps)
     - not run
     - 36.2 ps
   * - DRC markers judged (stock markers)
     - not run
     - 0 (55,026 in 16 stock rules, on 103 of 512 windows)
   * - LVS opens / shorts / unlabelled ports
     - not run
     - 0 / 0 / 0
   * - static IR drop VDD / VSS (limit 2.5%)
     - not run
     - 1.68% / 1.35%
   * - power on the workload, TT
     - not run
     - 133.2 mW, of which 94.2 mW in the macros
   * - cells after routing / utilization
     - 100,219 / 56.2%
     - 98,769 / 56.1%

Not checked
===========

- The DRC deck ran on 103 of the die's 512 windows, as sign-off draws them.
  The macros were checked only at their LEF pins.
- The project's own scripts (scan flush, reset check, SLVT share, idle power,
  latency) were not part of this run.
- Nothing was repaired after the run. The shift hold, the scan_en slew and the
  port buffers need a new flow run and another full sign-off.
