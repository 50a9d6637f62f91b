R08: both levels placed within the target
=========================================

Commit 2177984, ``make place-engine`` (which builds the tile first). Both levels meet the placed
target of -48 ps at SS with scan flip-flops, clock gates, 5% OCV and uncertainty in.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Outline (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - tile
     - 83,150
     - 210.87 square
     - 60.9%
     - -37.6
     - -465
     - 29.1
   * - engine
     - 54,931
     - 893.70 by 446.85
     - 51.3%
     - -38.0
     - -264
     - 34.8

From R03 to here the tile first got worse, from -40.1 to -193.2 ps, when a change of the FP32
adder gave synthesis another netlist. The failing paths were the exponent unit's constant
multiply, the adders' alignment and sum, and the FP32 by BF16 product, each mapped as a ripple
through the kit's full adder cells, which the synthesis estimate timed with no slack to spare.
Four changes followed, each judged on the placed tile:

.. list-table::
   :header-rows: 1

   * - Change
     - Tile WNS (ps)
     - Tile TNS (ps)
   * - FP32 adder shift and add in stages of their own
     - -193.2
     - -9,061
   * - exponent multiply in two registered parts, synthesis 100 ps inside the period
     - -67.4
     - -755
   * - one-hot score buffer read
     - -146.1
     - -2,044
   * - adders from plain gates instead of full adder cells
     - -41.2
     - -240
   * - functional scan ends given the whole period
     - -64.2
     - -571
   * - FP32 by BF16 product in two stages
     - -37.6
     - -465

The remaining worst paths are the transpose row decode right behind the downlink port and the
engine's FP32 sum stage::

    tile   -37.59 dn_kind[2] (input port) -> u_mem.v_row[9]
    engine -38.05 u_reduce.g_lane[0].u_add_total.s2_total[1] -> sum[30]

Placement moves untouched paths by about 40 ps from run to run, so a single run does not settle a
fix of 20 ps. Pictures: ``images/nlb_tile_placed.png``, ``images/nlb_engine_placed.png``.

Not checked here: clock tree, hold after the tree, routing, IR drop and the SLVT share.
