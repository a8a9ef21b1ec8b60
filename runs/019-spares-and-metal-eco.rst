===================================================
019: spare cells in the base, and a metal-only ECO
===================================================

Release 1.2 gives an access to an unlisted register address the ERROR
response, as a change made after hand-off. The base is release 1.1's RTL,
constraints, outline, pins and pin order, laid out again with spare cells.
The change is then made on the base's routed database, on spare gates and in
metal alone. This record covers the spare placement and the layouts judged
on the way, the ECO and the three ways of routing it that were compared, the
whole sign-off of the base against release 1.1, and the trace of the 35.1 ps
difference that record 018 left open. Release 1.2's own sign-off is in
record 020.

Spare cells
===========

``flow/spares.tcl`` runs after scan stitching. It puts a 29-cell cluster at
the centre of each cell of an 11 x 7 grid over the core, one more at the
centre of the register block and of the core control, and more where a row
point lies over 20 um from every cluster (specification, section Spare
cells). Each cluster goes to the emptiest rows within 5 um of its point and
stays 8 um clear of the macros.

.. list-table::
   :header-rows: 1

   * - layout
     - how the spares were placed
     - result
   * - 1
     - every other cell locked, spares legalized into the gaps
     - clusters scattered, a median of 26 um and up to 57 um from their point
   * - 2
     - neighbours free to move
     - every cluster within 2 um of its point, neighbours moved 2.1 um at
       most; spare flops on the tree builder's own branches: one M4 gcell
       edge a track over at global route
   * - 3
     - as 2, clusters on the emptiest rows near their point
     - one edge over, again beside lane 0's bank macro (tightest area 105%)
   * - 4
     - as 3, clusters 8 um clear of the macros
     - one edge over (tightest area 107%)
   * - 5
     - as 4, spare flops unclocked (a trial only)
     - no edge over (tightest area 104%)
   * - 6
     - as 4, spare flops hung on the nearest ``clk_core`` leaf net after the
       tree
     - one edge over, now at (223.4, 87.2) um on M4
   * - 7
     - as 6, clock nets on M5 to M7 instead of M4 to M7
     - no edge over (tightest area 102%), kept

Layout 5 showed that the clock wiring to the spare flops tipped the global
route, and the overflow moved with each layout but stayed on M4, where the
clock nets also ran with their double spacing. With the clocks on M5 to M7
the rows' signals have M4 to themselves. Sign-off must see a clock at every
register (DR-29), so layout 5 was only a trial.

The kept base holds 81 clusters (the 77 of the grid, the two unit clusters
and two gap clusters, at (137.5, 39.0) and (278.2, 2.3) um): 2,349 cells and
242.1 um2, 1.69% of the 14,340 um2 of standard cells of the final DEF. The
spare reach check finds every kind within 21.2 um of every row point (the
flip-flops at (137.5, 123.0) um). The 162 spare flops hang on 85 of the 413
``clk_core`` leaf nets, each on the one whose buffer stands nearest. The base has
103,080 cells before fill, against 100,935 for release 1.1.

The ECO
=======

``eco/unlisted_error.gates`` is the change as 29 gates: the unlisted words
from ``haddr[11:2]`` (13 gates), the access that the address phase decodes
(9 gates), one gate that joins them, and two gates for each of the three
registers whose next state changes (``phase_q[1]``, ``hresp_q``,
``hreadyout_q``). It taps ten ``haddr`` bits, ``hsize``, ``hsel``,
``htrans[1]`` and ``hready`` behind their port buffers, the inverted outputs
of the three phase flops, and the fabric reset at ``fresh_q[0]``'s D pin.
``eco/metal_eco.tcl`` maps the gates onto spares from the registers back,
each onto the free spare nearest the pins that it drives and the drivers of
what it taps, and never takes a cluster's last spare of a kind. It took 12
NOR2, 9 NAND2, 5 inverters and 3 AOI21 from the register block's cluster, the
core control's and grid cluster ``c10r3`` beside them. The list is in
``build/flow/metal_eco/spares_used.txt``.

Three ways of routing it were compared with sign-off's frozen check:

.. list-table::
   :header-rows: 1

   * - route
     - nets rerouted
     - layers changed
   * - every touched net stripped and routed on M2 and M3
     - 60
     - M1 to M7, V1 to V6: four tapped nets lost wires on M4 to M7 and five
       neighbours moved
   * - tapped nets kept, all touched nets confined to M2 and M3
     - 57
     - M1 to M7, V1 to V6: the router took away parts of the same four nets'
       upper wires
   * - tapped nets kept and joined after the global route, new and stripped
       nets on M2 and M3
     - 55
     - M1 to M6, V1 to V5, only new wires and vias; kept

In the kept route the 29 new nets and the six stripped ones (three tie nets,
three old D nets) run on M2 and M3, and each of the 20 tapped nets gains a
branch from wherever the detailed router joins its old wires, up to M6. No
neighbour moved, and V6 and every layer from M7 up are as in the base. The
stage reports no router violation and no slew or load violation at a spare
pin at SS or FF. In the flow's own timing of the release layout, the worst
setup path through the patch has 574 ps of slack and the worst hold path
40.4 ps (record 020).

Before the release run, sign-off checked the ECO's layout alone
(``--only frozen,goals,equiv,rtl,structure``): frozen passed all 13 items,
with cells added, removed, moved and resized at 0 and 55 nets rerouted; equiv
proved all 17,809 registers' next states against the patched RTL
resynthesized; structure passed with the spares in.

The trace of record 018
=======================

Record 018 left 35.1 ps between sign-off's slack and the session that times
the worst paths again. It comes from one path, ``shift`` at SS, ``clk_core``
from ``u_capture.u_samples.lane1_delay[42]`` to ``scan_out[5]``: 7,159.0 ps in
sign-off and 7,123.9 ps in the session. The launch clock, every cell and
wire, the slews and the load at the port agree within 0.1 ps. Only the
capture side differs, where the output delay is timed against the clock at a
reference register:

.. list-table::
   :header-rows: 1

   * - line
     - sign-off
     - the session
   * - latency at the reference register
     - 309.9 ps, late
     - 263.5 ps, early
   * - clock reconvergence pessimism
     - 0
     - +11.2 ps
   * - required time
     - 8,009.9 ps
     - 7,974.6 ps

For a setup check against an output delay with ``-reference_pin``, sign-off
counts from the reference register's late arrival and gives no pessimism
back, while the place-and-route tool counts from its early arrival and adds
the pessimism removal. The 46.3 ps between the register's early and late
arrival, less 11.2 ps, is the 35.1 ps. Ordinary register captures agree
within 0.7 ps in both tools. No option of the tool changes this, so it is
stated, not fixed. Release 1.0 showed 9.5 ps from the same cause on a lane
clock, whose tree is shallow.

The session also had a fault of its own: it read the SDC before the SPEF, so
each port budget picked its reference register from arrivals without wires
(a ``clk_core`` mean of 205.6 ps against 286.7 ps). It now reads the SPEF
first and names the path behind the largest difference. On the release 1.1
data that gives 37.6 ps, since the reference registers are now sign-off's and
the tool's difference stays. The library list also read two FF issues of the
RVT simple cells in a session at FF, and now reads the first, as sign-off
does. The figures on the base and on the ECO are below and in record 020.

The first sign-off of the base
==============================

``make signoff VARIANT=base`` on a clean clone of commit ``b8aa1a4`` ran 25 of
the checks to their end before it was stopped for the fix below. 23 passed,
among them equiv, rtl, constrained, clocks, slack,
gatesim, DRC, LVS and power, and mutants stayed open on the same 25 of 30 as
release 1.1. Electrical failed:

.. code-block:: text

   fail slew/func/SS: 4 pins over; worst load_slew14313/A 0.4078 ns (at most 0.32), _117210_/A 0.4025 ns (at most 0.32)

The four pins are the loads and driver of ``test_mode``'s inverter, whose net
runs 221 um across the block (48 fF of wire). Both modes hold ``test_mode`` by
case analysis, so no repair of the flow had seen the net, while sign-off
judges slew on every net. The port buffer ECO stage now repairs slew and load
on the routed extraction with ``scan_en`` and ``test_mode`` let go first. On
the base it finds the one net, rebuffers it with 13 cells and resizes its
inverter, and leaves no slew or load violation on the flow's extraction. A
sign-off of the ECO's layout with ``--only frozen,goals,electrical`` then
passed electrical at every corner and mode.

The whole sign-off of the base
==============================

The fix above is in commit 61ee46e, release 1.2. In a clean clone of it a
first make call built the base (``make synth eco-synth gds base-gds
equivalence view-files VARIANT=base``), and ``make signoff VARIANT=base``
then ran the whole sign-off of the base beside the release run of record 020::

    PASS  rebuilt      4 of 4 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  equiv        6 of 6 items passed, 1027 s
    PASS  electrical   13 of 13 items passed, 1787 s
    PASS  slack        45 of 45 items passed, 1799 s
    PASS  clocks       28 of 28 items passed, 3222 s
    PASS  constrained  19 of 19 items passed, 3222 s
    PASS  bench        17 of 17 items passed, 3387 s
    PASS  rtl          7 of 7 items passed, 4138 s
    PASS  gatesim      22 of 22 items passed, 4562 s
    PASS  drc          3 of 3 items passed, 4740 s
    OPEN  mutants      1 of 2 items passed, 5124 s
    PASS  power        6 of 6 items passed, 5280 s
    PASS  ir           2 of 2 items passed, 5424 s
    SIGNOFF OPEN mce-base (not signed off): 28 passed; open: mutants; not applicable: frozen, antenna, levels, faults, record

Every target of the specification is met on the base, as on release 1.1, and
the mutant bar stays open with the same 25 of 30 on release 1.1's RTL and
bench. ``--record`` wrote its figures under the name ``mce-base``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (record 018)
     - base
   * - setup, ``func`` and ``shift`` at SS
     - +18.2 and +466.3 ps
     - +22.2 and +454.8 ps
   * - hold at SS and at FF
     - +42.2 and +12.7 ps
     - +36.2 and +13.9 ps
   * - IR drop, worst rail
     - 1.38%
     - 1.38%
   * - placed cells and standard-cell area
     - 94,273 and 14,379.9 um2
     - 96,431 and 14,583.5 um2, with the 2,349 spare cells
   * - routed wire and vias
     - 708,179 um and 990,776
     - 708,845 um and 998,284
   * - workload power at TT, of it macros
     - 137.0 mW, 96.0 mW
     - 137.1 mW, 96.0 mW
   * - clk_core mean arrival and skew (sign-off)
     - 286.7 ps, 26.1 ps
     - 266.0 ps, 27.0 ps
   * - lines and branches covered
     - 99.06% and 96.25%
     - 99.06% and 96.25%

The standard-cell area grew by 204 um2 over release 1.1: the spares take 242
um2, and the other cells 38 um2 less. Routed wire grew by 0.1%. The
clock trees on M5 to M7 arrive 20.7 ps earlier at SS with 0.9 ps more skew.

The comparison below was generated by ``scripts/layout_compare.py`` from each
run's sign-off report and instance powers, final DEF, idle-power report,
global-route report and clock report, and is copied here as it printed it.
The base's idle-power check failed in its run on the fault that record 020
describes, and its power runs and judgement ran again on the run's own
activity files after the fix (6.9%, the same as release 1.2's).

.. list-table::
   :header-rows: 1

   * - quantity
     - release 1.1
     - base
     - change
   * - routed signal wire (um)
     - 708,179
     - 708,845
     - +0.1%
   * - registers and clock gates: cells
     - 17,816
     - 17,816
     - +0.0%
   * - registers and clock gates: area (um2)
     - 6,498.0
     - 6,498.0
     - +0.0%
   * - logic: cells
     - 63,005
     - 62,862
     - -0.2%
   * - logic: area (um2)
     - 6,820.5
     - 6,796.9
     - -0.3%
   * - hold buffers: cells
     - 4,594
     - 4,569
     - -0.5%
   * - hold buffers: area (um2)
     - 286.0
     - 282.5
     - -1.2%
   * - repair buffers: cells
     - 6,493
     - 6,598
     - +1.6%
   * - repair buffers: area (um2)
     - 451.7
     - 453.4
     - +0.4%
   * - clock buffers: cells
     - 645
     - 597
     - -7.4%
   * - clock buffers: area (um2)
     - 141.6
     - 136.9
     - -3.3%
   * - port buffers: cells
     - 903
     - 897
     - -0.7%
   * - port buffers: area (um2)
     - 92.2
     - 91.5
     - -0.7%
   * - scan buffers: cells
     - 817
     - 743
     - -9.1%
   * - scan buffers: area (um2)
     - 89.9
     - 82.1
     - -8.8%
   * - spare cells: cells
     - 0
     - 2,349
     - 
   * - spare cells: area (um2)
     - 0.0
     - 242.1
     - 
   * - standard cells: area (um2)
     - 14,379.9
     - 14,583.5
     - +1.4%
   * - power at TT, registers (mW)
     - 20.39
     - 20.56
     - +0.8%
   * - power at TT, logic (mW)
     - 12.42
     - 12.45
     - +0.2%
   * - power at TT, clock trees (mW)
     - 8.16
     - 8.05
     - -1.4%
   * - power at TT outside the macros (mW)
     - 40.96
     - 41.06
     - +0.2%
   * - switching power at TT (mW)
     - 15.61
     - 15.64
     - +0.2%
   * - full-load standard-cell power, idle check (mW)
     - 42.30
     - 42.40
     - +0.2%
   * - idle standard-cell power (mW)
     - 2.89
     - 2.91
     - +0.7%
   * - idle share (%)
     - 6.8
     - 6.9
     - +1.5%
   * - clk_core insertion, latest at SS (ps)
     - 334.8
     - 307.6
     - -8.1%
   * - clk_core skew at SS (ps)
     - 40.7
     - 34.3
     - -15.7%
   * - clk_core mean arrival at SS, sign-off (ps)
     - 286.7
     - 265.9
     - -7.2%
   * - clk_core skew, sign-off (ps)
     - 26.1
     - 27.0
     - +3.3%
   * - setup slack, func SS (ps)
     - 18.2
     - 22.2
     - +22.2%
   * - setup slack, func TT (ps)
     - 214.4
     - 218.0
     - +1.7%
   * - setup slack, func FF (ps)
     - 275.1
     - 277.8
     - +1.0%
   * - hold slack, func SS (ps)
     - 42.2
     - 36.2
     - -14.1%
   * - hold slack, func TT (ps)
     - 26.9
     - 26.6
     - -1.1%
   * - hold slack, func FF (ps)
     - 12.7
     - 13.9
     - +9.1%
   * - setup slack, shift SS (ps)
     - 466.3
     - 454.8
     - -2.4%
   * - setup slack, shift TT (ps)
     - 640.9
     - 641.3
     - +0.1%
   * - setup slack, shift FF (ps)
     - 735.9
     - 743.7
     - +1.1%
   * - hold slack, shift SS (ps)
     - 42.2
     - 36.2
     - -14.1%
   * - hold slack, shift TT (ps)
     - 26.9
     - 26.6
     - -1.1%
   * - hold slack, shift FF (ps)
     - 12.7
     - 13.9
     - +9.1%
   * - registers and clock gates: power at TT, internal + switching + leakage (mW)
     - 20.42
     - 20.43
     - +0.0%
   * - logic: power at TT, internal + switching + leakage (mW)
     - 8.32
     - 8.35
     - +0.4%
   * - hold buffers: power at TT, internal + switching + leakage (mW)
     - 0.59
     - 0.57
     - -4.2%
   * - repair buffers: power at TT, internal + switching + leakage (mW)
     - 2.68
     - 2.71
     - +1.2%
   * - clock buffers: power at TT, internal + switching + leakage (mW)
     - 8.13
     - 8.01
     - -1.4%
   * - port buffers: power at TT, internal + switching + leakage (mW)
     - 0.82
     - 0.82
     - -1.0%
   * - scan buffers: power at TT, internal + switching + leakage (mW)
     - 0.00
     - 0.00
     - -7.8%
   * - spare cells: power at TT, internal + switching + leakage (mW)
     - 0.00
     - 0.17
     - 
   * - standard cells: switching power at TT (mW)
     - 15.36
     - 15.39
     - +0.2%
   * - standard cells: leakage at TT (mW)
     - 0.077
     - 0.089
     - +15.8%
   * - global-route overflow (gcell edges)
     - 0
     - 0
     - 
   * - DRC markers beyond the stock ones
     - 0
     - 0
     - 
   * - router violations
     - 0
     - 0
     - 

Every target stays met on the base. The spares add 1.4% of standard-cell area
and 0.2% of standard-cell power, and the idle share moves from 6.8% to 6.9%.
Standard-cell leakage at TT grew by 16% (0.077 to 0.089 mW), mostly the
spares' own. The clock trees on M5 to M7 reach their latest sink 27.2 ps
earlier with fewer clock buffers. Setup in ``func`` gained 4.0 ps and hold at
SS lost 6.0 ps, and both stay met.

The session that times the worst paths again differs from the base's
sign-off by 31.9 ps at most, on the same ``scan_out[5]`` path and for the same
cause as in release 1.1, and by 32.4 ps on the ECO's layout (record 020).

