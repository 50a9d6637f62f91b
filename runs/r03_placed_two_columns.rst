R03: both levels placed at two columns
======================================

Commit 23751e1, ``make place-tile place-engine``: synthesis with clock gates on register words,
floorplan, power grid, scan swap, global placement with scan stitching by location, and detailed
placement with port buffers and slew repair.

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
     - 80,485
     - 209.25 square
     - 61.0%
     - -40.1
     - -1,240
     - 29.0
   * - engine
     - 49,552
     - 887.22 by 443.61
     - 51.2%
     - -191.8
     - -2,005
     - 30.8

The tile meets the placed target of -48 ps. Its worst paths::

    -40.06 u_softmax.read_slot[3] -> u_softmax.unit_low[30]    score buffer read
    -39.08 dn_kind[2] (input port) -> u_mem.v_row[2]           transpose row decode at the port

The score buffer read is a 64-to-1 choice per bit behind a pointer, and the transpose row decode
sits between the downlink port and its register. Both are within the target and are left for the
clock tree stage, where the port budget is measured again.

The engine misses by 144 ps, all on one structure::

    -191.76 u_ingress.read_index[1] -> u_ingress.res_data[5]
    -183.95 u_ingress.read_index[1] -> u_ingress.dn_data[773]
     -80.22 u_ingress.read_index[1] -> u_ingress.wt_data[5]
     -63.43 u_ingress.read_index[1] -> u_ingress.pending_data[3][5]

The ingress FIFO's read pointer selects among four 512-bit entries and fans out to the downlink
registers of all four tiles, the weight and residual write registers, which placement spreads
over the band. The density picture shows why: the band's logic gathers round the weight SRAMs in
the middle, 300 um and more from the west half's ingress pins and from the outer tiles' stages.

The tile is 209.25 um square against the plan's 177 um, and the engine 887 by 444 um against 770
by 385 um, because the tile's cell area is 17,888 um2 against the plan's 10,500.

Pictures: ``images/nlb_tile_placed.png``, ``images/nlb_engine_placed.png``.

Not checked at this stage: clock tree, hold after the tree, routing, IR drop, and the SLVT share.
