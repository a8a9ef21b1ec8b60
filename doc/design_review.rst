=============
Design review
=============

The plan was reviewed against the requirements before any design work. Each
fault below was shown on a concrete case, and the plan was changed to remove
it. The specification and the interface description carry every fix.
DR-01 to DR-15 come from the first review of the plan. DR-16 to DR-21 come
from a second review of the revised plan. DR-22 to DR-24 were found later, in
the model study and the first synthesis and placement. DR-25 to DR-28 come from
a review of the floorplan as redrawn for six lanes, before its first layout.
DR-29 to DR-40 come from a review of the spare-cell plan and the plan of the
metal-only ECO of release 1.2, before the base was laid out. DR-41 to DR-43
come from a review of the eight-lane derivative's plan, before its first
layout was judged. The review also worked through the k broadcast and the
column gather across eight lanes, the code and drive buses on the longer
edges, the weight macro's place, IR drop at 62 mW of macros, hold at the lane
capture flops and the idle-power share, and found no fault there. DR-44 to DR-52 come from a review of the bench against the
holes that release 1.3 listed and against every mutant that survived either
product's mutant check. Where no port can show a survivor, the row gives the
trace instead of a case, since a case that only a probe inside the design
could fail would not serve the gate-level runs. DR-53 and DR-54 are faults of
the RTL found after release 1.4, each shown on a bench case that the mended
RTL passes.

Bench runs are named by their ``+test`` argument. The model study is
``model/study.py``. A result reads "not yet run" until that test or run has
been carried out on the design.

.. list-table::
   :header-rows: 1
   :widths: 6 36 7 27 16 8

   * - id
     - failing case
     - severity
     - fix
     - covered by
     - result
   * - DR-01
     - A retired cell never appears in x, so its row of g and k is zero and
       P_cc is multiplied by (1 + 2^-m) at every update. After 2,048
       updates that is 2^11.5 at m = 8 and 2^45.8 at m = 6, so the entry
       wraps and α can turn negative once the cell returns. Cells that no
       captured level reaches grow the same way.
     - serious
     - Every solve starts from P = δI. The (1 + 2^-m) scaling is skipped on
       unobserved rows and columns, P saturates, and m runs from 8 to 15.
     - model study with retired and unreached cells, and ``workload`` with
       its weights bit for bit against the model
     - passed: model study, and ``workload`` bit for bit (bench at commit 7aba46d)
   * - DR-02
     - With code words starting on a cycle boundary and p from 0 to 3, the
       code offsets within a cycle were 0, 1/8, 2/8 and 3/8 ns. A loop delay
       of 27.5 ns falls half a cycle off, and every sample was paired with
       the code four positions away.
     - serious
     - p covers all 16 code positions of a pop period, and a code word may
       span two cycles.
     - ``align``, every p with the loop delay swept
     - passed (bench at commit 7aba46d)
   * - DR-03
     - A capture began on whatever cycle its command reached the core. Pops
       run every second cycle, so a start at cycle 200 gave a sample delay of
       40 cycles and one at 201 gave 41, which moves half of all captures by
       eight codes.
     - serious
     - The pop cadence runs from lane start, a capture starts on a pop
       cycle, and D counts pop periods. Software finds D and p again after
       each core reset and lane restart.
     - ``align``, captures started on both parities give the same pairs
     - passed (bench at commit 7aba46d)
   * - DR-04
     - A lane clock that stopped during ``rst_core_n`` left the write pointer
       at 6. Six stale words came out after release, and the Gray pointer
       jumped from 0101 to 0000 when the clock returned. Lanes released a few
       ns apart started a word apart, and an 8-word FIFO overflowed for most
       start phases.
     - serious
     - Lane pointers and control flops reset asynchronously and stay out of
       scan. A lane starts at the first rising valid, a word offset per lane
       lines the lanes up, and each FIFO holds 16 words.
     - ``lanes``, a lane clock stopped through a core reset and lanes
       started at several phases
     - passed (bench at commit 7aba46d)
   * - DR-05
     - After one swap command, ``hresetn`` alone cleared the fabric's
       command toggle, and the core saw a second swap. ``rst_core_n`` alone
       cleared the core's last-seen flop, and a swap ran by itself after
       release. A core access across either reset ended as a phantom table
       write or as OKAY with stale data.
     - serious
     - Reset-aware handshakes. Each side's in-reset state crosses to the
       other, last-seen flops are loaded at release without acting, a
       command from a side in reset is ignored, and the configuration is sent
       again after either reset.
     - ``reset_core``, ``reset_fabric``, ``reset_both``
     - passed (bench at commit 7aba46d)
   * - DR-06
     - The first update needs the activation of all 71 cells at the solver
       centre, but both table copies sat in the south band behind a write
       port only.
     - serious
     - A re-decode port in the south band takes a 6-bit level and returns 71
       registered activation bits two cycles later.
     - ``workload`` (weights against the model) and placed timing of the
       re-decode bus
     - passed (bench at commit 7aba46d)
   * - DR-07
     - A 1% gain error adds 1% to every weight. Ranked on raw w, a cell at
       +0.6% reads 1.6% and is retired while one at -1.5% reads 0.5% and is
       kept. Always-on ranks alias with the ADC offset, and ranks that no code
       reaches are never retired.
     - serious
     - Programmable gain and offset in the error former. Cells are ranked on
       w minus its mean over the observed cells.
     - model study and ``workload``, both with a 1% gain error and an
       offset
     - passed: model study, and ``workload`` retires the eight worst (bench at commit 7aba46d)
   * - DR-08
     - Nine row sums per lane serve L = 8 only. At L = 7 lane 0 holds 11
       rows, and at L = 6 it holds 12.
     - serious
     - ceil(71 / L) row sums and g registers per lane, 4 + 2L + 1 macros,
       and a floorplan redrawn for the chosen L.
     - the bench at ``LANES`` = 6 and 9
     - passed: all eleven runs at L = 6 and at L = 9 (project LANES test)
   * - DR-09
     - A lane of about 4,500 cells needs at least 600 um2, but the space
       between its two macros was 336 to 504 um2. Row pieces under 14 um
       beside a macro get no taps.
     - serious
     - Only the SRAM interface registers and hold buffers sit between the
       pin edges, in a channel with at least 14 um of rows. The lane
       datapath is placed in the middle band.
     - ``signoff run --early`` for taps, and the floorplan check for
       channels and region fill
     - passed: taps of all 87,139 placed cells (early sign-off), channels and south band (floorplan check), commit f0a5cec; taps and legal placement of the routed layout (sign-off placement check, commit be4f4e7, record 011)
   * - DR-10
     - Hold at a capture flop needs 300 + 0.95 d ≥ 1.05 I + t_hold + 8 ps.
       With d = 45 ps and the 350 ps insertion that the requirements allow,
       the slack is about -58 ps at SS.
     - serious
     - Lane trees of at most 200 ps insertion at SS. The rule is derived in
       the specification, section Sizes and margins.
     - sign-off hold on the lane inputs at SS and FF, and the lane spread
       script
     - passed: lane trees 106.6 and 106.1 ps at SS, capture spread at most 4.3 ps at every corner and mode, and sign-off hold on the lane inputs met in func and shift at SS, TT and FF (commit be4f4e7, record 011); in record 008 shift hold had failed by 35.6 ps
   * - DR-11
     - An RVT BUFx12 tree with its root clock gate comes to about 400 ps at
       SS against 350 ps. Gated branches of 210 um and 40 um differ by two or
       three buffer stages, more than 100 ps of skew against 80 ps.
     - serious
     - LVT clock buffers and gates, RVT flops, clock wires estimated on M5,
       and short gated branches padded to the decoder branch.
     - insertion and skew script after clock tree synthesis at SS
     - passed: 310.5 ps insertion and 29.3 ps skew at SS over all 16,507 sinks, macros included (routed and extracted, own script, commit be4f4e7, record 011)
   * - DR-12
     - A mute inside a capture drives zeros, but the solver re-decoded the
       stored code as if it had been driven.
     - minor
     - Each stored code keeps its ``code_valid`` bit, and muted pairs are
       skipped.
     - ``capture``, muted cycles inside a capture
     - passed (bench at commit 7aba46d)
   * - DR-13
     - The decoder has 2,450 flops and 568 comparators before the re-decode
       port, about 9,500 cells against the 7,000 estimated. The lane count
       nearest 52,000 cells moves to 7.
     - minor
     - Estimate corrected. ``LANES`` is set from the first synthesis, and the
       floorplan follows it.
     - first synthesis count in runs/
     - no lane count comes near: 81,513 cells at L = 6 and 93,802 at L = 8, so L = 6 and the size is corrected (DR-24)
   * - DR-14
     - ``haddr[11:0]`` spans 4 KB, and the capture buffer alone holds 8 KB.
     - minor
     - Indirect access through an address register and a data window.
     - ``ahb``, full buffer read with auto-increment
     - passed (bench at commit 7aba46d)
   * - DR-15
     - With one weight a word, a short column would need a read and a write
       of the single-port weight macro in one cycle.
     - minor
     - The weight update runs beside the pass as its own 71-step
       read-modify-write.
     - ``workload``, weights bit for bit against the model
     - passed (bench at commit 7aba46d)
   * - DR-16
     - A swap requested during a capture was released when the capture
       ended. The solve then re-decoded every code with the new table,
       although the old one had driven the DAC, and raised no error. A swap
       waiting for a muted cycle was released at the end of the solve while
       the selector was still writing the shadow table. A mute after 30 of
       71 entries left some ranks twice and others missing, so the DAC steps
       were no longer uniform.
     - serious
     - The swap hold-off runs from capture start until the selector has
       written its last entry, or until the capture is discarded. An AHB
       write to the shadow table while the selector runs gets ERROR.
     - ``swap``
     - passed (bench at commit 7aba46d)
   * - DR-17
     - Solve 1 retires eight cells, and in solve 2 they are unobserved. Kept
       as retired, they add to eight new retirements and leave 55 cells for
       63 levels. Kept as raw weights, they meet a new mean: a cell retired
       at w = +0.03 with a mean of 0 scores 0 after a 3% common drift, and
       returns in place of a better cell.
     - serious
     - The selector stores each observed cell's mean-corrected score, uses
       the stored score for an unobserved cell, ranks all 71 cells together
       and retires exactly eight.
     - ``resolve``, and the model study's second solve after a drift
     - passed (bench at commit 7aba46d)
   * - DR-18
     - D and p are found while pops fall on even cycles. The lanes are
       disabled for a receive slot and enabled again, and the cadence
       restarts on odd cycles. Every sample now leaves its FIFO a cycle later
       against the codes, so the old D and p pair it with a code eight
       positions away, and no error bit is set.
     - serious
     - ``align_valid`` clears whenever the cadence stops or a popped word
       has valid 0. Only a capture during which it held is fit for a solve,
       so solves are refused until ``ALIGN`` is written again.
     - ``align``, lanes disabled and enabled again
     - passed (bench at commit 7aba46d)
   * - DR-19
     - A solve runs with calibrated gain, offset and m. ``hresetn`` alone at
       pair 1,000 returns the fabric registers to their reset values, and the
       reload after the reset sends them into the running solve. It ends
       normally with wrong weights.
     - serious
     - The solver and the capture copy their settings at their start and
       use only the copies until they end.
     - ``reset_fabric``, a fabric reset during a solve
     - passed (bench at commit 7aba46d)
   * - DR-20
     - An AHB weight read waits with the acknowledge toggle at 1.
       ``rst_core_n`` falls just before a clk_core edge and clears the
       toggle, which looks like the acknowledge. If the toggle crosses in
       0.1 ns and the in-reset flag in 0.9 ns, an hclk edge can take the
       toggle a cycle before the flag, and the read ends OKAY with invalid
       data. Command toggles cleared by ``hresetn`` race the same way and can
       start a false swap.
     - serious
     - Every toggle receiver acts on a change only three of its cycles after
       its synchronizer shows it, and only if the other side's in-reset flag
       is still clear then.
     - ``reset_core``, ``reset_fabric`` and ``reset_both`` with a reset in
       each cycle of a transfer, and the 1.0 ns crossing bound in sign-off
       timing
     - passed in zero-delay simulation (bench at commit 7aba46d)
   * - DR-21
     - The plan said only that a lane word holds two consecutive samples of
       its lane. An ADC that alternates lanes and one that sends pairs both
       fit. If block and ADC differ, samples 1 and 2 of every four trade
       places, half of all pairs are four codes off, and no D, p or word
       offset can correct it.
     - serious
     - The port table fixes lane 0 to samples 4k and 4k + 1 and lane 1 to
       samples 4k + 2 and 4k + 3, bits 11:0 the earlier, and the sample word
       is built in that order. The order is to be confirmed against the ADC.
     - ``capture``, sample order across the lanes
     - passed against the order in the port table (bench at commit 7aba46d); not yet confirmed against the ADC
   * - DR-22
     - Found by the model study. With codes clustered around midscale at
       m = 8, a cell that only rare levels toggle counts as observed, so its
       variance grows between its visits. Every entry of P saturated from
       update 534 on, and only two of the eight worst cells were retired.
     - serious
     - The scaling is also skipped on the row and column of every cell whose
       P_cc exceeds δ before the update.
     - model study (peaky codes), the model's oracle test, and ``workload``
       with its weights bit for bit against the model
     - model study: no entry above 1.004 δ at m = 8 or 10 (runs, model study)
   * - DR-23
     - Found at the first placement. Sixteen chains, of which 13 are in the
       core domain, of at most 1,000 flops hold at most 13,000 core flops.
       The block at L = 6 has 16,471 core scan flops.
     - minor
     - The scan ports grow to 24 (``scan_in[23:0]``, ``scan_out[23:0]``),
       with 21 core chains. Fewer flops would have meant a new solver lane
       structure. 21 chains of 1,000 hold 21,000 core flops, which leaves
       room for later fixes.
     - floorplan check and the scan flush
     - 21 core chains of at most 784 flops (stitched netlist, LANES 6)
   * - DR-24
     - Found at the first synthesis. The solver lanes come to about 7,400
       cells each against 4,500 planned, and the centre to 10,700 against
       5,000, so no lane count comes near 52,000 cells.
     - minor
     - ``LANES`` = 6, the count nearest 52,000, and the specification's size
       corrected to the synthesized one.
     - synthesis by lane count
     - 81,513 cells at L = 6 (runs, synthesis by lane count)
   * - DR-25
     - The first redraw kept 18 um pair channels, a 50.5 um west strip and
       the weight macro in the band of lanes 1 and 4. Lane 0's column then
       holds 994 um2 at 62% (40% in its channel) for about 1,380 um2 of
       lane, and lanes 1 and 4 hold 839 um2. Between the capture pairs and
       the east strip, 10,458 um2 of cells meet 7,884 um2 of room, while
       the west strip and capture column are 10% full.
     - serious
     - The west strip is cut to its 16 um minimum and the spare width widens
       the four pair channels to 24.08 um. The south band is 14 um, not 16.
       The 40% limit covers only 6 um along each pin edge. The central
       channel is 40 um wide and holds the weight macro at the lower row's
       level, out of the lanes' columns.
     - placement of record 017: region fill as the placer reports it, and
       the unit centroid check
     - lanes fill their boxes to about 70% after the scan swap (record 017)
   * - DR-26
     - The core clock estimate kept the first outline's 72.5 um climb. From
       the pin at x = 179.92 um to the die centre and on to the far drive
       registers is about 321 um, six 60 um stages and a leaf: 374 ps in
       LVT against 350 ps.
     - moderate
     - The estimate is restated for this outline, with the measured tree of
       release 1.0 (310.5 ps at SS on the same pin) as the reason that
       longer stages meet it. The clock report judges each tree.
     - clock report on the final layout, every corner and mode
     - 334.8 ps at SS, skew 40.7 ps (clock report of release 1.1, record 018)
   * - DR-27
     - The pair-channel minimum was 14 um from macro edge to macro edge in
       the settings, which leaves 10 um of rows, while the plan asked for 14
       um of rows. With 18 um, L = 7 and 8 need 335.88 um of core and do not
       fit 306.72 um, though the table said they did.
     - moderate
     - The minimum is 18 um from macro edge to macro edge, and the table
       shows that only L = 6 fits this outline.
     - floorplan check (pair channels at least 18 um)
     - pair channels of 24.08 um (floorplan check, placed DEF)
   * - DR-28
     - There are 113 code pins, not 114, and ``clk_core`` stands at 179.92
       um, not 180.40. Pair widths, grid points and the layer of the code
       wires over lane 4's macro were stated wrongly.
     - minor
     - The figures are taken from the floorplan script's own report and the
       pin order, and the code wires run on M5 and M6.
     - floorplan report and the pin order file
     - the pin order is byte for byte that of release 1.0

   * - DR-29
     - The spare flip-flops had their clock pins tied low and carried
       dont_touch. Sign-off's constrained check needs check_setup clean, and
       a tied clock pin is an unclocked register (shown on a three-cell
       netlist in sta: "1 unclocked register/latch pin"). 154 such pins would
       fail it in both modes, and a dont_touch flop stops the tree builder.
     - serious
     - The spare flops carry no dont_touch. Their clock pins stay tied until
       the tree stands and then hang on the nearest ``clk_core`` leaf net. A
       branch of their own, built by the tree builder, left one M4 gcell
       edge a track over in three layouts, and the clock nets moved to M5
       to M7 to leave M4 to the rows' signals.
     - sign-off constrained and clocks on the base and on the ECO
     - passed on the base and on the ECO (records 019 and 020)
   * - DR-30
     - The patch's last gates landed 26 um from the registers that they
       drive, on NOR2xp33 spares. Estimated at SS with 1.2 times the
       half-perimeter, ``hresp_n`` read 401 ps and ``hreadyout`` 327 ps of
       slew against the 320 ps limit.
     - serious
     - The spares are x1 gates. Each gate of the patch goes to the spare
       nearest the pins that it drives and the drivers of the nets that it
       taps, mapped from the registers back. The ECO stage fails on any slew
       or load violation at a spare pin.
     - the ECO stage's electrical report, sign-off electrical on the ECO
     - 0 violations at spare pins (ECO stage), electrical passed on the ECO
       (record 020)
   * - DR-31
     - The 29 gates empty three clusters near the register block down to
       one spare of a kind each, so a second change there would reach 38 to
       45 um for its gates.
     - moderate
     - The register block and the core control get a cluster more each, at
       their centre.
     - the ECO stage's list of used spares, spare reach check on the ECO
     - the patch takes spares from the two unit clusters and one grid
       cluster beside them (ECO stage)
   * - DR-32
     - The frozen table's layers name the layers that the command holds to
       the start, so a list of the layers that the ECO changes fails by
       construction. A tapped net whose wires are stripped and routed again
       changes every layer that its old wires used, up to M7 for the fabric
       reset's leaf net.
     - serious
     - The table lists the layers held. New and stripped nets route on M2
       and M3. A tapped net keeps its wires and gains its spare pin after the
       global route, and the detailed router adds the branch from the old
       wires.
     - sign-off frozen on the ECO
     - three routes compared with the frozen check (record 019), and frozen
       passed with V6 and every layer from M7 up held (record 020)
   * - DR-33
     - The router may move neighbours and clock wires on the layers that the
       ECO changes, which the frozen check's clock_tree item (cells, places,
       sinks) does not see.
     - moderate
     - nets_rerouted is bounded by the 55 nets that the ECO touches, so a
       moved neighbour fails the goals.
     - sign-off goals on the ECO
     - 55 nets rerouted, no neighbour moved (records 019 and 020)
   * - DR-34
     - The plan edited the register block in place and kept release 1.1 in
       a second folder, and the bench carried a define for each release.
       The requirements keep the frozen design's RTL, bench and scripts as
       they are and apply an ECO's RTL or test change as a patch to a copy.
     - moderate
     - ``rtl/`` and ``tb/`` stay release 1.1. ``eco/rtl.patch`` and
       ``eco/tb.patch`` are applied by make to copies under ``build/eco``,
       which the ECO's design description names.
     - sign-off bench, rtl and equiv on the ECO
     - passed on the patched copies (record 020)
   * - DR-35
     - An access taken at one of the two ``hclk`` edges after ``hresetn``
       rises, while the fabric reset synchronizer releases, is ignored with
       OKAY even when its address is unlisted. The interface did not say so.
     - moderate
     - The interface description (Unlisted addresses) states it. It is the
       reset behaviour of every access.
     - not tested by the bench
     - documented only
   * - DR-36
     - Sign-off's DRC ran on 103 of 512 windows of release 1.1, and the
       ECO's wires lie in about ten of them.
     - moderate
     - The ECO stage fails on any violation that the detailed router finds
       on the whole block after the change.
     - the ECO stage's router report
     - 0 violations (ECO stage); the windows of the sign-off run are listed
       in its record
   * - DR-37
     - The base never routes a spare's output pin, so an output without an
       access point would first show in the ECO.
     - minor
     - The ECO stage fails on a router violation. Access to every spare
       output in the base is not checked.
     - the ECO stage's router report
     - 0 violations on the 29 used spares (ECO stage)
   * - DR-38
     - Four grid clusters moved off macros to the nearest row position, in
       the 6 um pin strips kept at 40% for the macro interface registers.
     - minor
     - Clusters keep 8 um (a halo and a strip) from every macro and go to
       the emptiest rows near their point.
     - spare placement in the base
     - no cluster within 8 um of a macro (spare stage)
   * - DR-39
     - The specification added a cluster where a row point was over 25 um
       from all, while the script used 20. The scan check ignored the spare
       flops instead of counting them. "Outside a transfer" did not match the
       RTL, where an unlisted access gets ERROR while a configuration
       transfer is in flight.
     - minor
     - The specification states the 20 um threshold and the phases in which
       the access is decoded. The scan check counts the spare flops and fails
       on one in a chain or of a scan type.
     - scan check with its broken case
     - the broken case fails on a spare in a chain
   * - DR-40
     - The kit has no antenna rules for the long patch nets, the scan
       patterns must be made again for the patch, the spares are untestable
       faults, and the patch relies on ``fresh_q[0]``'s D net being the
       fabric reset, which synthesis decides.
     - minor
     - The integration notes list the first three for the chip team. equiv
       and rtl prove the last on the ECO's netlist.
     - sign-off equiv and rtl on the ECO
     - passed (record 020)
   * - DR-41
     - The derivative's clk_core estimate scaled release 1.2's 307.6 ps by a
       wire ratio of 348 to 321 um, but the 321 um was measured from release
       1.0's root. From the root in the band the six-lane tree has 347 um,
       the same as the derivative's 349 um, and the same outline gave
       334.8 ps in release 1.1, so the derivative could reach 363 ps.
     - serious
     - The specification takes the insertion from the routed extraction at
       every corner and mode, and names the upper row's macro clock pins and
       the spare flops as sinks to watch beside the south corners.
     - clock report on the routed layout; sign-off clocks
     - 302.4 ps at SS, skew 29.1 ps; sign-off clocks passed (record 021)
   * - DR-42
     - The plan gave each lane 2,600 um2 of rows. Its region holds 2,247 um2
       beside the macros and halos, and 1,945 um2 after the pin strips, so
       the lanes fill it to 62% before the tree's repair and 65 to 74% after
       it. At a target density of 0.62 one M2 gcell edge above lane 1's
       first macro stayed a track over at global route.
     - moderate
     - The figures are corrected and the derivative places at a target
       density of 0.60.
     - global route of the derivative
     - no gcell edge over capacity at global route
   * - DR-43
     - The plan gave 98 spare clusters, but the flow adds gap clusters where
       a row point lies over 20 um from every cluster: two on this outline,
       100 clusters, 2,900 cells and 298.9 um2.
     - minor
     - The specification states the gap clusters and the figures of the
       layout.
     - spare reach check on the derivative's DEF
     - every kind within 20.8 um, 1.87% of the cells (record 021)
   * - DR-44
     - No case rewrote ALIGN while a capture ran, although the specification
       (section Capture) copies D, p and the word offsets at the start. The
       derivative's control mutant with the load condition of the held lane 1
       word offset inverted survived.
     - moderate
     - The ``capture`` run rewrites ALIGN (D by 3, p by 7, word offsets from
       0 and 0 to 1 and 2) while STATUS shows the capture busy, checks that
       the capture lines up with the settings of its start and stays fit,
       and that the next capture lines up with the new D, p and each lane's
       offset. The mutant is not visible at a port: the held field keeps its
       old value only at the edge that starts the ALIGN transfer, and the
       open transfer keeps the bank clock running, so it is corrected one
       ``hclk`` edge later, before the core takes the request. Only a
       capture start copies the offsets, and a start comes with a COMMAND
       transfer, which carries the corrected field.
     - ``capture`` at LANES 6, 8 and 9, seeds 1 to 7; mutant check
     - passes; mutant survives (record 022)
   * - DR-45
     - The interface description (section Unlisted addresses) ignores an
       access with OKAY at either of the two ``hclk`` edges after
       ``hresetn`` rises, and no case tested it.
     - moderate
     - The ``reset_fabric`` run places the address phase at edges 1, 2 and 3
       after the rise, checked against the master's record of the edge. At
       edges 1 and 2 a BUILD read, a read of unlisted 0x03C, a write to
       unlisted 0x050 and a GAIN write each get OKAY with no wait state, read
       0 and change no register. At edge 3 BUILD reads its value, GAIN is
       written and both unlisted accesses get ERROR.
     - ``reset_fabric`` at LANES 6, 8 and 9, seeds 1 to 7
     - passes (record 022)
   * - DR-46
     - The bench's AHB-Lite master judged only a transfer whose ``hreadyout``
       was low as cut by a fabric reset. A reset after its sample of the
       first ERROR cycle let the next sample find the reset values and
       report an ERROR that ended as OKAY, so the bench asserted the reset
       early in the cycle only.
     - minor
     - The master gives up a transfer at any data-phase sample while the
       fabric is in reset. The ``ahb`` run asserts the reset at 0.1, 0.5 and
       0.9 of the first ERROR cycle, for a read and a write, and checks
       that each transfer is given up and the registers are at reset. The
       old master fails the late case in the same way.
     - ``ahb`` at LANES 6, 8 and 9, seeds 1 to 7
     - passes (record 022)
   * - DR-47
     - Survivor: a capture macro's host access held on
       (``host_read | host_write`` stuck at 1), in both products.
     - none
     - Power only. When idle the macros read the host word every cycle and
       the capture clock gate stays open. The pair registers are sampled by
       the solver only in the cycle after its own read and by the host port
       only after a new read, and during a capture the gate is not held
       open. After a lane disable ends a capture, the level range counts
       only the words that the buffer stored, with the gate open or not
       (DR-52). The idle-gate check stands in for it.
     - trace; idle-gate check
     - no port sees it
   * - DR-48
     - Survivor: the command-gap arm (``if (command_finished)`` never taken
       in the logic of ``command_gap_q``), in both products.
     - none
     - Equivalent. The counter is read only while the sequencer steps a
       command, and the only way into that step is from the decode step,
       which loads 0 on the same edge, as reset does.
     - trace
     - no port sees it
   * - DR-49
     - Survivor: lane 0's start flag left out of reset, in both products.
     - none
     - Equivalent. The lane's write needs ``lane_enable``, which the lane
       reset clears asynchronously and which returns only through its
       two-flop synchronizer, so the first lane edge after the release
       clocks the flag to 0 before a write can happen.
     - trace
     - no port sees it
   * - DR-50
     - Survivor: a register write-decode bit (``data_target_q[1]`` stuck at
       1 in the CTRL decode), in both products.
     - none
     - Equivalent. The bit can only make the unlisted target decode as
       CTRL. The register block takes an address only in its idle, write or
       ERROR-end phase and loads the target on the same edge. A write phase
       taken from an address needs a writable target, a held write keeps
       its configuration target, a queued access leads only to a core
       transfer or ERROR, and during the reset window the target stays
       unlisted with the phase idle.
     - trace
     - no port sees it
   * - DR-51
     - Survivor: a clock gate's test pin held at 1 (the pin SE of the
       solver's lane 0 gate, on the ``scan_en`` net), in the six-lane block.
     - none
     - Power only. The gate closes only after the lane's flush, once every
       valid flag is 0. The extra edges reload idle values and recompute
       terms that the centre reads only beside a valid column term, and the
       macro's inputs move while its chip enable stays low. The idle-gate
       check stands in for it.
     - trace; idle-gate check
     - no port sees it
   * - DR-52
     - After a capture that a lane disable ends (a CTRL write or a fabric
       reset), the capture clock stops with up to three code words in the
       codes unit's pipeline. They reach the level range at the next host
       accesses to the capture buffer, with codes that arrived after the
       capture ended, which breaks section Capture of the specification
       (the level range holds from the end of a capture until the next
       start). At seed 1 LEVELS read 0x221D after the stop and 0x3F1D after
       reading the buffer, with codes of levels 29 to 34 stored.
     - moderate
     - The codes unit counts in the level range only words written while
       the capture is busy, which are the words that the buffer stores, and
       the capture clock gate stays open for the cycle in which the last of
       them reaches the range.
     - ``capture``: codes climb a level a cycle across the lane disable, and
       LEVELS is read after the stop and after reading the buffer
     - fails on release 1.4's RTL at every seed, passes now (record 023)
   * - DR-53
     - The selector starts on the solver's done pulse and shows busy a cycle
       later, and core control took its decisions from the two busy flags
       alone. A discard stepped in the cycle in which the solve ends was
       taken, so the swap that it released copied the shadow table while the
       selector rewrote it. A capture start in that cycle was taken beside
       the selection, whose end then cleared the capture's hold-off. A weight
       read decoded in that cycle got OKAY, and ``STATUS[8:7]`` read idle.
     - serious
     - Core control counts the solver's done pulse as a selection running in
       every decision and in ``STATUS[8]``.
     - ``swap``: a discard, a capture start and a weight read placed one
       core cycle apart across the end of a solve of muted codes
     - fails on release 1.4's RTL at every seed, passes now (record 023)
   * - DR-54
     - ``LINK[0]`` read 0 in the cycle in which a transfer starts: behind a
       configuration write with no IDLE between, and for one cycle after
       ``LINK[1]`` falls, before the resend after a reset. Software that
       polls ``LINK`` before it stops the feedback receiver could stop it
       before a lane disable had left the fabric.
     - moderate
     - ``LINK[0]`` also reads 1 in the cycle in which a transfer starts.
     - ``ahb``: a LINK read at the edge after each configuration write;
       ``reset_core`` and ``reset_fabric``: LINK read at every edge across
       the reset
     - fails on release 1.4's RTL at every seed, passes now (record 023)

Zero-delay simulation cannot make the toggle of DR-20 overtake its in-reset
flag. The reset runs show that the receivers follow the rule, and the
crossing bound limits how far the two paths can differ.
