R07: mutant checks
==================

The sign-off mutant check draws 30 mutants over all modules and 20 more in control logic at each
level, and simulates the benches on the RTL as its own reader takes it in.

**Reader mismatch.** The first tile run failed with no mutant inserted: from the first ACC beat
on, only bits 31:0 of every uplink beat were right. The reader turned the accumulator's lane
write ``assembled[32 * lane +: 32] <= rs_out`` into a mask and a shift by a negative amount, which
the simulator then read with the base ignored, so lanes 1 to 3 were written as 0. Each module
was built alone by the reader and swapped in one at a time until ``tile_accumulate`` showed it.
Commit 4c97c57 writes each lane through a constant slice, with the same behaviour.

**Survivors.** At two columns the first engine draw caught 25 of 30 (83%, 85% needed) and the
tile's passed. Each survivor was mapped to a behaviour of the interface document and a test of
that behaviour was added (commit 0cfeea1): register reset values after every reset, saturated
outputs of both signs in every lane, a factor that flushes to zero, row maxima decided by their
last unit, a steady key-block period in every block of ``rising_max``, a project job whose group
count crosses 64, resets in each cycle up to the first K and V credits, and fixed ``up_ready``
patterns.

Survivors that stay, with the reason:

* ``tile_softmax``: bit 5 of ``sc_key0 + COLUMNS`` inverted in the test ``>= 64``. Equivalent:
  the 7-bit sum is at least 64 exactly when bit 6 is set, which bit 5 cannot change.
* ``tile_exp``: the factor flush test in the engine draw. It differs only for factors of 2^-112
  and 2^-111, which change O and l by less than 2^-87; with lsum at least 256 no y can change.
  The tile bench checks that factor at the tile ports.
* ``tile_uplink`` SUM lane condition, ``tile_ctrl`` reset of ``release_k``, the reset of the
  softmax rescale valid pipe and of ``held_position``, ``tile_mem`` K staging enable,
  ``nlb_egress`` token count constant, ``tile_ctrl`` early y take. Every tile and engine output
  was compared in every cycle against the unmutated run in the affected runs, and no difference
  showed. They are probably equivalent under the interface rules, which is not proved.

The CI run of commit 726e00a (``make ci``, function targets) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - All draw
     - Control draw
     - Time
   * - tile
     - 26 of 30 (86.7%)
     - 18 of 20 (90%)
     - 435 s
   * - engine
     - 27 of 30 (90%)
     - 16 of 20 (80%)
     - 802 s

Survivors of that run not named above: the reset of the tile's row-sum write pipe, bit 0 of
one divider step's low sum in lane 2, and bit 15 of a score buffer read in tile 2 of the engine
draw. They have no dedicated test yet.
