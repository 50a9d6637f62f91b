R19: the chain behind engine mutant 13 proved, and CI from a clean clone
========================================================================

R15 showed engine mutant 13 harmless with four proofs, one per unit, and an argument that
chained them over the key blocks and through the engine. Commit d95e81c replaces the argument
with a proof and adds the lemma that the chain needs about the units themselves; commit c8a3c76
proves the range of the terms, which d95e81c still took from the interface. No input of
any layout stage changed; the RTL and the benches are those of release 1.0 (commit cfa5de0).

The mutant
----------

Sign-off's mutants table lists it as::

    13,all,survived,,"rtl/tile_exp.sv:299: u_tile_1.u_softmax.u_exp.s3_power[4] stuck at 0 in
    's3_power < -9'sd126', in the logic of u_tile_1.u_softmax.u_exp.factor_zero (Yosys's $lt,
    pin A, bit 4 of 9)"

(one line in the table, wrapped here). The compare reads bit 4 of the power as 0, so that
rescale factors of 2^-112 and 2^-111 flush to +0 as well, in tile 1 only.
The changed test drives only the factor output of the exponent unit; the P values come from
their own test on the same power, so maxima, P values, P sums and weighted values are the same
in the real and the changed tile.

What is proved
--------------

``formal/chain_check.sv`` follows one query row of tile 1 through its key blocks twice, as the
real and as the changed tile, for its O value and its row sum l, and then through the engine's
sums ``(0 + 1) + (2 + 3)`` and its division. No arithmetic unit is instantiated: each result is
a free value that obeys exactly the properties that the unit's own proof gives:

* factor_check: the real factor lies in [0, 1]; the changed one equals it, or is +0 where the
  real one has exponent field 15 or 16.
* step_check: a factor in [0, 1] never raises a value below 2^34; a factor with exponent field
  16 or less takes such a value below 2^-76; a zero factor gives +0; a term of at least 2^-18
  absorbs a product below 2^-76; a zero term passes the product on or flushes it; a zero
  product passes the term on or flushes it (new in d95e81c, for the write-back of a lane
  outside the accumulator's entry, which multiplies by 0 and adds the old value); n blocks of
  terms up to 2^25 stay below n times 2^25.
* sums_check: an adder of the reduction, with the near-zero value on either input, gives the
  other operand when that is 26 binades above the limit, and stays below it otherwise.
* division_check: a numerator below 2^-2 over a row sum of at least 256 gives 0x00.
* pure_check (new): each unit's result depends on the operands of one cycle and on nothing
  else, so equal operands give equal results in the real and the changed tile. Two copies of
  a unit start from free, independent states and share only the first cycle's operands; their
  results agree one pipeline later (adder 4 cycles, multiplier 3, divider 12). The engine's
  four-lane divider is compared in this way, lane by lane, with the one-lane divider that
  division_check proves, so division_check holds for every lane of the engine's divider.
* terms_check (new in c8a3c76): a column's dot product leaves its converter as +0 or with a
  magnitude from 2^-18 to 2^25, and the P sum as +0 or positive from 2^-9 to below 2^15, for
  every value of the registers that the converters read. The column's clock gate is replaced
  by the clock, so every register may change in every cycle, which covers every state the
  gated column reaches.

By induction over key blocks, with write-backs at any time between them, the proof shows that
after each block the real and the changed O and l are equal or both below 2^-76, and both below
n times 2^25 after n blocks; that the engine's row sum is then the same in both; and that the
engine's y is the same in both. From equal y, z is the same, since nothing else that z reads
differs.

Premises that the proof takes from the interface's numerics (Aoudad-NLB interface, section
Numerics) and from the tile's dataflow, which the benches check bit for bit against the model
and no proof holds on the array:

* A term reaches the rescale adder unchanged from the converter that formed it.
* A first key block multiplies by a factor of 0 in both tiles.
* A query block has at most 256 key blocks.
* The real row sum that the engine divides by is at least 256.
* No value overflows, so tile 0's value and the sum of tiles 2 and 3 are finite.
* The addresses, valids and the order in which values reach the units do not depend on data,
  so they are the same in the real and the changed tile.

Results
-------

``make prove-survivors`` at commit d95e81c, 2 min 24 s in all (the earlier ten proofs took
41 s); the terms rows are from commit c8a3c76:

.. list-table::
   :header-rows: 1
   :widths: 22 20 58

   * - Task
     - Result
     - What it shows
   * - chain prove
     - PASS, k-induction, 1 s
     - the invariant and equal y over every number of key blocks
   * - chain reach
     - cover reached at step 2, 1 s
     - the case where tile 1's O and the engine's O sum differ is reachable, so the proof is
       not vacuous
   * - chain wide
     - FAIL as required, 1 s
     - with a changed test that may flush one binade more (exponent field 17), the
       equal-or-small invariant fails
   * - pure add, mul, div0 to div3
     - PASS, 0 to 2 s each
     - results one pipeline after the shared operands agree
   * - pure add_early, mul_early, div0_early to div3_early
     - FAIL as required, 1 to 3 s each
     - one cycle earlier the free start still shows
   * - terms column, terms psum
     - PASS, k-induction, 2 s and 5 s
     - the terms' ranges
   * - terms column_tight, terms psum_tight
     - FAIL as required, 1 s and 5 s
     - the column's upper bound lowered by one step, the P sum's lower bound raised by one
       binade
   * - step prove, step wide
     - PASS in 2 s; FAIL as required in 1 s
     - the rescale step's properties, with the new one; the loosened copy still fails

The pure checks are bounded runs of exactly one pipeline's depth from a free start; their only
assertion is in that last cycle, so the run covers every state. A first form with the four
divider lanes in one run did not finish in 5 minutes and was stopped; one lane per run takes
seconds.

Sign-off still counts mutant 13 as a survivor (29 of 30), since no bench can see it.

CI from a clean clone
---------------------

Commit c8a3c76 adds only the terms proofs to ``make prove-survivors``. In a new clone with an
empty HOME, ``make prove-survivors lint test-lint`` passed in 3 min 10 s, proving eighteen
properties and refusing nineteen copies; the whole CI was not run again for it. The whole CI
ran at d95e81c:

Commit d95e81c was cloned into a new folder, and ``.ci/run`` ran there with HOME set to a new
empty folder, with nothing else running on the machine (started 19:16 UTC). Used memory was
sampled every 10 s.

``.ci/run`` passed (exit status 0) in 2 h 41 min 16 s (9,676 s) of wall time, with at most
24,869 MiB in use (346 MiB before the run); the machine had no swap. Lines of its log::

    prove-survivors: sixteen properties proved, and the chain's differing case reached
    prove-survivors: sixteen properties proved, and their seventeen tightened or loosened copies refused
    check-floorplan: the routed tile with an outline 12 um taller is refused
    flat timing: func SS: with the ports, setup WNS 17.6 ps, TNS 0.0 ps, hold WNS 26.3 ps, TNS 0.0 ps (port budgets from the mean over every register)
    test-views: the tile without FF parasitics is refused

The flat timing line equals R17's, as it must with no stage input changed. The same steps took
1 h 17 min in R17. Here the function side ended 29 min in; the layout and its equivalence took
19 min, the early sign-off 19 min, sign-off's layout checks 48 min for the tile and 54 min for
the engine, and the ECO part with the views 22 min. The longest checks of those layout runs:

.. list-table::
   :header-rows: 1

   * - Level
     - sdc, constrained, exceptions (run together)
     - routing
     - macros
     - slack
     - grid
   * - tile
     - 2,567 s
     - 1,409 s
     - 861 s
     - 1,115 s
     - 130 s
   * - engine
     - 2,291 s
     - 3,221 s
     - 1,850 s
     - 661 s
     - 1,071 s

Other steps ran slower too: sign-off's mutants took 573 s at the tile and 972 s at the engine
(455 s and 656 s in R17), and the equivalence checks of the routed netlists 35 s and 19 s (18 s
and 10 s in R15). The machine reports the same 15 cores and 47 GiB, so a slower machine is the
likely cause, but it was not traced further. The margin to CI's 180 minutes was 19 min on this
run.

What failed or went unchecked
-----------------------------

* The proof rests on the premises above. They are the interface's numerics and the tile's
  dataflow, checked by the benches against the model on the runs they make, not proved on the
  array.
* factor_check models the changed test by clearing bit 4 of the power in the compare. The
  proof does not read the mutated netlist; the model was compared by reading with the change
  that sign-off lists in its mutants table of this CI run (below).
* CI took 2 h 41 min here against 1 h 17 min in R17 for the same steps, which leaves 19 min to
  CI's limit. Every step measured ran slower, the layout checks most; the cause was not traced,
  and CI was not changed, since a change would need another whole run to be seen to pass.
* The first chain run failed its induction on a tile 0 value with exponent field 255, for which
  the sums proof says nothing; the finite-value premise was added from the interface's
  statement that no result overflows.
