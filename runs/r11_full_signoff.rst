R11: full sign-off of both levels
=================================

The misses of R10 were mended and both levels laid out again. The tile's grid now has M5
straps every 2.7 um, M6 straps every 5.4 um and M7 supply pins every 5.4 um. The engine's bump
list holds the row at 425 um. The tile's assertions wait for the tile's first reset, and the
engine's configuration lists its ignored APB inputs and the divider that the RTL reader cannot
pair. Then ``signoff run`` ran on each level in full with ``--record``, the tile first, followed
by the project's own checks of the routed levels.

Sign-off
--------

The tile's run ended SIGNOFF PASS: 27 checks passed, and frozen, antenna, rebuilt, levels,
goals, faults and record do not apply to it (the kit has no antenna rules, and this was the
first recorded run). Lines of its report::

    PASS  slack        36 of 36 items passed
          setup/func/SS 0.004476 ns, dn_data to u_mem.dn_data_q; hold/func/FF 0.007142 ns
    PASS  ir           drop/VDD: 0.255 % (at most 0.5), 1.78 mV; drop/VSS: 0.296 %, 2.07 mV
    PASS  drc          ran 258 rules on 97 of the die's 484 windows; 88,571 markers in 12 rules
                       that stock blocks break too, not judged
    PASS  gatesim      22 of 22 items: 11 bench runs on the synthesized and the final netlist,
                       each from three random seeds and from all ones
    PASS  power        67.02 mW on the workload run at TT
    PASS  coverage     lines 100 % (1486 of 1486), branches 99.437 % (706 of 710)
    PASS  mutants      all 90 % (27 of 30), control 95 % (19 of 20)

The engine's run ended SIGNOFF OPEN: 28 checks passed, and the one open item is the
``block_cycles`` goal that ``signoff/pending`` lists (16,384 against the locked 4,160, the
plan's figure at eight columns). Its ``levels`` check read the tile's run above as PASS. Lines
of its report::

    PASS  slack        42 of 42 items passed
          setup/func/SS 0.059079 ns, u_reduce lane 2 adder s2_total to sum; hold/func/FF 0.001688 ns,
          in_data[475] to u_ingress.port_data[475]
    PASS  ir           drop/VDD: 1.2646 % (at most 2.5), 8.85 mV; drop/VSS: 1.2854 %, 9 mV
    PASS  drc          ran 258 rules on 810 of the die's 4050 windows; 499,640 markers in 16 rules
                       that stock blocks break too, not judged
    PASS  gatesim      24 of 24 items
    PASS  power        330.5 mW on the workload run at TT, each tile counted with its own 67.02 mW
    PASS  rtl          19,045 of 19,061 registers' next states proved, the divider resting on the
                       random runs as listed
    PASS  coverage     lines 99.918 % (2451 of 2453), branches 99.736 % (1133 of 1136)
    PASS  mutants      all 96.667 % (29 of 30), control 80 % (16 of 20)
    OPEN  goals        bench_block_cycles: 16384 (at most 4160), pending

The engine's hold slack at FF, +1.7 ps on an ``in_data`` input, is the thinnest figure of the
run. The first attempt at this run was stopped by the machine running out of memory while a CI
run went on beside it, and the run above ran alone.

The engine's three uncovered points are in the sequencer: the else arms of ``send_command`` in
the project and block command states (lines 370 and 390), and the case default of its state
machine (line 429). The sequencer enters those two states only once every command credit has
come back and the weight reads are idle, because a tile returns its Q credit only after it has
used the last weight word of the group before, so ``send_command`` is true there. The state is
an enum of 11 values that is reset to IDLE and only assigned enum values. They are left
uncovered, not excluded, because their text also matches covered lines. At the tile, four
branches that two columns cannot reach are left out with their reasons in the configuration
(commit 8e1696c), and its lines and branches are then covered 100%.

Layout and the project's checks
-------------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nlb_tile``
     - ``nlb_engine``
   * - Cell instances (fill, decap and taps apart)
     - 97,619
     - 74,671
   * - Utilization
     - 63.2%
     - 51.3%
   * - SLVT share of the instances
     - 3.4%
     - 7.5%
   * - Setup and hold slack of the layout's final report, SS and FF together
     - +0.2 ps, +8.7 ps
     - +42.6 ps, +6.3 ps
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Global-route edges over the derated capacity (25% held back), none over the full
     - 7
     - 1,688
   * - Clock insertion delay, SS and FF
     - 255.1 to 278.8 ps, 162.7 to 181.2 ps
     - 430.9 to 479.6 ps, 270.6 to 302.7 ps
   * - Equivalence with the RTL, scan held off
     - proved, 54 s
     - proved, 19 s
   * - Scan shift through every chain
     - 16 chains of 2,105 to 2,106
     - 72 chains, 64 of them the tiles'
   * - Control outputs after reset from unknown
     - known and idle
     - known and idle, ID and STATUS read back

The denser grid costs the tile 4.6 ps of its final setup slack (+4.8 to +0.2 ps) and 0.1 point
of utilization, and routes as cleanly as before. The engine's band stages stay within 14.0 ps of
the tile port registers at SS and 11.6 ps at FF, and the row-max path is 4 cycles on all 16
pairs of tiles.

Flat timing of the engine with its four routed tiles, judged between registers:

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup
     - Hold
     - With the ports, setup / hold
     - Port skew, worst tile
   * - func SS
     - +25.7 ps
     - +28.0 ps
     - +25.6 / +23.9 ps
     - -21.8 ps
   * - func FF
     - +415.6 ps
     - +8.7 ps
     - +274.0 / +0.8 ps
     - -15.0 ps
   * - shift SS
     - +644.4 ps
     - +28.0 ps
     - +644.4 / +23.9 ps
     - -21.8 ps
   * - shift FF
     - +795.1 ps
     - +8.7 ps
     - +795.1 / +0.8 ps
     - -15.0 ps

Multicast stages before any ECO, in ps:

====== ======== ================ =============== =================== ==================
Corner Tile     Setup into stage Hold into stage Setup stage to tile Hold stage to tile
====== ======== ================ =============== =================== ==================
SS     u_tile_0 175.2            49.5            141.3               283.2
SS     u_tile_1 171.8            53.0            230.5               154.0
SS     u_tile_2 236.7            72.8            302.2               124.6
SS     u_tile_3 169.4            64.2            152.0               243.0
FF     u_tile_0 535.3            17.4            499.1               135.2
FF     u_tile_1 551.4            19.9            595.0               58.1
FF     u_tile_2 590.9            26.1            628.4               40.3
FF     u_tile_3 547.4            24.3            512.8               115.0
====== ======== ================ =============== =================== ==================

Mutant survivors
----------------

Two bench runs were sharpened and catch two survivors: the tile's reset run now adds eight
single-cycle resets near the 12th row maximum (tile mutant 103), and the engine's y_rounding run
sets every mantissa bit from 22 down to 5 of a score (engine mutant 8). The tile's new
small_factors run checks rescale factors down to a flushed one bit for bit, though its target
mutant is not in the tile's draw. The survivors left, and why no bench run catches them:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Mutant
     - Reason
   * - tile 19
     - Equivalent. With a later sum lane to fetch, queued and in-flight words stay under four, so
       the removed term never decides the fetch (``make prove-survivors``, k-induction; the bound
       of three fails).
   * - tile 22
     - Equivalent. For a 7-bit value, the test against 64 reads bit 6 alone, so inverting bit 5
       changes nothing.
   * - tile 105
     - Unreachable. It shows only in a cycle with no K beat, two staged entries and word 0 still
       to write, which needs keys closer than the interface's 4 cycles (``make
       prove-survivors``; with 3 cycles the state is reached).
   * - tile 21
     - Seen only when the first block after a reset lacks FIRST, whose result the interface
       leaves undefined. Argued, not proved.
   * - engine 13
     - Differs only for rescale factors in [2^-112, 2^-110), whose products are absorbed in the
       group sums or end as +0 either way. The tile's small_factors run catches the same change
       at the tile. Argued, not proved at the engine.
   * - engine 100, 104, 109
     - Equivalent by argument: the changed reset values are overwritten or unread before they
       can reach an output. Not proved.
   * - engine 107
     - Changes only the latency of the Y beats (82,865 cycles in place of 82,550, data
       unchanged), which the specification does not bound.

Not run or not checked here: the post-ECO multicast slack, which waits for the kit update, and
the engine's DRC beyond the windows that sign-off draws.
