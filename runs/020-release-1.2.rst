=========================
020: release 1.2 sign-off
=========================

Release 1.2 is commit 61ee46e. Its layout is the base of record 019 (release
1.1's RTL, constraints, outline, pins and pin order, laid out again with
spare cells) with the metal-only ECO that gives an unlisted register address
the ERROR response. This record covers ``make signoff`` on a clean clone of
that commit, which built the base and then the ECO and judged the ECO's
layout, and the test command on another clean clone. Figures that touch the
fakeram macros rest on their typical-only views, so they are estimates.

Sign-off on a clean clone
=========================

The clone's ``build/`` was a link to a new, empty folder. ``make signoff``
(eight jobs) synthesized release 1.1's RTL for the layout and the patched RTL
for the equivalence, built the base to its GDS, ran the ECO stage on the
base's routed database, wrote the ECO's final DEF and GDS and the views, ran
the whole sign-off of the ECO's layout with the project checks and ``make
views`` beside it, and wrote the closure excerpts after it. The sign-off of
the base of the same commit (record 019) ran beside it for most of its time,
so the run times are longer than they would be alone::

    PASS  rebuilt      4 of 4 items passed, 0 s
    N/A   antenna      the kit has no antenna rules
    PASS  frozen       13 of 13 items passed, 253 s
    PASS  equiv        6 of 6 items passed, 319 s
    PASS  electrical   13 of 13 items passed, 329 s
    PASS  slack        45 of 45 items passed, 334 s
    PASS  bench        17 of 17 items passed, 1446 s
    PASS  coverage     3 of 3 items passed, 1670 s
    PASS  clocks       28 of 28 items passed, 1901 s
    PASS  rtl          7 of 7 items passed, 2722 s
    PASS  drc          3 of 3 items passed, 3236 s
    PASS  gatesim      22 of 22 items passed, 3475 s
    OPEN  mutants      1 of 2 items passed, 3717 s
    PASS  power        6 of 6 items passed, 3893 s
    PASS  ir           2 of 2 items passed, 4047 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF OPEN mce-eco (not signed off): 29 passed; open: mutants; not applicable: antenna, levels, faults, record

The frozen check compared the ECO's final DEF with the base's final DEF of
the same clone. Ports, pins, pin order, outline, placement, base layers and
the clock tree did not change, nor did V6 and any layer from M7 up. The goals
read ``cells_added | 0 (at most 0)``, the same for removed, moved and resized
cells, and ``nets_rerouted | 55 (at most 55)``: the 29 new nets, the six that
lost a pin and the 20 that gained one, and no other. The ECO therefore changes
M1 (the via landings on the spare pins) to M6 and V1 to V5.

equiv proved all 17,809 registers' next states, 666 outputs and 1,274 macro
inputs of the ECO's netlist against the patched RTL resynthesized (81,459
cells). rtl passed against the patched RTL, with 725 of 55,353 compare points
of the multipliers and the selector resting on 20,000 random cycles, as the
check notes. The bench ran the patched bench's eleven runs, the unlisted
addresses in ``ahb`` among them. ``--record`` wrote 21 figures under the name
``mce-eco`` into ``runs/signoff.csv``, and the base's run wrote its own under
``mce-base``. The file now holds those two sets. Release 1.1's figures, under
the configuration's former name ``mce``, are left to record 018.

The mutant check drew over the patched RTL and gave 25 of 30 (83.3%) and 17
of 20 in control logic, with the same survivors as release 1.1: the one-line
change moved no drawn mutant. The row of ``signoff/pending`` stands and now
names this run.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (record 018)
     - release 1.2
   * - setup, ``func`` at SS
     - +18.2 ps
     - +22.2 ps
   * - setup, ``shift`` at SS
     - +466.3 ps
     - +454.8 ps
   * - hold at SS and at FF
     - +42.2 and +12.7 ps
     - +36.2 and +13.9 ps
   * - IR drop, worst rail
     - 1.38%
     - 1.38%
   * - lines and branches covered
     - 99.06% and 96.25%
     - 99.06% and 96.39%
   * - synthesized and placed cells
     - 81,314 and 94,273
     - 81,459 (the patched RTL) and 96,431
   * - standard-cell area
     - 14,379.9 um2
     - 14,583.5 um2
   * - routed wire
     - 708,179 um
     - 709,275 um
   * - workload power at TT, of it macros
     - 137.0 mW, 96.0 mW
     - 137.1 mW, 96.0 mW
   * - clk_core mean arrival and skew (sign-off)
     - 286.7 ps, 26.1 ps
     - 266.0 ps, 27.0 ps

Project checks
==============

The sign-off run ended with SIGNOFF OPEN, but ``make signoff`` failed on two
project checks whose scripts were at fault, and on the idle-power report of
the views, which waits for its check:

.. code-block:: text

   FAIL reset check: cannot run: no file /tmp/rel12c/repo/designs/build/eco/rtl/mce_sync.sv
   FAIL idle power: cannot run: build/checks/idle-power/workload.log: 2466 of 100041 nets have no parasitics

The reset check read the RTL's paths from the folder of the design
description, while ``designs/eco.json`` names them from the project's root, as
sign-off reads them. The idle-power check counted the unconnected outputs of
the 2,239 free spares, which the netlist gives nets without wires, as nets
without parasitics. Commit a302a92 fixes both scripts and nothing else. In
the same clone, moved on to a302a92, the RTL reset check ran again in full,
the idle-power check's power runs and judgement ran again on the activity
files that the release run had simulated, and the idle-gate and latency
checks and ``make views`` ran on them. Every project check then passed on the
final netlist and DEF:

.. code-block:: text

   PASS scan_shift: 24 chains flushed in 944 cycles, 17712 flops, each pattern intact with the traced inversion
   PASS scan_spares: 162 spare flops, none of them a scan flop or in a chain
   PASS scan_chain_length: the longest chain holds 784 flops, the limit is 1000
   PASS reset_outputs: every control output known from 3.7 ns, drive_data all zeros
   PASS reset_outputs_rtl: every control output known from 3.7 ns, drive_data all zeros
   PASS slvt_share: 7.3% of 96431 cells are SLVT (7006), the limit is 28%
   PASS utilization: starting utilization 54.1% (synthesized cells, taps and macros), the target is 54% within 4 points
   PASS register_edge: register block centroid 5.74 um from the east core edge at 308.88 um, the limit is 40 um
   PASS lanes_bench: LANES 6: 76 runs pass, FIGURE solver_lanes 6
   PASS lanes_bench: LANES 9: 76 runs pass, FIGURE solver_lanes 9
   PASS reach_dff: dff (DFFHQNx1_ASAP7_75t_R): worst 21.19 um at (137.54, 122.98), the limit is 25 um
   PASS spare_area: spares 242.1 um2 are 1.69% of the 14341.4 um2 of standard cells, the range is 1% to 2%
   PASS idle_power: idle standard-cell power is 2.910 mW, 6.9% of the full load's 42.400 mW, within the 15% limit
   PASS idle_gates: none of the 14 clock gates passed an edge and none of the 17 macros was enabled over the idle window (20,000,000 ticks of 1ps)
   PASS code_to_drive_latency: code pin to drive pin takes 4 cycles (rtl 4, netlist 4, netlist 4, netlist 4), the limit is 4

Every lane column and every kind of spare passed too. The lanes bench and the
RTL reset check ran on the patched RTL and bench, whose ``ahb`` run tests the
unlisted addresses. The clock report passed every target and port margin at
SS, TT and FF in both modes: ``clk_core`` reaches its latest sink, a capture
code macro, at 307.6 ps at SS (334.8 ps at release 1.1) with 34.3 ps of skew,
and the lane trees reach 94.6 and 96.3 ps with at most 4.6 ps of capture
spread.

Views
=====

``make views`` wrote every view and its check passed on the built and on the
committed views. The LEF and the pin order are byte for byte those of release
1.1. The SDCs equal those committed from the base (b8aa1a4), since the ECO
leaves the clock trees as they are. The per-lane skew report and the
idle-power report were committed from this run. The built views are listed
with their sizes and sha256 in the project overview. The final DEF's sha256
begins ``fae260a29451d736`` and the GDS's ``ff65bd442de9d30b``; the base's
final DEF in the same clone begins ``bcaad66f7020d5a4``.

Closure
=======

``make closure-excerpts`` timed each worst path of the run again, one corner
a session, on sign-off's own extraction. Mode ``func``:

.. code-block:: text

   group         corner check  slack  cells  data  wire  startpoint -> endpoint
                                (ps)         (ps)
   asynchronous  SS     setup  378.4    13    565  3.1%  u_core_reset.sync_q[1]$_DFF_PN0_ -> u_ctrl.u_request.u_reset_sync.sync_q[0]$_DFF_PP1_
   asynchronous  FF     hold    28.3     2     69  3.8%  u_lane1.u_lane_reset.sync_q[1]$_DFF_PN0_ -> u_lane1.u_fifo.g_pointer_sync[3].u_read_pointer_sync.sync_q[0]$_DFF_PP0_
   asynchronous  TT     hold    44.7     2     96  2.5%  u_lane1.u_lane_reset.sync_q[1]$_DFF_PN0_ -> u_lane1.u_fifo.g_pointer_sync[3].u_read_pointer_sync.sync_q[0]$_DFF_PP0_
   clk_core      SS     setup   22.2    24    922  0.4%  u_solver.u_weights.multiplier_b[2]$_DFFE_PP_ -> u_solver.u_weights.u_multiplier.low_low_q[27]$_DFF_P_
   clk_core      FF     hold    13.9     2     59  0.4%  u_decoder.g_segment[0].u_segment.redecode_x[2]$_DFF_P_ -> u_decoder.g_segment[0].u_segment.active_entry[54]$_SDFFE_PP0P_
   clk_core      TT     hold    26.6     1     55  0.5%  u_decoder.spine_level[41]$_DFF_P_ -> u_solver.delta_q[18]$_DFFE_PP_
   fbrx_clk0     SS     setup  971.7     3    122  0.2%  fbrx0_data[19] -> u_lane0.capture_word[19]$_DFF_P_
   fbrx_clk0     FF     hold    20.0     1     39  0.3%  u_lane0.u_fifo.storage[374]$_DFFE_PP_ -> u_lane0.u_fifo.storage[352]$_DFFE_PP_
   fbrx_clk0     TT     hold    35.1     1     55  0.2%  u_lane0.u_fifo.storage[374]$_DFFE_PP_ -> u_lane0.u_fifo.storage[352]$_DFFE_PP_
   fbrx_clk1     SS     setup  972.2     3    122  0.2%  fbrx1_data[17] -> u_lane1.capture_word[17]$_DFF_P_
   fbrx_clk1     FF     hold    20.1     1     39  0.3%  u_lane1.capture_word[12]$_DFF_P_ -> u_lane1.capture_word[13]$_DFF_P_
   fbrx_clk1     TT     hold    35.6     1     55  0.2%  u_lane1.capture_word[12]$_DFF_P_ -> u_lane1.capture_word[13]$_DFF_P_
   hclk          SS     setup 1217.7    18   1014  2.0%  haddr[11] -> u_regs.hrdata_q[8]$_DFFE_PP_
   hclk          FF     hold    18.4     1     39  0.6%  u_regs.held_gain_q[12]$_DFFE_PP_ -> u_regs.held_align_position_q[2]$_DFFE_PP_
   hclk          TT     hold    33.2     3     66  7.8%  hwdata[4] -> u_regs.held_wdata_q[4]$_DFFE_PP_
   path          SS     setup  454.8     6    512  8.7%  u_regs.held_ctrl_q[0]$_DFFE_PP_ -> u_ctrl.ctrl_q[0]$_SDFFE_PP0P_
   path          FF     hold   none  (no hold path in this group)
   path          TT     hold   none  (no hold path in this group)

The worst setup path is now in the weight update's multiplier (22.2 ps, 24
cells and 922 ps of data with 0.4% of wire), and the worst hold path a decoder
segment's own loop (13.9 ps at FF). Setup in ``func`` gained 4.0 ps on release
1.1, and hold at FF 1.2 ps.

The largest difference between sign-off's slack and that session is 32.4 ps,
on ``shift`` at SS, ``clk_core``, from ``u_capture.u_samples.lane1_delay[12]``
to ``scan_out[5]``: the output budget's reference register taken at its early
arrival with pessimism removal in the session and at its late arrival in
sign-off, as record 019 traced on release 1.1 (35.1 ps there). The flow's own
ECO stage, the first session to time the ECO, read ``clk_core`` setup at
14.6 ps and hold at 16.1 ps on its extraction, against 22.2 and 13.9 ps in
sign-off. The ECO's own paths have 574 ps of setup slack and 40.4 ps of hold
in that session.

Test command
============

``bash .ci/run`` passed on a clean clone of commit 1328df2 with an empty
``HOME``, in 949 s, after a302a92's fix of the two check scripts. It had
passed on 2372713 in 997 s and on baac130 in 1,266 s, while the sign-off
runs were going.

Not run or not checked
======================

- The whole ``make signoff`` was not run again after a302a92. The two fixed
  checks were judged on this run's build, and the sign-off verdict does not
  read them.
- The base's sign-off ran beside this one, so neither run time stands for a
  run alone.
- The access window after a fabric reset (DR-35) and the spare outputs' access
  points in the base (DR-37) are not tested.
