Aoudad-NLB integration notes
============================

You place one ``nlb_engine`` in each compute cluster, with its south edge against the cluster's
shared buffer. The engine is delivered as a hardened block of 897.48 by 448.74 um on ASAP7, with
four placements of the hardened tile ``nlb_tile`` inside it. Its ports, registers and stream
formats are given in Aoudad-NLB interface. The views below are those of release 1.0, which is
built on the updated kit (see Kit update and ECO).


Instantiation
-------------

.. code-block:: systemverilog

   nlb_engine #(.NLB_COLUMNS(2)) u_nlb (
     .clk(core_clk), .rst_n(core_rst_n),
     .pclk(apb_clk), .presetn(apb_rst_n),
     .apb_sel(psel), .apb_enable(penable), .apb_write(pwrite), .apb_addr(paddr[11:0]),
     .apb_wdata(pwdata), .apb_strb(pstrb), .apb_rdata(prdata), .apb_ready(pready),
     .apb_slverr(pslverr), .apb_irq(nlb_irq),
     .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(scan_out),
     .in_data(sb_to_nlb_data), .in_valid(sb_to_nlb_valid), .in_ready(sb_to_nlb_ready),
     .out_data(nlb_to_sb_data), .out_valid(nlb_to_sb_valid), .out_ready(nlb_to_sb_ready)
   );

The block was hardened with ``NLB_COLUMNS`` = 2, and the hardened views carry no parameter.


Views
-----

``make views`` builds the hand-off views of both levels from the databases after the kit-update
ECO into ``build/views/``, one folder for each level. It runs the whole flow first if the
databases are not built yet (``make signoff`` runs it last, see the README). The engine's views
are the ones that the cluster integrates; the tile's are included for flat simulation and
for timing the engine with the tiles' netlists.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File
     - Content
   * - ``LEVEL.gds``
     - Layout with every standard cell and, for the engine, the tile merged in. The SRAMs are
       the kit's abstract fakeram macros, which have no layout, so their cells are empty.
   * - ``LEVEL.lef``
     - Abstract with the pins and the obstructions of every layer that the block uses.
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - Timing views at SS (0.63 V, 100 C), TT and FF, each written in a session of its own on
       the updated kit's Liberty and the extracted wires. They leave out the port drivers,
       which the integrating level supplies.
   * - ``LEVEL.v``
     - Gate-level netlist after the ECO, with the scan chains stitched. The engine's netlist
       instantiates ``nlb_tile`` four times, as ``u_tile_0`` to ``u_tile_3``.
   * - ``LEVEL_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - Parasitics from the updated extraction rules. The kit's rules hold one process corner,
       so the three files hold the same extraction under each corner's name. They come from
       the layout tool's extraction, which on the engine read 7 to 9% more wire capacitance
       than the extraction that sign-off runs on the same layout and rules, before the ECO
       (R20) and on the ECO'd engine that these views describe (7.4%, R22), so timing on them
       is pessimistic for setup and optimistic for hold against sign-off's.
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - Constraints of each mode as sign-off reads them, written out on the routed layout with
       the port budgets as plain delays.
   * - ``nlb_engine_pins_south.txt``
     - South pin order of the engine, a committed file (``flow/engine_pins_south.txt``,
       written by ``make pin-order`` from ``flow/engine_pins.py``).
   * - ``MANIFEST``
     - Size and SHA-256 of every file. ``make views`` refuses a folder with a view missing,
       empty or naming another cell, and a level whose TT or FF timing view is not faster
       than the next slower corner's on every clock-to-output arc, as a view written with
       several corners loaded would be (it gets the slow corner's clock to output and hides
       hold misses at the integrating level). It checks the tile's views before the ECO,
       which the engine's layout reads, in the same way.

The Liberty views hold the SRAMs' typical-only timing inside the block's arcs, so arcs through an
SRAM are estimates, derated as in the block's own sign-off. The timing views leave out the
block's exceptions that name an endpoint (the hold false paths between the two clocks), so they
can be tighter than the block's own sign-off.


Pins
----

The south edge carries the shared buffer's ports in the order of the pin order file, with
``in_data[0]`` at the west corner rising east:

``in_data[0]`` ... ``in_data[511]``, ``in_valid``, ``in_ready``, ``out_data[0]`` ...
``out_data[511]``, ``out_valid``, ``out_ready``

That is 1,028 pins on M5 at a pitch of 0.72 um, starting 14.9 um from the west corner. The north
edge carries the other 236 signal pins on M5: ``clk`` and ``pclk`` near its middle, ``rst_n``,
``presetn``, the APB ports, ``scan_en``, ``test_mode``, ``scan_in`` and ``scan_out``. The east and
west edges carry no pins. Routing inside the block uses M1 to M7, so you can route over it only
on M8 and M9 where the grid leaves room.

Inside the engine, each tile has its stream ports on its south edge (464 pins) and its clock,
scan and supply pins on its north edge.


Clocks and port budgets
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 54

   * - Mode
     - Clock
     - Period
     - Ports and budgets
   * - ``func``
     - ``core_clk`` on ``clk``
     - 0.952 ns (1.05 GHz at SS)
     - ``in_*`` 380 ps of outside input delay, ``out_*`` 400 ps of outside output delay, each
       with a BUFx4 driver and 4 fF of load. Uncertainty 30 ps for setup, 8 ps for hold.
   * - ``func``
     - ``apb_clk`` on ``pclk``
     - 10 ns (100 MHz)
     - ``apb_*`` 5 ns each way, 10 fF of load. Asynchronous to ``core_clk``.
   * - ``shift``
     - both
     - 10 ns
     - ``scan_*`` 2 ns each way, 10 fF of load. The stream and APB ports keep their functional
       budgets in nanoseconds.

The budgets count from the mean clock arrival at the block's registers, so the shared buffer
must launch and capture the stream signals in registers next to the edge. The block's clock
insertion delay is part of its Liberty view. The two clocks have no phase relation, and every
crossing between them goes through the block's own synchronizers. Either clock can stop outside
reset and start again at any time, and either can run slower than its rated period, in any ratio
to the other.


Resets
------

You can assert ``rst_n`` and ``presetn`` at any time and independently, and release them without
regard to the clock. Each passes through a two-stage synchronizer in its own domain, so keep each
clock running while its reset is low and until the synchronized reset has risen, three edges after
the pin (see Aoudad-NLB interface, Resets): the logic resets behind the synchronizer. A reset must
be low for at least one rising edge of its clock. ``in_ready`` and ``apb_ready`` come from
flip-flops without an asynchronous clear, so neither has a path from a raw reset.

To program a job, you write JOB and COUNT, write 1 to CTRL.START, and wait for STATUS.DONE or
STATUS.ABORTED (or ``apb_irq`` with CTRL.IRQ_EN set). Before the first START after an APB reset,
wait for STATUS.SNAP_VALID. After ABORTED, you must discard the rest of the aborted job's input
in the shared buffer, because the next job takes the next beats offered. Load the weights before
the first project or attend job, and again after a load weights job that was cut short.


Scan and test mode
------------------

In shift mode you hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at 10 ns. There are
72 chains on ``scan_in[71:0]`` and ``scan_out[71:0]``: chains 0 to 7 at the engine level (chain 7
on ``apb_clk``) and chains ``8+16t`` to ``23+16t`` in tile t. The scan flip-flops have an inverting
output, so a chain inverts its data once for each of them. The chain order that
``make scan-shift-engine`` writes (``chains.txt`` under ``build/netlist_eco/nlb_engine/`` for the
delivered netlist) gives each chain's flip-flops in shift order and the count of inversions. ``test_mode`` also bypasses the synchronizing stages of
both reset synchronizers, so ``rst_n`` and ``presetn`` reach their domains through one flip-flop
during test. In functional mode hold ``scan_en`` and ``test_mode`` at 0. Change either only while
both clocks are stopped, and at least 10 ns before the next clock edge, because their spread over
the die is bounded only by that time.


Power
-----

The block has one supply, ``VDD`` at 0.7 V nominal (0.63 V at SS), and ground ``VSS``. Both are
M9 pins, the straps of the block's grid, which runs from M1 rails up to M9. The grid is fed from
bumps with 16 um pads, 162 for each rail, each centred over an M9 strap of its own rail. The
bumps of each rail stand on a 50 um pitch in both directions. The straps of the two rails are
only 9.6 um apart, so each ``VSS`` row is placed 25 um above a ``VDD`` row to keep the pads of
the two rails apart. The bump centres, measured from the block's lower left corner, are:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Rail
     - x (i = 0 to 17)
     - y (j = 0 to 8)
   * - ``VDD``
     - 15.68 + 50i um
     - 11.87 + 50j um
   * - ``VSS``
     - 31.08 + 50i um
     - 36.87 + 50j um

Pads of different rails are at least 9 um apart, and every pad lies at least 3.87 um inside the
die. The positions are also in ``signoff/nlb_engine.bumps.toml``, which sign-off reads.

The static drop budget is 3% of the supply: 2.5% for the engine level and 0.5% for each tile.
Sign-off measured, with the bumps above as the only sources:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Level
     - Before the ECO (R23)
     - After the ECO (R23)
   * - Engine, ``VDD``
     - 1.44%
     - 1.46%
   * - Engine, ``VSS``
     - 1.28%
     - 1.29%
   * - Tile, worse rail
     - 0.24% (VSS)
     - 0.24% (VSS)

Power at TT on the workload run is 334 mW for the engine with its four tiles after the ECO
(330 mW before it), of which each tile takes 68 mW (R23). These figures count each
SRAM at a fixed estimate, since the SRAM views have no power data:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - SRAM
     - Count
     - Estimate per macro
     - Total
   * - ``fakeram_256x128`` in each tile
     - 24 (6 a tile)
     - 2.5 mW
     - 60 mW
   * - ``fakeram_256x64`` in each tile
     - 4 (1 a tile)
     - 1.5 mW
     - 6 mW
   * - ``fakeram7_256x256`` at the engine level
     - 4
     - 4.0 mW
     - 16 mW
   * - ``fakeram_256x128`` at the engine level
     - 2
     - 2.5 mW
     - 5 mW


Kit update and ECO
------------------

The delivered block is built on the updated ASAP7 kit, which bans 63 cells: every SLVT flip-flop,
latch and integrated clock gate, and the smallest drive of each XOR, XNOR, AOI and OAI cell that
comes in several drives, in the L, R and SL flavours. It also raises wire capacitance by 10% on M1
to M3 and by 6% on M4 to M7. No RTL or constraint changed. The signed-off layout of each level was
taken through a scripted ECO, tile first:

* every banned instance was replaced by an allowed cell of the same function (29,480 in each
  tile, 13,339 at the engine level), SLVT sequential cells by their LVT twins and smallest drives
  by the next drive up;
* timing was repaired at SS and FF on the raised extraction with resized cells and added buffers
  (408 buffers and 176 resized cells in the tile, 200 and 51 at the engine level), with
  incremental placement and routing.

Outlines, pins, pin order, SRAM and tile positions, and the clock trees were kept. Each ECO'd
netlist is proved equal to the RTL with scan held off. The edits are listed in
``eco/nlb_tile.patch`` and ``eco/nlb_engine.patch``, and ``eco/README.rst`` describes them.


What is not signed off
----------------------

* The SRAMs are the kit's abstract fakeram macros: no layout, typical timing only, and a fixed
  power estimate. Paths, drop and power through them are estimates, and the GDS holds empty
  cells in their place.
* DRC in sign-off runs on sampled windows of the layout, not the whole die. LVS is not run.
* Equivalence is proved with scan held off. Shift mode, the reset bypass in test mode and the
  clock crossings rest on sign-off's timing and crossings checks and on a zero-delay shift
  simulation of every chain.
* Static drop only; no dynamic drop or electromigration figure is given, since the kit has no
  current limits.
* No antenna check: the kit has no antenna rules.
