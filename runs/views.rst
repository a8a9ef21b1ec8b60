===============
Hand-off views
===============

``make views`` wrote the hand-off views of the LANES = 6 block from the routed
database that the flow finished at 04:23 UTC on the layout sources of commit
69188c0, with the view scripts of commit 97c6fff. The flow's stage stamps
match that checkout for every stage from the floorplan to the final DEF.

.. list-table::
   :header-rows: 1

   * - input
     - sha256 (first 16 digits)
   * - ``build/flow/route/route.odb``
     - ``40d3221def384c2d``
   * - ``build/flow/route/route.spef``
     - ``06f1e42cd344cf93``
   * - ``build/flow/final/mce.def``
     - ``42ccf0c9164af761``

After the RTL change of commit 503fb04, ``make views`` wrote the views again
from the layout of commit be4f4e7 (``route.odb`` ``2750f0fade219335``,
``route.spef`` ``d5e4cdc653aa4664``, ``mce.def`` ``ea420df45cf10063``), and
the view check passed on every file. The sizes and figures below are those of
the first run.

From an empty ``build/views/`` the target took 1 min 24 s on four threads.
Each timing-model session took 12 to 13 s and 1.2 GB, each SDC session (three
corners) 14 s and 2.2 GB, the abstract 0.3 s, the pin table 0.7 s and the
check 15 s, most of it reading the GDS. A second run with nothing changed only
hashes the inputs and runs the check.

Views
=====

.. list-table::
   :header-rows: 1

   * - file
     - bytes
     - contents
   * - ``mce.gds``
     - 132,130,860
     - top cell ``mce``, 268 masters, 1,295,853 instances
   * - ``mce.lef``
     - 148,370
     - ``CLASS BLOCK``, 311.04 x 155.52 um, 939 pins
   * - ``mce.v``
     - 12,787,318
     - final netlist
   * - ``mce.spef``
     - 122,677,340
     - the flow's extraction
   * - ``mce_func.sdc``
     - 387,988
     - 1,860 port delays
   * - ``mce_shift.sdc``
     - 395,818
     - 1,862 port delays
   * - ``mce_func_SS.lib``
     - 2,592,400
     - SS, 0.63 V, 100 C
   * - ``mce_func_TT.lib``
     - 2,596,400
     - TT, 0.70 V, 25 C
   * - ``mce_func_FF.lib``
     - 2,614,886
     - FF, 0.77 V, 0 C
   * - ``mce_shift_SS.lib``
     - 2,641,571
     - SS, 0.63 V, 100 C
   * - ``mce_shift_FF.lib``
     - 2,660,990
     - FF, 0.77 V, 0 C
   * - ``mce_pins.csv``
     - 39,354
     - 939 ports, 634 south, 88 east, 163 north, 52 west, 2 supplies

The worst slack that each session saw, in ps, is the block's own at that
corner and mode:

.. list-table::
   :header-rows: 1

   * - session
     - setup
     - hold
   * - ``func`` SS
     - 20.9
     - 34.9
   * - ``func`` TT
     - 200.7
     - 22.8
   * - ``func`` FF
     - 265.3
     - 13.5
   * - ``shift`` SS
     - 634.0
     - 34.9
   * - ``shift`` FF
     - 816.5
     - 13.5

Timing models
=============

Each model has all 937 signal ports, 238 with setup checks, 236 with hold
checks (``rst_core_n`` and ``hresetn`` have none, under their hold false
paths), and 666 outputs
with clock-to-output arcs in ``func`` and 690 in ``shift``. The insertion of
``clk_core`` at SS, from the clock pin's block::

    pin("clk_core") {
      direction : input;
      clock : true;
      ...
        timing_type : max_clock_tree_path;
        cell_rise(template_2) {
     values("285.68,287.1,288.53,291.52,296.5,303.1,311.92,322.9");

Figures read from the tables at 20 ps of slew and 10 fF of load, in ps:

.. list-table::
   :header-rows: 1

   * - figure
     - func SS
     - func TT
     - func FF
     - shift FF
   * - ``clk_core`` insertion, early to late
     - 249.0 to 291.5
     - 189.9 to 220.8
     - 156.2 to 183.2
     - 156.2 to 183.2
   * - ``hclk`` insertion
     - 195.7 to 212.0
     - 150.1 to 164.1
     - 124.0 to 136.9
     - 124.0 to 136.9
   * - ``fbrx_clk0`` insertion
     - 66.3 to 75.7
     - 51.5 to 58.6
     - 43.1 to 49.1
     - 43.1 to 49.1
   * - ``drive_data`` clock to output, earliest to latest
     - 403.8 to 552.0
     - 294.7 to 386.6
     - 232.1 to 294.1
     - 232.1 to 294.1
   * - ``code_data`` setup and hold, worst bit
     - 27.9 and 131.5
     - -13.0 and 114.2
     - -29.9 and 105.9
     - -29.9 and 105.9
   * - ``fbrx0_data`` setup and hold, worst bit
     - 79.0 and -20.1
     - 42.6 and -5.8
     - 27.1 and 4.6
     - 27.1 and 4.6
   * - ``clk_core`` minimum period
     - 979.1
     - 703.8
     - 558.0
     - 558.0

Session trials
==============

We wrote the FF model of ``func`` three more ways to see what each choice of
the view session changes:

.. list-table::
   :header-rows: 1

   * - FF model written
     - ``clk_core`` minimum period
     - arcs
   * - alone, without drivers (delivered)
     - 558.0 ps
     - as above
   * - with SS loaded too
     - 979.1 ps, the SS figure
     - unchanged
   * - alone, with the mode's ``set_driving_cell``
     - 558.0 ps
     - unchanged, the file is identical
   * - alone, without the derates
     - 558.0 ps
     - checks 5 to 14 ps looser, insertion and clock to output unchanged

So the router's model writer did not count the input driver here, and the
delivered models leave it out all the same. With a second corner loaded it
took the slow minimum period into the fast model, which is why each model has
a session of its own. The derates enter the models' checks only.

The model writer warns that it leaves out path exceptions given with
``-through`` or ``-to``, so that a model may come out too tight. In both modes
these are the clock-to-clock bounds on the crossings inside the
block. No data port has an arc to a second clock (only ``rst_core_n`` does,
under its own ``-from`` bound), so no port path crosses a domain and the
omission leaves the port arcs as they are.

Constraints
===========

The first written SDC named the slow library in every driving cell::

    set_driving_cell -library asap7sc7p5t_INVBUF_RVT_SS_nldm_211120 -lib_cell BUFx2_ASAP7_75t_R -pin {Y} ...

which would keep the SS buffer at every corner. The view script now drops the
library name, and the check fails on a driving cell that names one. The
budgets name four reference registers, one for each clock, for example::

    set_input_delay 450.0000 -clock [get_clocks {clk_core}] -max -add_delay -reference_pin [get_pins {u_solver.return_lane_d[7][1]$_DFF_P_/CLK}] [get_ports {code_data[0]}]

Read back on the routed database with one corner loaded and without the
sign-off procedures, the written SDC gives these worst slacks against the mode's own
constraints, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - own constraints, setup and hold
     - written SDC, setup and hold
   * - SS
     - 20.9 and 34.9
     - 20.9 and 34.9
   * - FF
     - 260.3 and 13.5
     - 264.4 and 13.5

The 4 ps at FF setup comes from the reference register, which the written
file takes at three corners and the own constraints at FF alone. OpenSTA on
the delivered netlist, SPEF and ``mce_func.sdc`` at SS gave 21.1 ps of setup
and 34.9 ps of hold slack. OpenROAD read the LEF as one block master of 939
pins, and OpenSTA read each of the five models on its own.

Check
=====

The view check passes every part on these views::

    ok   netlist
    ok   lef
    ok   sdc func
    ok   sdc shift
    ok   liberty mce_func_SS.lib
    ...
    ok   gds
    ok   pins
    view check passed

The first run failed all three ``func`` models on ``scan_out``, which now has
no arc in ``func`` because the chain ends are gated by ``scan_en``. That port
list went into the untimed list with its reason. The broken views in
``tests/cases/views_bad`` fail each of the seven parts for the reason that
they were built with (a port missing from the netlist and the LEF, a sign-off
procedure and a library name in the SDC, a missing hold arc, the wrong design in
the SPEF, the wrong top cell in the GDS, and a pin table out of order), and
``make check-cases`` runs that case.

Open points
===========

- The models' ``area`` (25,694.7 um2) is the cell area, not the die's
  48,372.9 um2. The LEF gives the outline.
- The models rest on one extraction for every corner and on the fakeram
  macros' single view, so they are estimates.
- There is no ``shift`` model at TT.
- The LEF has no antenna figures, and it has not been placed in a chip
  floorplan.
- The GDS check looks at the top cell, its extent and its instances only. The
  GDS is the flow's own merge, and its DRC and LVS stand in the sign-off run.
- In the three-corner SDC session the kit's FF library for SIMPLE RVT cells
  carries the name of a later release, and four XOR and XNOR arcs are skipped
  with a warning. This touches no written constraint.
