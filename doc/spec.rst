===========================================
Shimonite-MCE calibration engine: the plan
===========================================

The block calibrates unit-cell mismatch in one transmit chain's RF-DAC. Every
core cycle it decodes eight 14-bit codes into 632 cell drive bits. On request it
captures 2,048 feedback samples beside the codes that produced them, solves for
each unit cell's weight error by recursive least squares (RLS), and writes a new
remap table that retires the eight worst of the 71 thermometer cells. It is one
flat level in ASAP7 (top module ``mce``), clocked at 1.0 GHz.

Port and register tables are in the interface description, which also gives
the outcome wherever two requests meet on one resource.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - relation
   * - ``clk_core``
     - 1.000 ns
     - RF-DAC clock divided by eight, outside the block
   * - ``fbrx_clk0``
     - 2.000 ns
     - forwarded with feedback lane 0, asynchronous to all others
   * - ``fbrx_clk1``
     - 2.000 ns
     - forwarded with feedback lane 1, asynchronous to all others
   * - ``hclk``
     - 4.000 ns
     - fabric clock, asynchronous

Uncertainty is 3% of each period for setup and 8 ps for hold, in every mode.
Crossings are bounded by ``set_max_delay -ignore_clock_latency`` of one core
period (1.0 ns) with ``set_false_path -hold``, never by clock groups.

Mode ``func`` has ``scan_en = 0`` and ``test_mode = 0``. Mode ``shift`` has both
at 1 and every clock at 10 ns. In ``shift`` every clock gate is open
(``scan_en`` drives each gate's test enable) and ``test_mode`` holds every
synchronized reset inactive.

Resets
------

``rst_core_n`` resets the core domain and both lane domains. ``hresetn`` resets
the fabric domain. Each is asserted asynchronously and released through a
two-stage synchronizer in each domain that it resets. Core and fabric flops use
the synchronized reset synchronously, because the ASAP7 scan flop has no reset
pin. Each lane's FIFO pointers and control flops reset asynchronously, since a
forwarded lane clock may be stopped, and stay out of the scan chains. So do all
synchronizer flops.

Minimum length: both resets must be held low for at least 16 ns, which is 16
``clk_core`` cycles, 8 lane-clock cycles and 4 ``hclk`` cycles. It is derived
under Sizes and margins. A lane clock need not run during ``rst_core_n``.

What ``rst_core_n`` alone does:

- The drive bus is all zeros from the first ``clk_core`` edge after assertion
  until the first unmuted code reaches stage 4 after release. Codes are ignored
  while the core is in reset.
- Both remap tables return to the identity map: cell c has rank c and is
  enabled for c = 0 to 62, and cells 63 to 70 are disabled with rank 127.
- Capture, solve and selection stop. Status and error bits clear. The pop
  cadence stops, ``align_valid`` clears, and lane words are dropped. The stored
  selection scores become invalid. The contents of the capture buffer and of
  the weight macro are left as they were.
- The core's configuration copies return to their reset values. Once the core
  is out of reset, the fabric sends its registers again.
- An AHB access to a core resource while the core is in reset, or one that was
  waiting when the core reset began, ends with an ERROR response.

What ``hresetn`` alone does:

- Every fabric register returns to its reset value. A transfer that was in
  flight is dropped on both sides, and its AHB access is abandoned.
- Decoding, the pop cadence, a running capture, solve or selection continue.
  They use the settings that they copied when they started.
- Once the fabric is out of reset it sends its (reset) registers to the core,
  which then holds the new copies. The reset value of ``CTRL`` disables both
  lanes, so the pop cadence then stops, and a capture in progress ends
  without done. No error bit is set.

Clock-domain crossings
----------------------

All fabric-to-core traffic (configuration, commands, indirect reads and writes,
core status reads) uses one request and acknowledge handshake of toggles
(a qualified crossing). The requester holds the request fields stable from the
request toggle until the acknowledge toggle returns. The core returns read data
in a held register that the acknowledge qualifies.

Every handshake is reset-aware:

- Each side's in-reset state (its synchronized reset, asserted at once) is
  passed to the other side through a two-stage synchronizer.
- A receiver acts on a toggle change only three receiver cycles after its
  synchronizer shows the change, and only if the other side's synchronized
  in-reset flag is clear at that time. A toggle that a reset cleared can
  therefore never pass for a request or an acknowledge, even when the toggle
  crosses faster than the in-reset flag.
- While the other side is seen in reset, and on the first cycle after it is
  seen leaving reset, the receiver loads its last-seen flop from the
  synchronized toggle without acting on it.
- A request that is pending when the other side enters reset is abandoned: an
  AHB access waiting on the core ends with ERROR.

The fabric keeps the request fields in registers of their own. They change
only when it sends a request, and a fabric reset leaves them alone, so the
core never samples a field that is moving. Each request carries the last
configuration sent, and the core loads its copies from it on every request.
After its own reset a receiver counts the other side as in reset for three
cycles, until its synchronizers have refilled. The core drops a request that
it is still serving, without an acknowledge, when it sees the fabric enter
reset. After either reset the fabric sends its registers before any core
access that is waiting.

The lane FIFOs cross with Gray-coded pointers through two-stage synchronizers.
Lane enables cross into each lane domain through a two-stage synchronizer.

Data formats
============

All numbers are two's complement unless marked unsigned. ``sat32(v)`` clamps v
to [-2^31, 2^31 - 1]. ``>>>`` is an arithmetic shift right, which rounds toward
minus infinity.

.. list-table::
   :header-rows: 1

   * - quantity
     - width
     - format
   * - code
     - 14, unsigned
     - level = code[13:8] (0 to 63), LSB field = code[7:0]
   * - ADC sample
     - 12
     - integer
   * - gain ``G``
     - 24, unsigned
     - integer
   * - offset ``O``
     - 32
     - unit cells, 16 fractional bits
   * - error ``d``
     - 32
     - unit cells, 16 fractional bits
   * - covariance ``P``, δ, λ, ``g``, ``k``
     - 32
     - 28 fractional bits
   * - row and column sums
     - 40
     - 28 fractional bits
   * - reciprocal ``r``
     - 29, unsigned
     - 28 fractional bits
   * - weight ``w``, error ``e``, score
     - 32
     - unit cells, 24 fractional bits

Decoder
=======

Cell c of sample s is driven on when the sample is unmuted, ``enable[c]`` is 1
and ``rank[c] < level[s]``, for c = 0 to 70 (the thermometer cells). Cell 71 + b
carries code bit b of the sample, for b = 0 to 7. Drive bit 8c + s is cell c in
sample s. A muted cycle (``code_valid = 0``) drives all 632 bits to zero.

The decoder has four register stages from code pin to drive pin, so the code
that is sampled at edge n appears on the drive pins after edge n + 3:

1. Input register beside the north pins (112 code bits and ``code_valid``).
2. Spine register at the south centre: eight 6-bit levels, 64 LSB bits and the
   mute flag.
3. Segment registers: eight copies of the 48 level bits and the mute flag, one
   per 9-cell segment of the south band (segment s holds cells 9s to 9s + 8,
   the last one cells 63 to 70), and the LSB bits.
4. Drive register, 632 bits.

The input register also feeds the capture unit. The valid flag of each stage
runs on the free clock. The datapath clock gate is open while a code arrives or
any stage holds an unmuted code, and for one edge more, so that the drive
register loads zeros after the last unmuted code. Each level bit of stage 3
drives only the nine comparators of its own segment.

Remap table
-----------

Each cell has a 7-bit rank and an enable bit, twice. The active copy feeds the
comparators. The shadow copy is written one entry a cycle through the write
port (7-bit cell index and 8 data bits, ``{enable, rank}``), by the register
block or by the selector. A swap copies all 71 shadow entries to the active
copy in one cycle. Both copies reset to the identity map given under Resets.

At the decoder's table port:

- A write in cycle t is in the shadow copy from cycle t + 1. An index above 70
  writes nothing.
- A swap in cycle t copies the shadow copy as it was in cycle t, so a write in
  the same cycle is not part of the copy. The comparators use the new active
  copy from cycle t + 1.
- A read in cycle t returns both entries of the cell, as they were in cycle
  t + 1, during cycle t + 3. The index and the selected entry are each
  registered in the segment, because the band spans the die.
- The mute look-ahead is 1 in cycle t when stage 1 holds a muted code, which
  stage 3 then holds in cycle t + 2. The control registers its swap pulse from
  the look-ahead, so a swap released by a muted cycle comes in cycle t + 1 and
  takes effect while stage 3 holds that muted code. A swap at once is pulsed
  in any cycle.

A swap request is held while the swap hold-off is set. The hold-off is set when
a capture starts and cleared when the selector has written its last shadow
entry, or when software discards the capture. A request asks for the swap at
once, or at the next muted cycle. A muted cycle is one in which stage 3 holds a
muted code, so that the swap takes effect on the comparators while the drive
register loads zeros and no drive word mixes the two tables. A later request
that arrives while one is pending replaces its mode.

Re-decode port
--------------

The solver sends a 6-bit level to the south band and receives 71 registered
activation bits ``x[c] = enable[c] & (rank[c] < level)`` from the active table,
two cycles after it sends the level. The level is registered in the south band
and the activation word is registered there before it returns. A level sent in
cycle t gives x during cycle t + 2, from the active copy of cycle t + 1.

Feedback capture
================

Lane front end
--------------

Each lane samples its 24 data bits and ``valid`` on the rising edge of its own
clock in 25 capture flops. Bits [11:0] of a lane word are the earlier sample.
Lane 0 carries samples 4k and 4k + 1 of the 2 GS/s stream, and lane 1 carries
samples 4k + 2 and 4k + 3. After the lane is enabled, it starts writing at the
first rising ``valid`` and then writes one 25-bit word (data and valid) into its
16-word FIFO on every lane-clock cycle, until it is disabled or reset. A write
into a full FIFO sets the lane's overflow flag.

The details that the rest of the block relies on:

- The enable reaches the lane domain through a two-stage synchronizer. A rising
  ``valid`` is a word captured with valid 1 after a word with valid 0 was
  captured while the lane saw its enable. A lane that is enabled while
  ``valid`` is high therefore waits until ``valid`` falls and rises again.
- Once started, the lane writes every word, including words with valid 0, so a
  dropped valid reaches the core as a popped word.
- A word written into a full FIFO is lost. The overflow flag stays set until
  the lane sees its enable low, and reaches the core through a synchronizer.
- The core side counts the words that it sees through the Gray-pointer
  synchronizers. The lane is ready when it holds at least 8 words and empty
  when it holds none. A pop in cycle t takes one word, which is at the lane's
  output during cycle t + 1. A pop from an empty FIFO takes nothing.
- While the lane is disabled, the core side shows it empty and not ready and
  drops every word that it sees arrive.
- The write pointer, its Gray copy and the lane's control flags are reset
  asynchronously by the lane's own reset synchronizer, so a core reset clears
  them even while the lane clock is stopped.
- A lane stops writing only when it sees its enable low. Its clock must
  therefore run for at least three lane-clock cycles after the core has taken
  the disable. Software meets this by reading ``LINK`` until no transfer is in
  flight before it stops the feedback receiver. A lane that misses the disable
  resumes writing as soon as its clock returns, without waiting for a rising
  ``valid``, and keeps an overflow flag that it had.
- The core side of each FIFO has its own clock gate, open while the lane is
  enabled, while a flush still has words to drop, and in reset.

Pop cadence
-----------

Once both lanes are enabled and both FIFOs hold at least eight words, the core
pops one word from each lane on every second cycle (a pop cycle). The cadence
runs until either lane is disabled, the core is reset, or an error occurs: an
overflow, a pop from an empty FIFO (underflow), or a popped word whose valid
bit is 0 (a dropped valid). An error stops the cadence and sets its error bit.
Each lane's popped words pass through a delay of 0 to 3 pop periods, the
lane's word offset, which lines the two lanes up. The sample word of a pop
period holds four samples, slot q (bits 12q + 11 to 12q) being sample 4k + q:
{lane 1 word, lane 0 word}, bits [63:48] zero.

The first pop cycle is the cycle after the one in which both lanes are seen
enabled and ready. Errors are detected only while the cadence runs with both
lanes enabled, so a disable stops the cadence without an error. An overflow
flag that was set before the cadence started stops it at once with an overflow
error. After an error the cadence stays stopped until a lane is disabled.
Error bits are cleared by the clear-errors command and by a core reset, and an
error in the same cycle as the command stays set. With word offsets o0 and o1,
the sample word of pop period k holds the lane 0 word popped in period k − o0
and the lane 1 word popped in period k − o1.

``align_valid`` is set when software writes ``ALIGN`` while the cadence runs. It
clears whenever the cadence stops, a popped word has valid 0, or the core is
reset.

Capture
-------

A capture fills the four capture macros: two hold 512 code words and two hold
512 sample words. Word n of each side holds pairs 4n to 4n + 3.

A capture starts on the first pop cycle after the command is accepted. The
code side writes one code word every pop period for 512 periods. The code word
of the pop period that starts at cycle T takes the codes at stream positions
p, p + 4, p + 8 and p + 12, counting the eight codes of cycle T as positions 0 to
7, those of cycle T + 1 as 8 to 15, and so on. Slot q (bits 15q + 14 to 15q) is
{code_valid, code} of position p + 4q; bits [63:60] are zero. The codes are
taken from the decoder's input register. The sample side writes the sample
words of pop periods D to D + 511 after the start. D (0 to 63) and p (0 to 15)
together set the loop alignment in steps of one code. A capture records the
lowest and highest level among the codes that it stores with code_valid = 1.
A muted code counts for neither, even in a word that also holds unmuted codes.
A lane's word offset reaches back up to three pop periods. Sample slots whose
lane word would have been popped before the cadence started are undefined, so
a capture that starts within three pop periods of the cadence start needs
D at least as large as both word offsets.

Further rules of a capture:

- The start counts from the cycle in which the accepted command reaches the
  capture unit. A pop cycle in that same cycle is not the first period.
- The input register holds in cycle T the codes that were on the code pins in
  cycle T − 1, and they are on the drive pins in cycle T + 3.
- A muted code is stored as 15 zero bits, so its slot reads 0.
- Busy is set from the cycle after the start. It falls once both sides have
  written 512 words and the level range is final, and done is then set.
  Done clears at the next capture start and at a discard, and a solve start
  does not clear it.
- The level range reads 0 until an unmuted code is stored. It holds from the
  end of a capture until the next start.
- A discard ends a capture in progress. A cadence stop before the end, or a
  start that arrives after the cadence has stopped, ends the capture without
  done. Only an error stop sets an error bit.
- Fit is set at the end if ``align_valid`` was 1 in every cycle from the start
  to the end. A solve start, a discard and the next capture start clear it.
- While a capture runs it owns the four macros, and pair reads and host
  accesses are ignored. At other times a pair read or host access in cycle t
  returns its word in cycle t + 2, and a pair read wins over a host access in
  the same cycle. The host's word is held until the next host access or pair
  read.

Software finds D, p and the word offsets after each core reset and after the
lanes are enabled again, by capturing, reading the buffer, and correlating.
A capture is fit for a solve only if ``align_valid`` held from its start to its
end. Capture settings (D, p, offsets) are copied at the start.

Solver
======

Algorithm
---------

The solver runs one RLS update for each unmuted pair, in pair order. Pair n is
code n and sample n. The error former gives

    d = sat32(((sample * G) >>> 8) - O - (code << 8))

and the re-decode port gives the activation word x of the code's level. With
forgetting factor λ = 1 / (1 + 2^-m), m from 8 to 15, and

    g = P x,   α = max(λ + xᵀg, λ),   k = g / α,   e = d - xᵀw,

the update is

    P' = (P - g kᵀ) (1 + 2^-m),   w' = w + k e.

Every solve starts from P = δI and w = 0. The upper triangle of P (2,556
entries) is stored. A cell is unobserved when it is disabled, or when its rank
lies outside [level_min, level_max) of the capture; it is then never toggled by
the capture. The scaling by (1 + 2^-m) is skipped on every entry whose row or
column is unobserved, so that such a variance cannot wind up. It is also
skipped on every entry whose row or column cell has a variance P_cc above δ
before the update. A cell that the capture toggles only rarely would otherwise
wind up between its visits, which the model showed for codes clustered around
midscale at m = 8 (every entry of P saturated after about 500 updates).

Fixed point
-----------

λ is the constant floor(2^(28+m) / (2^m + 1)). With all products formed at full
width:

- g_i = sat32(Σ_j P_min(i,j),max(i,j) x_j), the sum formed exactly in 40 bits.
- α = max(λ + Σ_i x_i g_i, λ), formed in 40 bits.
- r = floor(2^56 / α), 29 bits unsigned.
- k_j = sat32((g_j * r) >>> 28).
- For each stored entry i ≤ j: t = P_ij - ((g_i * k_j) >>> 28); when cells i
  and j are both observed and both bounded, t = t + (t >>> m); then
  P'_ij = sat32(t). Cell c is bounded in an update when P_cc ≤ δ before that
  update. The solver keeps one bounded flag per cell, set at solve start and
  rewritten from each new diagonal entry P'_cc, for use in the next update.
- e = sat32(d * 256 - Σ_c x_c w_c).
- w'_j = sat32(w_j + ((k_j * e) >>> 28)).

Every sum, difference and product is formed exactly, and sat32 is applied
only where it is written. In particular t is not saturated before the scaling.
The saturated g_i are the values that enter α, k and the update of P. The
gather of all 71 g_i therefore comes before α. The error e uses the weights
from before the update, and k and w' are formed for all 71 cells. The
activation x counts every cell that the code turns on, observed or not, so
always-on cells take part in e. The weights are cleared at the start of every
solve, also one without updates. A capture without unmuted codes has
level_min = level_max = 0, so no cell is observed.

The reference model follows these steps exactly, and the bench compares the
solver's weights with it bit for bit.

Schedule
--------

There are L lanes (``LANES``, 6 to 9). Lane l holds the rows i with
i mod L = l, in column-major order, two entries a 64-bit word (the earlier
entry in bits [31:0]), in its own ping-pong pair of 256 x 64 macros: one is
read while the other is written, and the roles swap every update. All lanes
walk column j together, one entry a cycle, so column j takes ceil((j + 1) / L)
cycles and a pass takes the sum of these over j = 0 to 70 (351 cycles at
L = 8). The first update reads no macro, because P = δI.

One broadcast k_j serves every lane in column j. Ahead of the column the
centre asks lane j mod L for g_j, and one multiplier at the centre forms k_j.
The same multiplier forms the weight steps k_j e and the error d. k requests
take it first. Weight steps take the free cycles, so up to L values of k wait
in a 16-entry queue during the first columns.

In the same pass the lanes form the next update's g' = P' x'. Each entry
(i, j) adds P'_ij x'_j to row i's 40-bit sum, which stays in the lane, and,
for i < j, adds P'_ij x'_i to column j's sum. The column parts of all lanes
meet each cycle in one adder tree at the centre, whose accumulator finishes
column j with its last cycle. We do not keep the 71 column sums at the
centre. Each one goes back to lane j mod L, which writes it into word
240 + (j div L) of the macro that it is writing in this pass. The lane also
reports with its diagonal entry whether P'_jj ≤ δ, and the centre rewrites the
bounded flag of cell j once column j has been read, so one flag set serves
the current update and the next.

After the pass the gather runs in every lane at once, one row a cycle:
g'_i = sat32(row_i + column_i), with the column word read back from the
macro. The tree sums x'_i g'_i of all lanes each cycle into α', starting from
λ. The gather therefore takes ceil(71 / L) cycles rather than 71. The
reciprocal is a restoring division of 29 steps. Before the first update a
load step writes g = δx into the lanes in the same number of cycles, and the
gather that follows reads no column words.

The weights sit in one 128 x 64 macro (word c = {score_c, w_c}), which has a
single port and no write mask. The weight update runs beside the pass as its
own 71-step read-modify-write: word c is read in one cycle and written back
three cycles later with its score half unchanged. Because no read may fall
three cycles after another, at most three steps run in any six cycles. The
first update takes the old weights as 0. The read-modify-write sums x'ᵀw' as
it goes, so e' is ready before the pass ends. A solve without unmuted pairs
runs the read-modify-write once with a zero step, so all 71 weights become 0.

The next unmuted pair is fetched while the pass runs: the capture buffer is
read a word at a time (four cycles a word, all four slots looked at), then
re-decoded, and its d is formed once the weights are done. A long run of
muted pairs can hold an update at its boundary until a pair is found.

Cycles measured with the scratch bench over a solve of 2,048 unmuted pairs:

.. list-table::
   :header-rows: 1

   * - L
     - pass
     - cycles an update
     - scaled by L / 8
     - limit (520 x 8 / L)
   * - 6
     - 456
     - 525.0
     - 393.8
     - 693
   * - 7
     - 396
     - 464.0
     - 406.0
     - 594
   * - 8
     - 351
     - 417.0
     - 417.0
     - 520
   * - 9
     - 316
     - 381.0
     - 428.7
     - 462

The 66 cycles beyond the pass at L = 8 are 10 of drain before the gather,
the gather with the pipeline of the lanes and tree (25), the reciprocal (30)
and the restart. The first update starts 86 cycles after ``start``, behind
the observed mask, the first pair, the load step and the first reciprocal.

The ports of the solver behave as follows:

.. list-table::
   :header-rows: 1

   * - signal
     - behaviour
   * - ``start``
     - takes a snapshot of gain, offset, m, δ and the level range; a start
       while ``busy`` is ignored
   * - ``busy``
     - high from the cycle after ``start`` until the last update has
       finished, including its pipeline
   * - ``done``
     - one cycle, the first in which ``busy`` is low again
   * - ``cycles``
     - the number of cycles in which ``busy`` was high, pauses included
   * - ``updates``
     - cleared at ``start``, one more at the start of each update
   * - ``observed``
     - the new mask from six cycles after ``start`` until the next
       ``start``
   * - weight macro
     - owned by the solver while ``busy``; otherwise driven from the
       selector's port when its ``ce`` is 1, else from the host port

A solve may be paused (``CTRL.pause``). The solver then stops at the next
update boundary, once the pair in flight has been fetched, and its clock
gates close. The centre gate opens again when ``pause`` falls. The lane gates
open only while steps are in flight, so they are also closed during each
reciprocal.

Selector
========

When the last update has finished, the selector:

1. Sums w over the observed cells and divides by their count n, truncating
   toward zero, to give the mean μ (μ = 0 when n = 0).
2. Sets each observed cell's score to sat32(w_c - μ) and marks it valid.
   An unobserved cell keeps the score that it was given in the last solve that
   observed it, or counts as 0 if it has none since the last core reset.
   The sum is exact in 40 bits.
3. Orders all 71 cells by the magnitude of their score, then by cell
   index, ascending. The first 63 are enabled with ranks 0 to 62 in that order. The last eight are disabled
   with rank 127.
4. Writes the 71 shadow entries and all 71 words of the weight macro as
   {score, w}, then clears the swap hold-off. A cell without a stored score
   is written with score 0, which then counts as its stored score.

The magnitude is unsigned, so a score of -2^31 sorts as 2^31. The weights are cleared at the start of the next solve without touching the
stored scores. When no cell is observed (a capture without unmuted codes,
for example), μ is 0 and the order rests on the stored scores alone. After a
core reset this gives the identity map.

Exactly eight cells are therefore retired after every solve, and a common gain
error, which moves every weight alike, does not change the choice.

The stored score of a cell is the score half of its word in the weight macro,
so a score that software writes through space 2 after a selection counts like
one that the selector wrote. One flag, cleared by a core reset and set by the
first selection after it, tells whether the stored scores are valid. The
selector reads the macro again on every ranking pass rather than keep 71
scores in flops. From its start to its done pulse it takes 5,527 core cycles
when it is not paused: 75 to sum the weights, 41 to divide, five to rewrite
each of the 71 words, and 64 passes of 79 cycles, 63 that place ranks 0 to 62
and one that retires the rest. While ``CTRL.pause`` is set it stops between
passes and its clock gate closes. Its done pulse comes after the last shadow
entry has been written.

Registers
=========

The register block is an AHB-Lite slave on ``hclk``. Fabric registers answer
with zero wait states. Core resources are reached through the handshake, and
``hreadyout`` stays low until the core acknowledges. The shadow table, the
weights and the 8 KB capture buffer are reached indirectly, through an address
register and a data window, because ``haddr[11:0]`` spans only 4 KB. An access
to an address that the map does not list gets the two-cycle ERROR response and
changes nothing. The register map and the access outcomes
are in the interface description.

Clock gates, scan, floorplan and power
======================================

One clock gate per unit branch, placed near the root of its tree: decoder
datapath, remap tables, capture, each solver lane, solver centre, selector and
register bank. Each opens only while its unit has work or is in reset, so
that a muted block with the solver paused stops every branch but the trunk.

24 scan chains: 21 in the core domain, 1 in the fabric domain and 1 in each
lane domain, none longer than 1,000 flops, stitched by location after global
placement (DR-23). No chain ends on a synchronizer's first stage. Each chain
end passes an AND gate with ``scan_en`` to its port, so the scan outputs are
low in ``func`` as they are in the RTL.

The floorplan, the clock trees, the power grid and the threshold plan follow
the architecture: a 2:1 die; a south band with decoder stages 3 and 4 and the
tables; a central channel that holds no macro but the weight macro; two macro
rows of mirrored lane pairs facing channels with at least 14 um of rows; a
middle band for the lane datapaths and the solver centre; the capture front
ends on the west edge and the register block on the east edge; signals on M1
to M7 and an M8/M9 mesh whose M9 straps are the supply pins.

Sizes and margins
=================

The main sizes follow from the figures above, the kit's views and the
requirements. L is set after the first synthesis, so figures that depend on it
are given for L = 6 to 9. Figures from hand calculation or from the planned
cell counts are estimates until the flow measures them.

Macros and lane storage
-----------------------

Each lane has a ping-pong pair of 256 x 64 macros, the capture buffer has four
and the weights have one 128 x 64, so the block holds 4 + 2L + 1 macros. A
``fakeram_256x64`` is 16.72 x 42.0 um (702.24 um2) and a ``fakeram7_128x64``
is 16.72 x 21.6 um (361.15 um2).

The stored triangle has 71 x 72 / 2 = 2,556 entries. Lane 0 is the fullest
lane. It holds rows 0, L, 2L and so on, and row i has 71 - i entries. Column j
takes as many cycles as lane 0 has rows up to j, which is ceil((j + 1) / L), so
a pass lasts exactly as many cycles as lane 0 has entries.

.. list-table::
   :header-rows: 1

   * - L
     - macros
     - macro area (um2)
     - lane 0 rows
     - lane 0 entries
     - lane 0 words
   * - 6
     - 17
     - 11,597.0
     - 12
     - 456
     - 228
   * - 7
     - 19
     - 13,001.5
     - 11
     - 396
     - 198
   * - 8
     - 21
     - 14,406.0
     - 9
     - 351
     - 176
   * - 9
     - 23
     - 15,810.4
     - 8
     - 316
     - 158

The fullest lane needs 228 words at L = 6, so the 256-word macro serves every
L from 6 to 9.

Update and solve time
---------------------

An update takes the pass and about 69 more cycles for the drain, the
parallel gather, the reciprocal and the restart, as under Schedule. The limit
is 520 x 8 / L cycles. A full solve is 2,048 updates at 1 ns a cycle. The
update figures were measured on the RTL over a full 2,048-pair solve (the
solver's own bench for every L, and the top-level bench's ``workload`` run,
which gives 526 at L = 6).

.. list-table::
   :header-rows: 1

   * - L
     - pass
     - update
     - limit
     - update x L / 8
     - solve (ms)
   * - 6
     - 456
     - 525
     - 693
     - 394
     - 1.08
   * - 7
     - 396
     - 464
     - 594
     - 406
     - 0.95
   * - 8
     - 351
     - 417
     - 520
     - 417
     - 0.85
   * - 9
     - 316
     - 381
     - 462
     - 429
     - 0.78

The weight update's 142 cycles fit inside the shortest pass.

Size
----

The plan's 52,000 cells were an estimate. Synthesis at the slow corner gives
the counts below (synthesis by lane count, in the run records). No lane count
comes near 52,000, so ``LANES`` is 6, the nearest, and the block's size is
about 81,500 cells. The solver lanes come to about 7,400 cells each and the
centre to about 10,700, against 4,500 and 5,000 planned.

.. list-table::
   :header-rows: 1

   * - L
     - cells
     - flops
     - macros
   * - 6
     - 81,513
     - 17,688
     - 17
   * - 7
     - 89,345
     - 18,637
     - 19
   * - 8
     - 93,802
     - 19,450
     - 21
   * - 9
     - 98,698
     - 20,263
     - 23

The count at L = 6 is from the RTL with every unit in it. The others were
taken just before the control units were committed, which moved L = 6 from
83,357 to 81,513. The eight-lane derivative's own first synthesis gave
91,213 cells and 19,428 flops (section Eight-lane derivative).

Capture and lane FIFOs
----------------------

A capture writes one code word per pop period of 2 ns, so its code side takes
1,024 ns. The sample side ends D periods later, at most (63 + 512) x 2 =
1,150 ns after the first pop cycle.

Each lane writes one word every 2 ns and the cadence pops one every 2 ns, so a
FIFO keeps the fill that it had when the cadence started, provided that the
lane clock is frequency-locked to ``clk_core``. The cadence starts once both
FIFOs are seen to hold 8 words, half of 16. The lanes can start writing a few
words apart, and we size for four. The earlier lane is then the fuller one:

.. list-table::
   :header-rows: 1

   * - earlier lane at the first pop
     - words
   * - later lane's fill when the start is decided
     - 8
   * - lag of that count through the pointer synchronizer (about 4 ns)
     - 2
   * - start skew between the lanes
     - 4
   * - written before the first pop (about 2 ns)
     - 1
   * - peak
     - 15

This leaves one word against overflow, and two with a skew of three words,
which is the most that the word offset can line up. The later lane holds at
least 8 words at the start, and at least 7 between pops, against underflow.
These latencies are estimates until the RTL is timed.

Lane hold budget
----------------

Hold at a lane capture flop needs 300 + 0.95 d ≥ 1.05 I + t_hold + 8 ps:

- 300 ps is the earliest data change after a lane-clock edge at the pin.
- d is the data path from the pin to the flop, and I the lane tree's
  insertion from its clock pin. Each is derated by 5% against the other.
- t_hold is about 25 ps for ``DFFHQNx1`` (RVT) at SS with D falling, from the
  kit's Liberty at 20 ps data and 40 ps clock slew.
- 8 ps is the hold uncertainty.

.. list-table::
   :header-rows: 1

   * - I (ps)
     - d (ps)
     - hold slack (ps)
   * - 350
     - 45
     - -58
   * - 295
     - 45
     - 0
   * - 200
     - 45
     - 100
   * - 200
     - 0
     - 57

We limit each lane tree to 200 ps at SS, which meets the rule even with no
data delay at all. Setup has more than 1 ns of slack, since data arrive by
900 ps plus d against a capture edge at 2,000 ps plus I. At FF the insertion
and the hold time shrink while the 300 ps does not, so SS is the binding
corner.

Core clock tree
---------------

.. list-table::
   :header-rows: 1

   * - stage at SS
     - RVT (ps)
     - LVT (ps)
   * - BUFx12 driving 60 um of M5 and four BUFx12 inputs
     - 60
     - 49
   * - ICGx1 driving one buffer
     - 41
     - 31

The farthest sinks are the drive registers at the ends of the south band. From
the clock pin at x = 179.92 um the tree climbs about 102 um to its root near
the die centre (155.5, 77.8 um) and then runs about 219 um to those corners, so
the path is about 321 um of wire. At 60 um a stage that is six repeated stages
and a leaf stage behind the unit gate, about 374 ps in LVT and 461 ps in RVT,
over the 350 ps limit. The tree therefore needs longer stages than the table's,
and the tree builder's own spacing gave 310.5 ps at SS on this outline and pin
in release 1.0. The shortest gated branches (about 40 um) have two or three
stages fewer than the longest ones,
which is 100 to 150 ps in LVT against the 80 ps skew limit, so they are padded
to the decoder branch's latency. The wire values are those of M5 (19.3 ohm/um
and 0.172 fF/um) rather than the platform's default clock estimate. The tree
run replaces these estimates with measured figures. The clock nets route
on M5 to M7 and leave M4 to the rows' horizontal signals
(DR-29).

Floorplan
---------

The outline was sized before the rows were drawn. The starting utilization
counts the synthesized cells with scan, the taps and all macros against the
core area, and is 54%. The core is a 2:1 rectangle, so a filled area A gives a
core height of sqrt(A / 0.54 / 2). The first outline of 290 x 145 um at L = 8
holds 22,707 um2, which leaves 8,301 um2 for cells and taps, or 0.147 um2 a
cell at the planned 56,500 cells. With that density and the planned counts,
the first arrangement of five pairs in the busiest row fitted only L = 8:

.. list-table::
   :header-rows: 1

   * - L
     - cells (plan)
     - core (um)
     - busiest row, five pairs (um)
     - width left (um)
   * - 6
     - 47,500
     - 262 x 131
     - 235.8
     - 26.5
   * - 7
     - 52,000
     - 277 x 138
     - 287.2
     - -10.7
   * - 8
     - 56,500
     - 290 x 145
     - 287.2
     - 2.8
   * - 9
     - 61,000
     - 303 x 151
     - 338.6
     - -35.7

The 54% and the 2:1 shape are requirements and the arrangement is not, so the
outline is fixed from the netlist and the rows are drawn for the L that it
has.

Outline at RTL freeze
~~~~~~~~~~~~~~~~~~~~~

The outline is fixed at RTL freeze from the synthesized netlist of the freeze
commit. At L = 6 that netlist has 81,237 cells of 11,991.5 um2. Scan twins add
1,291.2 um2 (17,712 flops), the 17 macros take 11,597.0 um2 and the taps about
259 um2, so 25,139 um2 must fill 54% of the core:

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - core at 54%
     - 46,554 um2
   * - die (2:1, height on a 1.08 um step)
     - 311.04 x 155.52 um, 48,373 um2
   * - core (2.16 um margins)
     - 306.72 x 151.20 um, 46,376 um2
   * - utilization with scan twins and taps
     - 54.1%

The floorplan holds this outline, and stops on a later netlist that would fill
it more than 4 points away from 54%. The pins were placed with the first
layout of this outline and are fixed with it (see the interface description).
``clk_core`` and ``rst_core_n`` stand at x = 179.92 and 180.92 um on the south
edge, and the 113 code pins (112 data bits and ``code_valid``) run from x =
165.52 to 195.28 um on the north edge.

Bands
~~~~~

Coordinates are die coordinates in um, west to east and south to north. The
macro rows start on the 2.16 um grid on which rows and M4 tracks coincide.

.. list-table::
   :header-rows: 1

   * - band, south to north
     - y (um)
     - height (um)
   * - south band (decoder stages 3 and 4, tables, drive registers)
     - 2.16 to 16.16
     - 14.00
   * - halo and grid
     - 16.16 to 19.44
     - 3.28
   * - lower macro row
     - 19.44 to 61.44
     - 42.00
   * - halo
     - 61.44 to 63.44
     - 2.00
   * - middle band
     - 63.44 to 108.16
     - 44.72
   * - halo
     - 108.16 to 110.16
     - 2.00
   * - upper macro row
     - 110.16 to 152.16
     - 42.00
   * - to the north core edge
     - 152.16 to 153.36
     - 1.20

The middle band is split at y = 85.59 um. Its lower half belongs to the lower
row's lanes and its upper half to the upper row's. The decoder takes about
1,540 um2 of the south band's 4,294 um2, so 14 um leaves it at 36%.

Macro rows
~~~~~~~~~~

A lane or capture pair is two macros whose pin edges face a channel. The
channel needs 14 um of rows between its two 2 um halos, since shorter rows get
no taps, so the pin edges are at least 18 um apart and a pair is at least
2 x 16.74 + 18 = 51.48 um wide (16.74 um is the macro width on the 0.054 um
site grid). Pairs on one side of the central channel stand 2.16 um apart,
because abutting pairs broke M4 spacing.

The block has L + 2 pairs: the capture codes, the capture samples and one for
each lane. The lower row takes ceil((L + 2) / 2) of them and the upper row the
rest. In each row the west side takes the larger half and the east side the
rest. The capture pair stands at the west end of its row, samples in the lower
row and codes in the upper, so that it faces the lane front ends. Lanes fill
the lower row and then the upper row, each from west to east. The macro script
derives the rows from the lane count that it finds in the netlist, and stops
when they do not fit the core. The least width counts both 16 um strips, the
pairs at 51.48 um, the gaps and the 40 um central channel:

.. list-table::
   :header-rows: 1

   * - L
     - pairs, lower row (west + east)
     - pairs, upper row (west + east)
     - least core width (um)
     - against 306.72 um
   * - 6
     - 2 + 2
     - 2 + 2
     - 282.24
     - fits, 24.48 um to spare
   * - 7
     - 3 + 2
     - 2 + 2
     - 335.88
     - 29.16 um short
   * - 8
     - 3 + 2
     - 3 + 2
     - 335.88
     - 29.16 um short
   * - 9
     - 3 + 3
     - 3 + 2
     - 389.52
     - 82.80 um short

Any L but 6 therefore needs a new outline, as its cell count does too. At L = 6
the spare width widens each pair channel to 24.08 um on the site grid, which
gives 20.08 um of rows after both halos, and the strips keep their 16 um. The
central channel then stands at the middle of the core, 24 um west of the clock
pin. The columns at L = 6 are:

.. list-table::
   :header-rows: 1

   * - column
     - x (um)
     - width (um)
     - lower row
     - upper row
   * - west strip
     - 2.16 to 18.25
     - 16.09
     - lane 1 front end, capture column
     - lane 0 front end, capture column
   * - west outer pair
     - 18.25 to 75.80
     - 57.54
     - capture samples
     - capture codes
   * - west inner pair
     - 77.98 to 135.52
     - 57.54
     - lane 0
     - lane 3
   * - central channel
     - 135.54 to 175.54
     - 40.00
     - selector, weight macro, clock trunk
     - code input registers
   * - east inner pair
     - 175.55 to 233.10
     - 57.54
     - lane 1
     - lane 4
   * - east outer pair
     - 235.28 to 292.82
     - 57.54
     - lane 2
     - lane 5
   * - east strip
     - 292.82 to 308.88
     - 16.06
     - core control
     - register block

The weight macro (16.72 x 21.6 um) stands in the central channel at x =
158.60 and y = 38.88 um, so that its top is near the lower row's. It stands
0.22 um (four sites) from lane 1's first macro, inside both halos, so that no
short rows lie between them. It is in R0, with its pins facing west. Standing there rather than in the band, it
leaves the band's M2 and M4 tracks to the routes between the solver centre and
the lanes east of the channel. The code pins east of
x = 175.54 um stand over lane 4's first macro. Their wires run south on M5
over the macro and reach the code input registers in the channel on M6.

Placement of the units
~~~~~~~~~~~~~~~~~~~~~~

Each unit is placed by the data that it exchanges. A region holds the unit's
named cells (the registers and instantiated cells that synthesis names after
the unit) and the unnamed logic that serves only them. The placer treats every
region as a fence, closed to the cells of other regions and of none, so the
regions guide the first global placement only. They are then removed, and an
incremental placement shortens the nets between units from there, with the
channel density limits still in force. Each unit keeps its place.

.. list-table::
   :header-rows: 1

   * - unit
     - region (um)
     - cells at the floorplan (um2)
     - reason
   * - decoder stages 3 and 4, tables, drive registers
     - south band, 306.72 x 14.00
     - 1,537
     - 632 drive pins on the south edge, segment s against its pins
   * - lane front ends
     - west strip, 10.09 x 75.60 each, lane 0 in the upper half and lane 1 in
       the lower
     - 243 each
     - their pins on the west edge, centred at y = 116.4 and 38.7 um
   * - solver lane k
     - its pair's column, 58.6 wide, from its row's macros to the middle of
       the band
     - about 1,200 each
     - each lane reads and writes only its own two macros, and takes k and
       the column sum from the centre
   * - solver centre (adder tree, k broadcast, reciprocal, error former,
       sequencer, weight update)
     - central channel from the band to 12 um under the north edge,
       40.00 x 77.92
     - 1,362
     - it gathers a term from every lane and broadcasts to all of them
   * - selector
     - foot of the central channel west of the weight macro, 21.06 x 27.54
     - 289
     - it reads the weight macro beside it and writes the remap tables in
       the south band below
   * - register block
     - east strip, centred on the AHB-Lite pins, 14.06 x 32.94
     - 231
     - its AHB-Lite ports
   * - core control
     - east strip, south of the register block, 14.06 x 22.95
     - 159
     - its handshakes with the register block
   * - core reset synchronizer
     - 6 x 4 box on the die's centre line in the channel, under the band
     - 1
     - it resets every core flop in one cycle

The register block, the core control and the selector get boxes sized for half
their cells' area, and the other boxes follow the rows. A lane's box holds
about 2,300 um2 of rows beside its macros and halos, so the lane fills it to
about 70% after the scan swap. The capture logic, the code input registers and
the solver's pair fetch have no region, and are placed by their nets. Each
pair channel keeps a 6 um strip along each pin edge at 40% for the macro
interface registers and their hold buffers, and so does the weight macro's pin
edge.

Spare cells
-----------

Spare gates are placed in clusters over the standard-cell rows, so that a
later logic change can be made in metal alone. Each cluster holds the cells
below, all in RVT, since a changed path may be slow but must not add leakage
or SLVT share. The gates are of x1 drive, because a spare often drives a
longer wire than synthesis would give it (DR-30).

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - in a cluster
     - area (um2)
   * - inverter
     - ``INVx1``
     - 4
     - 0.175
   * - buffer
     - ``BUFx2``
     - 2
     - 0.146
   * - NAND2
     - ``NAND2x1``
     - 5
     - 0.437
   * - NOR2
     - ``NOR2x1``
     - 5
     - 0.437
   * - AOI21, OAI21
     - ``AOI21x1``, ``OAI21x1``
     - 2 each
     - 0.467
   * - AOI22, OAI22
     - ``AOI22x1``, ``OAI22x1``
     - 1 each
     - 0.292
   * - XOR2, XNOR2
     - ``XOR2x2``, ``XNOR2x2``
     - 1 each
     - 0.321
   * - flip-flop
     - ``DFFHQNx1``
     - 2
     - 0.583
   * - tie high, tie low
     - ``TIEHIx1``, ``TIELOx1``
     - 1 each
     - 0.087
   * - tie source for the spare inputs
     - ``TIELOx1``
     - 1
     - 0.044

A cluster holds 29 cells and 2.99 um2. A 2:1 mux is an AOI22 with two
inverters, or an XOR2 where one input selects inversion. The clusters stand
on a grid of 11 columns and 7 rows over the core (27.88 x 21.60 um), so a
point of the rows is at most 17.6 um from its nearest grid point. The register
block and the core control, whose AHB-Lite registers a later change most
likely touches, get one cluster more each, at their centre (DR-31).

Each cluster goes to the emptiest rows within 5 um of its point, measured as
cell area in a window of one cluster's size, because its 28 tied pins crowd
the router where the rows are full. It stays 8 um (a halo and a pin strip)
clear of every macro, since the pin strips and the channel mouths keep room
for the macro interface registers and their hold buffers. Where a point lies
on or beside a macro, the search widens in steps of 5 um. A cluster is then
added at any point of the rows still more than 20 um from every cluster,
which leaves 5 um for legalization to spread a cluster's cells. Each kind
of every cluster must be within 25 um of every point of the rows, and the
spares must be 1 to 2% of the standard-cell area. The spare reach check
measures both on the DEF, and each layout's run record gives the figures.

- The clusters are created after the scan chains are stitched, and legalized
  with their neighbours free to move, which moves them by 2 um at most.
  Every spare input is tied low by the cluster's tie source, every output is
  left unconnected, and the gates and tie nets are marked dont_touch, so that
  repair leaves them as they are.
- The spare flip-flops hang on the ``clk_core`` tree, with their data pins
  tied low. Sign-off finds a register without a clock an unconstrained
  endpoint, so they need one, and ``clk_core`` clocks most of the block. The
  tree builder must reach them, so they carry no dont_touch. A change that
  needs a flop in another domain moves its clock pin to a leaf net of that
  domain, which changes that clock net and must be timed for hold like any
  new sink (DR-29).
- The spares are not scan flops and join no chain. The scan check counts the
  spare flops and fails if one is a scan flop or in a chain.
- A change never takes the last spare of a kind from a cluster, so the reach
  above holds after it too.

Metal-only changes
------------------

A logic change after tape-out is made on the routed database with the base
layers untouched. It is written as a gate-level patch against the base
netlist, in terms of ports, register pins and spare gates, because the base
netlist's internal net names are arbitrary. No cell is added, removed, moved
or resized, fill included.

- Each gate of the patch takes the free spare nearest the middle of the pins
  that it drives and of the drivers of the nets that it taps. Gates are
  mapped from the registers back towards the ports, so that no patch net
  runs far.
- A net that loses a pin (a tie net of a used spare, the old D net of a
  register) loses its wires, since they end on a pin of another net now. The
  new nets and the stripped ones route on M2 and M3.
- A net that only gains a pin keeps its wires. It gains the pin after the
  global route, so that the detailed router adds a branch from its old wires
  and moves nothing else. The layers that the branches reach are the layers
  that the ECO changes, and the sign-off frozen check holds every other one.
- The ECO stage fails on any router violation and on any slew or load
  violation at a spare pin, at the slow and the fast corner.

Reset length
------------

A reset must last until the other side of each handshake has seen its in-reset
flag, while every toggle that the reset cleared is still masked. For a reset
lasting t:

.. list-table::
   :header-rows: 1

   * - event
     - ``rst_core_n``, seen on ``hclk``
     - ``hresetn``, seen on ``clk_core``
   * - a cleared toggle shows at the receiver, at the latest (one sender cycle
       to clear, the 1.0 ns crossing bound, three receiver cycles through the
       synchronizer with one for metastability)
     - 1 + 1 + 12 = 14 ns
     - 4 + 1 + 3 = 8 ns
   * - the flag still masks the receiver, at least until (one sender cycle of
       release, one receiver cycle through the synchronizer and one cycle of
       loading after it)
     - t + 1 + 4 + 4 = t + 9 ns
     - t + 4 + 1 + 1 = t + 6 ns
   * - shortest t
     - 5 ns
     - 2 ns

The flag must also be caught at all. On the core side it lasts t + 1 ns, which
must cover one ``hclk`` cycle and the crossing bound, so t ≥ 4 ns. The
three-cycle wait covers the opposite order, a toggle that shows before its
flag. The flag leaves at most 1.0 ns after the toggle, so it shows at most two
receiver cycles later, metastability included. Lane pointers reset
asynchronously and the decoder stages reset on the first ``clk_core`` edge, so
neither adds to the length. The 16 ns minimum under Resets (4 ``hclk`` cycles)
is three times the longest need.

Eight-lane derivative
=====================

The derivative ``mce8`` is the planned configuration, L = 8 with 21 macros,
for a transmit chain that wants the shorter update. It is a full-mask layout
of its own beside the six-lane block, with the same top module, ports, clocks,
modes, budgets and targets. Its RTL and bench are the six-lane block's, with
``LANES`` = 8, so that the configuration register reads 8. ``make PRODUCT=mce8`` builds it in a folder of its own, and
the six-lane block's files are not touched.

Size and update time
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - plan at L = 8
     - first synthesis at L = 8
   * - cells
     - 56,500 (estimate), 52,000 for the mission
     - 91,213 (70,497 without buffers, inverters and ties)
   * - flops
     - 2,450 in the decoder, the rest not planned
     - 19,428
   * - cell area
     -
     - 13,431.0 um2, 9.8% SLVT
   * - macros
     - 21, 14,406.0 um2
     - 21: 4 capture, 16 lane, 1 weight

The early synthesis at L = 8, before the control units were committed, gave
93,802 cells and 19,450 flops (section Size). An update takes the pass of 351
cycles and about 69 more, so about 420 cycles against the limit of 520. The
bench measures it over the workload's solve (418 cycles).

Outline
-------

The outline is derived as for the six-lane block, from the derivative's first
synthesis: the synthesized cells with scan, the taps and the 21 macros fill
54% of the core, the die is 2:1 and its height stands on a 1.08 um step.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - cells, scan twins (19,338 flops), macros, taps (estimate)
     - 13,431.0 + 1,409.7 + 14,406.0 + 279.5 = 29,526.2 um2
   * - core at 54%
     - 54,678 um2
   * - die (2:1)
     - 336.96 x 168.48 um, 56,771 um2
   * - core (2.16 um margins)
     - 332.64 x 164.16 um, 54,606 um2
   * - utilization with scan twins and 7,861 taps
     - 54.0%

The outline is fixed with the derivative's RTL freeze below.

Floorplan
---------

The rows follow the rule under Macro rows: ten pairs, five in each row, three
west of the central channel and two east of it. Lanes 0 and 1 and the capture
samples lie in the lower row west of the channel, lanes 2 and 3 east of it;
lanes 4 and 5 and the capture codes lie in the upper row west, lanes 6 and 7
east. Five pairs need a core of 335.88 um with 16 um strips, 3.24 um more than
the outline gives, so the strips are 12 um at least. The west strip holds
only the lane front ends and the capture columns (about 500 um2 in each half),
and the east strip the register block and the core control (about 400 um2),
which fit a 12 um strip on a core 164 um high. The pair channels keep their
14 um of rows.

.. list-table::
   :header-rows: 1

   * - column or band
     - x or y (um)
     - width (um)
   * - west strip
     - 2.16 to 14.20
     - 12.04
   * - west pairs (capture, lane 0 or 4, lane 1 or 5)
     - 14.20 to 175.64
     - 3 x 52.36 and two gaps of 2.18
   * - central channel
     - 175.66 to 215.66
     - 40.00
   * - east pairs (lane 2 or 6, lane 3 or 7)
     - 215.68 to 322.58
     - 2 x 52.36 and a gap of 2.18
   * - east strip
     - 322.58 to 334.80
     - 12.22
   * - south band
     - 2.16 to 16.16
     - 14.00
   * - lower macro row
     - 19.44 to 61.44
     - 42.00
   * - middle band
     - 63.44 to 121.12
     - 57.68
   * - upper macro row
     - 123.12 to 165.12
     - 42.00

The pair channels are 18.90 um (14.90 um of rows). The weight macro stands in
the central channel at x = 198.72 and y = 38.88 um, four sites from lane 2's
first macro, as in the six-lane block. The middle band is 13 um taller than at
L = 6. Each lane's region runs from its pair to the middle of the band, about
54.5 x 74.6 um, of which the macros and their halos take 1,822 um2 and the pin
strips at 40% another 302 um2, so about 1,945 um2 of rows serve about
1,200 um2 of lane cells (62% before the tree's repair). The placer's target
density is 0.60 for the derivative, since at the six-lane block's 0.62 the
lanes packed to 65 to 74% of the rows after the repair and one M2 gcell edge
above lane 1's first macro stayed a track over at global route (DR-42). The
other regions follow the rules under Placement of the units.

Pins stay on the same edges: drive bits on the south edge, codes on the north,
the feedback lanes on the west and AHB-Lite on the east. The 113 code pins are
centred on the central channel (x = 195.66 um), down which the code bus runs to
the code input registers and the spine. ``clk_core`` and ``rst_core_n`` stand
at the die centre (x = 168.48 um), under the tree's root, and the drive pins
spread over the rest of the south edge. The pin order follows the interface
description's rules, and the places are in the derivative's pin order file
and its integration notes.

Core clock tree
---------------

The tree's root is the die centre in x and the middle of the band in y (168.48,
92.28 um), fed by a trunk of about 92 um straight up from the clock pin. The
unit clock gates stand beside the root. From there the farthest sinks, the
drive registers at the south corners, are about 256 um away, so the longest
path is about 349 um of wire. The six-lane block's tree, measured the same
way from its own root in the band, has 347 um, so the wire alone predicts the
same insertion as there. That insertion was 334.8 ps at SS in release 1.1
and 307.6 ps in release 1.2, so the derivative's tree may come within 15 ps
of the 350 ps limit, and its figure is taken from the routed extraction
rather than scaled (DR-41). On the routed layout it is 302.4 ps at SS,
with 29.1 ps of skew. The upper row's macro clock pins lie at the top
edge of each macro, 72.5 um above the root, and the spare flops hang on
leaf nets after the tree is built, so these sinks are watched as well as the
south corners. Clock nets route on M5 to M7 with their wire estimated on M5,
the buffers and gates are LVT and the tree builder keeps its skew under
50 ps against the 80 ps limit. Putting the clock pin under the channel
instead would add about 27 um to the trunk.

The two lane trees are local to the west strip and built as in the six-lane
block: each lane clock pin stands in the middle of its 26 pins, the tree stays
under 200 ps at SS, and the data-minus-clock arrivals at the 25 capture flops
must lie within 40 ps.

Power, scan, spares and thresholds
----------------------------------

- The grid is the six-lane block's, on the same strap pitches over the wider
  core. The IR analysis counts 20 x 3 + 2 = 62 mW of macro power against
  50 mW at L = 6. Current density rises with it by about 7%, against 1.38%
  drop in release 1.2, so the 2.5% limit per rail keeps a margin.
- The scan ports are those of the six-lane block, so the derivative keeps 24
  chains: 21 core chains of 862 flops or fewer, one fabric chain and one chain
  in each lane domain, none over 1,000.
- Spare clusters stand on a 12 by 8 grid (27.72 x 20.52 um), which keeps the
  six-lane block's reach over the larger core, with one cluster more at the
  register block and at the core control, and gap clusters where a row point
  lies over 20 um from every cluster (two on this outline): 100 clusters,
  2,900 cells and 298.9 um2 (DR-43).
- The threshold plan is unchanged: RVT flops and tree, LVT logic, SLVT only
  where the slow corner needs it, at most 28% of cells (9.8% at synthesis).

RTL freeze
----------

Placed timing of the derivative at SS, with scan flops, clock gates, 5% OCV
and the uncertainty, is -26.9 ps (TNS -33.3 ps) on the layout's placement, within
3% of the period. The worst path is the core control's read data register
(``ack_rdata_q``), which takes a core resource's word across the die to the
east strip. Every lane's worst path is met, on the multipliers' partial products as at
L = 6. The first placement, at a target density of 0.62, read -61.9 ps on
the decoder's input valid flag at the north edge, reached from the core reset
synchronizer through the reset's buffer tree, which the tree stage's repair
rebuffered to +23.4 ps. No path of the wider die needed a pipeline stage, so
the outline was fixed on that synthesis. The derivative's locked limits hold
it as a die-area goal of at most 56,772 um2, which sign-off judges.

Faster grades
=============

The next grade raises ``clk_core`` from 1.0 GHz. We timed the derivative's
routed layout of release 1.3 at 1.1 GHz and 1.2 GHz (the RF-DAC at 8.8 and
9.6 GS/s) to see which paths a faster clock fails before choosing the grade.
Nothing in this section changes a product, and "released" below means that
layout. ``make PRODUCT=mce8 grade-study`` at commit ``b117a4c`` rebuilds the
study in ``build/mce8/grade/`` on it (final DEF sha256 beginning
``b43d79b1f6a499eb``) and copies its tables into ``study/grade/results/``.
On a later layout the target stops at that sha256, so that the tables are
never mixed with another layout's.

Constraints of a grade
----------------------

The SDCs of a grade are generated from the committed ones, and at 1.0 GHz the
generator writes them byte for byte. Only these figures move with the grade:

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0 GHz
     - 1.1 GHz
     - 1.2 GHz
   * - ``clk_core`` period
     - 1000 ps
     - 909.1 ps
     - 833.3 ps
   * - lane clocks, a quarter of the code rate
     - 2000 ps
     - 1818.2 ps
     - 1666.7 ps
   * - setup uncertainty, 3% of each period
     - 30 and 60 ps
     - 27.3 and 54.5 ps
     - 25.0 and 50.0 ps
   * - code input budget (45%), drive output budget (55%)
     - 450 and 550 ps
     - 409.1 and 500.0 ps
     - 375.0 and 458.3 ps
   * - lane input window (15% to 45% of the lane period)
     - 300 to 900 ps
     - 272.7 to 818.2 ps
     - 250.0 to 750.0 ps
   * - clock-crossing bounds, one core period
     - 1000 ps
     - 909.1 ps
     - 833.3 ps
   * - scan port budgets, 20% of the chain's clock period
     - 200 and 400 ps
     - 181.8 and 363.6 ps
     - 166.7 and 333.3 ps

``hclk``, the AHB budgets, hold uncertainty (8 ps), the derates and the reset
bounds (1000 ps, set by the reset's length and not by a period) stay as they
are. The derivative's locked limits hold today's port budgets and setup
uncertainty as minima, so a grade needs its own limits through the lock
before its sign-off.

Timing of the released layout
-----------------------------

Each grade was timed on sign-off's extraction of the layout, one corner a
session, by the open timer that sign-off runs (on the final DEF) and by the
flow's timer (on the routed database). At 1.0 GHz the first gives sign-off's
slack at every path end, +20.7 ps at SS. Setup at SS in ``func``, WNS in ps
and failing path ends:

.. list-table::
   :header-rows: 1

   * - class
     - 1.0 GHz
     - 1.1 GHz
     - 1.2 GHz
     - worst path: cells, wire share
   * - multiplier partial products
     - +20.7
     - -67.5, 559
     - -141.0, 663
     - 24, 0.4%
   * - multiplier final add
     - +34.9
     - -53.2, 20
     - -126.7, 120
     - 22, 0.3%
   * - solver lane datapath (scale, saturation, bounded flag)
     - +42.7
     - -45.5, 297
     - -119.0, 2,677
     - 19, 0.2%
   * - selector
     - +42.2
     - -46.0, 9
     - -119.5, 49
     - 16, 0.4%
   * - solver centre (cycle counter, adder tree)
     - +68.3
     - -19.9, 10
     - -93.3, 198
     - 26, 1.7%
   * - capture
     - +148.5
     - +60.3
     - -13.1, 6
     - 15, 0.3%
   * - core control
     - +170.8
     - +82.6
     - +9.1
     - 17, 7.2%
   * - table writes (flop to macro)
     - +175.2
     - +87.1
     - +13.6
     - 11, 2.0%
   * - decoder
     - +184.5
     - +96.3
     - +22.8
     - 17, 10.0%
   * - code input ports
     - +152.0
     - +104.7
     - +65.3
     - 3, 7.1%
   * - drive output ports
     - +220.7
     - +182.5
     - +150.7
     - 3, 3.5%
   * - table reads (macro to flop)
     - +594.1
     - +505.9
     - +432.4
     - 2, 8.4%
   * - lane crossings
     - +628.4
     - +537.5
     - +461.8
     - 5, 0.9%
   * - register block crossings
     - +371.2
     - +280.3
     - +204.5
     - 7, 8.9%
   * - all path ends
     - +20.7
     - -67.5, 895 (TNS -25.3 ns)
     - -141.0, 3,713 (TNS -170.7 ns)
     -

The worst path of each class is the same path at every grade, and wire
is under 2% of each failing class's worst path, so the misses are logic depth
and not distance. By unit, at 1.1 GHz every solver lane fails by 54.2 to
67.5 ps, the solver's centre by 65.6 ps and the selector by 46.0 ps, and every
other unit meets timing. At 1.2 GHz the lanes fail by 127.7 to 141.0 ps, the
centre by 139.0 ps, the selector by 119.5 ps and the capture unit by 13.1 ps.
Hold does not move with the period (+40.0 ps at SS, +12.8 ps at FF), and
``shift`` meets setup at every grade (+192.7 ps at 1.2 GHz).

The drive outputs pass at both grades, counted as sign-off counts them. The
flow's timer counts each of them 38 ps lower, because it takes the reference
register's early arrival with clock-path pessimism removed (49.5 ps of
late-minus-early at SS, less 11.9 ps given back). Counted again from the late
arrival, the flow's figures agree with sign-off's within 0.54 ps on all 632
outputs. On register paths the flow's timer reads up to 37.5 ps worse than
sign-off's on about 1,600 path ends through the adders' carry outputs, whose
nets both timers list without parasitics. This was not traced further.

Trial placements
----------------

The released netlist was placed at each grade with only the clocks and budgets
changed, from the released scan-swap database, and judged at placement with
ideal clocks. At 1.0 GHz the trial gives the released placement byte for byte.

.. list-table::
   :header-rows: 1

   * - grade, step
     - WNS (ps)
     - failing
     - utilization
     - SLVT
   * - 1.0 GHz, placed and fully repaired
     - +34.5
     - 0
     - 55.9%
     - 7.9%
   * - 1.1 GHz, placed
     - -138.8
     - 92
     - 56.0%
     - 16.6%
   * - 1.1 GHz, sizing
     - -76.9
     - 19
     - 56.3%
     - 16.6%
   * - 1.1 GHz, sizing and SLVT
     - -10.7
     - 15
     - 56.2%
     - 13.5%
   * - 1.1 GHz, full setup repair
     - +24.5
     - 0
     - 56.0%
     - 13.3%
   * - 1.2 GHz, placed
     - -141.4
     - 580
     - 56.2%
     - 20.6%
   * - 1.2 GHz, sizing and SLVT
     - -32.3
     - 472
     - 56.5%
     - 22.4%
   * - 1.2 GHz, full setup repair
     - +23.0
     - 0
     - 56.4%
     - 19.3%

Sizing recovers about 60 ps at either grade, and SLVT another 66 ps at 1.1 GHz
and 50 ps at 1.2 GHz. At 1.0 GHz the fully repaired trial read +34.5 ps where
sign-off of the routed layout read +20.7 ps, so about 14 ps is lost between
the repaired placement and sign-off. No clock tree, routing or sign-off was
run on the trials.

Plan for 1.1 GHz
----------------

- RTL: none. Sizing and SLVT close the solver, the selector and the centre at
  placement, and the code-to-drive latency stays at 4 cycles with the decoder
  at +96.3 ps. The update stays at 418 cycles.
- Floorplan and clock trees: unchanged (``clk_core`` 302.4 ps of insertion and
  29.1 ps of skew at SS).
- Flow: synthesis and every stage at the grade's SDC, and a setup margin of
  about 15 ps in the repair after the tree, for the flow's timer's
  pessimism on the carry nets and the loss to sign-off above.
- Output budgets: after the tree, each budget that names a reference register
  is restated without the reference, as the budget less that register's late
  arrival for ``-max`` and less its early arrival for ``-min``. The flow then
  counts the outputs as sign-off does (+37.6 ps at SS). The drive outputs
  pass at both grades without it, so it only keeps the repair from working
  on output paths that sign-off already passes.
- Expected: a thin positive setup slack at sign-off (+24.5 ps at placement,
  less about 14 ps), with SLVT near 13 to 16% of the 28% allowed and 0.4%
  more cell area. Should the routed layout miss, the third multiplier stage of
  the 1.2 GHz plan is the fallback, at 3 cycles an update.

Plan for 1.2 GHz
----------------

The repair at placement reaches +23.0 ps only with ideal clocks, 472 path ends
still failing after sizing and SLVT, and 3,713 failing by up to 141 ps on the
routed layout, so this grade needs pipeline stages. The cycle costs below are
estimates from the solver's schedule, not yet simulated.

.. list-table::
   :header-rows: 1

   * - change
     - paths it serves
     - cycles an update
   * - ``mce_multiplier`` in three stages (carry-save partial products, a
       registered carry-save sum, a registered final add), in every lane and
       at the centre
     - multiplier partial products and final add
     - +2 in the lanes (one drain and one gather cycle), +1 at the centre
       (each pass's first k one cycle later; the weight write-back moves from
       three to four cycles after its read, still inside the pass)
   * - a lane stage for the forgetting scale and saturation, with the bounded
       flag's compare moved into it
     - solver lane datapath
     - +2
   * - the gather's row-sum read one stage earlier, with a same-row bypass
     - solver lane datapath
     - 0
   * - the cycle counter in two halves with a registered carry, and the
       column accumulator's select decoded ahead from the return delay line
     - solver centre
     - 0
   * - the selector's magnitude stage split in two
     - selector
     - none (64 cycles more than the 5,527 of a selection, outside the update)
   * - the reciprocal at two cycles a quotient bit, only if it still misses
       after synthesis at the grade's period
     - solver centre
     - +30

The update then takes about 423 cycles, or about 453 with the slower
reciprocal, against the limit of 520. The decoder is not changed, so the
code-to-drive latency stays at 4 cycles, and its worst path (+22.8 ps), the
capture unit's (-13.1 ps), the core control's (+9.1 ps) and the table writes
(+13.6 ps) are left to sizing. About 2,300 more flops (840 um2) raise the
starting utilization to about 55.5% on the same outline. The clock trees stay
as they are, with the lane branches watched for skew against 25 ps of setup
uncertainty. The flow changes are those of 1.1 GHz.

We can therefore reach 1.1 GHz with new limits and the flow changes alone, and
1.2 GHz with the pipeline stages above as well, on the derivative's present
outline and floorplan.

Changes
=======

.. list-table::
   :header-rows: 1

   * - release
     - change
     - reason
   * - 1.3
     - The eight-lane derivative (Eight-lane derivative), a layout of its own.
     - The planned configuration, for a transmit chain that wants the shorter
       update.
   * - 1.2
     - An access to an unlisted register address gets the ERROR response
       (interface description, Changes). Spare cells are placed in the
       layout, and the change is made on them in metal alone.
     - A fabric that watches for bus faults sees software that strays off the
       map. The block can then take a logic change after tape-out without
       new base masks.
   * - 1.1
     - New floorplan for six lanes (Floorplan).
     - Shorter nets between the units.
   * - 1.0
     - First release.
     -
