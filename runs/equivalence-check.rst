===================
Equivalence check
===================

``make equivalence`` proves the last netlist of the CI flow equal to the RTL. With
the flow in place that is the placed netlist after scan stitching, proved with
``scan_en`` held at 0 and ``scan_out`` taken off both designs. Without it, the
synthesized netlist is proved. Only a proof passes the target.

We ran it on three netlists of the same RTL, LANES = 8, copied into
``build/eqfault/`` so that edits elsewhere could not move the reference.

.. list-table::
   :header-rows: 1

   * - netlist
     - verdict
     - time
   * - synthesized
     - equivalent
     - 33 s
   * - synthesized, with one AND2 of a solver lane's write data made an OR2
     - not equivalent, make fails
     - 4 min
   * - placed and stitched by the CI flow
     - equivalent
     - 90 s

The planted fault was found at the macro input that it feeds, write data bit
63 of lane 0's first bank, and the check named the changed gate as the one to
mend. Its log lines are kept with the tools.

The proofs are weaker than they could be in two ways.

- The reference holds unknown values where the solver fetch unit and the
  selector read 71-entry vectors with a 7-bit index, so the job lets an
  unknown of the RTL take any value. A guarded read, or vectors of 128
  entries, would remove that allowance.
- The design has four clocks, so the job does not look for glitches on
  clocks and resets. The crossings are left to the sign-off crossing check.
