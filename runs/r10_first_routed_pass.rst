R10: first routed pass of both levels
=====================================

Both levels were taken from the placed trial netlist through the clock tree, global and
detailed routing, extraction and GDS, with the tile's LEF and its SS, TT and FF timing views
written from the routed tile, one corner a run. Every stage runs with 8 threads. The
sign-off figures below are from ``signoff run`` of each level in full, with ``--record``.

Layout figures, from the layout's own final reports and ``make check-metrics-tile
check-metrics-engine``:

.. list-table::
   :header-rows: 1

   * - Figure
     - ``nlb_tile``
     - ``nlb_engine``
   * - Cell instances (fill, decap and taps apart)
     - 97,533
     - 73,412
   * - Die
     - 210.87 by 210.87 um
     - 895.32 by 447.66 um
   * - Utilization
     - 63.1%
     - 51.3%
   * - SLVT share of the instances
     - 3.4%
     - 6.8%
   * - Setup and hold slack of the final report, SS and FF together
     - +4.8 ps, +9.7 ps
     - +50.4 ps, +9.4 ps
   * - Router violations, wiring faults
     - 0, 0
     - 0, 0
   * - Global-route edges over the derated capacity (25% held back), none over the full
     - 1
     - 1,272
   * - Clock insertion delay at SS and FF
     - 252.6 to 275.0 ps, 160.6 to 178.7 ps
     - 404.9 to 465.1 ps, 252.2 to 286.3 ps
   * - Equivalence with the RTL, scan held off
     - proved, 55 s
     - proved, 19 s

Four faults of the first routing attempts were mended before this run:

* The router found no access to SRAM and tile pins that lay off its tracks. The SRAMs now stand
  on multiples of the M4 pitch and the tiles on multiples of 0.576 um, so that their pins land
  on the tracks of the level above.
* Filling the rows with the fillers of one threshold broke the placement check beside cells of
  the others. Every threshold's fillers and decaps are now offered to the fill step.
* The final stage now writes the SPEF and reads it back before it reports, so that its slack is
  that of the extracted wires at both corners.
* Chains stitched by location alone joined flip-flops on different clock leaves, and the tile's
  clock tree stage added 18,190 hold buffers. The stage now re-stitches each chain through one
  leaf after another.

.. list-table:: Scan re-stitching at the tile
   :header-rows: 1

   * - Figure
     - Stitched by location
     - Re-stitched along the leaves
   * - Shift paths within one clock leaf
     - not counted
     - 30,350 of 33,694
   * - Hold buffers added by the clock tree stage
     - 18,190
     - 2,996 (and 111 before the setup repair)
   * - Routed utilization
     - 65.7%
     - 63.1%

The engine's tile channels came out at 9.74 to 9.79 um at both ends when each tile was snapped
to the track grid from a fixed pitch. Each tile now stands a channel or a little more east of
the last: 10.37 um west of ``u_tile_0``, 10.31 um between tiles and 10.53 um east of
``u_tile_3``, all within 10 to 12 um, and every tile leaves 12.15 um under the north edge.

Clock structure
---------------

The engine's root buffer stands in the middle channel under the north margin. A trunk runs along
the north margin to the four tile clock pins, and a second trunk runs down the channel between
``u_tile_1`` and ``u_tile_2`` to the band's tree, as the specification's clocking section asks.
The band stage under each tile is clocked close to that tile's port registers (the tile's pin
latency plus the 264.2 ps at SS inside the tile):

.. list-table::
   :header-rows: 1

   * - Tile
     - Band stage, SS
     - Port registers, SS
     - Difference SS / FF
   * - ``u_tile_0``
     - 438.0 ps
     - 446.8 ps
     - -8.8 / -11.7 ps
   * - ``u_tile_1``
     - 443.0 ps
     - 445.3 ps
     - -2.3 / -7.3 ps
   * - ``u_tile_2``
     - 435.1 ps
     - 445.2 ps
     - -10.0 / -10.6 ps
   * - ``u_tile_3``
     - 439.8 ps
     - 448.3 ps
     - -8.6 / -12.3 ps

The row-max path runs 4 cycles from each tile's ``rmax_out`` register to every tile's
``rmax_in`` register, on all 16 pairs.

Flat timing
-----------

``make flat-timing`` links the engine's routed netlist with four copies of the tile's, reads
each tile's SPEF by path, and times the whole engine at SS and FF in both modes. The check is
judged between registers. Port paths are reported as figures only, because the flat run sets
their budgets from the mean clock arrival over every register, the tiles' included, while the
engine's own sign-off counts from the engine's registers and judges those ports.

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Setup between registers
     - Hold between registers
     - With the ports, setup / hold
     - Port skew, worst tile
   * - func SS
     - +22.0 ps
     - +29.4 ps
     - +22.0 / +8.3 ps
     - -16.8 ps
   * - func FF
     - +412.4 ps
     - +9.4 ps
     - +285.1 / -14.0 ps
     - -15.7 ps
   * - shift SS
     - +626.8 ps
     - +29.4 ps
     - +626.8 / +8.3 ps
     - -16.8 ps
   * - shift FF
     - +788.0 ps
     - +9.4 ps
     - +788.0 / -14.0 ps
     - -15.7 ps

The worst setup path between registers lies inside ``u_tile_1``'s rescale adder
(``s1b_subtract`` to ``s2_total[27]``), against +4.8 ps for the same tile timed alone with its
port budgets. The -14.0 ps with the ports is the hold of the ``out_data`` outputs at FF against
the mean arrival. It is not a register path, and the engine's sign-off judges those outputs.

Multicast stages
----------------

Slack of the downlink register stage under each tile before any ECO, from ``make
multicast-slack``, in ps:

====== ======== ================ =============== =================== ==================
Corner Tile     Setup into stage Hold into stage Setup stage to tile Hold stage to tile
====== ======== ================ =============== =================== ==================
SS     u_tile_0 236.6            50.9            112.9               296.9
SS     u_tile_1 212.4            47.1            212.8               153.9
SS     u_tile_2 111.0            86.1            226.3               121.8
SS     u_tile_3 191.9            89.3            133.2               222.3
FF     u_tile_0 560.1            17.4            501.4               138.2
FF     u_tile_1 555.2            17.6            593.7               49.8
FF     u_tile_2 476.6            30.1            601.4               35.9
FF     u_tile_3 553.8            31.2            516.1               102.1
====== ======== ================ =============== =================== ==================

The worst setup, 111.0 ps into the stage under ``u_tile_2``, leaves far more than the 25 ps that
the kit update is expected to take from these stages.

Scan and reset of the routed netlists
-------------------------------------

``make scan-shift-tile scan-shift-engine`` trace the chains and shift a pattern through each in
the four-state simulator. The tile has 16 chains of 2,105 to 2,106 flip-flops on ``clk``. The
engine has 72: chains 0 to 6 of 2,703 to 2,704 flip-flops on ``clk``, chain 7 of 86 on
``pclk``, and chains 8 to 71 that carry tile t's chain j at index 8 + 16t + j. Every bit came
out as shifted in. ``make netlist-x-tile netlist-x-engine`` start each netlist from unknown and
reset it: every control output was known and idle, the ID register read ``4e4c4201`` and STATUS
``00000008``. The failing cases (swapped links, a tied scan input, a tied scan enable, a missing
reset) were each refused.

The shift runs in zero delay, so it checks the connection of the chains, not their timing, which
the sign-off runs judge in the shift mode. The expected lengths come from tracing the same
netlist, so a chain that is whole but ordered differently from the layout's intent would pass.
The rule that no chain ends on a synchronizer's first stage is judged by sign-off's crossings
check, not by these scripts.

Sign-off of the first pass
--------------------------

``signoff run`` of the tile in full ended SIGNOFF FAIL with 26 checks passed and one failed,
``ir``. The engine's run was stopped in its DRC, which checks 810 windows of 10 um at the
engine, after every other check had reported. Its misses:

.. list-table::
   :header-rows: 1
   :widths: 12 14 40 34

   * - Level
     - Check
     - Finding
     - Fix, judged in R11
   * - tile
     - ir
     - VDD 0.881% (6.17 mV) and VSS 0.853% against 0.5%, worst at the Q SRAM
     - denser tile grid: M5 every 2.7 um, M6 every 5.4 um, M7 pins every 5.4 um
   * - engine
     - ir
     - VDD 2.572% (18 mV) and VSS 2.654% against 2.5%, worst at each tile's centre row, where the
       analysis draws a tile's current through its M7 pins
     - the tile's M7 pins, four times as many, and the bump row at 425 um, which the bump list
       had left out although its pads fit inside the die
   * - engine
     - gatesim
     - 0 of 24: every run stopped at time 0 on the tile's row-max assertion, because the engine's
       gate-level runs start from random state and the tile's reset arrives a few cycles later
     - the tile's assertions wait for the tile's first reset (outside synthesis); the engine's
       gate-level runs then passed 24 of 24 on this layout
   * - engine
     - structure
     - 20 unread inputs: ``apb_addr[1:0]``, ``apb_strb[3:2]``, ``apb_wdata[31:16]``
     - listed with the interface's reason: word addressing and 16-bit fields
   * - engine
     - rtl
     - 56 divider registers read as different, since the RTL reader names bit 0 of two lanes'
       exponent pipeline by a flat index
     - the divider listed as retimed, where the equivalence check of the routed engine proves it

Lines of the reports::

    tile    FAIL ir  drop/VDD: 0.881 % (at most 0.5), 6.17 mV at u_mem.u_qbuf.u_macro (130.184, 188.928)
    tile    PASS slack 36 of 36: setup/func/SS 0.009207 ns, hold/func/FF 0.009237 ns
    engine  FAIL ir  drop/VDD: 2.5717 % (at most 2.5), 18 mV at u_tile_3 (778.744, 330.075)
    engine  PASS slack 42 of 42
    engine  FAIL gatesim 0 of 24: tile_softmax.sv:726: Assertion failed in nlb_engine_tb.dut.u_u_tile_0.u_softmax

With M7 pins every 5.4 um alone, the tile's VDD drop fell to 0.574%. Most of what was left lay
in the few M5 to M6 vias over each SRAM, through which the SRAM draws its current, so M5 and M6
were made twice as dense as well.
