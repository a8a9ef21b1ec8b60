==================================
Model study of solver and selector
==================================

We ran the reference model on a synthetic RF-DAC to check two claims of the
plan: that a full 2,048-pair solve at m = 8 retires the eight worst cells under
a common gain error (DR-07), and that no covariance entry saturates (DR-01).
All figures below come from ``python3 model/study.py``, which takes about
22 s on one core.

Set-up
======

- 71 unit cells with errors drawn from a normal distribution (sigma 1% of a
  unit). Cells 1, 5, 17, 21, 38, 40, 45 and 58 are set to +4.71, -4.43,
  +5.00, +4.14, -3.57, -3.29, -3.00 and -3.86%. The eight binary cells are
  ideal.
- ADC of 12 bits at 56 LSB per unit, midscale at 32 units, a 1% gain error,
  an offset of 7 LSB and noise of 0.3 LSB rms. The gain register holds the
  nominal value (G = 299593), so the gain error reaches the weights. The
  offset register cancels the ADC offset (O = -2088960).
- Codes go through the decoder model, a loop of 67 codes, two lanes of 9 and
  10 words latency with word offsets 1 and 0, and the capture model with
  D = 15 and p = 13. Every sample pairs with its own code.
- m = 8 and δ = 1.0 (0x10000000), uniform random codes over the full range,
  no muted codes, unless stated otherwise.

Single solve
============

With the identity table and 2,048 updates the eight worst cells are retired
exactly. The smallest retired score is 0.0328 unit and the largest kept one
0.0260 unit. The scores differ from the true mean-corrected errors by
0.0036 unit rms and 0.0118 unit at most.

.. list-table::
   :header-rows: 1

   * - quantity
     - largest magnitude
     - value
     - share of the limit
   * - P
     - 729,536,356
     - 2.718
     - 34.0%
   * - g
     - 648,944,472
     - 2.418
     - 30.2%
   * - k
     - 189,192,392
     - 0.705
     - 8.8%
   * - w
     - 1,119,764
     - 0.0667 unit
     - 0.1%
   * - α
     - 8,857,325,552
     - 33.0
     - 1.6% of 2^39

The smallest α was λ itself (267,390,960). No P entry saturated.

Windup
======

For DR-01 we took the table that solve 1 wrote, after the swap, and restricted
the codes to levels 8 to 47. That leaves 39 observed cells, 8 disabled ones,
8 always on and 16 never toggled. The same capture was solved with the
unobserved-cell rule and with a model option that turns it off.

.. list-table::
   :header-rows: 1

   * - figure
     - rule on
     - rule off
   * - largest \|P\|
     - 1.454
     - 8.0 (saturated)
   * - saturated P entries at the end
     - 0
     - 1,152
   * - first saturation
     - never
     - update 534
   * - largest unobserved P_cc
     - 1.000
     - 8.000
   * - largest \|w\|
     - 0.030 unit
     - 128 units (saturated)
   * - smallest α
     - 1.0115
     - 0.9961 (λ, the floor)

Update 534 is where δ (1 + 2^-8)^n passes 8.0. With the rule off the largest
weight of an observed cell moves by 128 units, so the whole solve is lost.

Second solve
============

The second capture ran on the swapped table after a common gain drift of
+3% (ADC gain error 4%), with new codes and noise. The retired cells were
unobserved and kept their stored scores. Exactly the same eight cells were
retired, with a margin of 0.0328 against 0.0225 unit.

In a variant, cell 66 (a former redundant cell, now in service) drifted to
+4.5%. The selector retired 1, 5, 17, 21, 38, 40, 58 and 66, exactly eight,
and returned cell 45, whose stored score (0.0328 unit) was the smallest of the
retired cells.

The score error rose to 0.0067 unit rms in the second solve. A common gain
error also scales the binary cells, which the solver does not fit, so 4% of
gain adds up to 0.04 unit of error that the weights cannot absorb. Keeping G
at the measured gain removes it.

Peaky codes
===========

Transmit signals are not uniform over the levels, so we also solved captures
with codes drawn from a normal distribution around midscale (sigma 2048
codes). Levels 3 to 63 occur, so 60 cells are observed, but the end levels
occur only a few times in 2,048 pairs.

.. list-table::
   :header-rows: 1

   * - m
     - variance bound
     - largest \|P\|
     - saturated entries
     - first saturation
     - retired
     - worst eight retired
   * - 8
     - off
     - 8.0
     - 2,016
     - update 534
     - 36, 38, 42, 44, 45, 46, 48, 49
     - 2
   * - 8
     - on
     - 1.0039
     - 0
     - never
     - 17, 21, 24, 38, 40, 45, 46, 50
     - 5
   * - 10
     - on
     - 1.0010
     - 0
     - never
     - 17, 21, 24, 38, 40, 45, 46, 50
     - 5

Without the bound, the plan's claim that no entry saturates at m = 8 does not
hold for such captures. A cell that only rare levels toggle counts as
observed, and its variance grows between visits as an unobserved one would.
After saturation, g, k and w run to their limits and the selector retires
cells that are not the worst. We therefore skip the scaling on the row and
column of every cell whose variance P_cc exceeds δ, as the specification now
says (section Solver). With that bound no entry exceeds 1.004 δ at m = 8 or
m = 10. The three missed cells (1, 5 and 58) sit at ranks that this signal
seldom or never toggles (cell 1 is always on), so this capture cannot
estimate them reliably whatever m is. Calibration needs captures whose levels
cover the cells.

Checks
======

``python3 -m pytest -q model/test_model.py`` gives 37 passed in about 5 s. Its
bit-exact check compares one update of the model with an oracle written with
exact fractions and floor, on random states that include entries at both
limits, for m = 8 to 13. Two tests mutate the model while they run (a shift
that truncates toward zero, a clamp that wraps) and expect the oracle check to
fail, so every run shows that the check can fail. We also ran the suite on
mutated copies of the model:

.. list-table::
   :header-rows: 1

   * - mutation
     - failing tests
   * - shift truncates toward zero
     - oracle, error former, both vector-file tests
   * - unobserved rule dropped
     - oracle, unobserved rule, both vector-file tests
   * - selector mean rounded down instead of toward zero
     - mean, ties, both vector-file tests

The vector-file tests missed the third mutation until case 2 was given a
negative mean.

Vectors
=======

``python3 model/make_vectors.py`` writes the testbench's cross-check file
``tests/cases/solve_vectors.mem``. Its cases use a fixed integer random source,
so the file is the same on every machine. No case has stored scores before its
solve.

.. list-table::
   :header-rows: 1

   * - case
     - table
     - levels
     - m
     - δ
     - G
     - O
     - updates
     - observed
   * - 1
     - identity
     - 0 to 63
     - 8
     - 0x10000000
     - 299593
     - -2088960
     - 141
     - 63
   * - 2
     - shuffled, 8 cells disabled
     - 10 to 40
     - 11
     - 0x08000000
     - 302589
     - -2103000
     - 101
     - 30
   * - 3
     - random ranks with repeats, ranks 63 and 100 enabled, 5 disabled
     - 0 to 63
     - 15
     - 0x7FFFFFFF
     - 0xFFFFFF
     - 0
     - 37
     - 61

Case 3 saturates e in 34 of its 37 updates, 10 P entries, one weight and two
scores at -2^31. No case saturates d. A d beyond 32 bits needs an offset that
also saturates e on every pair, so the error former's clamp is checked only
by the unit tests.

Not shown
=========

- The model is untimed apart from the decoder's four stages and the edge at
  which a swap takes effect. It gives no cycle counts.
- D and p were set from the known loop delay, not found by correlation. The
  unit tests show that every one of the 16 code offsets can be paired.
- Each case ran with one seed. Only uniform codes and one normal
  distribution were tried.
- Resets, ``align_valid`` and cadence errors are not modelled.
