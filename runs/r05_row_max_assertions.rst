R05: row-max lockstep and latency assertions
============================================

Commit caed268 adds two assertions to ``nlb_engine`` (DR-6): the four tiles raise
``rmax_out_valid`` in the same cycles, and the group maxima are at every tile port three cycles
after the maxima left tile 0. The engine bench does not reach inside the engine, so the
assertions sit in the RTL and run in every bench run.

Each was seen to fail on a bad input, with the workload run in the four-state simulator on a
scratch copy of the RTL:

.. list-table::
   :header-rows: 1

   * - Copy
     - Result
   * - unchanged
     - BENCH PASS, no assertion fails
   * - tile 3's ``rmax_out_valid`` delayed by one register
     - lockstep assertion fails, simulator exits 1
   * - every tile's ``rmax_in_valid`` delayed by one register
     - latency assertion fails, simulator exits 1

The first version disabled the assertions on ``!core_rst_n``, which let an unknown reset at time
zero through in four-state simulation, and the unchanged copy failed at 476 ps. They are now
disabled while the reset is not exactly 1. Verilator refuses a sequence after an implication, so
the latency check uses ``$past``.
