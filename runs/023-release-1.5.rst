=================================================
023: release 1.5, three RTL faults and new layouts
=================================================

This release mends three faults of the RTL that both products share, adds a
bench case for each, and lays out both products again from the mended RTL.
The six-lane block's base, its metal-only ECO and the patched copies of the
sources leave the build: release 1.2's ERROR response and the bench of
releases 1.2 to 1.4 now stand in ``rtl/`` and ``tb/`` themselves, and
``eco/`` keeps the old patches, scripts and configurations, which build at
commit ``b117a4c``.

The faults
==========

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
     - review
   * - a discard, capture start or solve start stepped in the cycle in which
       a solve ends is taken; a weight or capture access decoded then gets
       OKAY, and a shadow write is carried out
     - the selector starts on the solver's done pulse and shows busy a cycle
       later, and core control decided from the two busy flags alone
     - core control counts the done pulse as a selection running, in every
       decision and in ``STATUS[8]``
     - DR-53
   * - ``LEVELS`` changes at a host access to the buffer after a capture
       that a lane disable or fabric reset ends
     - words that complete after busy has fallen reach the level range,
       though the buffer does not store them, and the capture clock gate
       closes with them still in the codes unit's pipeline
     - the range counts only words written while the capture is busy, and
       the gate stays open for the cycle in which the last of them reaches
       the range
     - DR-52
   * - ``LINK[0]`` reads 0 behind a configuration write, and for a cycle
       after ``LINK[1]`` falls
     - ``LINK[0]`` returned the in-flight flag, which rises a cycle after
       the transfer starts
     - ``LINK[0]`` also reads 1 in the cycle in which a transfer starts
     - DR-54

The bench cases were written from the interface description and the
specification, not from the mended RTL, and each was run against release
1.4's RTL (commit ``37a703e``) and the mended RTL (``0aff27e``) at LANES 6, 8
and 9, at the default seed and seeds 1 to 7:

.. list-table::
   :header-rows: 1

   * - run
     - case
     - release 1.4's RTL
     - mended RTL
   * - ``swap``
     - a discard, a capture start and a weight read placed 1 to 4 core
       cycles past the end of a solve of muted codes, one core cycle apart
       (``hclk`` stretched by whole core periods between attempts), with the
       active table checked after each selection
     - fails at every seed: ``discard 2200 core cycles after the solve
       start: not refused (error 0, STATUS 0x0000010f)``
     - passes
   * - ``capture``
     - codes that climb a level a cycle across the lane disable that ends a
       capture, ``LEVELS`` read after the stop and after reading the buffer
     - fails at every seed: ``LEVELS after reading the buffer ... is 0x3f1d,
       expected 0x2b1d``
     - passes
   * - ``ahb``, ``reset_core``, ``reset_fabric``
     - a ``LINK`` read at the edge after a write of each configuration
       register, and ``LINK`` read at every ``hclk`` edge across each reset
     - fails at every seed: ``LINK read at the edge after a write of 0x004
       is 0x00000000``
     - passes

Every other run passes on the mended RTL at every lane count and seed. The
level-range case no longer needs its plusarg and runs in every ``capture``
run, so the lane-count check has no listed miss and the pending row
``capture_levels_after_stop`` is gone. The runs stay at eleven. The ``swap``
run grew by 134.7 us of simulated time (twelve attempts of about 9.4 us,
each with a capture of its own, since a solve start clears fit), ``capture``
by 30.7 us and the others by under 2 us.

First layouts and the global route
==================================

Both products were laid out from the mended RTL in a build folder that was
empty at the start. The six-lane block synthesized to 81,608 cells (81,459
from release 1.4's patched RTL). Both stopped at the global route stage with
one gcell edge over, an M4 edge on the six-lane block and an M2 edge on the
derivative, each a track over the adjusted capacity with free tracks beside
it::

    [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
    ROUTE: 1 gcell edges over capacity after repair

That count was the first route's. The stage read the overflow of the
incremental route after the repair from its log, and that log has no such
line, so the count of the first route was carried past the repair. The stage
now judges a whole route made again after the repair, which is the route
that the detailed route stage takes its guides from. On the six-lane block
that route has no edge over, and the block routed with no violation. On the
derivative it left two edges, an M2 and an M4 edge at the top of the south
band (99.2, 13.7 and 99.2, 15.4 um), over the decoder's table read muxes
(OA332 and AO32 cells) and two spare clusters.

.. list-table::
   :header-rows: 1

   * - layout
     - placement
     - edges over after the repair
     - setup at global route (flow timer)
     - kept
   * - six-lane
     - timing-driven
     - 0
     - +13.5 ps
     - yes
   * - six-lane
     - timing-driven and routability-driven
     - 1
     - +10.2 ps
     - no
   * - derivative
     - timing-driven
     - 2
     - not recorded
     - no
   * - derivative
     - timing-driven, wide mux padding set again before every legalization
     - 2
     - not recorded
     - no
   * - derivative
     - timing-driven and routability-driven
     - 0
     - +20.8 ps
     - yes

The placer's padding of the AO33x and OA33x cells lives only in the placement
session, so the trial set it again before each later legalization. It did
not clear the edges. Routability-driven placement spreads the cells of the
hot gcells and cleared them, with 11 ps more setup at global route, so the
derivative's settings add it to both of its global placements. On the
six-lane block it left an edge over and lost 3.3 ps, so that block keeps
timing-driven placement alone. Both layouts then routed with no violation:

.. list-table::
   :header-rows: 1

   * - layout
     - cells
     - setup, flow timer
     - hold, flow timer
     - slew repair cells in the ECO stage
   * - six-lane
     - 102,773
     - +17.3 ps
     - +16.0 ps
     - 16
   * - derivative
     - 116,670
     - +24.6 ps
     - +9.9 ps
     - 14

The derivative's final DEF from the trial folder and from the build folder
were the same file, byte for byte.

Sign-off of both products
=========================

``make signoff`` and ``make signoff PRODUCT=mce8`` ran side by side on two
clean clones of ``918178b``, each with ``build/`` linked to a new, empty
folder and the lock beside them, from 09:51. Both rebuilt their layouts byte
for byte as above (final DEF sha256 ``475eff3cdb279d97`` for the six-lane
block and ``8a558d509e9d2fc4`` for the derivative).

The six-lane block's run ended in 107 minutes::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 606 s
    PASS  slack        45 of 45 items passed, 1255 s
    PASS  bench        17 of 17 items passed, 2368 s
    PASS  rtl          7 of 7 items passed, 2839 s
    PASS  clocks       28 of 28 items passed, 3676 s
    PASS  drc          3 of 3 items passed, 4099 s
    PASS  gatesim      22 of 22 items passed, 4109 s
    OPEN  mutants      1 of 2 items passed, 4499 s
    PASS  power        6 of 6 items passed, 5760 s
    PASS  ir           2 of 2 items passed, 5916 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN mce (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

The mutant check drew the same 30 and 20 mutants as in every run since
record 011 and caught 25 of 30 (83.3%, against 85%) and 17 of 20 in control
logic (85%, against 70%), with the same survivors: 2, 8, 13, 19 and 25, and
in control logic 92, 102 and 110. The set-aside analyses of the two power
survivors were again still adding frames when their 25 s CPU limit stopped
them (``spread2``: frame 16 at 35.9 s, ``spread13``: frame 37), and every
survivor's proof ended on its 20 s limit, so the row ``mce:mutants:all``
stays open with its ``tool:`` reason, rewritten with this run's figures.
Coverage on the RTL is 99.13% of lines and 96.39% of branches. Every project
check passed: scan flush of 24 chains in 944 cycles (17,712 flops, 166 spare
flops outside the chains), both reset checks, SLVT 6.7% of 96,111 cells,
starting utilization 54.1%, unit centroids, spare reach (20.76 um at most,
83 clusters, 1.74% of the standard-cell area), the bench at LANES 6, 8 and 9
with seeds 2 to 7, the clock report at every corner and mode, idle power
6.7% (2.82 of 42.20 mW), idle gates and a code-to-drive latency of 4 cycles.

The derivative's run ended in 137 minutes, longer than the six-lane run
since it runs sign-off on four jobs to stay within memory::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  equiv        6 of 6 items passed, 400 s
    PASS  slack        45 of 45 items passed, 3857 s
    PASS  bench        17 of 17 items passed, 4415 s
    PASS  rtl          7 of 7 items passed, 4486 s
    PASS  clocks       28 of 28 items passed, 5240 s
    PASS  coverage     3 of 3 items passed, 5354 s
    PASS  power        6 of 6 items passed, 6666 s
    PASS  gatesim      22 of 22 items passed, 6732 s
    PASS  ir           2 of 2 items passed, 6910 s
    PASS  drc          3 of 3 items passed, 7550 s
    PASS  mutants      2 of 2 items passed, 7782 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF PASS mce8: 29 passed; not applicable: frozen, antenna, levels, faults, record

Its mutant check caught 26 of 30 (86.7%) and 19 of 20 in control logic
(95%), with the survivors of record 022 (the capture macro's host access,
the command-gap arm, lane 0's start flag, the register write-decode bit and
the held lane 1 offset) and one mutant proved equivalent. Coverage is 99.13%
of lines and 96.68% of branches. Every project check passed: scan flush of
24 chains in 1,022 cycles (19,338 flops, 200 spare flops outside the
chains), both reset checks, SLVT 8.8% of 108,809 cells, starting
utilization 54.0%, unit centroids, spare reach (20.10 um at most, 100
clusters, 1.87%), the bench at LANES 6, 8 and 9, the clock report, idle
power 6.6% (3.21 of 48.50 mW), idle gates and a latency of 4 cycles.

The bench's eleven runs took 36.0 s of simulation in the six-lane run and
32.1 s in the derivative's. In the test command's run, under load, the
six-lane block's took 41 s, and sign-off noted that over 40 s makes the
gate-level runs and mutants slow, without failing.

Figures before and after
========================

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - six-lane, release 1.2
     - six-lane, release 1.5
     - derivative, release 1.3
     - derivative, release 1.5
   * - setup at SS, ``func``
     - +22.2 ps
     - +24.4 ps
     - +20.7 ps
     - +32.3 ps
   * - hold at FF
     - +13.9 ps
     - +14.1 ps
     - +12.8 ps
     - +12.7 ps
   * - synthesized cells
     - 81,314 (81,459 patched)
     - 81,608
     - 91,213
     - 91,667
   * - placed cells
     - 96,431
     - 96,111
     - 107,945
     - 108,809
   * - routed wire
     - 709,275 um
     - 718,273 um
     - 808,564 um
     - 848,074 um
   * - workload power at TT
     - 137.1 mW
     - 136.9 mW
     - 164.6 mW
     - 164.7 mW
   * - IR drop, worst rail
     - 1.38%
     - 1.39%
     - 1.46%
     - 1.46%

Closure excerpts
================

Both runs wrote their closure excerpts (``make closure-excerpts``, in the
format of record 015) into ``build/closure/excerpts.rst``. The worst path of
each product at SS in ``func`` is a solver lane's multiplier partial
product, 23 cells (six-lane) and 27 cells (derivative) with under 1% of
wire. Hold is tightest at FF, where the six-lane block's path ends at a
lane macro's write data pin and the derivative's runs from the capture busy
flag into a multiplier product register. Six-lane block, ``func``::

    group         corner check  slack  cells  data  wire  startpoint -> endpoint
    clk_core      SS     setup   24.4    23    906  0.3%  u_solver.g_lane[1].u_lane.multiplier_b[2] -> u_solver.g_lane[1].u_lane.u_multiplier.low_low_q[23]
    clk_core      FF     hold    14.1     2     78  6.7%  u_solver.g_lane[1].u_lane.wdata_q[29] -> u_solver.g_lane[1].u_lane.u_bank_a.u_ram
    hclk          SS     setup 1194.4    17   1023  1.5%  haddr[11] -> u_regs.hrdata_q[8]
    path          SS     setup  454.7     7    506 11.7%  u_regs.held_ctrl_q[0] -> u_ctrl.ctrl_q[0]

Derivative, ``func``::

    clk_core      SS     setup   32.3    27    896  0.8%  u_solver.g_lane[7].u_lane.multiplier_b[17] -> u_solver.g_lane[7].u_lane.u_multiplier.high_high_q[27]
    clk_core      FF     hold    12.7     2     48  1.2%  u_capture.busy -> u_solver.g_lane[1].u_lane.u_multiplier.product[20]
    hclk          SS     setup 1317.3    16    912  2.2%  haddr[11] -> u_regs.hrdata_q[21]
    path          SS     setup  525.1     5    455  4.2%  u_ctrl.ack_rdata_q[54] -> u_regs.indirect_high_q[22]

The flow session that times these paths again differs from sign-off by at
most 31.9 ps (six-lane) and 32.3 ps (derivative), both on a ``scan_out``
path in ``shift``, the known difference in how an output budget is counted
from its reference register. The clock trees' worst pin slew is 56.9 ps on
``clk_core`` at SS in the six-lane block (54.6 ps in the derivative), and
sign-off's worst clock slew at TT is 41.0 ps, both against 60 ps.

Views and the test command
==========================

Both products' LEFs and pin orders are byte for byte those of releases 1.2
and 1.3. Their integration SDCs name new reference registers, and were
committed from the layouts before the release runs, which compared them
with those just built. The per-lane skew and idle-power reports were
committed from the release runs. ``bash .ci/run`` passed on a clean clone
of ``e9d3d1f`` with an empty HOME in 22 minutes 28 seconds (7 passed),
with the derivative's release run beside it.

Not run
=======

- No survivor was applied by hand against the new cases. Sign-off's mutant
  checks ran the whole new bench against every drawn mutant, and the
  survivors are those of every earlier run.
- The grade study was not run again, since it is tied to release 1.3's
  derivative layout (specification, section Faster grades).
- The metal-only ECO of release 1.2 and the base variant no longer build on
  main. They build at ``b117a4c``.
