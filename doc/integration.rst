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
and the reasons in the specification.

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
of the DAC rate), and only their phase is free. The core pops each lane FIFO on
a fixed cadence, so any lasting frequency offset drifts the fill until the
cadence stops with an overflow or underflow error. In practice the ADC and the
DAC clocks must come from the same synthesizer.

Codes and drive bits are timed against the ``clk_core`` that the block
receives. The upstream and downstream logic must use that divided clock, or its
phase at the block's pin, and not the undivided DAC clock.

Resets
======

``rst_core_n`` resets the core and both lane domains, and ``hresetn`` resets
the fabric domain. Both are active low, may be asserted at any time without a
clock, and are released through synchronizers inside the block. Either may be
released first. Each must be held low for at least 16 ns (derived in the
specification, section Sizes and margins). A lane clock need not run during
``rst_core_n``.

.. list-table::
   :header-rows: 1

   * - reset alone
     - stops or clears
     - carries on
   * - ``rst_core_n``
     - drive bus all zeros, codes and lane words ignored, both remap tables
       back to the identity map, capture, solve and selection, the pop cadence
       and the alignment, stored scores, core configuration copies
     - fabric registers, which are sent to the core again after release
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
  than a word, an index beyond its space, a core access while the core is in
  reset or when its reset begins, buffer or weight accesses while a capture,
  solve or selection runs, and a shadow-table write while the selector runs.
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
timing adds its own. Setup uncertainty is 3% of each period and hold uncertainty 8 ps.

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

In ``func`` the code and AHB budgets count from the mean arrival of the
block's clock at its registers, which the Liberty view gives as the clock pin's
insertion delay. The chip balances its tree to that figure. Port registers lie
within 50 ps of the mean. The lane budget counts from the forwarded clock at
the block's pin instead, because the clock travels with the data. The chip
must therefore route each lane's data, valid and clock as a matched group up
to the pins.

Scan
====

There are two modes. ``func`` has ``scan_en`` and ``test_mode`` at 0.
``shift`` has both at 1 and every clock at 10 ns (100 MHz). In ``shift``
``scan_en`` opens every clock gate.

The block has 24 chains, each in one clock domain and none longer than 1,000
flops:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
   * - 21 (chains 0 to 20)
     - ``clk_core``
   * - 1 (chain 21)
     - ``hclk``
   * - 1 (chain 22)
     - ``fbrx_clk0``
   * - 1 (chain 23)
     - ``fbrx_clk1``

Chain k runs from ``scan_in[k]`` to ``scan_out[k]``. The chains are stitched
by location after placement, and a table written by the flow in runs/ gives
each chain's domain and length. A chain may invert its data, since the kit's
scan flop has only an inverting output. Each chain reaches its port through an
AND gate with ``scan_en``, so every ``scan_out`` bit is low in ``func``.
Synchronizer flops and the lanes' asynchronously reset flops are not on any
chain.

The two lane chains are clocked from the lane clock pins, so the chip must
drive ``fbrx_clk0`` and ``fbrx_clk1`` from the scan clock in ``shift``.

Power
=====

The block uses M1 to M7 for signals. Its grid has M1 and M2 rails, M5 and M6
straps, and an M8 and M9 mesh. The M9 straps are the ``VDD`` and ``VSS`` pins,
and the LEF gives their positions. Chip signals must not cross the block on M8
or M9.

The static IR drop limit of 2.5% per rail is the block's own share. It is
measured with ideal sources on a 20 um grid over the M9 straps, so the chip
must connect to the straps at least that densely. The chip grid's own drop up
to the straps adds to the block's, and must fit in the chip's share of its
total budget.

The IR analysis counts 3 mW for each 256 x 64 macro and 2 mW for the
128 x 64:

.. list-table::
   :header-rows: 1

   * - L
     - macros
     - macro power (mW)
   * - 6
     - 17
     - 50
   * - 7
     - 19
     - 56
   * - 8
     - 21
     - 62
   * - 9
     - 23
     - 68

The standard-cell power comes from the bench's workload run on the final
netlist, and the idle power from its idle run.

Hand-off views
==============

``make views`` writes the hand-off views into ``build/views/`` from the routed
database, its extraction and the final DEF, and checks them against that DEF.
A view is written again only when its inputs change in content.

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
   * - ``mce_shift_SS.lib``, ``mce_shift_FF.lib``
     - timing model of the block in ``shift``
     - chip timing of the scan shift
   * - ``mce_pins.csv``
     - every port with its direction, edge, layer and position
     - the chip's pin plan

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
   * - ``mce_func_TT.lib``
     - TT, 0.70 V, 25 C
   * - ``mce_func_FF.lib``, ``mce_shift_FF.lib``
     - FF, 0.77 V, 0 C

Every corner reads the same extraction, because the platform has one set of
RC rules, and the fakeram macros have a single view that serves every corner.
Figures that rest on them are estimates, the macro paths most of all.

Each clock pin carries its insertion delay as the clock tree path, which is
the figure that the chip balances its tree to (section Port timing). The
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

Two reports go with the views. ``make views`` writes neither of them, and
``make signoff`` writes both.

.. list-table::
   :header-rows: 1

   * - report
     - written by
     - contents
   * - ``build/flow/clocks/clock_report.rpt``
     - ``make clock-report-signoff``
     - per-lane skew report: each clock's insertion delay and skew over its
       sinks, and for each lane the insertion from its clock pin and the
       spread of data-minus-clock arrivals at its 25 capture flops, at SS,
       TT and FF in ``func`` and ``shift``
   * - ``build/checks/idle-power/report.txt``
     - ``make check-idle-power``
     - idle-power report: power at TT with the routed parasitics, for the
       activity of the bench's ``workload`` and ``idle`` runs on the final
       netlist, and idle standard-cell power as a share of the full load's
   * - ``build/checks/idle-power/idle-gates.txt``
     - ``make check-idle-gates``
     - each clock gate's output and each macro's enable over the bench's idle
       window on the final netlist, from the idle-power check's activity; every
       one must stay low
