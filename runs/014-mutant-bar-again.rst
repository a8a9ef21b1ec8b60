=====================================
014: the mutant bar with the same tool
=====================================

The sign-off run of record 013 is OPEN on the mutant bar alone, with a
``tool:`` reason. We ran the mutant check again at commit 6a459bf, whose RTL
and benches are those of record 013, to see whether the command now decides
the five survivors, and looked again at every survivor of both draws. The
command is still version 1.6d.

Runs
====

Both runs were mutants only, each in its own output folder. The second used a
scratch copy of the configuration with ``patience = 8`` at the top, which was
removed afterwards::

    signoff run signoff/mce.toml --only mutants --out /var/cache/mce-mut-014
    signoff run signoff/mce-patience.toml --only mutants --out /var/cache/mce-mut-014p

Each took 11 minutes, and both give the figures of records 011 to 013::

    OPEN  mutants      1 of 2 items passed, 668 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
            pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent, 1 set aside)
            note: all: set aside by rule, without proof, and redrawn: 22. ...

The scratch copy has another name, so its run does not match the pending row
and ends FAIL instead of OPEN. Its items and figures are the same.

.. list-table::
   :header-rows: 1

   * - run
     - caught, all
     - caught, control
     - proofs at 20 s CPU
     - set-aside analyses at 25 s CPU
   * - default
     - 25 of 30
     - 17 of 20
     - 52
     - 12
   * - ``patience = 8``
     - 25 of 30
     - 17 of 20
     - 52
     - 12

Why the power survivors stay
============================

The check's help sets aside a survivor that changes only a RAM's pins while
idle, or that shows only when a clock gate's test pin rises, and adds that on
a large design this analysis may not finish, in which case the mutant stays a
survivor. That is what happens to survivors 2 (the capture buffer's host
access held on) and 13 (a solver lane gate's test pin held at 1). The
analyses of the two mutants that were set aside ended at once::

    spread22:  Property proved.  Time =     0.02 sec
    spread90:  Property proved.  Time =     0.02 sec

The analyses of 2 and 13 were still adding frames when their CPU limit
stopped them, at frame 13 and frame 24, and printed no verdict. The whole
design proofs of all eight survivors ended on their 20 s limit before
printing anything.
The help also says that ``patience`` multiplies every tool's time-out, but
neither limit changed at ``patience = 8``. On this design the check can't
decide these mutants in the time that it allows itself and gives no way to
lengthen it, so the pending row keeps its ``tool:`` reason, now with this
record. The project's idle-gate check still stands in for the two power
survivors (record 012).

Survivors by hand
=================

None of the eight survivors changes a port in any input sequence that we
found. Mutants 8, 19 and 25 of the first draw are traced in records 012 and
013. The three survivors of the control draw were traced this time:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no port sees it
   * - 92
     - lane 2's ``final_4`` inverted
     - The final flag writes a half-filled last word when a lane's entry
       count is odd. At LANES 6 the lanes hold 456, 444, 432, 420, 408 and
       396 entries, so the flag never decides a write. Inverted, it adds a
       write of each word's first half, which the write of the second half
       replaces in the next cycle.
   * - 102
     - ``config_start`` inverted for ``held_align_lane1_q`` only
     - The held field then follows the register's view between transfers. A
       write to a configuration register starts a transfer in the same cycle,
       or is held while one is in flight, so the view moves between
       transfers only in a core or fabric reset. After either reset the bank
       sends the configuration again, which loads the field afresh.
   * - 110
     - the acknowledge receiver's ``~other_reset_before`` stuck at 1
     - The term guards against a toggle that arrives as the other side leaves
       reset. Zero-delay simulation can't order the two crossings that way.

The control bar passes at 17 of 20, so these change no verdict.

Test command on a clean clone
=============================

``bash .ci/run`` passed on a clean clone of commit b08706b, which carries
this record's pending row, with an empty home folder (4 passed, 0 failed, 15
minutes 46 seconds). Its sign-off step read the new row::

    OPEN  mutants      1 of 2 items passed, 944 s
    SIGNOFF PARTIAL mce (not signed off): 4 passed; open: mutants; ...

Not run
=======

- No change to the RTL or the benches: every survivor was found to change no
  port, and none can be caught by a better test through the ports.
- No new layout or whole sign-off run. The layout and every other sign-off
  figure are those of record 013.
- The check's set-aside analyses were not repeated with a longer limit. Their
  input files are not kept after the run.
