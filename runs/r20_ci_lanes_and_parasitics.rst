R20: CI with sign-off's layout checks in a lane of their own, and the slack gap traced to the extraction
========================================================================================================

R19's CI run took 2 h 41 min, 19 min inside CI's limit of 180 min. Most of it was sign-off's
layout checks of the two levels, 48 and 54 min, which ran after the project's own checks and
before the kit update, one step after another. Commit 2f172a5 runs them in a lane of their own
once both levels are routed, the tile's and then the engine's, while the other lane runs the
router check, equivalence, early sign-off, the project's checks, the kit update, the ECO and the
views. The two levels' layout checks still never run together, since the engine's alone holds up
to 25 GB. Commit f118369 makes the view list refuse a level whose faster corner is not faster
on every clock-to-output arc. No input of any layout stage changed; the RTL and the benches are
those of release 1.0 (commit cfa5de0).

The run also gave sign-off's parasitics of the engine before the ECO, with which the difference
between the project's slack and sign-off's at the engine, left untraced in R15 and R16, was
traced (below).

CI from a clean clone
---------------------

Commit 2f172a5 was cloned into a new folder, and ``.ci/run`` ran there with HOME set to a new
empty folder, started at 01:01:44 UTC. Used memory was sampled every 10 s. Nothing else ran on
the machine until 02:07; from then until the end, the diagnosis below ran beside the engine's
layout checks (up to three timing or extraction sessions of at most 4 threads each).

``.ci/run`` passed (exit status 0) in 1 h 35 min 25 s (5,725 s) of wall time, against 2 h 41 min
in R19, with at most 29,161 MiB in use (722 MiB before the run), at 01:16:56, while the tile's
layout checks, the function side's engine checks and the other lane's first checks ran
together; the machine had no swap. From 02:07 to the end, with the diagnosis beside it, at most 21,135 MiB were
in use.

==================================================  ==================  ====================
Step                                                R19 (d95e81c)       R20 (2f172a5)
==================================================  ==================  ====================
Both levels to GDS, with the tile's views           not recorded        12 min
Function side, to the last proof                    29 min              29 min
Sign-off's layout checks, tile                      48 min              33 min
Sign-off's layout checks, engine                    54 min              50 min
Other lane: router check to views                   not one span        50 min
Whole run                                           2 h 41 min 16 s     1 h 35 min 25 s
==================================================  ==================  ====================

The R19 figures come from its record. In R20 the levels were routed by 01:13:49, the function
side ended at 01:30:44, the other lane at 02:04:09 and the engine's layout checks at 02:37:04,
so the engine's layout checks are now the end of the run.
Sign-off's check times (s) in the two runs:

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - sdc, constrained, exceptions (run together)
     - routing
     - macros
     - slack
     - grid
   * - tile
     - R19
     - 2,567
     - 1,409
     - 861
     - 1,115
     - 130
   * - tile
     - R20
     - 1,977
     - 1,244
     - 832
     - 937
     - 111
   * - engine
     - R19
     - 2,291
     - 3,221
     - 1,850
     - 661
     - 1,071
   * - engine
     - R20
     - 2,065
     - 2,999
     - 1,577
     - 641
     - 1,062

Sign-off's mutants took 543 s at the tile and 978 s at the engine (573 s and 972 s in R19).

Lines of its log::

    prove-survivors: eighteen properties proved, and their nineteen tightened or loosened copies refused
    check-floorplan: the routed tile with an outline 12 um taller is refused
    flat timing: func SS: with the ports, setup WNS 17.6 ps, TNS 0.0 ps, hold WNS 26.3 ps, TNS 0.0 ps (port budgets from the mean over every register)
    check-banned: the netlist from before the update is refused
    metrics nlb_tile: utilization 63.2%, cells, taps and macros over 43,898.6 um2 of core, against the plan's 63%
    flat timing: func SS: with the ports, setup WNS 2.4 ps, TNS 0.0 ps, hold WNS 30.8 ps, TNS 0.0 ps (port budgets from the mean over every register)
    views: nlb_tile/nlb_tile clock to output falls from SS to TT to FF on all 370 arcs
    views: nlb_engine/nlb_engine clock to output falls from SS to TT to FF on all 1242 arcs
    views: build/nlb_tile/nlb_tile clock to output falls from SS to TT to FF on all 370 arcs
    test-views: the tile without FF parasitics is refused
    test-views: the tile whose FF view holds the SS clock to output is refused

The clone's final DEFs equal those that R12, R14 and R15 signed off (SHA-256, first twelve
digits: tile 7d739405e8c4, engine f854173ac8a1, ECO'd tile 3a8af5ae53d0, ECO'd engine
bd48478cd036).

A second run, alone on the machine
----------------------------------

Commit 2284731 (the first commit of this record; it adds ``make trace-parasitics`` and the
documents, and no CI step changed after 2f172a5) was cloned into a new folder and ``.ci/run``
ran there in the same way, started at 02:57:24 UTC, with nothing else running on the machine
for its whole length.

It passed (exit status 0) in 1 h 49 min 27 s (6,567 s), with at most 28,875 MiB in use (778 MiB
before the run), at 03:12:56, in the same phase as the first run's peak. The levels were routed
by 03:10:02, the function side ended at 03:29:35, the other lane at about 04:10, the tile's
layout checks ran from 03:10 to 03:54:15 (44 min) and the engine's from 03:54:35 to 04:46:47
(52 min). Sign-off's check times (s):

==========  ==========================  =======  ======  =====  ====
Level       sdc, constrained,           routing  macros  slack  grid
            exceptions
==========  ==========================  =======  ======  =====  ====
tile        2,647                       1,486    1,086   1,122  120
engine      2,328                       3,131    2,097   749    1,197
==========  ==========================  =======  ======  =====  ====

Sign-off's mutants took 560 s at the tile and 1,069 s at the engine. The same steps ran slower
than in the first run, the tile's layout checks by 11 min, although the diagnosis ran beside
the first run and not this one; the machine's speed varies between runs by that much, for a
reason not traced. Its log holds the same lines as the first run's above, and its final DEFs
have the same digests.

Timing views by corner
----------------------

A timing view written in a session with several corners loaded takes the slow corner's clock to
output into its fast view, which hides hold misses at the integrating level. Each view is
written in a session of its own (``flow/abstract.tcl``, ``flow/eco.tcl``, ``flow/views.tcl``);
the view list now also checks the result, arc by arc. On this run's views every clock-to-output
arc falls from SS to TT to FF: the median first table value is 438, 326 and 262 ps at the ECO'd
tile and 574, 423 and 339 ps at the engine. ``test-views`` shows that a tile whose FF view is a
copy of its SS view is refused, on all 370 arcs.

The slack gap between the project and sign-off
----------------------------------------------

After the ECO, the flat run times the engine's reduction adder path
``u_reduce.g_lane[3].u_add_high.s1b_subtract`` to ``s2_total[26]`` at +2.4 ps, and the ECO'd
engine's sign-off at +16.9 ps (R15). ``make trace-parasitics`` (commit b393bb2) times
the engine's database from before the ECO twice with the same timer, constraints and tile
views, once with the project's extraction and once with the SS parasitics that this run's
layout checks extracted, and compares the two extractions net by net::

    trace: worst setup slack 47.92 ps              (project's parasitics)
    trace: named path slack 64.99 ps
    trace: worst setup slack 61.65 ps              (sign-off's parasitics)
    trace: named path slack 78.34 ps
    spef_compare: project, sign-off: clk nets 735: capacitance 3.673 and 3.337 pF (-9.1%, median net ratio 0.867), resistance 1.09 and 1.12 Mohm (+2.2%)
    spef_compare: project, sign-off: other nets 77670: capacitance 218.146 and 202.483 pF (-7.2%, median net ratio 0.872), resistance 37.13 and 37.60 Mohm (+1.3%)
    spef_compare: OpenROAD from the DEF, sign-off: other nets 77670: capacitance 202.483 and 202.483 pF (+0.0%, median net ratio 1.000), resistance 25.30 and 37.60 Mohm (+48.6%)

(the timer's comments in brackets added here). With sign-off's parasitics the project's timer
gives sign-off's own worst slack, 61.65 ps against the 61.68 ps that sign-off reported for this
database. So the whole gap lies in the parasitics, not in the timing setup: the layout tool's
extraction, which the flow writes (``flow/final.tcl``), reads 7 to 9% more wire capacitance
than sign-off's on the same layout and rules, and about 2% less resistance. On the named path,
sign-off's parasitics make the data path 13.3 ps faster (819.8 against 806.5 ps from the clock
pin), and the clock arrives 15.2 ps later at the launch flop and 13.6 ps later at the capture
flop; the slack rises by 13.35 ps, as in R15's 14.5 ps after the ECO. OpenROAD's extraction of
the routed DEF gives sign-off's capacitance exactly, net by net; its resistance is lower since
the DEF and the kit's LEF give the cuts no resistance.

So the project's own figures on the extracted wires (the stages' reports, the ECO's rounds,
the flat run and the metrics) are pessimistic for setup against sign-off by about 13 to 15 ps at
the engine's worst paths. For hold, slower data paths make the project's figures optimistic.
The flat run of the levels before the ECO was therefore repeated on this run's layouts with
sign-off's parasitics of both levels in place of the project's::

    make flat-timing ENGINE_PARASITICS=build/ci/nlb_engine.layout/parasitics/SS.spef \
      TILE_PARASITICS=build/ci/nlb_tile.layout/parasitics/SS.spef METRICS_DIR=build/metrics_signoff_rc

It passed every target. Between registers (ps):

==================  ==============================  ==============================
Mode, corner        Project's parasitics (CI log)   Sign-off's parasitics
==================  ==============================  ==============================
func, SS, setup     +17.6                           +24.1
func, FF, hold      +6.9                            +5.1
shift, SS, setup    +647.1                          +646.2
shift, FF, hold     +6.9                            +5.1
==================  ==============================  ==============================

The worst setup path is the same in both (the rescale adder in tile 3's softmax), and so is the
worst hold path's kind (the transpose buffer's write data into an SRAM, tile 3 and tile 2). Hold
at FF is 1.8 ps thinner with sign-off's parasitics, and still positive. Sign-off's engine
parasitics leave out 20 engine input ports that have no wire (``apb_addr[0]``, ``apb_addr[1]``,
two ``apb_strb`` bits and ``apb_wdata[16]`` to ``[31]``, which no cell reads), so the run with them reports 20 unannotated drivers, and 0 with the project's.

What failed or went unchecked
-----------------------------

* The diagnosis ran beside the first run's engine layout checks from 02:07, so that run's
  figures after 02:07 are not those of a run alone on the machine; the second run was alone,
  and took 14 min longer.
* The run's peak, 29.2 GB, is above R19's 24.9 GB, since the tile's layout checks now run
  beside the function side; 18 GB of the machine's 47 GB were left.
* The gap was traced on the engine before the ECO; the ECO configuration's sign-off is not run
  in CI, so its parasitics were not at hand. The mechanism and its size (13.35 ps on the same
  path, 14.5 ps in R15) agree.
* The flat run with sign-off's parasitics was run on the levels before the ECO only.
* The flow's extraction is not changed: it feeds every stage after routing, the views and the
  ECO of the released databases, and it errs on the side of setup. Why the two extractors read
  different capacitance from the same rules was not traced further.
