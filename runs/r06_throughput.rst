R06: key-block period
=====================

The limit on ``block_cycles`` is 32,768 / C + 64 cycles per key block.

**Last exponent phase.** At eight columns the tile workload (one query block of four key blocks,
measured at the tile ports from the first OP_BLOCK to the first SUM beat) took 4,190.75 cycles a
block against 4,160. About 280 cycles came from the last query group's exponents, which ran alone
because P had one bank. With a second P bank (commit ff33259) each group's exponents overlap the
previous group's weighted values.

.. list-table::
   :header-rows: 1

   * - Columns
     - Before
     - After
     - Limit
   * - 2
     - 16,470.25
     - 16,401.75
     - 16,448
   * - 4
     - 8,280.75
     - 8,212.25
     - 8,256
   * - 8
     - 4,190.75
     - 4,129.50
     - 4,160

**Port-observable figure.** The engine bench measures the spacing of the first K beats of key
blocks 2 and 3 at the ingress port. It read 4,173 at eight columns, because the ingress FIFO took
block 2's first K beat as soon as block 1's value beats drained instead of holding it until a K
buffer was free, so the spacing carried block 0's fill. Probes of tile 0 showed the array phases
4,096 cycles apart. Commit 49e2cbb holds that beat at the port until all four tiles have a free K
buffer, as the interface document states, which changes no cycle of work; the figure then read
4,096. The same commit lets a tile take y beats while it sends its partial outputs, which saves
315 cycles per query block.

At two columns (commit 23751e1) the engine bench prints ``FIGURE block_cycles 16384`` and the
tile bench 16,401 with fill and drain, both within 16,448.
