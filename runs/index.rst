Runs
====

Each run that decided something has a record below. Up to R09, timing is at SS with 5% OCV and
30 ps setup uncertainty, with scan flip-flops and clock gates in, ideal clocks and no timing
repair, and overflow and DRC count are empty until a level is routed. From R10 on, WNS is the
worst setup slack and hold the worst hold slack over SS, TT and FF on the extracted wires, from
sign-off where it ran them (R10's engine row gives the layout's final report), and overflow and
DRC are the router's. Pictures are made by ``make record-images`` from the placed DEF of the
run that the record names, and from R10 on from the final DEF.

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
   * - R10
     - 76855c1
     - tile
     - GDS, full sign-off
     - 97,533
     - +9.2
     - 0
     - +9.2
     - 0
     - 0
     - 18,256
   * - R10
     - 76855c1
     - engine
     - GDS, sign-off but DRC
     - 73,412
     - +50.4
     - 0
     - +9.4
     - 0
     - 0
     -
   * - R11
     - a1549cb
     - tile
     - GDS, full sign-off
     - 97,619
     - +4.5
     - 0
     - +7.1
     - 0
     - 0
     - 18,270
   * - R11
     - 8e1696c
     - engine
     - GDS, full sign-off
     - 74,671
     - +59.1
     - 0
     - +1.7
     - 0
     - 0
     - 11,468
   * - R12
     - 448512e
     - tile
     - GDS, full sign-off
     - 98,132
     - +4.4
     - 0
     - +5.1
     - 0
     - 0
     - 18,310
   * - R12
     - 448512e
     - engine
     - GDS, full sign-off
     - 75,762
     - +61.7
     - 0
     - +11.8
     - 0
     - 0
     - 11,511
   * - R13
     - 444dd52
     - both, CI
     - CI from a clean clone, 1 h 04 min
     - as R12
     - as R12
     - as R12
     - as R12
     - 0
     - 0
     - as R12
   * - R14
     - 7a070de
     - tile, ECO
     - ECO routed, own timing
     - 98,464
     - -2.4
     - -4.4
     - +8.9
     - 0
     - 0
     - 18,480
   * - R14
     - 7a070de
     - engine, ECO
     - ECO routed, own timing
     - 75,957
     - +1.6
     - 0
     - +14.6
     - 0
     - 0
     - 11,711
   * - R14
     - 56a2c5c
     - tile, ECO
     - ECO routed, own timing
     - 98,540
     - 0.0
     - 0
     - +10.8
     - 0
     - 0
     - 18,484
   * - R14
     - 56a2c5c
     - engine, ECO
     - ECO routed, own timing
     - 75,962
     - +2.4
     - 0
     - +13.4
     - 0
     - 0
     - 11,711
   * - R14
     - 4de6d2f
     - tile, ECO
     - full sign-off, updated kit
     - 98,540
     - +3.5
     - 0
     - +9.9
     - 7 cells
     - 0
     - 18,484
   * - R15
     - 6cafecb
     - engine, ECO
     - full sign-off, updated kit
     - 75,962
     - +16.9
     - 0
     - +12.9
     - 9 cells
     - 0
     - 11,711
   * - R16
     - cfa5de0
     - all four
     - ``make signoff RELEASE=1`` from a clean clone, 3 h 11 min
     - as R12, R14, R15
     - as R12, R14, R15
     - as R12, R14, R15
     - as R12, R14, R15
     - as R12, R14, R15
     - 0
     - as R12, R14, R15
   * - R17
     - cfa5de0
     - both, CI
     - CI from a clean clone with the checks after the ECO, 1 h 17 min
     - as R12, R14, R15
     - as R12, R14, R15
     - as R12, R14, R15
     - as R12, R14, R15
     - 0
     - 0
     - as R12, R14, R15
   * - R18
     - cfa5de0
     - both, ECO
     - release bars from a clean clone
     - 98,540 and 75,962
     - +3.5, +16.9
     - 0
     - +9.9, +12.9
     - as R14, R15
     - 0
     - as R14, R15
   * - R19
     - d95e81c
     - both, CI
     - chain proof behind engine mutant 13, and CI from a clean clone, 2 h 41 min
     - as R12, R14, R15
     - as R12, R14, R15
     - as R12, R14, R15
     - as R12, R14, R15
     - 0
     - 0
     - as R12, R14, R15
   * - R20
     - 2f172a5
     - both, CI
     - CI with sign-off's layout checks in a lane of their own, 1 h 35 min and 1 h 49 min; slack gap traced to
       the extraction
     - as R12, R14, R15
     - as R12, R14, R15
     - as R12, R14, R15
     - as R12, R14, R15
     - 0
     - 0
     - as R12, R14, R15
   * - R21
     - aa70246
     - engine, RTL
     - cone check of engine mutant 13's change up to the engine's y, and the bound of 256 key
       blocks a query block
     - as R12, R14, R15
     - as R12, R14, R15
     - as R12, R14, R15
     - as R12, R14, R15
     - as R12, R14, R15
     - as R12, R14, R15
     - as R12, R14, R15

   * - R22
     - 0ea6eaa
     - both
     - ``make signoff RELEASE=1`` again from a clean clone, stopped before the ECO'd engine's
       whole run; its slack gap traced to the extraction
     - as R12, R14, R15
     - as R12, R14, R15
     - as R12, R14, R15
     - as R12, R14, R15
     - 0
     - 0
     - as R12, R14, R15

   * - R23
     - 408c01a
     - tile
     - four faults mended; laid out again, ECO'd and signed off whole before and after the ECO
     - 83,219
     - +7.2 (+2.2 after the ECO)
     - 0
     - +7.4 (+7.1)
     - 0
     - 0
     - 18,312 (18,478)
   * - R23
     - 408c01a
     - engine
     - the same; whole sign-off before and after the ECO, the ECO'd engine's run repeated
     - 54,956
     - +53.7
     - 0
     - +11.9
     - 0
     - 0
     - 11,665
   * - R24
     - fe1f551
     - both, ECO
     - release bars on the layouts of R23
     - as R23
     - +2.2, +17.3
     - 0
     - +7.1, +14.1
     - as R23
     - 0
     - as R23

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
* ``r10_first_routed_pass.rst``: both levels routed to GDS, the first full sign-off and its misses.
* ``r11_full_signoff.rst``: the drop, reset and configuration fixes and the full sign-off of both
  levels.
* ``r12_closure_signoff.rst``: the fixed outlines, the bounded array reads, the engine's hold
  margins and port buffers, and the signed-off closure of both levels.
* ``r13_ci_clean_clone.rst``: CI from a clean clone with an empty HOME, alone on the machine, and
  the byte-for-byte rebuild of R12's layouts.
* ``r14_eco_first_rounds.rst``: the kit update and the first ECO rounds of both levels.
* ``r15_engine_eco_signoff.rst``: the sign-off of the ECO'd engine, the project's checks and the
  multicast slack after the ECO, the hand-off views and the proofs behind engine mutant 13.
* ``r16_release_signoff.rst``: ``make signoff RELEASE=1`` from a clean clone of the release
  commit, its rebuild and its figures against the README.
* ``r17_ci_after_eco.rst``: CI from a clean clone with the checks after the ECO and the views,
  alone on the machine.
* ``r18_release_bars.rst``: the release bars on both ECO configurations from a clean clone,
  with their reports.
* ``r19_mutant_chain_proof.rst``: the proof that chains the unit proofs behind engine mutant 13
  over all key blocks, the units' results as functions of their operands, and CI from a clean
  clone with them.
* ``r20_ci_lanes_and_parasitics.rst``: CI from a clean clone with sign-off's layout checks in a
  lane of their own, the timing views' corner order, and the difference between the project's
  slack and sign-off's traced to the extraction.
* ``r21_mutant_cone.rst``: the cone check that engine mutant 13's change reaches no control
  signal, P value, maximum, term or other tile before the engine's y, and the proof of at most
  256 key blocks a query block at the sequencer.
* ``r22_signoff_again.rst``: the whole sign-off runs of the tile, the engine and the ECO'd tile
  again from a clean clone with their reports, and the slack gap after the ECO traced to the
  extraction.
* ``r23_repair.rst``: the mends of the key-block handover, of a START cut by an APB reset, of the
  row-max assertion after a short core reset and of the bump map, and both levels laid out,
  ECO'd and signed off again.
* ``r24_release_bars.rst``: the release bars on both ECO configurations of the mended design,
  with their reports.
