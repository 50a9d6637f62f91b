Runs
====

Each run that decided something has a record below. Timing is at SS with 5% OCV and 30 ps
setup uncertainty, with scan flip-flops and clock gates in, ideal clocks and no timing repair.
Overflow and DRC count are empty until a level is routed. Pictures are made by
``make record-images`` from the placed DEF of the run that the record names.

.. list-table::
   :header-rows: 1
   :widths: 6 12 10 14 9 10 11 9 8 7 12

   * - Run
     - Commit
     - Level
     - Stage reached
     - Cells
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - R01
     - e9a2091
     - tile, C = 8
     - detailed placement
     - 143,733
     - -104.8
     - -5,947
     - 29.1
     -
     -
     - 21,390
   * - R01
     - e9a2091
     - engine, C = 8
     - detailed placement
     - 56,623
     - -150.6
     - -8,847
     - 31.0
     -
     -
     -
   * - R02
     - 6bfcf20
     - tile, C = 2 and 4
     - synthesis
     - 77,856 to 102,528
     -
     -
     -
     -
     -
     - 22,788 to 24,870
   * - R03
     - 23751e1
     - tile, C = 2
     - detailed placement
     - 80,485
     - -40.1
     - -1,240
     - 29.0
     -
     -
     - 17,888
   * - R03
     - 23751e1
     - engine, C = 2
     - detailed placement
     - 49,552
     - -191.8
     - -2,005
     - 30.8
     -
     -
     -

   * - R04
     - b741259
     - engine, C = 2
     - detailed placement
     - 49,565
     - -69.8
     - -5,959
     - 25.0
     -
     -
     -
   * - R08
     - 2177984
     - tile, C = 2
     - detailed placement
     - 83,150
     - -37.6
     - -465
     - 29.1
     -
     -
     - 18,248
   * - R08
     - 2177984
     - engine, C = 2
     - detailed placement
     - 54,931
     - -38.0
     - -264
     - 34.8
     -
     -
     -
   * - R09
     - fa84da8
     - tile, C = 2
     - detailed placement
     - 83,150
     - -32.4
     - -350
     - 29.1
     -
     -
     - 18,248
   * - R09
     - fa84da8
     - engine, C = 2
     - detailed placement
     - 55,064
     - -25.2
     - -142
     - 30.3
     -
     -
     -

Records:

* ``r01_first_synthesis.rst``: first synthesis and placement of both levels at eight columns.
* ``r02_sizing.rst``: cell counts by column count and clock gating, and the choice of two columns.
* ``r03_placed_two_columns.rst``: both levels placed at two columns.
* ``r04_engine_paths.rst``: the engine's placed paths from -191.8 ps to the target.
* ``r05_row_max_assertions.rst``: the row-max lockstep and latency assertions on bad inputs.
* ``r06_throughput.rst``: the key-block period, the second P bank and the port-observable figure.
* ``r07_mutants.rst``: the mutant checks, the RTL reader mismatch and the survivors.
* ``r08_placed_within_target.rst``: both levels placed within the -48 ps target.
* ``r09_ci_run.rst``: the CI run of the landing commit from a clean checkout.
