R22: the release's whole sign-off runs again, and the slack gap after the ECO traced
====================================================================================

A fresh clone of commit 0ea6eaa (the same stage inputs as release 1.0, commit cfa5de0), with
``build`` linked to an empty folder and HOME set to an empty folder, ran
``make signoff RELEASE=1`` alone on the machine from 06:53 UTC, on the installed sign-off
1.6d. R16's run of the same target left no report to quote; this run's reports are quoted
below. The run was stopped on purpose at 10:24, when the ECO'd engine's whole run began,
since at this run's pace that run and the project's checks would not have ended within the
time available; the ECO'd engine was then run for parasitics and slack only (below).

Run
---

Both levels were synthesized, laid out, ECO'd and streamed in 17 min. Every final DEF equalled
R12's, R14's and R15's (SHA-256, first twelve digits: tile 7d739405e8c4, engine f854173ac8a1,
ECO'd tile 3a8af5ae53d0, ECO'd engine bd48478cd036), and both ECO patches equalled the
committed ``eco/nlb_tile.patch`` and ``eco/nlb_engine.patch``.

============================  ==========  =====================  ============
Configuration                 Time        Verdict                R16
============================  ==========  =====================  ============
``nlb_tile``                  39 min      SIGNOFF PASS           20 min, PASS
``nlb_engine``                1 h 59 min  SIGNOFF PASS           64 min, PASS
``nlb_tile_eco --release``    35 min      SIGNOFF PASS, release  24 min, PASS
``nlb_engine_eco --release``  stopped     not run here           67 min, PASS
============================  ==========  =====================  ============

The machine ran slower than in R16 again (the engine's routing check took 5,563 s, 3,221 s in
R19's CI); the cause was not traced. Used memory peaked at 44.3 GB with 172 MB of swap, during
the engine's run; a 24 GB swap file had been added for the run.

Report lines::

    SIGNOFF PASS nlb_tile: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS nlb_engine: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    SIGNOFF PASS nlb_tile_eco: 30 passed; not applicable: lock, antenna, levels, faults
    PASS  drc          3 of 3 items passed, 7110 s
            note: the deck ran on 810 of the die's 4050 windows; --seed draws others
    PASS  drc          3 of 3 items passed, 1927 s        (nlb_tile_eco)
            note: the deck ran on 97 of the die's 484 windows; --seed draws others

The lock check had nothing to compare in the clone, which lay outside the working tree's
parent; ``signoff lock`` in the working checkout of the same configuration files said
``LOCK PASS`` (0 of 2 locked files missing or changed). The ECO'd tile's report says release
true. Every figure of the three reports that ``runs/signoff.csv`` holds equals it (the
engine's cell area, 11,510.95 um2, is recorded rounded as 11,511), so the README's columns for
R12 and R14 stand: tile +4.4 / +25.3 ps at SS and +113.6 / +5.1 ps at FF before the ECO,
+3.5 / +30.5 and +115.1 / +9.9 ps after it; engine +61.7 / +32.4 and +272.9 / +11.8 ps.

The ECO'd engine, for parasitics and slack
------------------------------------------

``signoff run signoff/nlb_engine_eco.toml --only parasitics,slack -j 8`` (575 s, its own
``--out``)::

    PASS  parasitics   3 of 3 items passed, 571 s
    PASS  slack        42 of 42 items passed, 573 s
    figures: period_ns=0.952 setup_slack_ns=0.016903 hold_slack_ns=0.012929

These equal R15's +16.9 and +12.9 ps. A second draw of the DRC windows on the ECO'd engine
(``--only drc --seed 2 -j 7``) ran beside it and was stopped after 80 minutes, with 345 of its
810 windows done; it gives no result.

The slack gap after the ECO
---------------------------

R20 traced the gap between the project's slack and sign-off's on the engine before the ECO.
With sign-off's parasitics of the ECO'd engine at hand, ``make trace-parasitics
CHECK_LAYOUTS=eco`` (commit d1e77e5), with ``TRACE_SIGNOFF_SPEF`` naming the parasitics of the
run above in place of the whole run's, timed the ECO'd engine's database twice, with the ECO'd
tile's views, and compared the extractions, the layout tool's and OpenROAD's from the updated
kit's rules::

    trace: worst setup slack 2.35 ps               (project's parasitics)
    trace: named path slack 2.35 ps
    trace: worst setup slack 16.79 ps              (sign-off's parasitics)
    trace: named path slack 16.91 ps
    spef_compare: project, sign-off: other nets 77870: capacitance 234.672 and 217.329 pF (-7.4%, median net ratio 0.871), resistance 37.55 and 38.04 Mohm (+1.3%)
    spef_compare: OpenROAD from the DEF, sign-off: other nets 77870: capacitance 217.329 and 217.329 pF (-0.0%, median net ratio 1.000), resistance 25.52 and 38.04 Mohm (+49.0%)

(the timer's comments in brackets added here). With sign-off's parasitics the project's timer
gives 16.79 ps, against sign-off's 16.90 ps, so after the ECO too the gap is the extraction:
7.4% more wire capacitance in the layout tool's, as before the ECO (7.2%). OpenROAD's
extraction with the updated rules again equals sign-off's capacitance net by net.

The flat run of the ECO'd levels was repeated with sign-off's parasitics of both ECO'd levels::

    make flat-timing CHECK_LAYOUTS=eco ENGINE_PARASITICS=build/eco_rc/nlb_engine_eco/parasitics/SS.spef \
      TILE_PARASITICS=build/signoff/nlb_tile_eco/parasitics/SS.spef METRICS_DIR=build/metrics_eco_signoff_rc

It passed every target. Between registers (ps):

==================  ==============================  ==============================
Mode, corner        Project's parasitics (R20 CI)   Sign-off's parasitics
==================  ==============================  ==============================
func, SS, setup     +2.4                            +16.8
func, FF, hold      +10.8                           +9.9
shift, SS, setup    +640.8                          +645.6
shift, FF, hold     +10.8                           +9.9
==================  ==============================  ==============================

The worst setup path is the engine's reduction adder in both (lane 3, ``u_add_low`` with sign-off's
parasitics, ``u_add_high`` with the project's). Hold at FF is 0.9 ps thinner with sign-off's
parasitics and positive; as before the ECO, 20 engine input ports with no wire are unannotated.

What failed or went unchecked
-----------------------------

* The ECO'd engine's whole run, with the release bars, was not run here; R18 ran it at commit
  cfa5de0 on the same database, and this run's parasitics and slack equal it.
* The project's checks and the views at the end of ``make signoff`` were not run here; CI ran
  them on the same layouts in R20.
* The lock check was not applicable in the clone (above).
* The second DRC draw on the ECO'd engine was stopped and gives no result; DRC stands on the
  windows that sign-off's default draw samples.
* ``make prove-survivors`` (R21) ran beside the tile's run, and the trace and the flat run
  beside the DRC draw, so the run times above are not those of runs alone on the machine.
