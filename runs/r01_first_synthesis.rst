R01: first synthesis and placement at eight columns
===================================================

Both levels were synthesized at SS and placed on their floorplans with ``NLB_COLUMNS`` at its
planned value of 8. The RTL was that of commit e9a2091; the flow scripts were those committed
later in 638cf8d, before that commit's last edits.

The tile came to 143,733 cells (42,678 registers, 5.1% SLVT) and 21,390 um2 of cells beside
9,129 um2 of SRAM, twice the plan's 70,000 cells and 10,500 um2. Its outline grew to a 240 um
square, and the engine's to 1019 by 509 um. A tile of this size does not fit the sign-off run on
this machine, which holds about 110,000 cells a level.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Utilization
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
   * - tile
     - 143,733
     - 60.9%
     - -104.8
     - -5,947
     - 29.1
   * - engine
     - 56,623
     - 50.4%
     - -150.6
     - -8,847
     - 31.0

The failing paths were RTL depth: in the tile ``u_ctrl.u_accumulate`` (``lane_entry`` to
``rs_pv``) and ``u_softmax`` (``read_slot`` to ``unit_low``, and the rescale units), at the engine
the FP32 adders of ``u_reduce``. The paths into and out of the tiles met with 157 to 204 ps to
spare.

Decision: size the tile by ``NLB_COLUMNS`` (R02) before fixing paths, since the size decides the
outline and the path lengths.
