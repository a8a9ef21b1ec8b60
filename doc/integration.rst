=================
Integration notes
=================

The calibration engine is one flat hard block (``mce``) in ASAP7, and each
transmit chain gets one, placed against its RF-DAC. The block takes eight codes
a cycle from the transmit DSP on its north edge and drives the DAC's 632 cell
bits from its south edge. The feedback receiver's two lanes enter on the west
edge and the fabric's AHB-Lite port on the east edge. Inside it are 4 + 2L + 1
SRAM macros, where L is the ``LANES`` value that the block is built with.
``BUILD[3:0]`` reports L.

These notes say what the chip must provide around the block. The behaviour
seen at the ports and registers is given in full in the interface description,
and the reasons in the specification. The figures are those of release 1.5's
routed layout at ``LANES`` = 6. The eight-lane derivative, a layout of its own
at ``LANES`` = 8, has its figures in section Eight-lane derivative. Section
Open items says which of the two is signed off.

Release 1.5 mends three faults of the RTL, which both products share, and
lays both out again from it. It keeps each product's outline, pins and pin
order, and the LEFs are byte for byte those of releases 1.2 and 1.3. Seen
from the chip it changes this:

- A command, a weight or capture access or a shadow write that the core
  takes in the cycle in which a solve ends is refused or gets ERROR, as
  during the selection. ``LEVELS`` holds after a capture that a lane disable
  or a fabric reset ends, and ``LINK[0]`` reads 1 in the cycle in which a
  transfer starts (interface description, Changes).
- Every layer of both layouts is new, as are the clock trees, so the
  insertion delays, the port margins and the hold left for flat timing below
  are new, and the integration SDCs name new reference registers for the
  port budgets.

The chip must therefore take again the GDS, the netlist, the SPEF, the
Liberty models, the SDCs, the per-lane skew report and the idle-power
report of each product. The LEF and the pin order need not be taken again.

Clocks
======

.. list-table::
   :header-rows: 1

   * - port
     - frequency
     - source and relation
   * - ``clk_core``
     - 1.0 GHz
     - RF-DAC clock divided by eight outside the block
   * - ``fbrx_clk0``
     - 500 MHz
     - forwarded by the feedback ADC with lane 0
   * - ``fbrx_clk1``
     - 500 MHz
     - forwarded by the feedback ADC with lane 1
   * - ``hclk``
     - 250 MHz
     - fabric clock, asynchronous to the others

The four clocks are asynchronous to each other in phase, and every crossing is
handled inside the block. The chip's constraints treat them as asynchronous at
the block's pins.

The lane clocks must be frequency-locked to ``clk_core`` (2 GS/s is a quarter
of the DAC rate), and only their phase is free. Each lane writes one word into
its 16-word FIFO every 2 ns and the core pops one every 2 ns. The cadence
starts once both FIFOs hold 8 words. The two lanes must start writing within
four words of each other. At that skew the fuller FIFO peaks at 15 words, one
short of overflow, and the other keeps at least seven between pops. These
figures are estimates (specification, section Sizes and margins), and a larger
start skew can end the cadence with an overflow. Any lasting frequency offset
drifts the fill until the cadence stops with an overflow or underflow error.
In practice the ADC and the DAC clocks must come from the same synthesizer.

Each lane starts writing at the first rising valid after it sees its enable,
and so it does after a core reset, once the fabric has resent its registers.
The feedback receiver must hold valid low for at least three lane-clock
cycles after the core has taken the enable (``LINK`` reads 0). A lane whose
valid stays high never starts.

Codes and drive bits are timed against the ``clk_core`` that the block
receives. The upstream and downstream logic must use that divided clock, or its
phase at the block's pin, and not the undivided DAC clock.

Insertion delay
---------------

The table gives each clock's arrival at its sinks, counted from the clock's
edge at the block's pin behind the ``BUFx2_ASAP7_75t_R`` driver that the
constraints place at every input (the timing models leave that driver out).
The sinks are every register clock pin and the clock pins of all 17 SRAM
macros, which are all ``clk_core`` sinks. Clock gates are part of the trees
and are not sinks. Minimum, mean and maximum are late arrivals, which carry
the block's 5% late derate. The mid mean averages each sink's early and late
arrival, so the symmetric derates cancel. It is the figure that the chip's
trees balance against and that the port budgets count from (section Port
timing).

The figures come from the clock report on the routed layout with the flow
extraction (``make clock-report-signoff``, one session a corner and mode), as
the release sign-off run of commit 918178b, record 023, wrote it into
``views/mce_clock_report.rpt``.
``func`` and ``shift`` gave identical arrivals at every corner. The last
column is sign-off's mean clock arrival, from sign-off's own extraction
(the release sign-off run of commit 918178b, record 023).

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - min (ps)
     - mean (ps)
     - max (ps)
     - mid mean (ps)
     - sign-off mean (ps)
   * - ``clk_core``
     - SS
     - 16,673
     - 281.3
     - 302.2
     - 320.5
     - 276.9
     - 279.1
   * - ``clk_core``
     - TT
     - 16,673
     - 205.5
     - 224.7
     - 243.8
     - 206.7
     - 209.0
   * - ``clk_core``
     - FF
     - 16,673
     - 163.1
     - 181.3
     - 201.6
     - 167.4
     - 169.7
   * - ``fbrx_clk0``
     - SS
     - 452
     - 88.6
     - 90.6
     - 91.8
     - 81.6
     - 81.1
   * - ``fbrx_clk0``
     - TT
     - 452
     - 64.5
     - 66.0
     - 67.3
     - 59.8
     - 59.5
   * - ``fbrx_clk0``
     - FF
     - 452
     - 51.2
     - 52.4
     - 53.9
     - 47.8
     - 47.6
   * - ``fbrx_clk1``
     - SS
     - 452
     - 94.0
     - 95.5
     - 96.6
     - 86.4
     - 86.8
   * - ``fbrx_clk1``
     - TT
     - 452
     - 67.2
     - 69.1
     - 70.2
     - 62.8
     - 63.1
   * - ``fbrx_clk1``
     - FF
     - 452
     - 52.9
     - 55.0
     - 56.3
     - 50.2
     - 50.4
   * - ``hclk``
     - SS
     - 408
     - 146.2
     - 147.9
     - 149.0
     - 134.3
     - 133.8
   * - ``hclk``
     - TT
     - 408
     - 104.1
     - 105.8
     - 107.2
     - 96.7
     - 96.4
   * - ``hclk``
     - FF
     - 408
     - 81.4
     - 83.2
     - 84.9
     - 76.3
     - 76.1

The 17 macro clock pins lie between 290.7 and 317.8 ps late at SS, and the
latest of them is a capture code macro
(``u_capture.u_buffer.g_macro[0].u_code``). The latest ``clk_core`` sinks are
spare flops, at 320.5 ps (``spare_c01r6_dffhqnx1_1``). The ``clk_core`` sinks
include the 166 spare flops (section Spare cells).

Sign-off's mean lies within 2.3 ps of the mid mean for every clock at every
corner, later for ``clk_core`` and ``fbrx_clk1`` and earlier for
``fbrx_clk0`` and ``hclk``.
The two extractions differ. The Liberty models and the written SDCs are built
on the flow extraction, as the clock report is.

Resets
======

``rst_core_n`` resets the core and both lane domains, and ``hresetn`` resets
the fabric domain. Both are active low, may be asserted at any time without a
clock, and are released through synchronizers inside the block. Either may be
released first. A lane clock need not run during ``rst_core_n``.

Each reset must be held low for at least 16 ns. The specification derives the
shortest length that lets the other side of each handshake see the reset
(section Sizes and margins, Reset length), and 16 ns is three times the longer
of the two:

.. list-table::
   :header-rows: 1

   * - reset
     - shortest length derived
     - minimum low time
   * - ``rst_core_n``
     - 5 ns, seen on ``hclk``
     - 16 ns (16 ``clk_core``, 8 lane-clock and 4 ``hclk`` cycles)
   * - ``hresetn``
     - 2 ns, seen on ``clk_core``
     - 16 ns

.. list-table::
   :header-rows: 1

   * - reset alone
     - stops or clears
     - carries on
   * - ``rst_core_n``
     - drive bus all zeros, codes and lane words ignored, both remap tables
       back to the identity map, capture, solve and selection, the pop cadence
       and the alignment, the valid flag of the stored scores, core
       configuration copies
     - fabric registers, which are sent to the core again after release, and
       the contents of the capture buffer and the weight macro
   * - ``hresetn``
     - fabric registers, a transfer in flight
     - decoding, a running solve or selection with the settings that it
       copied at its start

After a fabric reset the fabric sends its reset values to the core. The reset
value of ``CTRL`` disables both lanes, so the pop cadence stops and a capture
in progress ends without done (no error bit is set). After a core reset, and after the lanes
have been disabled and enabled again, software must find D, p and the word
offsets again and write ``ALIGN`` before the next solve.

In ``shift`` mode ``test_mode`` holds every synchronized reset inactive.

AHB behaviour
=============

The block is an AHB-Lite slave with 32-bit accesses only. The register map,
the indirect spaces and the outcome of every collision are in the interface
description, section Registers. Seen from the bus:

- Fabric registers answer with zero wait states.
- A write to a configuration register or to ``COMMAND`` starts a transfer to
  the core. A second such write waits (``hreadyout`` low) while the first is
  in flight.
- A core read (``STATUS``, ``LEVELS``, ``UPDATES``, ``CYCLES``, ``IND_LO``)
  and an ``IND_LO`` write wait until the core acknowledges. Each direction
  passes a two-stage synchronizer and a three-cycle wait, so such an access
  takes about ten ``hclk`` cycles. This is an estimate, and the count depends
  on the phase between the clocks.
- ERROR comes as the usual two-cycle response. It is given for any size other
  than a word, an address that the map does not list, an
  index beyond its space, a core access while the core is in reset or when its
  reset begins, buffer or weight accesses while a capture, solve or selection
  runs, and a shadow-table write while the selector runs.
- A fabric reset during a core access abandons it. A write may already have
  been carried out in the core.

``LINK`` shows whether a transfer is in flight and whether the core is in
reset, so software can wait for the core before a core access.

Pins
====

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - south
     - ``drive_data[631:0]``, ``clk_core`` and ``rst_core_n`` at the centre
   * - north, middle third
     - ``code_data[111:0]``, ``code_valid``
   * - north, east third
     - ``scan_en``, ``test_mode``, ``scan_in[23:0]``, ``scan_out[23:0]``
   * - west, upper half
     - ``fbrx_clk0``, ``fbrx0_data[23:0]``, ``fbrx0_valid``
   * - west, lower half
     - ``fbrx_clk1``, ``fbrx1_data[23:0]``, ``fbrx1_valid``
   * - east
     - ``hclk``, ``hresetn`` and the AHB-Lite signals

Drive bit 8c + s is unit cell c in sample s. Cells 0 to 70 are the thermometer
cells and cell 71 + b carries code bit b, so each cell's eight sample bits sit
side by side. The bits run in order from bit 0 at the west end to bit 631 at
the east end, which puts cell 0 at the west end of the DAC's cell array. Code
bits run west to east in bit order. Each lane's data and valid pins sit beside
its clock pin. The LEF gives every pin's position.

The lane order must match the ADC: lane 0 carries samples 4k and 4k + 1 and
lane 1 carries samples 4k + 2 and 4k + 3, with bits 11:0 the earlier sample.
No setting in the block can correct a different order.

Port timing
===========

Inputs are driven by ``BUFx2_ASAP7_75t_R`` and every output has a 10 fF load.
The Liberty views are to be written without these drivers, so that the chip's
timing adds its own. Setup uncertainty is 3% of each period and hold
uncertainty 8 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - ``func``
     - ``shift``
   * - ``code_data``, ``code_valid``
     - input 0 to 450 ps after ``clk_core``
     - 0 to 2 ns
   * - ``drive_data``
     - output delay 0 to 550 ps against ``clk_core``
     - 0 to 2 ns
   * - lane data and valid
     - input 300 to 900 ps after the lane clock's edge at the pin
     - 0 to 2 ns
   * - AHB-Lite inputs and outputs
     - 0 to 1.6 ns against ``hclk``
     - 0 to 2 ns
   * - scan ports
     - 0 to 20% of the chain's clock period
     - 0 to 2 ns

In ``func`` the code, AHB and scan budgets count from the mean arrival of
the block's clock at its registers, which the Liberty view gives as the clock
pin's insertion delay. The chip balances its tree to that figure (section
Insertion delay). Port registers lie within 5% of the clock period of the
mean, and the clock report finds them at most 9.7 ps from it on
``clk_core`` (``u_decoder.g_segment[1].u_segment.drive[25]``) and 1.9 ps on
``hclk`` (``u_regs.held_delta_q[1]``) at SS. The lane budget counts from the
forwarded clock at the block's pin instead, because the clock travels with the
data. The chip must therefore route each lane's data, valid and clock as a
matched group up to the pins. In ``shift`` every budget counts from the mean
arrival of its clock.

Margins at the ports
--------------------

The tables give the worst setup and hold slack, in ps, of the paths from each
input group and to each output group against the budgets above, with the
block's derates and uncertainty. They come from the clock report on the routed
layout with the flow extraction, which times the port groups in the same
session as the clocks (the release sign-off run of commit 918178b, record
023). A group shows no timed path where that is intended:
``scan_en`` and ``test_mode`` are held by case analysis, the two resets have
a 1 ns maximum delay but no hold relation, and in ``func`` every ``scan_out``
is gated low by ``scan_en``. The report fails on any other group without a
timed path, and on a negative margin.

Mode ``func``:

.. list-table::
   :header-rows: 1

   * - ports
     - count
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - codes (``code_data``, ``code_valid``)
     - 113
     - 94.2
     - 66.4
     - 214.8
     - 36.5
     - 279.9
     - 21.7
   * - lane 0 (``fbrx0_data``, ``fbrx0_valid``)
     - 25
     - 967.6
     - 298.8
     - 1,002.0
     - 289.8
     - 1,016.9
     - 282.3
   * - lane 1 (``fbrx1_data``, ``fbrx1_valid``)
     - 25
     - 973.5
     - 293.6
     - 1,006.6
     - 285.6
     - 1,019.8
     - 278.2
   * - AHB-Lite inputs
     - 52
     - 1,175.7
     - 53.2
     - 1,552.9
     - 32.6
     - 1,759.8
     - 18.6
   * - ``scan_in``
     - 24
     - 379.0
     - 64.8
     - 497.5
     - 37.5
     - 558.4
     - 21.1
   * - ``scan_en``, ``test_mode``
     - 2
     - no timed path
     - no timed path
     - no timed path
     - no timed path
     - no timed path
     - no timed path
   * - ``rst_core_n``, ``hresetn``
     - 2
     - 790.0
     - no timed path
     - 856.2
     - no timed path
     - 892.6
     - no timed path
   * - ``drive_data``
     - 632
     - 163.0
     - 85.4
     - 246.8
     - 52.8
     - 296.3
     - 33.9
   * - AHB-Lite outputs
     - 34
     - 2,013.1
     - 136.8
     - 2,106.0
     - 87.6
     - 2,158.5
     - 59.2
   * - ``scan_out``
     - 24
     - no timed path
     - no timed path
     - no timed path
     - no timed path
     - no timed path
     - no timed path

Mode ``shift``:

.. list-table::
   :header-rows: 1

   * - ports
     - count
     - SS setup
     - SS hold
     - TT setup
     - TT hold
     - FF setup
     - FF hold
   * - codes (``code_data``, ``code_valid``)
     - 113
     - 7,274.2
     - 66.4
     - 7,394.8
     - 36.5
     - 7,459.9
     - 21.7
   * - lane 0 (``fbrx0_data``, ``fbrx0_valid``)
     - 25
     - 7,535.9
     - 72.4
     - 7,594.9
     - 44.4
     - 7,623.2
     - 26.6
   * - lane 1 (``fbrx1_data``, ``fbrx1_valid``)
     - 25
     - 7,538.7
     - 70.5
     - 7,597.3
     - 42.3
     - 7,624.5
     - 24.0
   * - AHB-Lite inputs
     - 52
     - 6,595.7
     - 53.4
     - 6,972.9
     - 32.8
     - 7,179.8
     - 18.7
   * - ``scan_in``
     - 24
     - 7,309.0
     - 64.8
     - 7,427.5
     - 37.5
     - 7,488.4
     - 21.1
   * - ``scan_en``, ``test_mode``
     - 2
     - no timed path
     - no timed path
     - no timed path
     - no timed path
     - no timed path
     - no timed path
   * - ``rst_core_n``, ``hresetn``
     - 2
     - 790.0
     - no timed path
     - 856.2
     - no timed path
     - 892.6
     - no timed path
   * - ``drive_data``
     - 632
     - 7,443.0
     - 85.4
     - 7,526.8
     - 52.8
     - 7,576.3
     - 33.9
   * - AHB-Lite outputs
     - 34
     - 7,433.1
     - 136.8
     - 7,526.0
     - 87.6
     - 7,578.5
     - 59.2
   * - ``scan_out``
     - 24
     - 7,085.4
     - 184.7
     - 7,285.0
     - 126.4
     - 7,384.9
     - 90.8

The tightest setup margin is on ``code_valid`` into the enable of the decoder's
datapath clock gate (94.2 ps at SS), and the tightest on the drive bus is
``drive_data[490]`` (163.0 ps at SS). The smallest hold margins are at FF: the
AHB-Lite inputs 18.6 ps in ``func`` and 18.7 ps in ``shift``, ``scan_in``
21.1 ps, the codes 21.7 ps and ``drive_data`` 33.9 ps in both modes, and the
lane inputs 24.0 ps in ``shift``, whose budget counts from the lane clock's
mean arrival rather than its pin.

Hold left for flat chip timing
------------------------------

Block-internal hold has been seen 4 to 6 ps worse when a block is timed flat in
the chip than when it is timed alone with this kit. That was not measured on
this block. The block's worst internal hold is 14.1 ps at FF, the same in
``func`` and ``shift`` (the release sign-off run of commit 918178b, record 023).
The worst hold path of each clock at FF is:

.. list-table::
   :header-rows: 1

   * - hold slack (ps)
     - clock
     - startpoint
     - endpoint
   * - 14.1
     - ``clk_core``
     - ``u_solver.g_lane[1].u_lane.wdata_q[29]``
     - ``u_solver.g_lane[1].u_lane.u_bank_a.u_ram``
   * - 18.5
     - ``hclk``
     - ``u_regs.gain_q[7]``
     - ``u_regs.held_offset_q[6]``
   * - 19.1
     - ``fbrx_clk1``
     - ``u_lane1.capture_word[17]``
     - ``u_lane1.capture_word[24]``
   * - 20.4
     - ``fbrx_clk0``
     - ``u_lane0.u_fifo.storage[41]``
     - ``u_lane0.u_fifo.storage[8]``

The ``clk_core`` path ends at the data pin ``wd_in[29]`` of a solver lane
macro, so its slack rests on the fakeram views and is an estimate (section
Timing models).
Flat chip timing therefore leaves 8.1 to 10.1 ps of hold margin inside the
block. The port hold margins above are larger, and the chip's own paths to
and from the ports replace the budgets that they are measured against.

Scan
====

There are two modes. ``func`` has ``scan_en`` and ``test_mode`` at 0.
``shift`` has both at 1 and every clock at 10 ns (100 MHz). In ``shift``
``scan_en`` opens every clock gate and ``test_mode`` holds every synchronized
reset inactive.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - use
   * - ``scan_en``
     - in
     - 1 shifts every chain and opens every clock gate
   * - ``test_mode``
     - in
     - 1 holds the synchronized resets inactive
   * - ``scan_in[23:0]``
     - in
     - chain k starts at ``scan_in[k]``
   * - ``scan_out[23:0]``
     - out
     - chain k ends at ``scan_out[k]``, low while ``scan_en`` is 0

The ports sit in the east third of the north edge. The block has 24 chains,
each in one clock domain and none longer than 1,000 flops. The chains were
stitched by location after placement, and the scan chain table that the flow
writes into the run records gives each chain's ends:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops in each
   * - 0 to 19
     - ``clk_core``
     - 784
   * - 20
     - ``clk_core``
     - 780
   * - 21
     - ``hclk``
     - 402
   * - 22
     - ``fbrx_clk0``
     - 425
   * - 23
     - ``fbrx_clk1``
     - 425

That is 17,712 scan flops, 16,460 of them on ``clk_core``. A chain may invert
its data, since the kit's scan flop has only an inverting output. Each chain
reaches its port through an AND gate with ``scan_en``, so every ``scan_out``
bit is low in ``func``. Synchronizer flops, the lanes' asynchronously reset
flops and the spare flops (section Spare cells) are not on any chain.

The two lane chains are clocked from the lane clock pins, so the chip must
drive ``fbrx_clk0`` and ``fbrx_clk1`` from the scan clock in ``shift``. The
scan ports' budgets are in section Port timing, and their margins at every
corner in section Margins at the ports.

Power
=====

The block uses M1 to M7 for signals. Its grid has M1 and M2 rails, straps on
M5, M6 and M7, and an M8 and M9 mesh. The LEF blocks M1 to M9 over the whole
die, so no chip signal crosses the block.

The supply pins are the M9 straps, 14 for each rail, 1.6 um wide and running
from y = 2.151 to 153.369 um. The straps of one rail repeat every 21.6 um and
the two rails alternate every 10.8 um:

.. list-table::
   :header-rows: 1

   * - pin
     - M9 straps, left edge (um)
   * - ``VDD``
     - x = 17.56 + 21.6k, k = 0 to 13 (the last at 298.36)
   * - ``VSS``
     - x = 6.76 + 21.6k, k = 0 to 13 (the last at 287.56)

Static IR drop
--------------

The limit of 2.5% per rail is the block's own share of the drop. Sign-off
measures it at 0.70 V with its sources on the M9 straps (its IR run lists all
14 straps of each rail), so the chip must connect to every strap of both
rails along its length. The chip grid's own drop up to the straps adds to the
block's and must fit in the chip's share of its total budget.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - average drop
     - worst point
   * - ``VDD``
     - 9.66 mV, 1.38%
     - 2.70 mV
     - supply pin of the weight macro (``u_solver.u_weights``) at x = 167.0,
       y = 49.7 um, in the central channel at the level of the lower row
   * - ``VSS``
     - 9.71 mV, 1.39%
     - 2.51 mV
     - supply pin of the weight macro at x = 167.0, y = 49.3 um

These are from the release sign-off run of commit 918178b, record 023. Among
the standard cells the worst drop is 7.1 mV on ``VDD`` and 9.1 mV on ``VSS``,
both at the code input port buffers under the north edge (x = 194.6 um, and
y = 152.6 um on ``VDD`` and 152.8 um on ``VSS``).

The IR run takes each instance's power from sign-off's power analysis of the
bench's ``workload`` run on the final netlist (``func`` at TT): 136.9 mW in
all, 96.1 mW of it in the 17 macros and 40.8 mW in the standard cells. The macro power rests on the fakeram views, which are
typical-only, so both worst points and most of the current are estimates.
Power and IR drop were analysed at ``LANES`` = 6 only.

The project's idle-power check measures the idle standard-cell power on the
bench's ``idle`` run at 2.82 mW, 6.7% of the 42.20 mW under full load, from
three 20 us slices of the solve (the release sign-off run of commit 918178b,
record 023). The spare flops on the
``clk_core`` leaves are part of both figures.

Lane count
==========

The block is built with ``LANES`` = 6, and ``BUILD[3:0]`` reads 6. The
top-level bench also passes at ``LANES`` = 9 (records 013 and 016). The
eight-lane derivative is built and signed off as a product of its own
(section Eight-lane derivative). Another value
changes the macro count, the cell count, the update time and the outline, so
every view must be built again. The ports stay the same.

.. list-table::
   :header-rows: 1

   * - L
     - macros
     - macro area (um2)
     - synthesized cells
     - cycles an update (limit)
     - solve (ms)
   * - 6
     - 17
     - 11,597.0
     - 81,608
     - 526 (693)
     - 1.08
   * - 7
     - 19
     - 13,001.5
     - 89,345
     - 464 (594)
     - 0.95
   * - 8
     - 21
     - 14,406.0
     - 93,802
     - 417 (520)
     - 0.85
   * - 9
     - 23
     - 15,810.4
     - 98,698
     - 381 (462)
     - 0.78

The block holds 4 + 2L + 1 macros: four for the capture buffer, a ping-pong
pair for each solver lane and one for the weights. Their areas follow from the
kit's fakeram sizes (specification, section Sizes and margins). At L = 6 the
cell count is that of sign-off's synthesis. The counts at L = 7 to 9 come from
synthesis at SS before the control units were committed, which moved L = 6
from 83,357 to 81,513 cells (run record on synthesis by lane count), so they
are estimates. The update cycles were measured on the RTL over a full
2,048-pair solve, by the top-level bench's ``workload`` run at L = 6 and by the
solver's own bench at the other counts. The limit is 520 x 8 / L cycles.

The outline was derived only for L = 6, from the synthesized netlist at 54%
utilization of a 2:1 core. Another L needs the same derivation. The
specification's outlines from the planned cell counts (cores of 277 x 138,
290 x 145 and 303 x 151 um at L = 7, 8 and 9) are estimates and too small,
since at L = 6 the planned 262 x 131 um core became 306.72 x 151.20 um once
the synthesized netlist was known. Timing, power, IR drop and the scan chains
were measured at L = 6 only.

Spare cells
===========

The layout holds 83 clusters of spare gates, 2,407 cells and 1.7% of the
standard-cell area, so that a logic change can be made in metal alone
(specification, sections Spare cells and Metal-only changes). Every point of
the rows is within 25 um of a free spare of each kind. The spare inputs are
tied low and their outputs are unconnected. The 166 spare flops hang on
``clk_core`` leaf nets with their data tied, so they add clock load and a
little clock power, and join no scan chain. The spares are untestable faults
for the chip's test patterns.

Hand-off views
==============

``make views`` writes the hand-off views into ``build/views/`` from the routed
database, its extraction and the final DEF, and checks them against that DEF.
Each view is rebuilt only when its inputs change in content. ``make signoff``
builds them too.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - use
   * - ``mce.gds``
     - the routed block merged with the kit's cell layouts, the fakeram
       macros as empty cells
     - the chip's GDS merge
   * - ``mce.lef``
     - abstract with every pin, the M9 supply straps, and every layer that
       the block uses (M1 to M9 and the threshold implants) blocked over the
       whole die
     - floorplan and routing of the chip
   * - ``mce.v``
     - the final netlist with scan stitched, without taps, fill and decap
       cells
     - the chip's netlist and gate-level simulation
   * - ``mce.spef``
     - the flow's extraction of the routed block
     - flat timing of the chip
   * - ``mce_func.sdc``, ``mce_shift.sdc``
     - the block's constraints for each mode, resolved on the routed design
     - timing the block alone or flat in the chip
   * - ``mce_func_SS.lib``, ``mce_func_TT.lib``, ``mce_func_FF.lib``
     - timing model of the block in ``func``
     - chip timing with the block as one cell
   * - ``mce_shift_SS.lib``, ``mce_shift_TT.lib``, ``mce_shift_FF.lib``
     - timing model of the block in ``shift``
     - chip timing of the scan shift
   * - ``mce_pins.csv``
     - every port with its direction, edge, layer and position
     - the chip's pin plan
   * - ``mce_clock_report.rpt``
     - per-lane skew report, written by the clock report at SS, TT and FF in
       ``func`` and ``shift``: each clock's insertion delay and skew over its
       sinks, the lane trees and capture spread, and the port margins
     - clock balancing and port timing of the chip
   * - ``mce_idle_power.txt``
     - idle-power report: power at TT with the routed parasitics for the
       bench's ``workload`` and ``idle`` runs on the final netlist, and idle
       standard-cell power as a share of the full load's
     - the chip's power budget

The two reports are copied from their checks (``make clock-report-signoff``
and ``make check-idle-power``), which run again only when their inputs
change in content. The LEF and the SDCs carry neither of the writer's two
leading comment lines, which name its version and its library files.

The idle-gate check (``make check-idle-gates``) writes a third report,
``build/checks/idle-power/idle-gates.txt``, which is not among the views. It
gives each clock gate's output and each macro's enable over the bench's idle
window on the final netlist, and every one must stay low.

Committed views
---------------

The small views that the chip team reads first are committed in the folder
``views/`` of the repository: ``mce.lef``, ``mce_func.sdc``,
``mce_shift.sdc``, ``mce_pins.csv``, ``mce_clock_report.rpt`` and
``mce_idle_power.txt``. ``make views-commit`` writes them there from
``build/views/``. Sign-off compares the committed LEF, SDCs and pin order with
those just built, and the view check (``scripts/check_views.py``) runs on the
committed views as well as on the built ones.

The Liberty models, the GDS, the netlist and the SPEF are built and not
committed. The release section of the project overview gives each one's size
and sha256. The GDS is written without dates, so two builds of one layout give
the same sha256.

Timing models
-------------

Each model is written in a session of its own with only its corner loaded,
the extraction read and every clock propagated. With several corners loaded,
the fast model would take the slow corner's figures. The constraints are a
copy of the mode's own without ``set_driving_cell``, so no arc holds the
``BUFx2_ASAP7_75t_R`` that the block assumes at its inputs and the chip's
timing adds its own driver.

.. list-table::
   :header-rows: 1

   * - model
     - library corner
   * - ``mce_func_SS.lib``, ``mce_shift_SS.lib``
     - SS, 0.63 V, 100 C
   * - ``mce_func_TT.lib``, ``mce_shift_TT.lib``
     - TT, 0.70 V, 25 C
   * - ``mce_func_FF.lib``, ``mce_shift_FF.lib``
     - FF, 0.77 V, 0 C

Every corner reads the same extraction, because the platform has one set of
RC rules, and the fakeram macros have a single view that serves every corner.
Figures that rest on them are estimates, the macro paths most of all.

Each clock pin carries its insertion delay as the clock tree path, which is
the figure that the chip balances its tree to (section Insertion delay). The
block's derates are in the models' setup and hold checks but not in the
insertion delays or the clock-to-output arcs, so the chip's own derates apply
to those. Clock uncertainty is the chip's to add.

Some ports carry no arc in a mode:

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - reason
   * - ``haddr[1:0]``
     - both
     - accesses are words, so the two low address bits are not decoded
   * - ``htrans[0]``
     - both
     - SEQ and NONSEQ are treated alike
   * - ``scan_en``, ``test_mode``
     - both
     - held by case analysis
   * - ``scan_out[23:0]``
     - ``func``
     - each chain end is gated by ``scan_en``, so the ports stay low

Constraints
-----------

Each SDC is written after the mode's own constraints are read on the routed
design with SS, TT and FF loaded. The budgets that count from the mean clock
arrival then name the register clock pin nearest that mean at all three
corners (``-reference_pin``), and the file needs none of the sign-off
procedures. Because that register is chosen at the three corners together, a
budget can sit a few picoseconds from the mode's own constraints at one
corner alone. The driving cells name no library, so each corner takes
``BUFx2_ASAP7_75t_R`` from its own.

Pin order
---------

``mce_pins.csv`` lists every port once, counter-clockwise from the south-west
corner: the south edge from west to east, the east edge from south to north,
the north edge from east to west and the west edge from north to south. VDD
and VSS come last, because their M9 straps cover the block. The LEF gives the
straps' positions.

.. list-table::
   :header-rows: 1

   * - column
     - contents
   * - ``order``
     - place in the edge order, from 1
   * - ``name``
     - port name, one bit a row
   * - ``direction``
     - ``input``, ``output`` or ``inout``
   * - ``side``
     - ``south``, ``east``, ``north``, ``west``, or ``top`` for the supplies
   * - ``layer``
     - pin layer (M4 on the east and west edges, M5 on the south and north
       edges)
   * - ``position_um``
     - centre of the pin along its edge in microns, in x on the south and
       north edges and in y on the east and west edges

Eight-lane derivative (mce8)
============================

The derivative is the block built with ``LANES`` = 8: 21 SRAM macros, the
same top module ``mce``, the same ports, port names, clocks, modes and
budgets, and the same RTL. ``BUILD[3:0]`` reads 8 and an update takes 418 cycles against 526
at L = 6. It is a layout of its own, so none of the six-lane block's views
serve it. The figures below are those of the release sign-off run of commit
918178b, record 023, which gave SIGNOFF PASS.

What differs from the six-lane block
------------------------------------

- Outline: 336.96 x 168.48 um (56,771 um2) against 311.04 x 155.52 um. The
  core is 332.64 x 164.16 um with the same 2.16 um margins.
- Pins stay on the same edges in the same order, at other places, and the
  pin order file is the derivative's own (``views/mce8/mce_pins.csv``). The
  table gives the span of each group along its edge, from the die's south-west
  corner.
- The clock insertion, the port margins, the hold left for flat timing and
  the IR points below are the derivative's own.
- 24 scan chains on the same ports, of at most 862 flops, and 100 spare
  clusters (2,900 cells).
- Workload power at TT is 164.7 mW, of which 117.8 mW is the macros'
  (estimate), against 136.9 and 96.1 mW.

.. list-table::
   :header-rows: 1

   * - group
     - edge
     - from (um)
     - to (um)
   * - ``drive_data[631:0]``, bit 0 at the west end
     - south
     - 4.24
     - 332.70
   * - ``clk_core``, ``rst_core_n``
     - south
     - 167.96
     - 168.97
   * - ``code_data[111:0]``, ``code_valid``
     - north
     - 180.78
     - 210.54
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - north
     - 229.69
     - 331.93
   * - feedback lane 0, with ``fbrx_clk0`` in the middle
     - west
     - 120.35
     - 132.35
   * - feedback lane 1, with ``fbrx_clk1`` in the middle
     - west
     - 36.11
     - 48.11
   * - AHB-Lite
     - east
     - 42.49
     - 126.01

Views
-----

``make PRODUCT=mce8 views`` writes the derivative's views into
``build/mce8/views/`` under the same file names. The LEF, both SDCs, the pin
order, the per-lane skew report and the idle-power report are committed in
``views/mce8/``. The SDCs name the derivative's own reference registers.

Insertion delay
---------------

From the derivative's clock report on its routed layout with the flow
extraction (``views/mce8/mce_clock_report.rpt``), late arrivals in ps.
``func`` and ``shift`` gave identical arrivals. The last column is sign-off's
mean clock arrival on its own extraction.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - sinks
     - min
     - mean
     - max
     - mid mean
     - sign-off mean
   * - ``clk_core``
     - SS
     - 18,337
     - 277.4
     - 296.6
     - 312.2
     - 271.5
     - 272.8
   * - ``clk_core``
     - TT
     - 18,337
     - 204.4
     - 220.9
     - 230.7
     - 203.1
     - 204.6
   * - ``clk_core``
     - FF
     - 18,337
     - 162.8
     - 178.7
     - 189.9
     - 164.9
     - 166.6
   * - ``fbrx_clk0``
     - SS
     - 452
     - 103.5
     - 105.0
     - 106.1
     - 96.1
     - 95.7
   * - ``fbrx_clk1``
     - SS
     - 452
     - 106.3
     - 107.5
     - 109.0
     - 98.4
     - 97.9
   * - ``hclk``
     - SS
     - 408
     - 149.0
     - 151.4
     - 153.3
     - 137.7
     - 137.2

The 21 macro clock pins lie between 291.7 and 303.8 ps late at SS. The
latest ``clk_core`` sinks at SS are spare flops, at 312.2 ps
(``spare_c00r7_dffhqnx1_1``), and the skew at SS is 34.8 ps (sign-off
29.9 ps). The lane trees' capture spread is at most 3.6 ps.

Port margins
------------

Worst slack of the paths from or to each group in ``func``, with the
constraints' budgets, from the same report:

.. list-table::
   :header-rows: 1

   * - group
     - setup at SS (ps)
     - hold at SS (ps)
     - hold at FF (ps)
   * - codes
     - 125.4
     - 68.4
     - 28.3
   * - feedback lanes 0 and 1
     - 981.3
     - 282.3
     - 273.4
   * - AHB-Lite inputs
     - 1,295.7
     - 58.7
     - 21.2
   * - drive bus
     - 121.7
     - 97.3
     - 39.5
   * - AHB-Lite outputs
     - 1,955.1
     - 140.7
     - 61.3

Hold left for flat chip timing and IR drop
------------------------------------------

The worst hold slack inside the derivative is 12.7 ps at FF, in both modes
(``u_capture.busy`` to ``u_solver.g_lane[1].u_lane.u_multiplier.product[20]``),
which leaves 6.7 to 8.7 ps after the 4 to 6 ps that flat timing may take, as
under Hold left for flat chip timing.

Static IR drop, with the 117.8 mW of macro power from sign-off's power
analysis counted (5.6 to 5.8 mW for each of 20 macros and 4.9 mW for the
weight macro), is 1.46% on VDD and 1.26% on VSS, both at the weight macro's
supply pins (x = 207.1 um, y = 49.7 um on VDD and 49.3 um on VSS), against
2.5% per rail. The grid, straps and supply pins are those of the six-lane
block on the same pitches.

Open items
==========

Sign-off gives SIGNOFF OPEN on the six-lane layout: every check passes but
the mutant bar, so the six-lane block is not signed off (the release sign-off
run of commit 918178b, record 023).
The eight-lane derivative's run of the same commit gives SIGNOFF PASS, and
the items below that are not about the six-lane block's mutants hold for it
too. These items stay open:

- The mutant bar. The benches catch 25 of 30 drawn mutants (83.3%) against
  85%, and 17 of 20 in control logic (85%, against 70%). Two survivors change
  only power (the capture buffer's host access held on, a lane clock gate's
  test pin held at 1). The project's idle-gate check stands in for them,
  since it shows the idle state that both break. The other three change no
  port, as the review record traces (DR-48 to DR-50). The check's proofs of
  all five end on their CPU limit (records 013, 014, 022 and 023).
- The fakeram macros have typical-only views, one for every corner. Every
  figure that touches them is an estimate: the macro setup and hold paths,
  the 96.1 mW of macro power, and the IR drop, whose worst points are macro
  supply pins.
- The idle-power check samples three 20 us slices in the first 240 us of the
  1.09 ms solve. Slices at 237, 600 and 964 us, run by hand outside the check,
  gave standard-cell power within 1.4% of the judged figure and an idle share
  of 6.7% each (record 013), but each slice still covers only 20 us. The
  idle-gate check likewise reads one 20 us idle window.
- The feedback ADC must confirm the lane sample order: lane 0 carries samples
  4k and 4k + 1, lane 1 carries 4k + 2 and 4k + 3, bits 11:0 the earlier one
  (section Pins). No setting in the block corrects another order.
- The hold margin for flat chip timing rests on a loss of 4 to 6 ps that was
  not measured on this block (section Hold left for flat chip timing).
- The LEF has no antenna figures and has not been placed in a chip
  floorplan (run record on the hand-off views).
- The kit gives no antenna rules, so the block's nets were checked for
  antennas by the flow alone. The chip's scan patterns must be made for each
  product's final netlist, with the spares as untestable faults.
