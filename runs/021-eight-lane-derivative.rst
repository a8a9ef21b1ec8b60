=====================================
021: the eight-lane derivative (mce8)
=====================================

The derivative is the planned configuration, ``LANES`` = 8 with 21 macros, laid
out at its own outline beside the six-lane block. Its RTL and bench are the
frozen ones with release 1.2's patches and ``LANES`` set to 8, which ``make
PRODUCT=mce8`` copies to ``build/mce8/src``. This record covers its first
synthesis and outline, the layouts judged on the way, the whole sign-off on
a clean clone, the project checks, the comparison with release 1.2, and the
rebuild of the six-lane release from the same commit. Figures that touch the
fakeram macros rest on their typical-only views, so they are estimates.

First synthesis and outline
===========================

Synthesis of the derivative's sources (commit bbeb1f1) gave::

    LANES 8: 91213 cells (70497 without buffers, inverters and ties), 19428 flops,
    21 macros, cell area 13431.0 um2, SLVT 9.8%

The planned 56,500 cells at L = 8 (mission estimate 52,000) compare with
91,213, as the six-lane block's 81,314 did with its 47,500; the early count
of 93,802 was taken before the control units were committed. The floorplan
stage derives the outline from the netlist::

    OUTLINE: this netlist alone would give a die 168.48 um high
    OUTLINE: cells 13431.0 um2 (91213), scan twins add 1409.7 um2 (19338 flops),
             macros 14406.0 um2, taps about 279.5 um2 (9586)
    OUTLINE: core target 54678.2 um2 = 29526.2 um2 / 0.54
    OUTLINE: die 336.96 x 168.48 um (2:1, height on a 1.08 um step),
             core 332.64 x 164.16 um with 2.16 um margins
    OUTLINE: 7861 taps of 229.2 um2, utilization with scan twins and taps 54.0%

Five pairs a row need 335.88 um of core with the six-lane block's 16 um
strips, 3.24 um more than the outline gives, so the derivative's strips are
12 um (``flow/mce8.tcl``). The clock pin stands at the die centre under the
tree's root and the code pins over the central channel, which the macro rows
hold 27 um east of the centre (specification, section Eight-lane derivative).
The die area, 56,771.02 um2, is the goal of ``signoff/mce8.toml`` (at most
56,772 um2).

The bench at L = 8 (sign-off's bench check on the derivative's sources)
passed all eleven runs and printed::

    figures: bench_latency_cycles=4 bench_solver_lanes=8 bench_update_cycles=418

so an update takes 418 cycles against 520.

Layouts judged on the way
=========================

.. list-table::
   :header-rows: 1

   * - layout
     - change
     - placed WNS / TNS at SS
     - after the tree
     - global route
     - result
   * - 1
     - outline and strips above, place density 0.62
     - -61.9 / -165.4 ps
     - +23.4 ps
     - 1 gcell edge over (M2 at 126.0, 68.1 um), +16.8 ps
     - stopped before detailed routing
   * - 2
     - as 1, a fifth of the M2 tracks held back instead of a quarter
     - as 1
     - as 1
     - no edge over, +8.1 ps
     - not kept
   * - 3
     - as 1, place density 0.60
     - -26.9 / -33.3 ps
     - 
     - no edge over, +11.5 ps (tightest area 91%)
     - kept

The first placement's worst endpoint was the decoder's input valid flag at
the north edge, which the core reset synchronizer reaches through the reset's
buffer tree. The tree stage's repair rebuffered that net, so no RTL change
followed. The overflow of layout 1 sat on M2 just above lane 1's first macro,
where the band's lanes had packed to 74% of the rows; the band ran at 60 to
70% across its whole width. Layout 2 only lent the router more of the M2
tracks that the detailed router keeps for pin access, and layout 3 spread the
cells instead, so layout 3 was kept. Its detailed route ended with no
violation::

    detailed route: setup clk_core     worst     10.5 ps tns        0.0 ps endpoints 38386
    detailed route: hold  clk_core     worst     15.4 ps tns        0.0 ps endpoints 38386
    detailed route: 0 violations

The port buffer ECO stage added 15 cells from the slew repair on the routed
extraction and buffered no port. On the flow's own routed extraction, clk_core
reached 302.4 ps at SS (skew 29.1 ps), against the review's concern that a
scaled estimate could pass 350 ps (DR-41). The design review of the
derivative's plan (DR-41 to DR-43) read the plan and this first build.

Sign-off on a clean clone
=========================

``make signoff PRODUCT=mce8`` ran on two clean clones whose ``build/`` was a
link to a new, empty folder, side by side for their first hour. The first
(commit cda9b90) had no lock folder beside it, so sign-off's lock check was
not applicable there, and it gave SIGNOFF PASS with 28 checks passed. The
second (commit fc7ad11, whose layout and sign-off inputs are the same) ran
with the lock beside it and is the release run. Each synthesized the
derivative's sources, built the layout to its merged GDS and the views, ran
the whole sign-off at four jobs with ``--record``, the project checks and
``make views`` beside it, and the closure excerpts after it, in 100 minutes.
Their final DEF and GDS are byte for byte equal, and of sign-off's figures
only the RTL simulation time differs. The release run gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 2562 s
    PASS  rtl          7 of 7 items passed, 3052 s
    PASS  bench        17 of 17 items passed, 3113 s
    PASS  coverage     3 of 3 items passed, 3407 s
    PASS  routing      5 of 5 items passed, 3916 s
    PASS  mutants      2 of 2 items passed, 5682 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mce8: 29 passed; not applicable: frozen, antenna, levels, faults, record

and the first, whose timings are those of a run with the lock left out::

    PASS  equiv        6 of 6 items passed, 363 s
    PASS  lvs          7 of 7 items passed, 421 s
    PASS  crossings    10 of 10 items passed, 490 s
    PASS  electrical   13 of 13 items passed, 3017 s
    PASS  slack        45 of 45 items passed, 3019 s
    PASS  clocks       28 of 28 items passed, 3923 s
    PASS  gatesim      22 of 22 items passed, 4732 s
    PASS  power        6 of 6 items passed, 4972 s
    PASS  ir           2 of 2 items passed, 5166 s
    PASS  drc          3 of 3 items passed, 5424 s
    SIGNOFF PASS mce8: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The goals read ``die_area_um2 | 56771.0208 (at most 56772)``,
``bench_latency_cycles | 4 (at most 4)`` and ``update_cycles_at_eight_lanes |
418 (at most 520)``. The mutant check drew over the derivative's RTL and
caught 26 of 30 (86.7%, at least 85%) and 19 of 20 in control logic (95%, at
least 70%). The survivors are a capture macro's host access held on (power
only, as at L = 6), the command-gap arm and lane 0's start flag left out of
reset (both seen at L = 6 too), a write decode bit of the register block held
at 1, which matches only the unlisted target and so cannot write since
release 1.2's change sends every unlisted access to ERROR, and, in control
logic, the load condition of a held alignment field inverted, which a held
field only shows while software rewrites it during a transfer. The last two
were traced by hand and no test was added. equiv proved the final netlist
against the RTL, and rtl passed. ``--record`` wrote 21 figures under the
name ``mce8`` into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (record 020)
     - derivative
   * - setup, ``func`` at SS
     - +22.2 ps
     - +20.7 ps
   * - setup, ``shift`` at SS
     - +454.8 ps
     - +371.2 ps
   * - hold at SS and at FF
     - +36.2 and +13.9 ps
     - +40.0 and +12.8 ps
   * - IR drop, worst rail
     - 1.38%
     - 1.46% (VDD, at the weight macro)
   * - lines and branches covered
     - 99.06% and 96.39%
     - 99.06% and 96.54%
   * - synthesized and placed cells
     - 81,459 and 96,431
     - 91,213 and 107,945
   * - die area
     - 48,372.9 um2
     - 56,771.0 um2
   * - routed wire
     - 709,275 um
     - 808,564 um
   * - workload power at TT, of it macros
     - 137.1 mW, 96.0 mW
     - 164.6 mW, 117.8 mW
   * - clk_core mean arrival and skew (sign-off)
     - 266.0 ps, 27.0 ps
     - 264.1 ps, 23.1 ps

Project checks
==============

Every project check passed on the final netlist and DEF, in both runs (the release run's lines):

.. code-block:: text

   PASS scan_shift: 24 chains flushed in 1022 cycles, 19338 flops, each pattern intact with the traced inversion
   PASS scan_spares: 200 spare flops, none of them a scan flop or in a chain
   PASS scan_chain_length: the longest chain holds 862 flops, the limit is 1000
   PASS reset_outputs: every control output known from 3.7 ns, drive_data all zeros
   PASS reset_outputs_rtl: every control output known from 3.7 ns, drive_data all zeros
   PASS slvt_share: 8.7% of 107945 cells are SLVT (9422), the limit is 28%
   PASS utilization: starting utilization 54.0% (synthesized cells, taps and macros), the target is 54% within 4 points
   PASS register_edge: register block centroid 4.87 um from the east core edge at 334.80 um, the limit is 40 um
   PASS lanes_bench: LANES 6: 76 runs pass, FIGURE solver_lanes 6
   PASS lanes_bench: LANES 9: 76 runs pass, FIGURE solver_lanes 9
   PASS reach_xnor2: xnor2 (XNOR2x2_ASAP7_75t_R): worst 20.76 um at (54.10, 2.29), the limit is 25 um
   PASS spare_area: spares 298.9 um2 are 1.87% of the 15978.2 um2 of standard cells, the range is 1% to 2%
   PASS idle_power: idle standard-cell power is 3.080 mW, 6.3% of the full load's 48.600 mW, within the 15% limit
   PASS idle_gates: none of the 16 clock gates passed an edge and none of the 21 macros was enabled over the idle window (20,000,000 ticks of 1ps)
   PASS code_to_drive_latency: code pin to drive pin takes 4 cycles (rtl 4, netlist 4, netlist 4, netlist 4), the limit is 4

Every lane column (each of the eight lanes' registers inside its bank column)
and every kind of spare passed too. The lanes bench ran the derivative's
bench, release 1.2's expectations included, at L = 6 and 9 with seeds 2 to 7,
beside sign-off's runs at L = 8. The clock report passed every target and port
margin at SS, TT and FF in both modes: ``clk_core`` reaches its latest sink, a
register of lane 1, at 302.4 ps at SS with 29.1 ps of skew, and the lane trees
reach 97.7 and 95.9 ps with at most 3.1 ps of capture spread. The 21 macro
clock pins lie between 285.0 and 297.2 ps at SS. Before this run, the lanes
bench had not built on the derivative, because the macro models had moved to
``signoff/common.toml`` and the script read only the named file; commit
cda9b90 reads the includes and fails when none names a model, which a
configuration without macros showed.

Comparison with release 1.2
===========================

The table below was generated by ``scripts/layout_compare.py`` from each
run's sign-off report and instance powers, final DEF, idle-power report,
global-route report and clock report (release 1.2's from its release run,
record 020), and is copied as it printed it.

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.2 (mce)
     - derivative (mce8)
     - change
   * - routed signal wire (um)
     - 709,275
     - 808,564
     - +14.0%
   * - registers and clock gates: cells
     - 17,816
     - 19,444
     - +9.1%
   * - registers and clock gates: area (um2)
     - 6,498.0
     - 7,091.7
     - +9.1%
   * - logic: cells
     - 62,862
     - 70,983
     - +12.9%
   * - logic: area (um2)
     - 6,796.9
     - 7,739.3
     - +13.9%
   * - hold buffers: cells
     - 4,569
     - 4,257
     - -6.8%
   * - hold buffers: area (um2)
     - 282.5
     - 263.5
     - -6.7%
   * - repair buffers: cells
     - 6,598
     - 7,877
     - +19.4%
   * - repair buffers: area (um2)
     - 453.4
     - 526.7
     - +16.1%
   * - clock buffers: cells
     - 597
     - 694
     - +16.2%
   * - clock buffers: area (um2)
     - 136.9
     - 164.8
     - +20.4%
   * - port buffers: cells
     - 897
     - 903
     - +0.7%
   * - port buffers: area (um2)
     - 91.5
     - 92.2
     - +0.7%
   * - scan buffers: cells
     - 743
     - 887
     - +19.4%
   * - scan buffers: area (um2)
     - 82.1
     - 100.1
     - +22.0%
   * - spare cells: cells
     - 2,349
     - 2,900
     - +23.5%
   * - spare cells: area (um2)
     - 242.1
     - 298.9
     - +23.5%
   * - standard cells: area (um2)
     - 14,583.5
     - 16,277.1
     - +11.6%
   * - die area (um2)
     - 48,372.9
     - 56,771.0
     - +17.4%
   * - macro area (um2)
     - 11,597.0
     - 14,406.0
     - +24.2%
   * - power at TT, registers (mW)
     - 20.56
     - 22.70
     - +10.4%
   * - power at TT, logic (mW)
     - 12.45
     - 14.83
     - +19.2%
   * - power at TT, clock trees (mW)
     - 8.05
     - 9.23
     - +14.7%
   * - power at TT outside the macros (mW)
     - 41.06
     - 46.77
     - +13.9%
   * - switching power at TT (mW)
     - 15.64
     - 18.12
     - +15.8%
   * - full-load standard-cell power, idle check (mW)
     - 42.40
     - 48.60
     - +14.6%
   * - idle standard-cell power (mW)
     - 2.91
     - 3.08
     - +5.8%
   * - idle share (%)
     - 6.9
     - 6.3
     - -8.7%
   * - clk_core insertion, latest at SS (ps)
     - 307.6
     - 302.4
     - -1.7%
   * - clk_core skew at SS (ps)
     - 34.3
     - 29.1
     - -15.2%
   * - clk_core mean arrival at SS, sign-off (ps)
     - 266.0
     - 264.1
     - -0.7%
   * - clk_core skew, sign-off (ps)
     - 27.0
     - 23.1
     - -14.6%
   * - setup slack, func SS (ps)
     - 22.2
     - 20.7
     - -6.7%
   * - setup slack, func TT (ps)
     - 217.5
     - 250.4
     - +15.1%
   * - setup slack, func FF (ps)
     - 277.9
     - 302.7
     - +8.9%
   * - hold slack, func SS (ps)
     - 36.2
     - 40.0
     - +10.4%
   * - hold slack, func TT (ps)
     - 26.6
     - 23.5
     - -11.6%
   * - hold slack, func FF (ps)
     - 13.9
     - 12.8
     - -7.3%
   * - setup slack, shift SS (ps)
     - 454.8
     - 371.2
     - -18.4%
   * - setup slack, shift TT (ps)
     - 641.3
     - 580.1
     - -9.5%
   * - setup slack, shift FF (ps)
     - 743.7
     - 694.8
     - -6.6%
   * - hold slack, shift SS (ps)
     - 36.2
     - 40.0
     - +10.4%
   * - hold slack, shift TT (ps)
     - 26.6
     - 23.5
     - -11.6%
   * - hold slack, shift FF (ps)
     - 13.9
     - 12.8
     - -7.3%
   * - registers and clock gates: power at TT, internal + switching + leakage (mW)
     - 20.43
     - 22.53
     - +10.3%
   * - logic: power at TT, internal + switching + leakage (mW)
     - 8.35
     - 10.04
     - +20.1%
   * - hold buffers: power at TT, internal + switching + leakage (mW)
     - 0.57
     - 0.69
     - +21.5%
   * - repair buffers: power at TT, internal + switching + leakage (mW)
     - 2.71
     - 3.28
     - +20.9%
   * - clock buffers: power at TT, internal + switching + leakage (mW)
     - 8.02
     - 9.20
     - +14.8%
   * - port buffers: power at TT, internal + switching + leakage (mW)
     - 0.82
     - 0.83
     - +1.7%
   * - scan buffers: power at TT, internal + switching + leakage (mW)
     - 0.00
     - 0.00
     - +21.7%
   * - spare cells: power at TT, internal + switching + leakage (mW)
     - 0.17
     - 0.21
     - +24.1%
   * - standard cells: switching power at TT (mW)
     - 15.39
     - 17.86
     - +16.0%
   * - standard cells: leakage at TT (mW)
     - 0.089
     - 0.110
     - +23.1%
   * - static IR drop, worst rail (%)
     - 1.38
     - 1.46
     - +6.0%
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

Two more lanes add 17.4% of die and 24.2% of macro area, 11.6% of
standard-cell area and 14.0% of routed wire. Full-load standard-cell power
grows by 14.6% and idle power by 5.8%, so the idle share falls from 6.9% to
6.3%: the two new lanes' branches stop at their gates beside the root. The
wider die did not lengthen the clock tree, as the review predicted (DR-41),
and the root in the taller band gives 5 ps less skew. Setup at SS is 1.5 ps
lower, on the same multiplier partial product as at L = 6. IR drop rises by
6%, at the weight macro, whose neighbourhood is the same.

Closure
=======

``make closure-excerpts`` timed each worst path of the run again, one corner a
session, on sign-off's own extraction.

Mode ``func``:

.. code-block:: text

   group         corner check  slack  cells  data  wire  startpoint -> endpoint
                                (ps)         (ps)
   asynchronous  SS     setup  481.4    10    490  7.2%  u_core_reset.sync_q[1]$_DFF_PN0_ -> u_lane0.u_fifo.g_pointer_sync[0].u_write_pointer_sync.sync_q[1]$_DFF_PP0_
   asynchronous  FF     hold    35.0     3     74  3.6%  u_lane1.u_lane_reset.sync_q[1]$_DFF_PN0_ -> u_lane1.u_fifo.g_pointer_sync[0].u_read_pointer_sync.sync_q[1]$_DFF_PP0_
   asynchronous  TT     hold    53.4     3    104  2.3%  u_lane1.u_lane_reset.sync_q[1]$_DFF_PN0_ -> u_lane1.u_fifo.g_pointer_sync[0].u_read_pointer_sync.sync_q[1]$_DFF_PP0_
   clk_core      SS     setup   20.7    24    913  0.4%  u_solver.g_lane[0].u_lane.multiplier_a[17]$_DFF_P_ -> u_solver.g_lane[0].u_lane.u_multiplier.high_low_q[27]$_DFF_P_
   clk_core      FF     hold    12.8     1     47  0.5%  u_capture.u_codes.level_min[3]$_SDFFE_PP0P_ -> u_solver.u_fetch.found_code[0]$_DFFE_PP_
   clk_core      TT     hold    23.5     1     66  0.3%  u_capture.u_codes.level_min[3]$_SDFFE_PP0P_ -> u_solver.u_fetch.found_code[0]$_DFFE_PP_
   fbrx_clk0     SS     setup  974.6     3    121  0.2%  fbrx0_data[12] -> u_lane0.capture_word[12]$_DFF_P_
   fbrx_clk0     FF     hold    19.5     2     44  0.3%  u_lane0.u_fifo.g_pointer_sync[1].u_read_pointer_sync.sync_q[0]$_DFF_PP0_ -> u_lane0.u_fifo.g_pointer_sync[1].u_read_pointer_sync.sync_q[1]$_DFF_PP0_
   fbrx_clk0     TT     hold    34.3     2     61  0.2%  u_lane0.u_fifo.g_pointer_sync[1].u_read_pointer_sync.sync_q[0]$_DFF_PP0_ -> u_lane0.u_fifo.g_pointer_sync[1].u_read_pointer_sync.sync_q[1]$_DFF_PP0_
   fbrx_clk1     SS     setup  973.2     3    122  0.2%  fbrx1_data[23] -> u_lane1.capture_word[23]$_DFF_P_
   fbrx_clk1     FF     hold    19.9     1     41  0.6%  u_lane1.u_fifo.storage[323]$_DFFE_PP_ -> u_lane1.u_fifo.storage[298]$_DFFE_PP_
   fbrx_clk1     TT     hold    35.0     2     61  0.2%  u_lane1.u_fifo.g_pointer_sync[4].u_read_pointer_sync.sync_q[0]$_DFF_PP0_ -> u_lane1.u_fifo.g_pointer_sync[4].u_read_pointer_sync.sync_q[1]$_DFF_PP0_
   hclk          SS     setup 1063.5    19   1162  2.5%  haddr[5] -> u_regs.hrdata_q[11]$_DFFE_PP_
   hclk          FF     hold    18.7     1     41  1.0%  u_regs.delta_q[9]$_DFFE_PP_ -> u_regs.u_ack.wait_count[1]$_DFF_P_
   hclk          TT     hold    33.6     1     56  0.3%  u_regs.u_ack.wait_count[0]$_DFF_P_ -> u_regs.delta_q[26]$_DFFE_PP_
   path          SS     setup  371.2     7    606  8.7%  u_regs.held_ctrl_q[1]$_DFFE_PP_ -> u_ctrl.ctrl_q[1]$_SDFFE_PP0P_
   path          FF     hold   none  (no hold path in this group)
   path          TT     hold   none  (no hold path in this group)

Mode ``shift``:

.. code-block:: text

   group         corner check  slack  cells  data  wire  startpoint -> endpoint
                                (ps)         (ps)
   clk_core      SS     setup 7064.5     7    637  6.2%  u_solver.g_lane[0].u_lane.g_q[3][12]$_DFFE_PP_ -> scan_out[8]
   clk_core      FF     hold    12.8     1     47  0.5%  u_capture.u_codes.level_min[3]$_SDFFE_PP0P_ -> u_solver.u_fetch.found_code[0]$_DFFE_PP_
   clk_core      TT     hold    23.5     1     66  0.3%  u_capture.u_codes.level_min[3]$_SDFFE_PP0P_ -> u_solver.u_fetch.found_code[0]$_DFFE_PP_
   fbrx_clk0     SS     setup 7302.3     6    397  11.4%  u_lane0.u_fifo.storage[181]$_DFFE_PP_ -> scan_out[22]
   fbrx_clk0     FF     hold    19.5     2     44  0.3%  u_lane0.u_fifo.g_pointer_sync[1].u_read_pointer_sync.sync_q[0]$_DFF_PP0_ -> u_lane0.u_fifo.g_pointer_sync[1].u_read_pointer_sync.sync_q[1]$_DFF_PP0_
   fbrx_clk0     TT     hold    34.3     2     61  0.2%  u_lane0.u_fifo.g_pointer_sync[1].u_read_pointer_sync.sync_q[0]$_DFF_PP0_ -> u_lane0.u_fifo.g_pointer_sync[1].u_read_pointer_sync.sync_q[1]$_DFF_PP0_
   fbrx_clk1     SS     setup 7195.6     7    505  11.8%  u_lane1.u_fifo.storage[324]$_DFFE_PP_ -> scan_out[23]
   fbrx_clk1     FF     hold    19.9     1     41  0.6%  u_lane1.u_fifo.storage[323]$_DFFE_PP_ -> u_lane1.u_fifo.storage[298]$_DFFE_PP_
   fbrx_clk1     TT     hold    35.0     2     61  0.2%  u_lane1.u_fifo.g_pointer_sync[4].u_read_pointer_sync.sync_q[0]$_DFF_PP0_ -> u_lane1.u_fifo.g_pointer_sync[4].u_read_pointer_sync.sync_q[1]$_DFF_PP0_
   hclk          SS     setup 6483.5    19   1162  2.5%  haddr[5] -> u_regs.hrdata_q[11]$_DFFE_PP_
   hclk          FF     hold    18.7     1     41  1.0%  u_regs.delta_q[9]$_DFFE_PP_ -> u_regs.u_ack.wait_count[1]$_DFF_P_
   hclk          TT     hold    33.6     1     56  0.3%  u_regs.u_ack.wait_count[0]$_DFF_P_ -> u_regs.delta_q[26]$_DFFE_PP_
   path          SS     setup  371.2     7    606  8.7%  u_regs.held_ctrl_q[1]$_DFFE_PP_ -> u_ctrl.ctrl_q[1]$_SDFFE_PP0P_
   path          FF     hold   none  (no hold path in this group)
   path          TT     hold   none  (no hold path in this group)

The largest difference between sign-off and the session that timed the paths
again, 33.4 ps on a ``scan_out`` path in ``shift`` at SS, has the cause that
record 019 traced: an output budget against a reference register, counted
from that register's late arrival by sign-off and from its early arrival with
pessimism removal by the flow's timer.

Views
=====

``make views`` wrote every view of the derivative and its check passed on the
built and on the committed views (``views/mce8/``); the built LEF, SDCs and
pin order of the release run equal the committed ones. The per-lane skew
report and the idle-power report were committed from the release run, and its
built views are listed with their sizes and sha256 in the project overview. Its final DEF
and GDS are byte for byte those of the builds in the working tree and in the
first clone (DEF sha256 beginning ``b43d79b1f6a499eb``, GDS ``a3fc7351739fef4c``).

The six-lane release
====================

``make gds base-gds`` on a clean clone of commit bbeb1f1, which added the
derivative's make rules, settings file and sign-off configuration and moved the
shared sign-off tables into ``signoff/common.toml``, rebuilt the six-lane
base and its metal-only ECO in three minutes. The final DEF and GDS of both
are byte for byte those of record 020 (ECO DEF ``fae260a29451d736``, GDS
``ff65bd442de9d30b``, base DEF ``bcaad66f7020d5a4``, base GDS
``5ef8c690bf656f8b``), so the six-lane sign-off was not run again. The same
build on a clean clone of eb397a3, with the whole release, gave the same four
sha256.

Test command
============

``bash .ci/run`` on a clean clone of commit ad11033, with an empty HOME and a
minimal environment, passed all eight steps in 18 minutes: the two
products' sources, sign-off's lock, design, bench, coverage and mutants on
release 1.2's sources (mutants still 25 of 30, the open row), the same
checks but the lock on the derivative's (26 of 30, passed), design and bench
on the base, the model tests, the broken cases, and ``make ci`` for each
product. It ran beside the end of the release run. It passed again on a
clean clone of eb397a3, which adds the run records, the reports and the
project overview, in 17 minutes.
