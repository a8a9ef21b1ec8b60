=========================================
Placement at LANES 6: the table read port
=========================================

The first placement at LANES 6 (RTL of commit 5dd03be, synthesized and placed
by ``make ci`` at 23:28) missed the placement bar of -50 ps on clk_core. All
15 failing endpoints were the decoder's table read register:

.. code-block:: text

   setup clk_core     worst    -67.1 ps tns     -547.7 ps endpoints 34621
   unit u_decoder        worst    -67.1 ps failing endpoints 15
   UNIT u_decoder worst slack -67.09 ps at u_decoder.read_shadow[0]$_DFF_P_/D

Diagnosis
=========

The read index left the core control, crossed the 335 um south band to all
eight segments, selected one of nine entries there and came back through an
eight-way OR to one register, in one cycle. The logic alone was about 700 ps
before any wire. It only serves the indirect table reads of the register
block, which wait for the core's acknowledge anyway.

Fix
===

Commit dafb430 registers the index in each segment and the selected entry
before it leaves the segment. A table read now returns in cycle t + 3, and
the core control waits one more cycle for it. The AHB access takes two more
core cycles, which is invisible behind the handshake.

.. list-table::
   :header-rows: 1

   * - run
     - clk_core WNS
     - TNS
     - failing endpoints
     - worst unit
   * - 5dd03be, before
     - -67.1 ps
     - -547.7 ps
     - 15
     - u_decoder
   * - f0a5cec, after
     - -5.7 ps
     - -35.0 ps
     - 16
     - solver lanes (lane multiplier partial products)

Both figures are placement estimates with ideal clocks, at SS with 5% OCV
and 10% on the fakeram macros. The remaining misses are the lane
multipliers' first stage, which the clock tree stage's repair closes
(record 007).
