=========================
018: release 1.1 sign-off
=========================

Release 1.1 is commit 4542f4a. It has the RTL, constraints, outline and pins
of release 1.0 and the floorplan of record 017, with the port buffer ECO
stage on the routed database. This record covers ``make signoff`` on a clean
clone of that commit, the two runs on the way to it, the test command on
another clean clone, and the evidence of closure in the format of record 015.
Figures that touch the fakeram macros rest on their typical-only views, so
they are estimates.

Runs on the way
===============

The first whole sign-off of the new layout (clean clone of 658644e) gave
SIGNOFF FAIL on one check, ``rebuilt``::

    FAIL  rebuilt      2 of 4 items passed, 0 s
            fail views/mce_func.sdc: differs from build/views/mce_func.sdc
            fail views/mce_shift.sdc: differs from build/views/mce_shift.sdc

The written SDCs name the register nearest the mean clock arrival as each
port budget's reference pin, and on the new layout that is another register.
The views of that run were committed (d8b55c8), and the LEF and the pin order
were already equal. The second run (clean clone of 9f7610e) then passed
``rebuilt`` but failed ``electrical``::

    FAIL  electrical   12 of 13 items passed, 1076 s
            fail port_buffers: 1 ports meet logic with no buffer or pad between: code_valid

The first run had the same failure, which had been overlooked. Timing-driven
placement had put a buffer of its own on ``code_valid``, so scan stitching
gave that port no port buffer, and the repair behind the clock tree then
removed the placer's buffer. A fix at scan stitching (holding such buffers)
moved the later stages enough to leave one gcell edge over capacity at global
route, so the fix became an ECO stage on the routed database
(``flow/eco.tcl``, 4542f4a). It buffers every port that meets logic directly,
beside its pin, legalizes only the new cells and routes only their nets. On
this layout it buffered ``code_valid``, the router left no violation, and the
routed wire grew by 1 um. The second run was stopped once the failure was
seen, and the whole sign-off started again on the ECO commit.

Sign-off on a clean clone
=========================

The clone's ``build/`` was a link to a new, empty folder. ``make signoff``
(eight jobs) rebuilt synthesis, the layout with its ECO, equivalence and the
views, ran the whole sign-off with the project checks and ``make views``
beside it, and wrote the closure excerpts after it. It took 4,047 s (67
minutes), with the test command running beside it for its first 16 minutes::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  electrical   13 of 13 items passed, 631 s
    PASS  slack        45 of 45 items passed, 635 s
    PASS  bench        17 of 17 items passed, 971 s
    PASS  coverage     3 of 3 items passed, 1459 s
    PASS  clocks       28 of 28 items passed, 1549 s
    PASS  routing      5 of 5 items passed, 2482 s
    PASS  gatesim      22 of 22 items passed, 2704 s
    PASS  drc          3 of 3 items passed, 2737 s
    OPEN  mutants      1 of 2 items passed, 2990 s
    PASS  power        6 of 6 items passed, 3648 s
    PASS  ir           2 of 2 items passed, 3761 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN mce (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The goals read ``bench_latency_cycles | 4 (at most 4)``,
``update_cycles_at_eight_lanes | 394.5 (at most 520)`` and
``die_area_um2 | 48373 (at most 48373)`` (48,372.94 um2 before rounding).
``rebuilt`` found the committed LEF, both SDCs and the pin order equal to
those just built. ``--record`` wrote 21 figures into ``runs/signoff.csv``, of
which five changed (cell area, routed wire, power, setup and hold slack).

The mutant check gave 25 of 30 (83.3%) and 17 of 20 in control logic, the
same mutants and survivors as at release 1.0, with one mutant of each draw set
aside and redrawn by the check's rule. The RTL and the benches did not
change, so the row of ``signoff/pending`` stands.

Every project check passed on the final netlist and DEF::

    PASS scan_shift: 24 chains flushed in 944 cycles, 17712 flops, each pattern intact with the traced inversion
    PASS scan_chain_length: the longest chain holds 784 flops, the limit is 1000
    PASS reset_outputs: every control output known from 3.7 ns, drive_data all zeros
    PASS reset_outputs_rtl: every control output known from 3.7 ns, drive_data all zeros
    PASS slvt_share: 6.3% of 94273 cells are SLVT (5896), the limit is 28%
    PASS utilization: starting utilization 54.0% (synthesized cells, taps and macros), the target is 54% within 4 points
    PASS lane_column: lane 0 registers at x = 110.61 um, inside its bank column 77.98 to 135.52 um
    PASS lane_column: lane 1 registers at x = 205.14 um, inside its bank column 175.55 to 233.10 um
    PASS lane_column: lane 2 registers at x = 262.11 um, inside its bank column 235.28 to 292.82 um
    PASS lane_column: lane 3 registers at x = 110.77 um, inside its bank column 77.98 to 135.52 um
    PASS lane_column: lane 4 registers at x = 200.54 um, inside its bank column 175.55 to 233.10 um
    PASS lane_column: lane 5 registers at x = 259.47 um, inside its bank column 235.28 to 292.82 um
    PASS register_edge: register block centroid 5.91 um from the east core edge at 308.88 um, the limit is 40 um
    PASS lanes_bench: LANES 6: 76 runs pass, FIGURE solver_lanes 6
    PASS lanes_bench: LANES 9: 76 runs pass, FIGURE solver_lanes 9
    PASS idle_power: idle standard-cell power is 2.890 mW, 6.8% of the full load's 42.300 mW, within the 15% limit
    PASS idle_gates: none of the 14 clock gates passed an edge and none of the 17 macros was enabled over the idle window (20,000,000 ticks of 1ps)
    PASS code_to_drive_latency: code pin to drive pin takes 4 cycles (rtl 4, netlist 4, netlist 4, netlist 4), the limit is 4

The clock report passed at every corner and mode (``PASS every clock target
and port margin``), and each broken case of ``tests/cases/`` failed as built,
the new unit centroid case among them.

Views
=====

The view check passed on the built views and on the committed ones. The LEF,
both SDCs and the pin order were committed before the run and equal those
built. The two reports were copied from this run's ``build/views/`` into
``views/`` after it. The pin order and the LEF are byte for byte those of
release 1.0. The sizes and hashes are those of the clean clone's
``build/views/``:

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - sha256
     - committed
   * - ``mce.gds``
     - 131,545,856
     - ``25930787e6855ae9de7474d1e37b0824a89229a619b42db76fc02197dab54570``
     - no
   * - ``mce.v``
     - 12,818,682
     - ``5a3e3442d1a9a3ece6b295a4938b00c471d390fd5c8ddae85da2878fada77d15``
     - no
   * - ``mce.spef``
     - 123,848,216
     - ``7034625703de1d2b65fd3a94d0023197ab4441fd86b693f13511e344123f2df4``
     - no
   * - ``mce_func_SS.lib``
     - 2,501,408
     - ``915c6a82a6efb13412fe354fb532b3da984cb94840f5b160ce1295f5a4ef2cef``
     - no
   * - ``mce_func_TT.lib``
     - 2,573,762
     - ``55d84ed51d017e3604ec0c154764fe84564d8c67d13ff1994ce5bdcf3e5c0290``
     - no
   * - ``mce_func_FF.lib``
     - 2,628,987
     - ``72c4483d0807985361af947d0e4378b7afcfd48f3b7b3ca4bf9560fbb6370a70``
     - no
   * - ``mce_shift_SS.lib``
     - 2,552,040
     - ``84c88115f1b28cf054d32a875640a72f26abfd0c892342bc8d58fec2938b7d4d``
     - no
   * - ``mce_shift_TT.lib``
     - 2,628,182
     - ``481dfac91ab702c9bb1ba46f50ad8a7a0c9a2afcf6925c8baddf227dafa8d7af``
     - no
   * - ``mce_shift_FF.lib``
     - 2,680,888
     - ``83592f4614d60b281a64338f17785f1652c1a7ddb5d634c5e55d06023f9a6a46``
     - no
   * - ``mce.lef``
     - 148,320
     - ``fb834f3f74c65586e292f5ff90dbba2b018486d097f2f7f1e1ebe6e8299bd24c``
     - yes
   * - ``mce_func.sdc``
     - 401,039
     - ``647183c71debe75bef45c3c9510c270838099ba19b66c6eedd73b394ced07296``
     - yes
   * - ``mce_shift.sdc``
     - 408,839
     - ``97dfe87a8e9967e6fa046e1c6914d3b385bca5e086f48bee150eabc595825449``
     - yes
   * - ``mce_pins.csv``
     - 39,354
     - ``53a17773da7de9474b7e114fbfa3d9a15d0368c4423627f273e5e9dc35cb13d3``
     - yes
   * - ``mce_clock_report.rpt``
     - 29,211
     - ``c09d8e0c54b3da3e3fcacc72650b325e185684f0154a7fe3aa1c730a084c3622``
     - yes
   * - ``mce_idle_power.txt``
     - 714
     - ``50d91a023293279cb7af1fd2bd0acc0c434b59b226ebd138a171be82ebbb7fa9``
     - yes

The merged GDS is now written with its date records at zero. Builds of one
layout in different folders and at different times gave GDS files of one
sha256 each time the
layout was the same: ``5b18843cafe9ca3b`` three times before the ECO (the
first run's clean clone and two folders of the working copy), and
``25930787e6855ae9`` for the release run and the working copy after it.

Test command
============

``bash .ci/run`` passed on a clean clone of 658644e with an empty HOME and
a minimal environment in 14 min 35 s, and on a clean clone of cc3536a, which
adds the tools' steps table to the release commit, in 15 min 53 s. It passed
again on a clean clone of 014801d, which adds the documents, views, records and
pictures of the release, in 15 min 6 s. Its floorplan check runs the unit
centroid check on the placed DEF.

Closure evidence
================

The excerpts below were generated by ``make closure-excerpts`` after the
release run, in the format of record 015 (each worst path of sign-off's
reports timed again, one corner a session, on the routed database with
sign-off's extraction).

Sign-off 1.6d, verdict OPEN, on these inputs:

- ``build/flow/final/mce.def`` sha256 ``9af9ef61b33bfe54``
- ``build/flow/final/mce.gds`` sha256 ``25930787e6855ae9``
- ``build/synth/mce.synth.v`` sha256 ``24eabb2616a1b302``

Mode ``func``:

.. code-block:: text

   group         corner check  slack  cells  data  wire  startpoint -> endpoint
                                (ps)         (ps)
   asynchronous  SS     setup  387.6    12    573  3.8%  u_core_reset.sync_q[1]$_DFF_PN0_ -> u_lane0.u_fifo.g_pointer_sync[3].u_write_pointer_sync.sync_q[0]$_DFF_PP0_
   asynchronous  FF     hold    28.3     2     66  2.6%  u_lane1.u_lane_reset.sync_q[1]$_DFF_PN0_ -> u_lane1.u_fifo.g_pointer_sync[2].u_read_pointer_sync.sync_q[0]$_DFF_PP0_
   asynchronous  TT     hold    44.7     2     94  1.7%  u_lane1.u_lane_reset.sync_q[1]$_DFF_PN0_ -> u_lane1.u_fifo.g_pointer_sync[2].u_read_pointer_sync.sync_q[0]$_DFF_PP0_
   clk_core      SS     setup   18.2    24    915  0.5%  u_solver.g_lane[2].u_lane.multiplier_b[2]$_DFF_P_ -> u_solver.g_lane[2].u_lane.u_multiplier.low_low_q[27]$_DFF_P_
   clk_core      FF     hold    12.7     4     92  13.8%  u_capture.u_codes.write_word[4]$_DFFE_PP_ -> u_capture.u_buffer.g_macro[0].u_code.u_ram
   clk_core      TT     hold    26.9     1     66  0.7%  u_selector.wmem_addr_q[3]$_DFF_P_ -> u_solver.u_fetch.scaled_q[48]$_DFFE_PP_
   fbrx_clk0     SS     setup  968.7     3    122  0.2%  fbrx0_data[19] -> u_lane0.capture_word[19]$_DFF_P_
   fbrx_clk0     FF     hold    19.5     1     39  0.6%  u_lane0.capture_word[10]$_DFF_P_ -> u_lane0.capture_word[3]$_DFF_P_
   fbrx_clk0     TT     hold    35.3     1     56  0.4%  u_lane0.capture_word[10]$_DFF_P_ -> u_lane0.capture_word[3]$_DFF_P_
   fbrx_clk1     SS     setup  972.3     3    122  0.2%  fbrx1_data[18] -> u_lane1.capture_word[18]$_DFF_P_
   fbrx_clk1     FF     hold    19.6     1     40  0.2%  u_lane1.u_fifo.storage[235]$_DFFE_PP_ -> u_lane1.u_fifo.storage[241]$_DFFE_PP_
   fbrx_clk1     TT     hold    35.2     1     56  0.2%  u_lane1.u_fifo.storage[235]$_DFFE_PP_ -> u_lane1.u_fifo.storage[241]$_DFFE_PP_
   hclk          SS     setup 1244.5    18    988  2.0%  haddr[11] -> u_regs.hrdata_q[8]$_DFFE_PP_
   hclk          FF     hold    18.7     1     39  0.7%  u_regs.held_offset_q[29]$_DFFE_PP_ -> u_regs.held_offset_q[21]$_DFFE_PP_
   hclk          TT     hold    34.2     1     55  0.4%  u_regs.held_offset_q[29]$_DFFE_PP_ -> u_regs.held_offset_q[21]$_DFFE_PP_
   path          SS     setup  466.3     7    500  9.0%  u_regs.held_ctrl_q[0]$_DFFE_PP_ -> u_ctrl.ctrl_q[0]$_SDFFE_PP0P_
   path          FF     hold   none  (no hold path in this group)
   path          TT     hold   none  (no hold path in this group)

Mode ``shift``:

.. code-block:: text

   group         corner check  slack  cells  data  wire  startpoint -> endpoint
                                (ps)         (ps)
   clk_core      SS     setup 7159.0     6    540  11.4%  u_capture.u_samples.lane1_delay[42]$_DFFE_PP_ -> scan_out[5]
   clk_core      FF     hold    12.7     4     92  13.8%  u_capture.u_codes.write_word[4]$_DFFE_PP_ -> u_capture.u_buffer.g_macro[0].u_code.u_ram
   clk_core      TT     hold    26.9     1     66  0.7%  u_selector.wmem_addr_q[3]$_DFF_P_ -> u_solver.u_fetch.scaled_q[48]$_DFFE_PP_
   fbrx_clk0     SS     setup 7266.6     6    432  7.5%  u_lane0.u_fifo.storage[243]$_DFFE_PP_ -> scan_out[22]
   fbrx_clk0     FF     hold    19.5     1     39  0.6%  u_lane0.capture_word[10]$_DFF_P_ -> u_lane0.capture_word[3]$_DFF_P_
   fbrx_clk0     TT     hold    35.3     1     56  0.4%  u_lane0.capture_word[10]$_DFF_P_ -> u_lane0.capture_word[3]$_DFF_P_
   fbrx_clk1     SS     setup 7223.7     7    476  10.4%  u_lane1.u_fifo.storage[188]$_DFFE_PP_ -> scan_out[23]
   fbrx_clk1     FF     hold    19.6     1     40  0.2%  u_lane1.u_fifo.storage[235]$_DFFE_PP_ -> u_lane1.u_fifo.storage[241]$_DFFE_PP_
   fbrx_clk1     TT     hold    35.2     1     56  0.2%  u_lane1.u_fifo.storage[235]$_DFFE_PP_ -> u_lane1.u_fifo.storage[241]$_DFFE_PP_
   hclk          SS     setup 6664.5    18    988  2.0%  haddr[11] -> u_regs.hrdata_q[8]$_DFFE_PP_
   hclk          FF     hold    18.7     1     39  0.7%  u_regs.held_offset_q[29]$_DFFE_PP_ -> u_regs.held_offset_q[21]$_DFFE_PP_
   hclk          TT     hold    34.2     1     55  0.4%  u_regs.held_offset_q[29]$_DFFE_PP_ -> u_regs.held_offset_q[21]$_DFFE_PP_
   path          SS     setup  466.3     7    500  9.0%  u_regs.held_ctrl_q[0]$_DFFE_PP_ -> u_ctrl.ctrl_q[0]$_SDFFE_PP0P_
   path          FF     hold   none  (no hold path in this group)
   path          TT     hold   none  (no hold path in this group)

Largest slack difference between sign-off and the session that timed the paths again: 35.1 ps.

Sign-off items:

.. code-block:: text

   slack: recovery/func/SS: 0.38762 ns (at least 0), u_core_reset.sync_q[1]$_DFF_PN0_/QN to u_lane0.u_fifo.g_pointer_sync[3].u_write_pointer_sync.sync_q[0]$_DFF_PP0_/RESETN
   slack: setup/func/SS: 0.018162 ns (at least 0), u_solver.g_lane[2].u_lane.multiplier_b[2]$_DFF_P_/QN to u_solver.g_lane[2].u_lane.u_multiplier.low_low_q[27]$_DFF_P_/D
   slack: removal/func/SS: 0.078561 ns (at least 0), u_lane1.u_lane_reset.sync_q[1]$_DFF_PN0_/QN to u_lane1.u_fifo.g_pointer_sync[2].u_read_pointer_sync.sync_q[0]$_DFF_PP0_/RESETN
   slack: hold/func/SS: 0.042163 ns (at least 0), u_selector.wmem_addr_q[3]$_DFF_P_/QN to u_solver.u_fetch.scaled_q[48]$_DFFE_PP_/SI
   slack: recovery/func/FF: 0.67617 ns (at least 0), u_core_reset.sync_q[1]$_DFF_PN0_/QN to u_lane0.u_fifo.g_pointer_sync[3].u_write_pointer_sync.sync_q[0]$_DFF_PP0_/RESETN
   slack: setup/func/FF: 0.27508 ns (at least 0), code_valid to u_decoder.u_datapath_gate.u_icg/ENA
   slack: removal/func/FF: 0.028343 ns (at least 0), u_lane1.u_lane_reset.sync_q[1]$_DFF_PN0_/QN to u_lane1.u_fifo.g_pointer_sync[2].u_read_pointer_sync.sync_q[0]$_DFF_PP0_/RESETN
   slack: hold/func/FF: 0.012701 ns (at least 0), u_capture.u_codes.write_word[4]$_DFFE_PP_/QN to u_capture.u_buffer.g_macro[0].u_code.u_ram/addr_in[4]
   clocks: port_skew/func/SS/clk_core: 0.0098847 ns (at most 0.05), u_solver.g_lane[3].u_lane.pending_sum_q[10]$_DFFE_PP_/CLK at 0.2966, mean 0.2867; 0 of 764 port registers over
   clocks: port_skew/func/SS/hclk: 0.0040644 ns (at most 0.2), u_regs.phase_q[1]$_DFF_P_/CLK at 0.1381, mean 0.134; 0 of 343 port registers over
   clocks: port_skew/func/SS/fbrx_clk0: 0.00076664 ns (at most 0.1), u_lane0.capture_word[15]$_DFF_P_/CLK at 0.08149, mean 0.08226; 0 of 26 port registers over
   clocks: port_skew/func/SS/fbrx_clk1: 0.00098515 ns (at most 0.1), u_lane1.capture_word[24]$_DFF_P_/CLK at 0.08585, mean 0.08684; 0 of 26 port registers over
   clocks: slew/func/TT: 35.384 ps (at most 60), u_solver.g_lane[4].u_lane.u_multiplier.low_low_q[16]$_DFF_P_/CLK; 0 of 17802 pins over
   clocks: slew/shift/TT: 35.384 ps (at most 60), u_solver.g_lane[4].u_lane.u_multiplier.low_low_q[16]$_DFF_P_/CLK; 0 of 17802 pins over
   ir: drop/VDD: 1.3787 % (at most 2.5), 9.65 mV at u_solver.u_weights.u_weight_ram.u_ram (166.958, 49.68)
   ir: drop/VSS: 1.3834 % (at most 2.5), 9.68 mV at u_solver.u_weights.u_weight_ram.u_ram (166.958, 49.296)

Worst clock-pin slew of each tree (per-lane skew report, the flow's extraction):

.. code-block:: text

   func   SS  clk_core 49.0, fbrx_clk0 37.3, fbrx_clk1 34.1, hclk 36.3 ps
   func   TT  clk_core 36.6, fbrx_clk0 26.5, fbrx_clk1 24.4, hclk 27.2 ps
   func   FF  clk_core 31.1, fbrx_clk0 21.2, fbrx_clk1 19.8, hclk 23.0 ps
   shift  SS  clk_core 49.0, fbrx_clk0 37.3, fbrx_clk1 34.1, hclk 36.3 ps
   shift  TT  clk_core 36.6, fbrx_clk0 26.5, fbrx_clk1 24.4, hclk 27.2 ps
   shift  FF  clk_core 31.1, fbrx_clk0 21.2, fbrx_clk1 19.8, hclk 23.0 ps

The largest difference between sign-off's slack and the session that timed
the paths again is 35.1 ps, against 9.5 ps on release 1.0. We did not trace
which path gives it.

What limits the block now
=========================

- Setup in ``func`` is still set by the lane multipliers' logic depth: the
  worst path is lane 2's half-width product, 24 cells and 915 ps of data
  with 0.5% of wire, and its slack is 18.2 ps against 23.6 ps at release 1.0.
  We did not trace the 5.4 ps that the path lost.
- Hold at FF is set by the capture code macro's address, 12.7 ps, whose hold
  time is an estimate of the fakeram view, and by scan shift paths.
- clk_core's latest sinks are now the capture code macros in the west outer
  column, 334.8 ps at SS against the 350 ps limit, and its skew is 40.7 ps
  against 80 ps.
- The IR drop is lower on both rails (1.38% against 1.70%), and its worst
  point is the weight macro's supply pin at its new place in the channel.
- Power and area are limited as in record 017.
