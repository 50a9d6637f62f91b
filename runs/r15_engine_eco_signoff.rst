R15: sign-off of the ECO'd engine and the project's checks after the ECO
=========================================================================

The ECO'd engine of R14 (the ECO of commit 56a2c5c, on the layouts of R12) went through a whole
run of ``signoff/nlb_engine_eco.toml`` with ``--record``, alone on the machine with 14 jobs,
using the configuration of commit 6cafecb. Its levels check read the ECO'd tile's report of R14.
The project's own checks then ran on the ECO'd layouts of both levels with ``CHECK_LAYOUTS=eco``,
and the hand-off views were built from them.

First attempt
-------------

The first whole run (configuration of commit b5d4e64) did not end. While it ran, the engine's SDC
gained the guard that keeps the port drivers out of a timing view, three lines above the
exceptions, so the run's exceptions check matched the timing tool's line numbers against the
edited file and failed (8 of 18 exceptions matched no path, one had no reason). Later, during
the drop analysis and the DRC, the kernel stopped the run's own process at 37 GB of resident
memory, with 42 GB in use on the machine in the last sample. The machine was given 24 GB of swap
(a file outside the repository), and the second run started from a committed SDC. Its swap use
peaked at about 1 GB.

Sign-off of the ECO'd engine
----------------------------

The second run ended SIGNOFF PASS in 62 minutes, with at most 42 GB in use. Lines of its report::

    PASS  frozen       6 of 6 items passed
          outline, pins, pin_order, placement, clock_tree: 0 changes; 0 frozen.except names
          that match no change (placement: frozen.except allows 3166 changes)
    PASS  rebuilt      eco/nlb_engine.patch equals the patch just built
    PASS  slack        42 of 42 items passed
          setup/func/SS 0.016903 ns, u_reduce.g_lane[3].u_add_low.s1b_subtract to
          u_reduce.g_lane[3].u_add_low.s2_total[27]
          hold/func/SS 0.036392 ns
    PASS  ir           drop/VDD 1.3356 % (at most 2.5), drop/VSS 1.3559 %, 9.49 mV
    PASS  drc          ran 258 rules; 0 wires, vias or pins missing from the GDS
    PASS  routing      0 of 78625 signal nets open, 0 shorts, 0 nets above M7
    PASS  levels       build/signoff/nlb_tile_eco/report.json says PASS
    PASS  goals        bench_block_cycles 16384 (at most 16448); die_area_um2 4.0274e+05
    PASS  power        332.8 mW on the run test=workload, mode func, corner TT
    SIGNOFF PASS nlb_engine_eco: 31 passed; not applicable: antenna, faults, record

Setup at SS fell from +61.7 to +16.9 ps. The worst path is now inside the engine's reduction
adder (``s1b_subtract`` to ``s2_total``). The ECO's own timing had put the engine's worst setup
at +2.4 ps.

=========================================  ==================  ==================
Figure, ``nlb_engine``                     R12, before ECO     R15, after ECO
=========================================  ==================  ==================
Banned instances                           13,339              0
Setup WNS / TNS, func, SS                  +61.7 ps / 0        +16.9 ps / 0
Hold WNS / TNS, func, SS                   +32.4 ps / 0        +36.4 ps / 0
Setup WNS / TNS, func, FF                  +272.9 ps / 0       +262.4 ps / 0
Hold WNS / TNS, func, FF                   +11.8 ps / 0        +12.9 ps / 0
Setup WNS / TNS, shift, SS                 +646.2 ps / 0       +645.6 ps / 0
Hold WNS / TNS, shift, SS                  +32.4 ps / 0        +36.4 ps / 0
Setup WNS / TNS, shift, FF                 +799.6 ps / 0       +798.7 ps / 0
Hold WNS / TNS, shift, FF                  +11.8 ps / 0        +12.9 ps / 0
Static IR drop, VDD / VSS                  1.33% / 1.34%       1.34% / 1.36%
Router DRC violations, sign-off DRC        0, 0                0, 0
Cells added / resized / moved              -                   200 / 13,390 / 3,166
Nets rerouted                              -                   29,430
Placed instances / cell area               75,762 / 11,511 um2 75,962 / 11,711 um2
Utilization                                51.4%               51.4%
Power, TT, workload                        329.4 mW            332.8 mW
Verdict                                    SIGNOFF PASS        SIGNOFF PASS
=========================================  ==================  ==================

Sign-off counts each swapped cell as resized, so its 13,390 are the 13,339 swaps and the 51
resizes of R14. The engine's hold at FF, +11.8 ps before the ECO, is +12.9 ps after it, so the
hold margin of the repair stages held against the ECO's heavier wires.

Project checks on the ECO'd levels
----------------------------------

``make check-metrics-tile check-metrics-engine flat-timing multicast-slack scan-shift-tile
scan-shift-engine netlist-x-tile netlist-x-engine CHECK_LAYOUTS=eco`` on the same layouts
passed every target:

==========================================  ==========================  ==========================
Check                                       ``nlb_tile`` after ECO      ``nlb_engine`` after ECO
==========================================  ==========================  ==========================
Floorplan, pins, south order, scan          pass                        pass
Utilization (tile 62.5% up to 63.5%)        63.2%                       51.4%
SLVT share (at most 25%)                    5.8%                        6.2%
Clock insertion, SS (spread)                270.6 to 290.8 ps (20.2)    442.4 to 489.3 ps (46.9)
Band stage to tile port registers, SS       -                           +4.8 to +8.1 ps (30 ps)
Channels                                    -                           10.08 inner, 10.37 and
                                                                        10.15 outer (10 to 12 um)
Row-max latency                             -                           4 cycles on 16 pairs
Flat WNS between registers                  -                           setup +2.4 ps (SS),
                                                                        hold +10.8 ps (FF)
Scan shift through every chain              16 chains                   72 chains
Reset from an unknown state                 pass                        pass
==========================================  ==========================  ==========================

The flat run reads the engine's and the tiles' netlists with the ECO's own extraction and
times a path of the same reduction adder (``u_add_high`` of lane 3) at +2.4 ps, as the ECO's own
timing did, against +16.9 ps in the engine's sign-off, which extracts the layout itself and
times the tiles by their views. The 14.5 ps between them was not traced in this run. Both are
above zero; the flat figure is the one to watch.

Multicast slack (DR-12)
-----------------------

Worst slack in ps of the downlink register stage under each tile, before the ECO (R12) and
after it (R15)::

    Corner Tile      Setup into stage  Hold into stage  Setup stage to tile  Hold stage to tile
                     R12      R15      R12     R15      R12      R15         R12      R15
    SS     u_tile_0  202.4    169.1    55.2    56.0     124.8     62.1       305.4    313.5
    SS     u_tile_1  172.6    156.8    51.5    59.8     216.7    186.6       162.7    188.2
    SS     u_tile_2  153.0    131.0    57.6    52.5     235.4    203.1       158.0    177.0
    SS     u_tile_3  228.8    212.2    56.6    50.3     106.9     76.3       305.6    313.9
    FF     u_tile_0  569.9    558.5    19.2    20.6     493.3    464.1       149.4    154.0
    FF     u_tile_1  522.1    509.1    20.4    20.4     581.6    569.7        68.4     79.8
    FF     u_tile_2  544.2    526.0    21.5    21.3     592.0    579.0        59.1     65.2
    FF     u_tile_3  548.0    534.9    21.0    20.5     488.6    473.1       133.7    137.3

The worst setup, from the stage under ``u_tile_0`` into the tile, fell by 62.7 ps to +62.1 ps,
about the loss that the review foresaw for SLVT flip-flops and heavier wires together. It stays
above the 25 ps kept, since the stages were LVT from the start.

Hand-off views
--------------

``make views`` wrote 23 files into ``build/views/`` (GDS, LEF, Liberty at SS, TT and FF, the
netlist, SPEF under each corner's name and the SDC of each mode for both levels, and the south
pin order), and ``make test-views`` saw the list refuse a tile without its FF parasitics.

Engine mutant 13
----------------

The mutant sets bit 4 of the exponent k to 0 in the tile's factor flush test (``k < -126``), so
that factors of 2^-112 and 2^-111 flush to zero as well; the sign-off draw puts it in tile 1
only. Such a factor arises when a row's maximum rises between key blocks by 76.25 to 77.63,
which the engine bench's ``corners`` run does. The changed tile then reports +0 in place of row
sums and weighted values below 2^-76, and all twelve engine runs still pass on the mutated copy,
because the engine's outputs do not change:

* factor.sby: every factor lies in [0, 1], and the changed test differs from the real one only
  on exponent fields 15 and 16.
* step.sby: the tile's rescale step keeps a value below 2^-76 below it, gives +0 for a flushed
  factor, and is absorbed by a weighted-value or P-sum term of at least 2^-18.
* sums.sby: one adder of the engine's reduction, on either input, absorbs a value 26 binades
  below the other operand, and keeps a sum of small values small.
* division.sby: a numerator below 2^-2 over a row sum of at least 256 gives 0x00.

Each proof has a copy with its bound moved by one that must fail, all in ``make
prove-survivors`` (ten proofs and ten refused copies in 41 s). The steps are chained by this
argument, not by a proof: after each key block the real and the changed O and l of tile 1 are
equal or both below 2^-76, so the engine's sums are equal or both below 2^-26, the row sum is
equal, and y and z are equal. The bounds come from the interface's numerics (weighted values +0
or between 2^-18 and 2^25, P sums up to 2^14, row sums of at least 256, at most 256 key blocks),
which the benches check bit for bit against the model but no proof holds on the array.

Equivalence with the x values held
----------------------------------

The references of both levels still report x values: four multiplexer defaults in the tile
(around ``u_softmax.send_active`` and ``send_row``, ``u_ctrl.send_mode`` and ``send_release``)
and thirteen in the engine (``u_regs``, ``u_status_cdc``, ``u_seq`` and ``u_egress``), each the
default of a register written in some branches and held in the rest, and at the tile a
finding on the read ``p_buffer[p_rd_bank][p_rd_row][{p_rd_chunk, 3'(i)}]``, whose index parts
fit their dimensions exactly. A SAT proof on the references cut at every register and macro,
with each x made a free value, showed that no register input, macro pin or output can differ,
and that no two selects of any of these multiplexers are ever 1 together; routing the same
multiplexer outputs to a port made it fail. The proof scripts are not in the repository.

The equivalence check now holds the netlist to every value of an x (commit ad168f6). The routed
and the ECO'd netlists of both levels pass with exit 0 (tile 18 s, engine 10 s). A copy of the
register file whose ``apb_ready`` is x during the APB reset passed under the old treatment in
9 s, and is now refused (no answer, reason ``golden-x``, 504 s), which ``make
test-equivalence-x`` requires.

What failed or went unchecked
-----------------------------

* The first whole run failed its exceptions check on an SDC edited under it and was then
  stopped for memory. The engine's whole runs now need swap on this machine.
* The chaining of the four lemmas behind engine mutant 13 is an argument, and its numeric bounds
  are the interface's. Sign-off still counts the mutant as a survivor (29 of 30).
* The flat run's setup slack after the ECO is +2.4 ps, the thinnest figure after the ECO.
* DRC ran on sampled windows only, as sign-off draws them.
* The difference of 14.5 ps between the flat run's setup slack and sign-off's at the engine was
  not traced.
* The proof that the reference's x values reach no register was run once with scripts kept
  outside the repository; CI holds the stricter check and its refused copy instead.
