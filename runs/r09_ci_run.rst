R09: CI run from a clean checkout
=================================

Commit fa84da8, ``bash .ci/run`` in a fresh clone with an empty home folder, 37 minutes on 15
cores. Every step passed.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - model tests
     - 33 passed
   * - tile: lock, design, bench (8 runs), mutants
     - PASS; mutants 26 of 30 and 18 of 20, 408 s
   * - engine: lock, design, bench (11 runs), mutants
     - PASS; mutants 27 of 30 and 16 of 20, 784 s; ``block_cycles`` 16,384
   * - four-state runs of both benches
     - all BENCH PASS
   * - tile synthesized and placed
     - 83,150 cells, WNS -32.4 ps, TNS -350 ps, hold +29.1 ps, 60.9%
   * - engine synthesized and placed
     - 55,064 cells, WNS -25.2 ps, TNS -142 ps, hold +30.3 ps, 51.3%
   * - early sign-off, tile and engine
     - SIGNOFF PARTIAL, every judged item passed
   * - floorplan and scan check, and the moved pin it refuses
     - pass
   * - placed slack against the pending list
     - pass, both levels listed
   * - ready outputs against raw resets, and the asynchronous ready it refuses
     - pass

The worst placed paths::

    tile   -32.41 dn_kind[2] (input port) -> u_mem.v_row[15]      transpose row decode at the port
    engine -25.15 u_egress.u_round lane 3 s2_x_sign -> s3_sum[22]  residual add before rounding

The commit before this one used a functional budget of zero for the scan chain ends, which the
early sign-off refused (``max above 0``); they now have 5% of the period outside.

Pictures: ``images/nlb_tile_placed.png``, ``images/nlb_engine_placed.png``, made from this run's
placed DEF by ``make record-images``.
