==================================
003: the place stage's checks fail
==================================

The place stage (flow/report_place.tcl) must stop CI on an unconstrained
endpoint, a constraint that matches nothing, an illegal macro or an open supply
pin. We ran it once on each fault, put into copies of the placed design of record
002 and of the functional constraints; each run ended with exit status 1.

.. list-table::
   :header-rows: 1

   * - fault put in
     - what the stage printed
   * - ``set_false_path -from [get_ports no_such_port]`` added
     - ``FAIL constraints: [WARNING STA-0366] port 'no_such_port' not found.``
   * - output delays of ``scan_out[13]`` taken out
     - ``FAIL constraints: There is 1 unconstrained endpoint.``
   * - weight macro moved 10 nm east
     - ``FAIL macro u_solver.u_weights.u_weight_ram.u_ram: off the placement grid``
   * - VDD pin of one scan flop disconnected
     - ``FAIL supply: u_capture.align_held$_SDFF_PP0_/VDD is not on a POWER net``

The floorplan check (scripts/check_floorplan.py) has a broken case of its own, a
small hand-made DEF with settings that break each of its eight checks. The target
``make check-floorplan-cases`` passes only when the check fails on exactly those
eight, and CI runs it before the check of the placed design.

Not tried: an overlapping macro, an unclocked register and a broken grid were
not put in.
