R17: CI from a clean clone with the checks after the ECO, alone on the machine
=============================================================================

R13 saw CI pass before the checks of the ECO'd levels, the multicast slack after the ECO and the
hand-off views were added to it. Commit cfa5de0, which holds all of them, was cloned into a new
folder next to the working checkout, with ``build`` linked to an empty folder, and ``.ci/run``
ran there with HOME set to a new empty folder, under ``/usr/bin/time -v``, with nothing else
running on the machine. Used memory was sampled every 10 s.

Result
------

``.ci/run`` passed (exit status 0) in 1 h 17 min 08 s of wall time (started 11:22:51 UTC),
with 23,717 MiB of the machine's 47 GiB in use at its peak (283 MiB before the run, as ``free
-m`` reports used memory) and a largest single process of 16,551,684 kB resident (15.8 GiB); the
machine had no swap. The processes took 5 h 02 min of user time, 4.1
cores on average. It ran the model tests, then the function side and the layout side side by
side as ``make ci`` sets them:

* Function: the RTL lint and its failing case, sign-off's lock, design, bench, mutants and
  coverage at both levels (tile mutants 455 s, engine 656 s; engine mutants 29 of 30, control
  18 of 20), every bench run in the four-state simulator, and the ten proofs behind mutant
  survivors with their ten failing copies.
* Layout: both levels synthesized and laid out to GDS, router check, equivalence of both routed
  netlists and its two failing cases, early sign-off and sign-off's layout checks of both
  levels, floorplan, ready and metrics checks, flat timing, scan shift and reset runs of both
  netlists, each with its failing case; then the kit update and its failing cases, the banned
  count's failing case, the ECO of both levels, the banned count, router check and equivalence
  after it, the project's checks on the ECO'd layouts, and the hand-off views with their
  failing case.

Lines of its log::

    prove-survivors: ten properties proved, and their ten tightened or loosened copies refused
    check-floorplan: the routed tile with an outline 12 um taller is refused
    flat timing: func SS: with the ports, setup WNS 17.6 ps, TNS 0.0 ps, hold WNS 26.3 ps, TNS 0.0 ps (port budgets from the mean over every register)
    FAIL: 29480 banned instances remain
    check-banned: the netlist from before the update is refused
    count_banned: build/nlb_tile_eco/final.v: 222218 instances of 350 cells
    PASS: no banned instance
    count_banned: build/nlb_engine_eco/final.v: 760851 instances of 323 cells
    PASS: no banned instance
    PASS nlb_tile_eco_router_drc  0 violations in build/nlb_tile_eco/final_drc.rpt, 0 wiring faults
    PASS nlb_engine_eco_router_drc  0 violations in build/nlb_engine_eco/final_drc.rpt, 0 wiring faults
    metrics nlb_tile: utilization 63.2%, cells, taps and macros over 43,898.6 um2 of core, against the plan's 63%
    PASS nlb_engine_multicast_setup  SS: worst setup 62.1 ps, g_stage[0].u_stage.tile_dn_data[113]$_DFF_P_/QN to u_tile_0/dn_data[113], at least 25 ps
    flat timing: func SS: with the ports, setup WNS 2.4 ps, TNS 0.0 ps, hold WNS 30.8 ps, TNS 0.0 ps (port budgets from the mean over every register)
    flat timing: func FF: with the ports, setup WNS 247.6 ps, TNS 0.0 ps, hold WNS 10.8 ps, TNS 0.0 ps (port budgets from the mean over every register)
    views: 23 files listed in build/views/MANIFEST
    test-views: the tile without FF parasitics is refused
    Exit status: 0

The equivalence checks of the two ECO'd netlists, with scan held off, proved them equal in 18 s
(tile) and 9 s (engine).

Rebuild from the checkout
-------------------------

The clone's final DEFs equal those that R12, R14 and R15 signed off (SHA-256, first twelve
digits: tile 7d739405e8c4, engine f854173ac8a1, ECO'd tile 3a8af5ae53d0, ECO'd engine
bd48478cd036), and the ECO patches it built equal the committed ``eco/nlb_tile.patch`` and
``eco/nlb_engine.patch``.

What failed or went unchecked
-----------------------------

* A first start of this run, with the whole environment cleared and not only HOME, stopped in
  the tile's synthesis, which found no Liberty files because ``FLOW_HOME`` was unset; it was
  stopped and started again with the machine's environment apart from HOME. CI takes
  ``FLOW_HOME`` and the installed tools from the machine, as in R13.
* CI does not run the whole sign-off of any of the four configurations; ``make signoff`` does
  (R16, R18).
