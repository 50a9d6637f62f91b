R16: make signoff RELEASE=1 from a clean checkout
=================================================

A fresh clone of commit cfa5de0, next to the working checkout and with ``build`` linked to an
empty folder, ran ``make signoff RELEASE=1`` under ``/usr/bin/time -v``: synthesis and layout of
both levels to GDS, the kit update, the ECO of both levels, the whole sign-off runs of
``signoff/nlb_tile.toml``, ``nlb_engine.toml``, ``nlb_tile_eco.toml --release`` and
``nlb_engine_eco.toml --release`` with 14 jobs each, the project's checks before and after the
ECO, and the hand-off views.

The machine was restarted after the run, and its build folder, with the sign-off reports and
the log, was lost before any of it was committed. The figures below were read from the run's
``report.json`` files and its log when it ended; no report line of it can be quoted here. R18
repeats the release bars on both ECO configurations from a clean checkout and quotes their
reports.

Run
---

``make signoff RELEASE=1`` ended with exit status 0 after 3 h 11 min 14 s of wall time. The
largest process (the engine's sign-off) held 38.7 GB. The machine's used memory peaked at
46.3 GB with up to 2.4 GB of swap, with two 24 GB swap files added for the run; for part of the
run a CI run of the same commit ran beside it (see below), so that peak is not the run's own.
The build of both levels, the kit update, the ECO and the patches took about 13 minutes; the
four sign-off runs took about 20, 64, 24 and 67 minutes.

Rebuild
-------

Every final DEF was byte for byte the one that R12, R14 and R15 signed off (SHA-256, first
twelve digits: tile 7d739405e8c4, engine f854173ac8a1, ECO'd tile 3a8af5ae53d0, ECO'd engine
bd48478cd036), and the ECO patches it built equalled the committed ``eco/nlb_tile.patch`` and
``eco/nlb_engine.patch``.

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 30 20 20 30

   * - Configuration
     - Verdict
     - Checks passed
     - Release bars
   * - ``nlb_tile``
     - SIGNOFF PASS
     - 29
     - not applied
   * - ``nlb_engine``
     - SIGNOFF PASS
     - 30
     - not applied
   * - ``nlb_tile_eco``
     - SIGNOFF PASS
     - 31
     - applied, release true
   * - ``nlb_engine_eco``
     - SIGNOFF PASS
     - 32
     - applied, release true

Figures against the README
--------------------------

Every figure of the README's table that the four reports give was compared with its column
(R12 before the ECO, R14 and R15 after it) and was equal, among them the worst slack at SS and
FF (setup and hold, ps):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Level
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - ``nlb_tile``
     - +4.4
     - +25.3
     - +113.6
     - +5.1
   * - ``nlb_engine``
     - +61.7
     - +32.4
     - +272.9
     - +11.8
   * - ``nlb_tile_eco``
     - +3.5
     - +30.5
     - +115.1
     - +9.9
   * - ``nlb_engine_eco``
     - +16.9
     - +36.4
     - +262.4
     - +12.9

and the IR drop (0.26%, 1.34%, 0.26%, 1.36%), utilization (62.78%, 51.39%, 63.18%, 51.44%),
power (66.79, 329.4, 67.59 and 332.8 mW), DRC (0, the engine on 810 of its 4,050 windows), and
the ECO'd engine's frozen figures (200 cells added, 13,390 resized, 3,166 moved, 29,430 nets
rerouted). One figure differed: the engine's control mutants were 18 of 20 (90%), where the
README's column for R12 gives 17 of 20; the benches changed after R12 (commit baafc54), and the
README already gives 18 of 20 for them. All mutants were 29 of 30 at the engine.

Project checks and views
------------------------

``make project-checks`` printed 54 PASS lines and no FAIL. Before the ECO its figures were
R12's (flat timing func SS setup +17.6 ps and hold +26.3 ps, FF hold +6.9 ps; multicast setup
+106.9 ps and hold +51.5 ps at SS). After the ECO: tile utilization 63.2%, SLVT 5.8% (tile) and
6.2% (engine), flat timing func SS setup +2.4 ps (an adder of lane 3 in ``u_reduce``) and FF
hold +10.8 ps, multicast setup +62.1 ps and hold +50.3 ps at SS, +464.1 and +20.4 ps at FF; the
scan shift and reset runs of both netlists passed. ``make views`` wrote 23 files and the
manifest.

What failed or went unchecked
-----------------------------

* The run's reports and log were lost with the machine, so this record gives figures without
  report excerpts; R18 stands in for the release bars with quoted reports.
* A CI run of the same commit started beside it failed: the run was paused for memory for
  50 minutes, and sign-off's own time limits on its layout checks expired during the pause.
  Its function side passed. R17 then ran CI alone and it passed.
* DRC at the engine ran on the windows that sign-off samples, not the whole layout.
* The SRAMs have typical timing views only, as sign-off notes.
* Engine mutant 13 counts as a survivor; four proofs and an argument show that it changes no
  output (R15).
* The 14.5 ps between the flat run's setup slack and sign-off's at the engine was not traced.
