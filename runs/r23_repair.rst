R23: four faults mended, both levels laid out again and run through the whole sign-off
======================================================================================

Four faults were found after release 1.0: an attend job that hangs when the sender pauses, a
START cut by an APB reset that starts a job nobody asked for, an assertion that fires after a
short core reset, and a bump map that cannot be built. Each is mended at its cause, with bench
runs or a refusal test that fail before the mend and pass after it. Both levels were then laid
out again from the changed RTL, taken through the kit update and the ECO again, and run through
the whole sign-off of every configuration. The ECO'd engine's first run failed one check on an
exception name that matched nothing; with the name dropped its whole run was repeated, and all
four configurations end SIGNOFF PASS.

Key-block handover in the tile
------------------------------

After S(b,7) and PV(b,6), with no OP_BLOCK at the head of the command FIFO, the tile's phase
chooser opened PV(b,7) alone and took block b's flags into the value side. When OP_BLOCK b+1
reached the head before the next choice, it was taken from the head, which loaded only the score
side, so PV(b+1,0) carried block b's parity and flags, its start check never held and the array
stopped. The value side now takes its parity and flags from the score side while a block waits
for its first score phase with no value phase outstanding (commit c992e19). A first mend that
loaded them from the command at the pop (commit ebc554d) put the command decode into their
enable and raised their arrival in the tile's synthesis from 599 to 795 ps, so it was replaced.

The new runs (commit 0016e7c) hung on the old RTL:

* tile ``handover`` (sign-off sample): watchdog at cycle 168,896 with 72 of 192 maxima, after the
  OP_BLOCK of the LAST key block came 1,280 cycles after the K credit before it;
* tile sweep of every offset from half a phase to two and a half phases: hangs from offsets 957
  to 1,980 at two columns and 189 to 472 at eight;
* engine ``sender_pause``, two columns, NQ = 1, NK = 6: pauses of 16,850 cycles and more before
  input beat 1,888 left beat 2,656 waiting for good; at eight columns pauses of 3,340, 3,780,
  3,780 and 6,840 cycles before V1, V2, V3 and K4, and 3,350 in all four 2 by 2 runs;
* engine ``slow_sender`` at 3.00, 3.15 and 3.30% of cycles (two columns) and 12, 13 and 13.5%
  (eight columns): all six hung.

With the mend, ``make bench-handover`` (17 runs, about 2 min 15 s) and both sign-off bench lists
pass. The slow sender's result depends on its seeds; at 14% and eight columns the old RTL did not
hang in every run, so the runs use 12 to 13.5%.

A START cut by an APB reset
---------------------------

``presetn`` cleared the configuration crossing's job fields together with its request, although
the core samples them only after its own synchronizer, so a START whose access cycle met the
reset could start a load weights job with KIND 0 and COUNT 0. The job fields now have no reset
and load only on an accepted START, which comes only after SNAP_VALID. A second fault remained:
with ``clk`` stopped across the reset, the core could answer the first status request after the
reset from a request made before it, and take the cut START in the same cycles, so the first
snapshot showed BUSY 0 and the job then started. The APB side now discards the first snapshot
after its reset, and the snapshot's busy bit also counts a start that the core has taken or is
about to take (commit 1e466b5). The crossing waiver's reason, "job fields held under the
request, captured by the core only after the synchronized request", is true of the result.

The new trials (commit 6ed5705) failed on the old RTL: the sign-off sample took a stray load
weights job, and ``make bench-start-cut`` had 116 failed trials before a hang ended it. With
the mend all 2,648 trials pass (about 60 s). With the fields' mend alone, ``clk`` stopped at the
rated period still gave SNAP_VALID with BUSY 0 and then the job; with the discarded snapshot and
the fields' mend, every trial passes, also without the extra busy term, which is kept because it
makes the snapshot's busy bit true in every cycle.

Row-max assertion after a short core reset
------------------------------------------

The assertion that the group maxima return three cycles after the tiles send them looked back
into the core reset, in which the tiles, two cycles later into reset than the engine, still
sent maxima that the resetting stages dropped. It now holds only where the engine was out of
reset over all three cycles (commit 6429ad0); no logic changed, and no other assertion of the
RTL spans several cycles. The ``short_reset`` runs (commit 70f46dc) failed on the old RTL with 36
assertion failures at two columns and 35 and 252 at eight, and ``make bench-short-reset`` (540
resets, about 45 s) passes with the mend. With one tile's returned maximum forced to 0 in a
scratch copy of the bench, the mended assertion fails 60 times.

Bump map
--------

``flow/bump_sources.py`` placed each rail's bumps over every second M9 strap of the rail in the
same rows for both rails, so with VDD straps at x = 15.68 + 50i um and VSS straps at
x = 6.08 + 50i um the 16 um pads of the two rails overlapped by 6.4 um, and the first VSS column
reached 1.92 um past the west edge; only the rows were checked against the die. Each VSS row now
stands half a pitch (25 um) above a VDD row, the pairs of rows are centred on the die, and each
rail takes every second strap whose whole pad lies on the die: 162 VDD bumps at x = 15.68 + 50i,
y = 11.87 + 50j um and 162 VSS bumps at x = 31.08 + 50i, y = 36.87 + 50j um (i = 0 to 17,
j = 0 to 8), the same density as before (commit 67eafad). Before it writes anything the
generator checks every pad against the die and every other pad, and that both rails have as many
bumps, and exits 1 with each problem listed. With the old placement put back into it, it
refused 9 off-die VSS pads and 162 overlaps; ``make test-bump-sources`` (in CI) feeds it 26 um
pads, which must overlap, and expects the refusal. ``signoff/nlb_engine.bumps.toml`` was written
anew by ``make bump-sources`` (commit 39d984f).

The drop on the new layouts with this map is given under Sign-off.

Layout
------

A fresh clone of commit 408c01a (the RTL of all four mends), with ``build`` linked to an empty
folder, ran ``make route-tile route-engine`` (7 min) and ``make eco-tile eco-engine`` (7 min,
with the kit update). Later commits change no stage input. The final DEFs (SHA-256, first twelve
digits) are tile 63ffa067b288, engine 6c8ae09ca96b, ECO'd tile 62db78d9ce74 and ECO'd engine
dc7a1193c832. The layout's own timing, on its extraction, and the ECO's last round:

=====================  ===================  ===================  ======================
Level                  Synthesis cells      Final setup / hold   ECO, last round, SS
=====================  ===================  ===================  ======================
``nlb_tile``           83,226               +4.1 / +10.2 ps      +0.0 ps setup, round 3
``nlb_engine``         54,966               +44.1 / +13.3 ps     +10.1 ps setup, round 2
=====================  ===================  ===================  ======================

The tile's ECO swapped 29,747 banned instances, resized 590 cells and added 383 buffers; the
engine's swapped 13,192, resized 97 and added 291. Both patches were copied into ``eco/`` (commit
5b997f9); those of release 1.0 stay in ``eco/release-1.0/``. On the new layout, repair resized 130
of the tile's port output buffers and moved 23 of them, which sign-off's frozen placement check
refused until ``output*`` joined the names that may move (commit afd1064); the ECO'd tile's first
whole run stopped there after 7 minutes.

The engine's clock tree came out one level deeper than release 1.0's (17 against 16, 588 leaf
buffers against 537), with a latency of 352.8 to 692.6 ps against 238.8 to 550.0 ps in the tree
builder's estimate. Its band stages are now clocked 21.6 to 39.2 ps after the tiles' port
registers at SS (4.5 to 7.4 ps in R12), over the project's own bound of 30 ps, and the flat run
sees 32.4 ps. Both stand in ``signoff/pending`` with their figures; sign-off's slack check times
these paths through the tile's view and passes at every corner.

``make trace-clock-tree`` lists the engine's tree from the clock port to each tile's clock pin
and to the first register of its band stage, with the routed parasitics. Run on this layout and
on release 1.0's (a build of commit 1885501, whose engine DEF is R15's f854173ac8a1), it shows
where the skew comes from:

* The two branches share only the root buffer, in both layouts. A tile's clock pin is now 7
  buffers from the port (5 before), a band stage 15 (13 before), and six of the band stage's
  buffers and three of the pin's are BUFx4, which release 1.0's branches do not use.
* At SS the early and late arrivals at ``u_tile_1/clk`` are 269.0 and 304.4 ps (170.1 and
  194.1 before), and at its band stage's first register 582.9 and 666.5 ps (424.8 and 491.5).
  At FF they are 154.9 and 175.0 ps, and 346.2 and 394.6 ps.
* From FF to SS the gap between ``u_tile_1``'s clock pin and that register, midway between the
  early and late arrivals, grows 1.65 times (205 to 338 ps), and the tile's own insertion delay
  to its port registers 1.56 times (190.3 to 297.4 ps). So the band stages sit 7.0 to 11.9 ps
  after the port registers at FF and 21.6 to 39.2 ps at SS.

Why the tree builder chose the deeper branches with the smaller buffers was not traced. The
tile's own tree came out a level deeper as well (10 against 9, 367.7 to 384.5 ps against 337.3 to
352.6 ps in the tree builder's estimate).

Sign-off
--------

In the same clone, each configuration ran whole with ``--record`` (which writes
``runs/signoff.csv``), on the installed sign-off 1.6d. The two tile runs ran side by side with 6
jobs each at commit 408c01a, with the ECO patches and the ECO'd tile's configuration of commits
5b997f9 and afd1064 copied in; the engine's runs followed with 14 jobs at commit 39d984f, which
adds the bump sources and changes no stage input. With ``--record`` the record check has nothing
to compare, so each run counts one check fewer than the same configuration's run in R22.

===============================  ==========  ============  ===============================
Configuration                    Time        Peak memory   Verdict
===============================  ==========  ============  ===============================
``nlb_tile``                     55 min      10.8 GB       SIGNOFF PASS, 27 passed
``nlb_tile_eco``                 51 min      15.6 GB       SIGNOFF PASS, 29 passed
``nlb_engine``                   89 min      32.3 GB       SIGNOFF PASS, 28 passed
``nlb_engine_eco``               101 min     36.2 GB       SIGNOFF FAIL, 29 passed
``nlb_engine_eco``, repeated     89 min      38.5 GB       SIGNOFF PASS, 30 passed
===============================  ==========  ============  ===============================

Report lines::

    SIGNOFF PASS nlb_tile: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS nlb_tile_eco: 29 passed; not applicable: lock, antenna, levels, faults, record
    SIGNOFF PASS nlb_engine: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
    PASS  crossings    11 of 11 items passed, 207 s                                  (nlb_engine)
    PASS  ir           2 of 2 items passed, 3050 s                                   (nlb_engine)
            note: static, with ideal supplies: VDD at the 486 points of power.sources; VSS at the 486 points of power.sources
    PASS  drc          3 of 3 items passed, 5335 s                                   (nlb_engine)
            note: the deck ran on 810 of the die's 4050 windows; --seed draws others
    PASS  mutants      2 of 2 items passed, 3580 s                                   (nlb_engine)
    SIGNOFF FAIL nlb_engine_eco (not signed off): 29 passed; failed: frozen; not applicable: lock, antenna, faults, record
    FAIL  frozen       5 of 6 items passed, 471 s                                    (nlb_engine_eco)
            fail listed: 1 frozen.except names that match no change: hold*
    SIGNOFF PASS nlb_engine_eco: 30 passed; not applicable: lock, antenna, faults, record
    PASS  frozen       6 of 6 items passed, 411 s                                    (nlb_engine_eco)
            note: placement: frozen.except allows 3147 changes

Worst slack of sign-off's slack check, in ps (the lower of the register and port items):

=========================  ============  ============  ============  ============
Item                       Tile          ECO'd tile    Engine        ECO'd engine
=========================  ============  ============  ============  ============
Setup, ``func``, SS        +7.2          +2.2          +53.7         +17.3
Hold, ``func``, SS         +30.5         +30.9         +29.6         +33.2
Setup, ``func``, FF        +108.5        +108.0        +292.8        +284.3
Hold, ``func``, FF         +7.4          +7.1          +11.9         +14.1
Static IR drop, VDD        0.23%         0.23%         1.44%         1.46%
Static IR drop, VSS        0.24%         0.24%         1.28%         1.29%
Power at TT, workload      67.09 mW      67.85 mW      330.4 mW      333.6 mW
=========================  ============  ============  ============  ============

The ECO'd engine's run failed only its frozen check, which refuses an exception name that matches
no change of the run: on the new layout the ECO adds hold buffers to the engine but moves none,
so ``hold*`` matched nothing. Its 29 other checks passed, among them slack, equivalence, the
levels check against the ECO'd tile's run and DRC, and its figures were recorded. ``hold*`` is
dropped from the configuration (commit 322b0a0), and ``signoff run signoff/nlb_engine_eco.toml
--only frozen`` (its own ``--out``) then passed, 6 of 6 items, ending SIGNOFF PARTIAL. The whole
run of ``signoff/nlb_engine_eco.toml`` was then repeated with ``--record`` at commit f33ef1a, on
the same build (the ECO'd engine's DEF still dc7a1193c832) and alone on the machine: SIGNOFF PASS
with 30 checks passed, the second report line above. It wrote the same figures into
``runs/signoff.csv`` as the first run, so the table above holds for both.

Against release 1.0 (R12, R14, R15), setup at SS moved from +4.4 to +7.2 ps in the tile, from
+3.5 to +2.2 ps in the ECO'd tile and from +61.7 to +53.7 ps in the engine. The engine's worse
rail is now VDD at 1.44% (VSS 1.34% before), its worst point at u_tile_3, within the 2.5% share;
with the tile's 0.24% the stack stays below the 3% limit. Coverage and mutants are as before: the
tile 100% of lines and branches, 27 of 30 mutants and 19 of 20 control mutants; the engine 99.92%
and 99.74%, 29 of 30 and 18 of 20.

The project's checks ran on the same layouts in a second clone with the same build: the router
check (0 violations and 0 wiring faults at both levels), equivalence of both routed and both
ECO'd netlists with their RTL, early sign-off, floorplan and pins, ready outputs, metrics, flat
timing, multicast slack, scan shift, the four-state reset of both netlists, the kit update, the
banned count (0 after the ECO), the views and every test-* target of CI's layout lane passed,
with the two skew rows of ``signoff/pending`` above. Flat timing between registers gives +44.1 ps
setup at SS and +10.2 ps hold at FF before the ECO, and +10.1 ps and +10.7 ps after it.
CI's function lane (``make test-model ci-function``) passed at commit 408c01a, with engine
mutants 29 of 30 caught in sign-off's mutants check.

Not run or open
---------------

* The release bars (``signoff run --release``) were not applied in these runs, since a release
  run can't record; R24 applies them to both ECO configurations.
* CI as a whole (``.ci/run``) was not run by hand on these commits. On a clean checkout of
  commit f33ef1a it passed in 1 h 27 min; its function lane also ran at commit 408c01a, and its
  layout lane's own checks on the same layouts as above.
* DRC at both levels covers the windows that sign-off samples (810 of 4,050 at the engine and 97
  of 484 at the tile).
* The skew rows of ``signoff/pending``: the deeper branches of the engine's tree are traced
  (see Layout), but not why the tree builder chose them.
* The slow sender runs of ``make bench-handover`` depend on their seeds, and at eight columns
  they offer 12 to 13.5% of cycles, since 14% did not hang the old RTL in every run.
* No bench checks the bounds on DONE and ABORTED that the interface now gives (at most 11 and
  17 ``pclk`` cycles); they rest on a simulation outside the repository and on reasoning over
  the snapshot loop.
* The cut START runs keep the clock stops shorter than the job, since a job that starts and
  ends within a longer stop of ``pclk`` is never shown as BUSY, which the interface now states.
