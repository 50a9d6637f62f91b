R02: cell counts by column count, and two columns
=================================================

The tile was synthesized at SS at several column counts, with and without clock gates inferred
on register words, with the RTL of commit 4c97c57 and a scratch copy of ``tools/synth.tcl`` that
sets ``NLB_COLUMNS`` at the read and the clock-gating option of commit 6bfcf20. The eight- and
four-column rows without gates come from R01 and from a trial synthesis before the second P bank.

.. list-table::
   :header-rows: 1

   * - Columns
     - Clock gates inferred
     - Cells
     - Clock gates
     - Cell area (um2)
   * - 8
     - no
     - 143,733
     - 8
     - 21,390 (after placement)
   * - 4
     - no
     - about 109,600 (103,311 before the second P bank)
     - 4
     -
   * - 2
     - no
     - 102,528
     - 2
     - 24,870
   * - 4
     - words of 8 bits or more
     - 89,104
     - 4,042
     - 24,791
   * - 2
     - words of 8 bits or more
     - 77,856
     - 3,732
     - 23,082
   * - 2
     - words of 32 bits or more
     - 80,485
     - 793
     - 22,788

Most of the tile does not scale with the columns: the score buffer (8,192 bits), the two P banks
(4,096), the V transpose buffer (8,192), the row statistics (2,560) and the command FIFO hold
about 25,000 flip-flops at any column count, and their load multiplexers were a third of the
cells. A clock gate per register word of 32 bits or more removes those multiplexers for 793
gates, where a gate per 8 bits saves 2,600 more cells for 2,900 more gates in the clock tree.

Decision: ``NLB_COLUMNS`` = 2, which comes nearest 70,000 cells (80,485), with clock gates on
words of 32 bits or more. The throughput limit becomes 32,768 / 2 + 64 = 16,448 cycles per key
block. The locked goal of 4,160 is the plan's value at eight columns and stays open in
``signoff/pending``. The layout connects the test enable of every inferred gate to ``scan_en``.
