Aoudad-NLB integration notes
============================

You place one ``nlb_engine`` in each compute cluster, with its south edge against the cluster's
shared buffer. The engine is delivered as a hardened block with four placements of the hardened
tile inside it. Its ports, registers and stream formats are given in Aoudad-NLB interface.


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

``NLB_COLUMNS`` must match the value the block was hardened with, which is given in the README. The
hardened views carry no parameter.


Clocks and resets
-----------------

``clk`` runs at up to 1.05 GHz and ``pclk`` at up to 100 MHz, with no phase relation between them.
You can assert ``rst_n`` and ``presetn`` at any time and independently, and release them without
regard to the clock. Keep each clock running while its reset is low, because the logic resets
synchronously behind the synchronizers. A reset must be low for at least one rising edge of its
clock.

To program a job, you write JOB and COUNT, write 1 to CTRL.START, and wait for STATUS.DONE or
STATUS.ABORTED (or ``apb_irq`` with CTRL.IRQ_EN set). Before the first START after an APB reset,
wait for STATUS.SNAP_VALID. After ABORTED, you must discard the rest of the aborted job's input
in the shared buffer, because the next job takes the next beats offered. Load the weights before
the first project or attend job, and again after a load weights job that was cut short.


Scan
----

In shift mode you hold ``scan_en`` and ``test_mode`` at 1 and run both clocks at 10 ns. There are
72 chains: chains 0 to 7 at the engine level (chain 7 on ``apb_clk``) and chains ``8+16t`` to
``23+16t`` in tile t. ``test_mode`` also bypasses the synchronizing stages of both reset
synchronizers, so ``rst_n`` and ``presetn`` reach their domains through one flip-flop during test.
In functional mode hold ``scan_en`` and ``test_mode`` at 0. Change either only while both clocks
are stopped, and at least 10 ns before the next clock edge, because their spread over the die is
bounded only by that time.


Pins
----

The south edge carries the shared buffer's ports in its own order, with ``in_data[0]`` at the west
corner rising east:

``in_data[0]`` ... ``in_data[511]``, ``in_valid``, ``in_ready``, ``out_data[0]`` ...
``out_data[511]``, ``out_valid``, ``out_ready``

That is 1,028 pins at a pitch of 0.72 um on M5, starting 14.9 um from the west corner. The inputs
have 380 ps of outside input delay and the outputs 400 ps of outside output delay, so the shared
buffer must launch and capture these signals in registers next to the edge. The north edge
carries ``clk`` and ``pclk`` near its middle, the resets, the APB ports and the scan ports. The APB
ports allow 5 ns of outside delay each way.

Power comes from the M8 and M9 grid, fed from bumps on a 50 um pitch. The engine's static drop is
at most 2.5% of the supply, and the tiles add at most 0.5%. Routing inside the block uses M1 to
M7, so you can route over it only on M8 and M9 where the grid leaves room.


Views
-----

The Makefile builds the hand-off views of the engine from a clean checkout: GDS, LEF, Liberty for
each sign-off corner, the gate-level netlist, SPEF and the SDC for each mode. The SDC covers the
two clocks as asynchronous groups, the port delays above, and the shift mode with ``scan_en`` and
``test_mode`` at 1. The Liberty views include the SRAMs' typical-only timing, so their SRAM arcs
are estimates.
