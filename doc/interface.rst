=======================
Shimonite-MCE interface
=======================

Ports
=====

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - side
     - clock
     - function
   * - ``clk_core``
     - in
     - south, centre
     -
     - core clock, 1.0 GHz
   * - ``rst_core_n``
     - in
     - south, centre
     - async
     - core and lane reset, active low
   * - ``code_data[111:0]``
     - in
     - north, middle third
     - ``clk_core``
     - eight codes; sample s in bits 14s + 13 to 14s, s = 0 first in time
   * - ``code_valid``
     - in
     - north, middle third
     - ``clk_core``
     - 0 = muted cycle
   * - ``drive_data[631:0]``
     - out
     - south
     - ``clk_core``
     - bit 8c + s is unit cell c in sample s; bit 0 at the west end
   * - ``fbrx_clk0``, ``fbrx_clk1``
     - in
     - west
     -
     - forwarded lane clocks, 500 MHz
   * - ``fbrx0_data[23:0]``, ``fbrx0_valid``
     - in
     - west, upper half
     - ``fbrx_clk0``
     - lane 0: samples 4k (bits 11:0) and 4k + 1 (bits 23:12)
   * - ``fbrx1_data[23:0]``, ``fbrx1_valid``
     - in
     - west, lower half
     - ``fbrx_clk1``
     - lane 1: samples 4k + 2 (bits 11:0) and 4k + 3 (bits 23:12)
   * - ``hclk``, ``hresetn``
     - in
     - east
     -
     - fabric clock (250 MHz) and reset
   * - ``hsel``, ``haddr[11:0]``, ``htrans[1:0]``, ``hwrite``,
       ``hsize[2:0]``, ``hwdata[31:0]``, ``hready``
     - in
     - east
     - ``hclk``
     - AHB-Lite slave inputs
   * - ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - out
     - east
     - ``hclk``
     - AHB-Lite slave outputs
   * - ``scan_en``, ``test_mode``, ``scan_in[23:0]``
     - in
     - north, east third
     - per chain
     - scan controls and chain inputs
   * - ``scan_out[23:0]``
     - out
     - north, east third
     - per chain
     - chain outputs, low in ``func`` (tied low in the RTL until the chains are stitched)

Pin order: drive bits run from bit 0 at the west end to bit 631 at the east
end of the south edge. Code bits run west to east in bit order. Lane 0 pins sit
in the upper half of the west edge, lane 1 in the lower half, each lane's data
and valid pins beside its clock pin.

Lane 0 starts writing at the first rising ``fbrx0_valid`` after it sees its
enable (``CTRL[0]``), and lane 1 likewise with ``fbrx1_valid`` and
``CTRL[1]``. This holds also after a core reset, when the fabric sends its
registers again. The feedback receiver must hold valid low for at least three
lane-clock cycles after the core has taken the enable (``LINK`` reads 0). A
lane whose valid stays high never starts.

Timing budgets (``func``): codes arrive 0 to 450 ps after the core clock; the
drive bus must be valid 450 ps after it, since the outside takes 550 ps of the
cycle (output delay 550 ps); lane data is valid from 900 ps after
a lane-clock rising edge to 300 ps after the next; AHB inputs and outputs have
1.6 ns of the ``hclk`` period outside the block.

Registers
=========

Byte addresses on ``haddr[11:0]``. Only 32-bit accesses (``hsize = 2``) are
accepted; any other size gets an ERROR response. A read or a write of an
address that is not listed also gets an ERROR response and changes nothing
(see Unlisted addresses). Bits 1:0 of the address are not decoded. In every
register, bits outside the listed fields read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``BUILD``
     - RO
     - see fields
     - [3:0] LANES, [15:8] redundant cells (8), [23:16] unit cells (71),
       [31:24] 0x4D
   * - 0x004
     - ``CTRL``
     - RW
     - 0
     - [0] lane 0 enable, [1] lane 1 enable, [2] pause solver and selector
   * - 0x008
     - ``GAIN``
     - RW
     - 0x000100
     - [23:0] gain G, unsigned
   * - 0x00C
     - ``OFFSET``
     - RW
     - 0
     - [31:0] offset O (unit cells, 16 fractional bits)
   * - 0x010
     - ``FORGET``
     - RW
     - 8
     - [3:0] m; a value below 8 is stored as 8
   * - 0x014
     - ``DELTA``
     - RW
     - 0x10000000
     - [30:0] δ (28 fractional bits)
   * - 0x018
     - ``ALIGN``
     - RW
     - 0
     - [5:0] D, [11:8] p, [17:16] lane 0 word offset, [19:18] lane 1 word
       offset
   * - 0x01C
     - ``COMMAND``
     - WO
     - 0
     - write 1 to act: [0] capture start, [1] solve start, [2] swap request,
       [3] swap at once (with [2]; 0 = at the next muted cycle), [4] discard
       capture, [5] clear errors
   * - 0x020
     - ``LINK``
     - RO
     - 0
     - [0] transfer in flight, [1] core in reset
   * - 0x030
     - ``IND_ADDR``
     - RW
     - 0
     - [10:0] index, [14:12] space, [16] auto-increment
   * - 0x034
     - ``IND_HI``
     - RW
     - 0
     - [31:0] high half of the indirect word: staged for a write, or
       latched by the last read
   * - 0x038
     - ``IND_LO``
     - RW
     - 0
     - a read fetches the word at ``IND_ADDR`` from the core, returns bits
       [31:0] and latches bits [63:32] into ``IND_HI``; a write stores
       {``IND_HI``, ``hwdata``} at ``IND_ADDR``
   * - 0x040
     - ``STATUS``
     - RO, core
     - 0
     - [0] cadence running, [1] lane 0 ready, [2] lane 1 ready,
       [3] align_valid, [4] capture busy, [5] capture done, [6] capture fit
       for a solve, [7] solve busy, [8] select busy, [9] select done,
       [10] swap pending, [11] swap hold-off, [12] paused,
       [16] overflow, [17] underflow, [18] valid dropped, [19] command
       refused
   * - 0x044
     - ``LEVELS``
     - RO, core
     - 0
     - [5:0] lowest level, [13:8] highest level of the last capture
   * - 0x048
     - ``UPDATES``
     - RO, core
     - 0
     - [11:0] updates run by the last solve
   * - 0x04C
     - ``CYCLES``
     - RO, core
     - 0
     - [31:0] core cycles of the last solve, from start to the end of its
       last update

Writes to ``CTRL``, ``GAIN``, ``OFFSET``, ``FORGET``, ``DELTA``, ``ALIGN``
and ``COMMAND`` send all configuration registers and the command bits to the
core in one transfer. Such a write completes with zero wait states and the
transfer goes on after it, so a second such write waits (``hreadyout`` low)
until the core has acknowledged the first. Registers marked "core" are read
through the handshake, and the read waits until the core answers. Writes to
``BUILD``, ``LINK`` and the core registers are ignored with an OKAY response
and zero wait states, and ``COMMAND`` reads as 0.

The core takes the bits of one ``COMMAND`` write one at a time, three core
cycles apart, so that each sees the busy bits that the one before it has set.
A capture start and a solve start in one write, for example, start the
capture and refuse the solve. ``STATUS[9]`` is set when a selection ends and
clears at the next accepted capture start or solve start. ``STATUS[19]`` is
set by a refused command and cleared by clear errors, like bits 16 to 18.

A selection runs from the core cycle in which the solve ends, and
``STATUS[8]`` is set from that cycle, so ``STATUS[7]`` and ``STATUS[8]`` are
never both clear between a solve and its selection. ``STATUS[12]`` is the
core's copy of ``CTRL[2]``, and is set also when nothing runs. ``UPDATES`` and ``CYCLES`` clear at a solve start and count while the
solve runs.

``LINK[1]`` is the core's reset as the register block sees it through its
synchronizer. It rises within three ``hclk`` cycles of ``rst_core_n`` going
low. It falls up to four ``hclk`` cycles after the core's own synchronized
reset ends, which is two ``clk_core`` cycles after ``rst_core_n`` rises.
After a fabric reset it reads 1 for three ``hclk`` cycles while the
synchronizers refill, and a core access or a ``COMMAND`` write in those
cycles waits instead of failing.

Unlisted addresses
------------------

The map leaves these words unlisted:

.. list-table::
   :header-rows: 1

   * - first word
     - last word
     - words
   * - 0x024
     - 0x02C
     - 3
   * - 0x03C
     - 0x03C
     - 1
   * - 0x050
     - 0x07C
     - 12
   * - 0x080
     - 0xFFC
     - 992

A read or a write of one of them, with any ``hsize``, gets the two-cycle
ERROR response: ``hresp`` high with ``hreadyout`` low, then ``hresp`` and
``hreadyout`` high. The register block answers it itself, with no wait state
before the ERROR, and starts no transfer to the core. No register changes,
the indirect index does not step, and a read returns 0 on ``hrdata``.
An unlisted access that follows a core access waits, as every access does,
until the core access has ended, and then gets its ERROR. A fabric reset
during the ERROR response ends it, and the next access is answered as after
any reset. The register block stays in reset for the first two ``hclk``
edges after ``hresetn`` rises, while its reset synchronizer releases, and an
access taken at one of them is ignored with OKAY, unlisted or not, as every
access in reset is. Every listed address answers as before, the read-only
and write-only ones included (see Changes).

Indirect spaces
---------------

.. list-table::
   :header-rows: 1

   * - space
     - contents
     - index
     - word
   * - 0
     - shadow table
     - cell 0 to 70
     - [7:0] {enable, rank}
   * - 1
     - active table, read only
     - cell 0 to 70
     - [7:0] {enable, rank}
   * - 2
     - weights
     - cell 0 to 70
     - [31:0] w, [63:32] score
   * - 3
     - capture codes
     - word 0 to 511
     - four slots of {code_valid, code}
   * - 4
     - capture samples
     - word 0 to 511
     - four 12-bit samples

An index beyond its space, a space above 4, or a write to space 1 gets an
ERROR response. The register block checks these itself and answers without a
transfer. With auto-increment set, the index steps by one after each
``IND_LO`` access that completed with OKAY. An ``IND_LO`` read that ends with
ERROR leaves ``IND_HI`` unchanged.

Outcomes where requests meet
============================

- Core in reset (``LINK[1]`` reads 1): every core access (``IND_LO``,
  ``STATUS``, ``LEVELS``, ``UPDATES``, ``CYCLES``) and every ``COMMAND`` write
  gets ERROR, without waiting, and the command bits are dropped. An access
  that is waiting when the core reset begins ends with ERROR. Configuration
  writes are accepted by the fabric and reach the core after its reset.
- A ``COMMAND`` write completes before the core acts on it. If either reset
  begins before the core has taken the transfer, the command is dropped, as
  if the reset had come just after it. A command is never carried out twice.
- Fabric reset during a core access: the access is abandoned; the core may
  already have carried out a write.
- Shadow table: a write from AHB while the selector runs gets ERROR. At other
  times AHB writes are carried out, and the order against swaps is the order
  in which they reach the core.
- Swap requested during a capture, solve or selection: it waits for the swap
  hold-off to clear, then takes effect at once or at the next muted cycle as
  requested.
- Capture buffer accessed while a capture, solve or selection runs, or
  weights accessed while a solve or selection runs: ERROR.
- Capture start while a capture, solve or selection runs, or while the cadence
  is stopped: refused; the command-refused bit is set.
- Solve start without a capture fit for a solve, or while busy: refused.
- Discard capture: ends a capture in progress, forgets a finished one and
  clears the swap hold-off; refused while a solve or selection runs. A capture
  that ends without a selection (after an error, a fabric reset, or when no
  solve follows) keeps the hold-off until it is discarded.
- Several command bits in one write are taken in the order discard, capture
  start, solve start, swap request, clear errors.

Changes
=======

.. list-table::
   :header-rows: 1

   * - release
     - change
     - reason
   * - 1.5
     - A command, a weight or capture access or a shadow write that the core
       takes in the cycle in which a solve ends is refused or gets ERROR, as
       during the selection, and ``STATUS[8]`` reads 1 in that cycle.
       ``LEVELS`` holds after a capture that a lane disable or a fabric
       reset ends. ``LINK[0]`` reads 1 in the cycle in which a transfer
       starts.
     - Release 1.4 took such a request as if nothing ran, so a discard
       could let a swap copy the shadow table while the selector rewrote it.
       Its ``LEVELS`` could take codes that the capture never stored, and its
       ``LINK`` read 0 right behind a configuration write and for a cycle
       after a reset.
   * - 1.2
     - A read or a write of an unlisted address gets an ERROR response and
       changes nothing. Up to release 1.1 such a read returned 0 and such a
       write was ignored, both with OKAY.
     - A fabric that watches for bus faults then sees software that strays
       off the register map.
   * - 1.1
     - No change of ports, registers or timing budgets. The floorplan is
       new.
     -
   * - 1.0
     - First release.
     -
