==============
Project checks
==============

Sign-off leaves five things to the project: a flush of every scan chain, a
four-state reset check, the SLVT share, the core utilization and the bench at
other lane counts (DR-08). ``make project-checks`` runs them, and ``make
signoff`` runs that target after the flow. They read what the flow has
written and build none of it. By default that is the stitched netlist and the
placed DEF of the CI flow, and ``CHECK_NETLIST`` and ``CHECK_DEF`` point them
at the routed ones once the flow writes them. A miss listed in the pending
list under its key prints OPEN. A listed key that no longer fails, a missing
file, an unread line, a simulator error or a time-out fails the check.

We ran them at LANES 6 on commit d69eb26, on the stitched netlist, placed DEF
and synthesized netlist in ``build/`` at that time.

.. list-table::
   :header-rows: 1

   * - check (key)
     - figure
     - limit
     - result
     - time
   * - scan flush (``scan_shift``)
     - 16 chains, 17,712 flops, each pattern at the traced length and
       inversion after 1,427 shift cycles
     - every chain intact
     - pass
     - 5 s
   * - chain length (``scan_chain_length``)
     - 13 core chains of 1,256 to 1,267 flops
     - 1,000 flops
     - open
     - (with the flush)
   * - reset, netlist (``reset_outputs``)
     - 11 of 16 ``scan_out`` bits unknown to the end
     - no unknown bit after 16 ns
     - open
     - 1 s
   * - reset, RTL (``reset_outputs_rtl``)
     - every output known from 3.7 ns
     - no unknown bit after 16 ns
     - pass
     - 0.5 s
   * - SLVT share (``slvt_share``)
     - 9.2% (8,053 of 87,290 cells)
     - 28%
     - pass
     - 1 s
   * - utilization (``utilization``)
     - 54.1% starting, 55.0% with the cells added by the layout
     - 54% within 4 points
     - pass
     - 1.5 s
   * - LANES 6 and 9 (``lanes_bench``)
     - the bench does not build
     - every run passes
     - open
     - 1 s

Scan flush
==========

The check traces each chain from ``scan_in[k]`` through the SI pins of the
scan flops and any buffers and inverters to ``scan_out[k]``. It then writes a
bench that holds ``scan_en`` and ``test_mode`` high, runs all four clocks
together at 10 ns and shifts a random word into the 16 chains at once, from
unknown flop contents. The output is matched against the input pattern at
every delay, and the delay and polarity that match are compared with the
trace. Every SDFH flop has only QN, so a chain of odd length arrives inverted,
which the run shows for the 12 core chains of 1,267 flops and the two lane
chains of 425::

    chain  flops  inverts  arrives  inverted  result
        0   1267        1     1267         1  flushed
       12   1256        0     1256         0  flushed
       13    402        0      402         0  flushed
       14    425        1      425         1  flushed
    PASS scan_shift: 16 chains flushed in 1427 cycles, 17712 flops, each pattern intact with the traced inversion
    FAIL scan_chain_length: 13 chains over 1000 flops, the longest holds 1267

The chain length is the same miss as the floorplan check's and stays open for
the cause given there.

The run has no delays, so a race behind a clock tree would show as a chain one
flop short. To see whether that happens, we wrote a netlist from the routed DEF
of the detailed route stage (without taps, fill and decap) and flushed it. All
16 chains arrived at their traced lengths through the clock tree. The same
netlist gave 8.4% SLVT (7,806 of 93,394 cells) and, from the routed DEF, a
starting utilization of 54.1% and 56.2% with the layout's cells. The fill and
decap cells (36.8% of the core) are not counted.

Reset
=====

Both resets are held low for their minimum of 16 ns with every clock at its
functional period, ``scan_en`` and ``test_mode`` low and the inputs idle. The
outputs are then sampled every 0.5 ns for 256 ns. On the stitched netlist::

    output       known from (ns)  unknown samples after reset  unknown bits
    drive_data               0.7                            0  -
    hreadyout                3.7                            0  -
    hresp                    3.7                            0  -
    hrdata                   3.7                            0  -
    scan_out               never                          512  1, 3-9, 11, 14-15

In the RTL every ``scan_out`` bit is tied low. The stitch hands each port to
the QN of its chain's last flop, so in functional mode the port shows that
flop. Each of the 11 unknown bits ends a chain on a flop without reset (for
example ``u_lane0.u_fifo.storage[166]``, which is written only with lane
data), while the five known ones end on flops with a synchronous reset or on flops
loaded with known values after reset. Which bits are unknown changes with the chain order of each
placement, so it was 12 bits on the routed netlist. Gating each
``scan_out`` with ``scan_en`` in the stitch, or ending every chain on a reset
flop, would close it. ``drive_data`` is all zeros throughout, as the
specification requires after a core reset.

LANES bench
===========

The test copies the RTL into ``build/lanes-bench/L6`` and ``L9`` with the
``LANES`` default changed, builds the bench with Verilator as design.json
describes it (macro models from the sign-off configuration, and a behavioural
model of ``ICGx1_ASAP7_75t_L`` written into ``build/``), runs each plusargs
entry with ``+period_ns=1.0`` last, and holds ``FIGURE solver_lanes`` to the
lane count. Today design.json lists only ``tb/mce_tb.sv``, which imports
``mce_ref_pkg`` from another file, so neither build gets past that line.

To try the test itself, we ran it once from a copy of design.json in
``build/`` that listed the six bench files then in ``tb/`` and its eleven
tests. The builds took 401 s and 370 s on four threads, and the workload run
printed ``FIGURE solver_lanes`` 6 and 9. The bench was not finished, and
these runs failed:

.. list-table::
   :header-rows: 1

   * - run
     - LANES 6
     - LANES 9
   * - ``test=ahb``
     - weight read during a capture answered OKAY
     - the same
   * - ``test=resolve``
     - retired cell 19 observed in the second solve (2 errors)
     - 18 errors
   * - ``test=reset_core``
     - pass
     - a drive word that fits no table
   * - the other eight
     - pass
     - pass

Broken cases
============

``make check-cases`` runs each check on a small case in ``tests/cases/`` and
passes only when the check fails there, on the expected key and text.

.. list-table::
   :header-rows: 1

   * - case
     - check
     - failure shown
   * - ``scan_broken``: chain 6 with its second SI tied low
     - scan flush
     - the trace stops after one flop, the pattern never leaves
       ``scan_out[6]``, one flop in no chain
   * - ``reset_x``: ``hresp`` from a toggling flop without reset
     - reset
     - ``hresp`` unknown after the resets end
   * - ``slvt_heavy``: 4 SLVT cells of 10
     - SLVT share
     - 40.0% against 28%
   * - ``utilization_low``: three cells and four taps in four short rows
     - utilization
     - 21.3% against 54% within 4 points

What is not checked
===================

- The flush runs without delays. Shift timing and hold are sign-off's.
- Only both resets together are simulated, with idle inputs. Each reset
  alone and in mid-traffic are the bench's runs.
- The SLVT share counts cells, not area. Tie cells count as cells, and taps,
  fill, decap and macros do not.
- The starting utilization takes the synthesized cells at their current
  size, so scan flops and resized cells count at their layout size.
- Both LANES builds take about 13 minutes together, which keeps the test out
  of CI.

On the final layout
===================

``make signoff`` on commit be4f4e7 ran every project check on the final
netlist and DEF beside the sign-off command (record 011), and again on a clean
clone of commit 97391db, with the same layout and the same figures (record
012). The idle-power and
latency checks were run again on the same layout after commit 3b3ff3a, with
``make check-idle-power check-latency``. The clock report, idle-power and latency checks are newer than the table
above.

.. list-table::
   :header-rows: 1

   * - check (key)
     - figure
     - limit
     - result
   * - scan flush (``scan_shift``)
     - 24 chains, 17,712 flops, flushed in 944 cycles
     - every chain intact
     - pass
   * - chain length (``scan_chain_length``)
     - longest chain 784 flops
     - 1,000 flops
     - pass
   * - reset, netlist and RTL (``reset_outputs``, ``reset_outputs_rtl``)
     - every control output known from 3.7 ns, ``drive_data`` all zeros
     - no unknown bit after 16 ns
     - pass
   * - SLVT share (``slvt_share``)
     - 8.1% (7,579 of 93,759 cells)
     - 28%
     - pass
   * - utilization (``utilization``)
     - 54.1% starting, 56.3% with every placed cell
     - 54% within 4 points
     - pass
   * - LANES 6 and 9 (``lanes_bench``)
     - all 11 runs pass at each lane count, and each again with seeds 2 to 7
       (76 runs a lane count, record 012)
     - every run passes
     - pass
   * - clock report
     - clk_core 310.5 ps insertion and 29.3 ps skew at SS, lanes 106.6 and
       106.1 ps, capture spread at most 4.3 ps, at every corner and mode
     - 350, 80, 350 and 40 ps
     - pass
   * - idle power (``idle_power``)
     - 2.89 mW idle against 42.80 mW at full load, 6.8%
     - 15%
     - pass
   * - code pin to drive pin (``code_to_drive_latency``)
     - 4 cycles on the RTL and on each netlist slice
     - 4 cycles
     - pass
   * - idle gates (``idle_gates``)
     - 14 clock gates passed no edge and 17 macros stayed disabled over the
       20 us idle window (record 012, commit ee28656, on this layout)
     - no edge, no enable
     - pass

Three more broken cases joined the four above: ``views_bad`` for the view
check, ``idle_power_high`` (a free-running clock tree under idle data, 48.1%
against 15%) and ``latency_long`` (a run that prints 5 cycles).
``idle_gates_open`` (a lane gate held open and a capture macro held in read)
joined them with the idle-gate check (record 012).
